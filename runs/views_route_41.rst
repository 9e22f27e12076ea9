Views of route 41, read back
============================

The hand-off views of release 1.1 were built and read back by ``make THREADS=4 SIDE_THREADS=2 views
views_check_case`` in a clean checkout of commit ``ab39a1b``, from an empty views folder, in 3 minutes.
The layout is the final database of route 41 (DEF sha256 ``8304a17af21b8121``), which ``make signoff``
had built in the same checkout; no layout stage ran again. ``make views_check_case`` passed, so each
read-back was seen to fail on its broken view. The checks are those described in ``views_route_11.rst``.

=======================  ================  ===============================================
file                     sha256, first 16  read by
=======================  ================  ===============================================
``oed.gds``              789e20a7a4a544dc  KLayout (``scripts/check_gds.py``)
``oed.lef``              d5ebd34db174f7b7  OpenROAD (``scripts/check_lef.tcl``)
``pin_order_west.txt``   887eb622e0344586  OpenROAD, against the LEF
``pin_order_east.txt``   063d973368808cac  OpenROAD, against the LEF
``oed_SS.lib``           780cb11dd50e2fa4  OpenSTA (``scripts/check_liberty.tcl``)
``oed_TT.lib``           5b8b10093f2a9a7a  OpenSTA
``oed_FF.lib``           d05b52e78f1a4f59  OpenSTA
``oed.v``                b07a97b945cef626  OpenROAD (``scripts/check_netlist.tcl``)
``oed_physical.v``       dfe33d214cc55a6e  OpenROAD
``oed.spef``             b8ef282118a1f0e4  OpenROAD, annotated on ``oed.v``
``func.sdc``             0af802df9ea53613  OpenROAD, on ``oed.v``
``shift.sdc``            da85c8537fb9fc88  OpenROAD, on ``oed.v``
``func_resolved.sdc``    5af58b0ebafd38a2  OpenROAD, on ``oed.v``
``shift_resolved.sdc``   a7f5a9ad445fdb75  OpenROAD, on ``oed.v``
=======================  ================  ===============================================

The outline, pin counts, layers and bus order are those of route 32, but the pin placer set new
heights for the new netlist, so the LEF and both pin-order files differ from release 1.0's, and the
neighbours must take the heights from these files.

From ``checks/summary.txt``, with the layer list and the obstruction lines shortened::

    gds.log:top oed: 0.000 0.000 to 373.680 204.120 um, die 0.000 0.000 to 373.680 204.120 um
    gds.log:pin labels: 1027 names (895 on M4 label, 130 on M5 label, 2 on M7 label), 1027 pins in the abstract
    gds.log:225836 components of 202 masters in the DEF, 225836 instances of them in the GDS
    gds.log:GDS PASS
    lef.log:macro oed, class BLOCK, 373.680 x 204.120 um, 1027 pins
    lef.log:pins by edge: west 301 east 594 south 130 north 0
    corners.log:clk-to-output m_axis_tvalid: SS 368.62 to 558.42, TT 278.98 to 415.83, FF 228.00 to 335.67 ps
    corners.log:hold s_axis_tdata[0]: SS 112.68, TT 93.25, FF 87.56 ps
    corners.log:setup s_axis_tdata[0]: SS -20.44, TT -34.93, FF -36.77 ps
    corners.log:CORNERS PASS
    netlist.log:build/oed/views/oed.v: 62783 instances, 66012 nets, 1025 ports
    netlist.log:parasitics on every loaded net: 66010 nets of the SPEF read onto 66012, 2 unloaded drivers without
    sdc_func_resolved.log:build/oed/views/func_resolved.sdc: 2 clocks, 381 inputs, 644 outputs

The resolved SDCs take ``context_path.aligner.al_state[384]`` as the reference register of ``clk`` and
``apb_bridge.hold_wdata[17]`` as that of ``pclk``. Against
route 32 the clock-to-output of ``m_axis_tvalid`` is 30 ps longer at its upper end at SS and the hold of
``s_axis_tdata[0]`` 24 ps longer; the cause was not analysed.

Not checked: as for route 11 (``views_route_11.rst``, section Not checked). The views were built from the
same database that sign-off judged, and were not compared with its report beyond the checks above.
