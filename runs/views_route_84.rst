Views of route 84, read back
============================

Route 84 is the layout of release 1.6.2 (final DEF sha256 ``4e734b515cbca6eb``), with ``clk`` and ``pclk``
driven from BUFx2_ASAP7_75t_L like every other input and the scan chains stitched by carry column (run record
Route 84: scan chains by carry column and the clock port drivers). The views were built by ``make views`` at
commit ``894f0b8`` on route 84's build, as ``sources.txt`` records. That commit holds the flow and
constraints of the release. The timing views are written from ``func.sdc`` without its ``set_driving_cell``
line (``logs/func_model.sdc`` holds none), so no arc counts the clock port's driver. Every read-back passed,
and ``make views_check_case`` passed on the same build (every read-back failed on its broken copy with the
expected faults).

=======================  ================  ===========  ===============================================
file                     sha256, first 16  route 82     read by
=======================  ================  ===========  ===============================================
``oed.gds``              35ef909f5b858bcf  new          KLayout (``scripts/check_gds.py``)
``oed.lef``              2544f9803aae6d42  equal        OpenROAD (``scripts/check_lef.tcl``)
``pin_order_west.txt``   920e83fdcfb87d22  equal        OpenROAD, against the LEF
``pin_order_east.txt``   75f97c7a19478155  equal        OpenROAD, against the LEF
``oed_SS.lib``           34e4d50a68f0b8d9  new          OpenSTA (``scripts/check_liberty.tcl``)
``oed_TT.lib``           13256f472bad8118  new          OpenSTA
``oed_FF.lib``           5a633633a4932c71  new          OpenSTA
``oed.v``                25b31b88907be9dd  new          OpenROAD (``scripts/check_netlist.tcl``)
``oed_physical.v``       0b3cc8dff4d047c8  new          OpenROAD
``oed.spef``             121ee9c1987a2e7e  new          OpenROAD, annotated on ``oed.v``
``func.sdc``             ca9a34977bf780bb  new          OpenROAD, on ``oed.v``
``shift.sdc``            5774b623d7222888  new          OpenROAD, on ``oed.v``
``func_resolved.sdc``    f6e9035deb8f8abe  new          OpenROAD, on ``oed.v``
``shift_resolved.sdc``   b66f1f11b8ec3f94  new          OpenROAD, on ``oed.v``
=======================  ================  ===========  ===============================================

``oed.gds`` and ``oed.spef`` equal the final GDS and parasitics of route 84's build, and both delivered
SDCs equal ``constraints/func.sdc`` and ``constraints/shift.sdc`` (``cmp``). The SDCs differ from release
1.6.1's in one line each: ``set_driving_cell`` now names ``[all_inputs]``, so ``clk`` and ``pclk`` are
driven from BUFx2_ASAP7_75t_L as well. The LEF and both pin-order files are byte for byte those of route
82, and the PINS sections of the two final DEFs are equal.

From ``checks/summary.txt``, with the layer list, the obstructions and the SDC read-backs left out::

    gds.log:top oed: 0.000 0.000 to 373.680 204.120 um, die 0.000 0.000 to 373.680 204.120 um
    gds.log:pin labels: 1027 names (895 on M4 label, 130 on M5 label, 2 on M7 label), 1027 pins in the abstract
    gds.log:234581 components of 209 masters in the DEF, 234581 instances of them in the GDS
    gds.log:GDS PASS
    lef.log:macro oed, class BLOCK, 373.680 x 204.120 um, 1027 pins
    lef.log:pins by edge: west 301 east 594 south 130 north 0
    corners.log:clk-to-output m_axis_tvalid: SS 445.30 to 561.10, TT 331.89 to 410.94, FF 267.24 to 327.00 ps
    corners.log:hold s_axis_tdata[0]: SS 156.72, TT 128.31, FF 116.78 ps
    corners.log:setup s_axis_tdata[0]: SS -58.17, TT -64.34, FF -64.35 ps
    corners.log:CORNERS PASS
    netlist.log:build/oed/views/oed.v: 64674 instances, 67071 nets, 1025 ports
    netlist.log:parasitics on every loaded net: 67069 nets of the SPEF read onto 67071, 836 unloaded drivers without

The netlist has 280 fewer instances than route 82's (64,954). Against route 82 the setup arc of
``s_axis_tdata[0]`` is 26.3 ps later and its hold arc 19.5 ps earlier at SS, and the earliest
clock-to-output of ``m_axis_tvalid`` is 41.9 ps later; the clock tree and the placement are new, and the
arcs were not traced further. The chip must read the Liberty views again.

``make pin_compare`` against the pin list of release 1.3 gives what it gave on route 82::

    west: 301 and 301 pins, 0 equal, 301 differ (position 301), moved along the edge by +6.432 to +6.432 um
    east: 594 and 594 pins, 0 equal, 594 differ (position 594), moved along the edge by +1.728 to +1.728 um
    south: 130 and 130 pins, 96 equal, 34 differ (position 34), moved along the edge by +0.864 to +1.440 um
    north: 0 and 0 pins, 0 equal, 0 differ
    supply: 70 and 70 straps, 70 equal, 0 differ
    PINS DIFFER: 1095 compared, 166 equal, 929 differ

A neighbour on release 1.6.1 keeps its pin order, and one on release 1.6 or earlier takes the moves that
release 1.6.1 made (integration notes, section Changes from earlier releases).
