Views of route 32, read back
============================

The hand-off views of release 1.0 were built and read back by ``make THREADS=4 SIDE_THREADS=2 views`` in a
clean checkout of commit ``aa71b41``, from an empty views folder, in 86 s. The layout is the final database
of route 32 (DEF sha256 ``f876df98c13f5d8d``), which ``make signoff`` had built in the same checkout; no
layout stage ran again. ``make views_check_case`` then passed, so each read-back was seen to fail on its
broken view. The checks are those described in ``views_route_11.rst``.

=======================  ================  ===============================================
file                     sha256, first 16  read by
=======================  ================  ===============================================
``oed.gds``              0eab234829350ead  KLayout (``scripts/check_gds.py``)
``oed.lef``              ab307438946eaa2f  OpenROAD (``scripts/check_lef.tcl``)
``pin_order_west.txt``   151fb0e13dda32d5  OpenROAD, against the LEF
``pin_order_east.txt``   93cfa9ff99e4f9d8  OpenROAD, against the LEF
``oed_SS.lib``           c270a0925ad11c40  OpenSTA (``scripts/check_liberty.tcl``)
``oed_TT.lib``           b15392cce33f9a26  OpenSTA
``oed_FF.lib``           affd386b4fc3acbe  OpenSTA
``oed.v``                5157decae6c0a521  OpenROAD (``scripts/check_netlist.tcl``)
``oed_physical.v``       116272287bb4f635  OpenROAD
``oed.spef``             31f871a55830f543  OpenROAD, annotated on ``oed.v``
``func.sdc``             0af802df9ea53613  OpenROAD, on ``oed.v``
``shift.sdc``            da85c8537fb9fc88  OpenROAD, on ``oed.v``
``func_resolved.sdc``    cf40db968db8a290  OpenROAD, on ``oed.v``
``shift_resolved.sdc``   0b523d44bc2111fe  OpenROAD, on ``oed.v``
=======================  ================  ===============================================

The LEF and both pin-order files are the same as those of route 11, since the outline and the pins did not
change.

From ``checks/summary.txt``, with the layer list and the obstruction lines shortened::

    gds.log:top oed: 0.000 0.000 to 373.680 204.120 um, die 0.000 0.000 to 373.680 204.120 um
    gds.log:pin labels: 1027 names (895 on M4 label, 130 on M5 label, 2 on M7 label), 1027 pins in the abstract
    gds.log:227302 components of 204 masters in the DEF, 227302 instances of them in the GDS
    gds.log:cells without shapes: fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x64
    gds.log:memory instances: 15 (8 fakeram7_256x256, 1 fakeram7_256x32, 2 fakeram7_64x256, 4 fakeram_256x64)
    gds.log:GDS PASS
    lef.log:macro oed, class BLOCK, 373.680 x 204.120 um, 1027 pins
    lef.log:obstructed layers: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP
    lef.log:pins by edge: west 301 east 594 south 130 north 0
    corners.log:clk-to-output m_axis_tvalid: SS 399.42 to 528.08, TT 294.13 to 390.98, FF 234.69 to 313.07 ps
    corners.log:hold s_axis_tdata[0]: SS 88.26, TT 81.86, FF 81.04 ps
    corners.log:setup s_axis_tdata[0]: SS -1.16, TT -22.99, FF -32.07 ps
    netlist_physical.log:build/oed/views/oed_physical.v: 227302 instances, 65544 nets, 1027 ports
    netlist.log:build/oed/views/oed.v: 62312 instances, 65542 nets, 1025 ports
    netlist.log:parasitics on every loaded net: 65540 nets of the SPEF read onto 65542, 2 unloaded drivers without
    sdc_func_resolved.log:build/oed/views/func_resolved.sdc: 2 clocks, 381 inputs, 644 outputs

Against route 11 the clock-to-output of ``m_axis_tvalid`` is about 55 ps longer at SS and the hold of
``s_axis_tdata[0]`` 43 ps shorter; the clock arrivals of these two registers were not compared between the
runs, so the cause was not analysed. The resolved SDC of ``pclk`` takes ``apb_bridge.apb_prdata[1]``
as its reference register.

Not checked: as for route 11 (``views_route_11.rst``, section Not checked). The views were built from the
same database that sign-off judged, and were not compared with its report beyond the checks above.
