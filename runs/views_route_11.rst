Views of route 11, read back
============================

The hand-off views of route 11 were built and read back by ``make THREADS=4 SIDE_THREADS=4 views`` at
commit ``8594ba8``, from an empty views folder, in 81 s. The layout is the final database of route 11,
whose DEF has the sha256 ``134d7f5aa0a46005``. No layout stage ran, since the checksums of every stage's
inputs were unchanged. ``make views_check_case`` then passed in 100 s, so each read-back was seen to fail
on its broken view.

Until this run the read-back covered the LEF, the arcs of each Liberty by role, both netlists and the two
resolved SDCs. The GDS was not read at all, the pin-order files were not compared with the abstract, and
no Liberty value was read, so a fast view written with the slow corner's clock-to-output would have
passed. The read-back now covers every view, as the table shows.

============================  ====================================  ======================================
view                          read back before                      read back now
============================  ====================================  ======================================
GDS                           not read                              KLayout: top cell, extent, layers,
                                                                    labels, cells against the DEF, memories
LEF and pin order             macro, pin layers, obstructed layers  also obstructions over the whole die,
                                                                    pins by edge, both pin-order files
Liberty, SS, TT and FF        cell, pins, arc sets by role          also arc values, which must differ by
                                                                    corner, and the libraries of each session
netlists                      instances, nets, ports                also the 15 memories
SPEF                          every loaded net annotated            also the nets of the SPEF counted
SDC                           the two resolved files, unmatched     all four files, unmatched names
                              names
============================  ====================================  ======================================

Views
-----

=======================  ================  ===========  ===============================================
file                     sha256, first 16  bytes        read by
=======================  ================  ===========  ===============================================
``oed.gds``              9187d5b3627f1486  120,829,038  KLayout (``scripts/check_gds.py``)
``oed.lef``              ab307438946eaa2f  170,598      OpenROAD (``scripts/check_lef.tcl``)
``pin_order_west.txt``   151fb0e13dda32d5  17,591       OpenROAD, against the LEF
``pin_order_east.txt``   93cfa9ff99e4f9d8  33,910       OpenROAD, against the LEF
``oed_SS.lib``           0a8615a52da34bef  2,871,611    OpenSTA (``scripts/check_liberty.tcl``)
``oed_TT.lib``           fd69504bf2d37d35  2,832,990    OpenSTA
``oed_FF.lib``           549ecb7814761dd2  2,832,493    OpenSTA
``oed.v``                8e89e514122600df  9,090,954    OpenROAD (``scripts/check_netlist.tcl``)
``oed_physical.v``       e6b5bd2bc223eb72  21,914,661   OpenROAD
``oed.spef``             3adf6e9b0360456d  132,683,256  OpenROAD, annotated on ``oed.v``
``func.sdc``             0af802df9ea53613  4,818        OpenROAD, on ``oed.v``
``shift.sdc``            da85c8537fb9fc88  3,470        OpenROAD, on ``oed.v``
``func_resolved.sdc``    62c9a75fcf8860c2  420,674      OpenROAD, on ``oed.v``
``shift_resolved.sdc``   57e25ccfd0107b6e  421,037      OpenROAD, on ``oed.v``
=======================  ================  ===========  ===============================================

``sources.txt`` records the commit and the checksums of the final database (``d1eed63de7ee54e7``), the
SPEF, the GDS, the DEF and both SDCs. The GDS and the SPEF are copies of the flow's files.

Read-back
---------

From ``checks/summary.txt``, with the layer list shortened::

    gds.log:top oed: 0.000 0.000 to 373.680 204.120 um, die 0.000 0.000 to 373.680 204.120 um
    gds.log:layers: ... 18/0 V0 drawing, 19/0 M1 drawing, ... 65/0 V6 drawing, 70/0 M7 drawing, 70/2 M7 label, 70/251 M7 pin, ...
    gds.log:pin labels: 1027 names (895 on M4 label, 130 on M5 label, 2 on M7 label), 1027 pins in the abstract
    gds.log:232604 components of 202 masters in the DEF, 232604 instances of them in the GDS
    gds.log:cells without shapes: fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeram_256x64
    gds.log:memory instances: 15 (8 fakeram7_256x256, 1 fakeram7_256x32, 2 fakeram7_64x256, 4 fakeram_256x64)
    lef.log:macro oed, class BLOCK, 373.680 x 204.120 um, 1027 pins
    lef.log:pin shapes by layer: M5 130 M4 895 M7 70
    lef.log:obstructed layers: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP
    lef.log:pins by edge: west 301 east 594 south 130 north 0
    lef.log:west edge: 301 pins in the order of build/oed/views/pin_order_west.txt
    lef.log:east edge: 594 pins in the order of build/oed/views/pin_order_east.txt
    liberty_SS.log:oed_SS/oed: 1038 pins, arc sets by role: {Reg Clk to Q} 1288 combinational 6 hold 369 setup 371 ...
    corners.log:clk-to-output m_axis_tvalid: SS 344.39 to 508.53, TT 255.69 to 372.83, FF 205.21 to 296.03 ps
    corners.log:hold s_axis_tdata[0]: SS 131.41, TT 111.20, FF 98.55 ps
    corners.log:setup s_axis_tdata[0]: SS -57.66, TT -57.34, FF -53.09 ps
    netlist_physical.log:build/oed/views/oed_physical.v: 232604 instances, 74273 nets, 1027 ports
    netlist.log:build/oed/views/oed.v: 71041 instances, 74271 nets, 1025 ports
    netlist.log:parasitics on every loaded net: 74269 nets of the SPEF read onto 74271, 3 unloaded drivers without
    sdc_func.log:build/oed/views/func.sdc: 2 clocks, 381 inputs, 644 outputs
    sdc_shift_resolved.log:build/oed/views/shift_resolved.sdc: 2 clocks, 381 inputs, 644 outputs

Every check passed (``GDS PASS``, ``CORNERS PASS``, and no error or unmatched name in the OpenROAD and
OpenSTA sessions). The four memory cells are the only cells without shapes, so the memories are black
boxes at the places that the DEF gives them, and every other cell was merged with its layout. The GDS
holds no shape above M7. Each Liberty was written in a session that read the cell libraries of its own
corner only (10 of them). The Liberty values are read on an instance of the cell with 4 fF at the output
and an ideal clock edge. The clock-to-output of ``m_axis_tvalid`` spans two arcs, the flip-flop at the
east edge and the reset gate from the core synchronizer. The two nets of the netlist that the SPEF does
not name (``_028289_``, ``_051184_``) carry only the output of an adder that nothing reads, and the three
drivers without parasitics are unconnected adder outputs.

The resolved SDCs take ``ingress.in_data[245]`` as the reference register of ``clk`` and
``apb_reset_sync.stages[1]`` as that of ``pclk``, each the register nearest its clock's mean arrival at
SS.

Not checked
-----------

- The GDS was not run through DRC or LVS here. The memory cells are empty, and the chip must merge their
  layouts, which the kit does not provide. Standard-cell instances are compared with the DEF by count per
  master, not by position, and the routing is not compared with the DEF.
- The abstract carries no antenna data, and the pin shapes are not compared with the DEF's pins, since the
  LEF and the DEF come from the same database.
- The timing views were not compared with flat timing of the netlist and SPEF. Only the arcs of
  ``m_axis_tvalid`` and ``s_axis_tdata[0]`` are read as values. The model leaves out path exceptions with
  ``-through`` or ``-to`` (warning LPN-0006 in each session), and the memories have a typical view only.
- The SPEF is one extraction with the kit's single set of RC rules, and only its annotation is checked.
- The SDCs are checked for names that match nothing. Ports without a delay are not counted here.
- The delivered ``func.sdc`` and ``shift.sdc`` source the sign-off command's ``/opt/signoff/sdc.tcl``, which
  was present in this session. On the netlist without parasitics they place the port budgets at the ideal
  clock, so the session checked their names, not their reference registers.
- ``make views`` remakes every view at each call, because the final database is older than the GDS that the
  same stage writes after it and its rule has no recipe. This costs a minute and no view differs.
- The case of the SPEF takes out the SPEF's first net, which must be a loaded one. In route 11 it is the
  output of ``apb_bridge.apb_prdata[0]``, and a layout in which that net had no load would make the case
  fail.
