Views of route 82, read back
============================

Route 82 is the layout of release 1.6.1 (final DEF sha256 ``f44b2c4c641003c0``), timed against the
specification's port boundary (run record Routes 77 to 83: the specification's port boundary). The views
were built by ``make views`` at commit ``350fd66`` on route 82's build, with ``doc/integration.rst``
changed in the checkout, as ``sources.txt`` records. That commit holds the flow and constraints of the
release. The timing views are written from ``func.sdc`` itself, which sets no driver on ``clk`` or
``pclk``. Every read-back passed. ``make views_check_case`` did not run.

=======================  ================  ===========  ===============================================
file                     sha256, first 16  release 1.6  read by
=======================  ================  ===========  ===============================================
``oed.gds``              cd7621f920d794dc  new          KLayout (``scripts/check_gds.py``)
``oed.lef``              2544f9803aae6d42  new          OpenROAD (``scripts/check_lef.tcl``)
``pin_order_west.txt``   920e83fdcfb87d22  new          OpenROAD, against the LEF
``pin_order_east.txt``   75f97c7a19478155  new          OpenROAD, against the LEF
``oed_SS.lib``           cb6850972ae554f4  new          OpenSTA (``scripts/check_liberty.tcl``)
``oed_TT.lib``           54ecf59ac6f3ee12  new          OpenSTA
``oed_FF.lib``           c1af07e09c762411  new          OpenSTA
``oed.v``                75c39a03b35673e4  new          OpenROAD (``scripts/check_netlist.tcl``)
``oed_physical.v``       978e6a82f0792250  new          OpenROAD
``oed.spef``             15131f9c996bf8f0  new          OpenROAD, annotated on ``oed.v``
``func.sdc``             4cc28d59eee908c5  new          OpenROAD, on ``oed.v``
``shift.sdc``            0a0845876dea161d  new          OpenROAD, on ``oed.v``
``func_resolved.sdc``    e375d146093932c5  new          OpenROAD, on ``oed.v``
``shift_resolved.sdc``   8b7667ef1fe894e1  new          OpenROAD, on ``oed.v``
=======================  ================  ===========  ===============================================

``oed.gds`` and ``oed.spef`` equal the final GDS and parasitics of route 82's build, and both delivered
SDCs equal ``constraints/func.sdc`` and ``constraints/shift.sdc`` (``cmp``). The SDCs differ from release
1.6's in their drive and load lines alone: BUFx2_ASAP7_75t_L on every input except ``clk`` and ``pclk``
(``all_inputs -no_clocks``) and 5 fF on every output, where release 1.6 had BUFx4_ASAP7_75t_L on every
input and 4 fF.

From ``checks/summary.txt``, with the layer list, the obstructions and the other SDC read-backs left out::

    gds.log:top oed: 0.000 0.000 to 373.680 204.120 um, die 0.000 0.000 to 373.680 204.120 um
    gds.log:pin labels: 1027 names (895 on M4 label, 130 on M5 label, 2 on M7 label), 1027 pins in the abstract
    gds.log:234029 components of 208 masters in the DEF, 234029 instances of them in the GDS
    gds.log:GDS PASS
    lef.log:macro oed, class BLOCK, 373.680 x 204.120 um, 1027 pins
    lef.log:pins by edge: west 301 east 594 south 130 north 0
    corners.log:clk-to-output m_axis_tvalid: SS 403.37 to 562.34, TT 297.22 to 418.31, FF 236.27 to 338.23 ps
    corners.log:hold s_axis_tdata[0]: SS 176.26, TT 142.28, FF 123.91 ps
    corners.log:setup s_axis_tdata[0]: SS -84.49, TT -79.64, FF -72.12 ps
    corners.log:CORNERS PASS
    netlist.log:views/oed.v: 64954 instances, 67352 nets, 1025 ports
    netlist.log:parasitics on every loaded net: 67350 nets of the SPEF read onto 67352, 835 unloaded drivers without

The netlist has 1,117 fewer instances than route 76's (66,071). 833 of the 835 drivers without a load are
outputs of spare cells, which are left open. Against route 76 the setup arc of ``s_axis_tdata[0]`` is 75 ps
earlier and its hold arc 68 ps later at SS, as a shorter path from the pin to ``ingress.in_data[0]`` or a
later clock at that register would give; the cause was not traced. The chip must read the Liberty views
again.

``make pin_compare`` against the pin list of release 1.3, whose pins releases 1.4 to 1.6 keep::

    west: 301 and 301 pins, 0 equal, 301 differ (position 301), moved along the edge by +6.432 to +6.432 um
    east: 594 and 594 pins, 0 equal, 594 differ (position 594), moved along the edge by +1.728 to +1.728 um
    south: 130 and 130 pins, 96 equal, 34 differ (position 34), moved along the edge by +0.864 to +1.440 um
    north: 0 and 0 pins, 0 equal, 0 differ
    supply: 70 and 70 straps, 70 equal, 0 differ
    PINS DIFFER: 1095 compared, 166 equal, 929 differ

Every west pin lies 6.432 um and every east pin 1.728 um further north, the test and scan A group 1.440 um
and the scan B group 0.864 um further east. The APB pins, ``clk``, ``rst_n`` and the supply straps are
where they were, and no pin changed edge, layer, size or order. The pin placer sets the positions within
the groups' regions from the placement at the IO placement, and the new netlist moved them.
