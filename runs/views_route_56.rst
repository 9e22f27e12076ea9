Views of route 56, read back
============================

The hand-off views of release 1.3 were built by ``make THREADS=4 SIDE_THREADS=2 views`` at commit
``a88dd82``, on the build whose final database is route 56 (DEF sha256 ``e06efda71e1d9164``).
``make port_registers`` and ``make pin_list PIN_ODB=build/oed/final/oed.odb`` ran after it on the same
build, and no layout stage ran. ``sources.txt`` names commit ``ac4b52a`` with ``doc/design_review.rst``
changed in the checkout, and ``a88dd82`` changes that file alone, so the views come from the tree of
``a88dd82``. Every read-back passed. ``make views_check_case`` was not run on these views.

The views were built again in a clean checkout of the release commit ``f52bd2d``, where
``make views_check_case`` passed, and every view but ``oed.gds`` is equal byte for byte to those below. The two GDS files compare equal as
layouts in KLayout and differ in 1,374 bytes, as the streaming timestamps of the library and its 232 cells
would (run record Release 1.3, section Views).

=======================  ================  ===============================================
file                     sha256, first 16  read by
=======================  ================  ===============================================
``oed.gds``              6c1cfd1347b38294  KLayout (``scripts/check_gds.py``)
``oed.lef``              c9f3567373478c2d  OpenROAD (``scripts/check_lef.tcl``)
``pin_order_west.txt``   8e3fc2d0bb2f2cee  OpenROAD, against the LEF
``pin_order_east.txt``   57d5ab4913e0ca75  OpenROAD, against the LEF
``oed_SS.lib``           66bb1f4c1586c1d1  OpenSTA (``scripts/check_liberty.tcl``)
``oed_TT.lib``           6d4f75c913735172  OpenSTA
``oed_FF.lib``           7279ad36ce35981e  OpenSTA
``oed.v``                105a283b6010c9ea  OpenROAD (``scripts/check_netlist.tcl``)
``oed_physical.v``       76bc3dd009c25676  OpenROAD
``oed.spef``             1289e3ca01f88ef0  OpenROAD, annotated on ``oed.v``
``func.sdc``             0af802df9ea53613  OpenROAD, on ``oed.v``
``shift.sdc``            da85c8537fb9fc88  OpenROAD, on ``oed.v``
``func_resolved.sdc``    e96d1873a69ba6ae  OpenROAD, on ``oed.v``
``shift_resolved.sdc``   442b997a009dbe87  OpenROAD, on ``oed.v``
=======================  ================  ===============================================

``oed.gds``, ``oed.spef``, ``func.sdc`` and ``shift.sdc`` are copies of the final GDS, the final
parasitics and the two constraint files, with the checksums that ``sources.txt`` gives for those. The
delivered SDCs are those of release 1.2.

From ``checks/summary.txt``, with the layer list and the obstruction lines left out::

    gds.log:top oed: 0.000 0.000 to 373.680 204.120 um, die 0.000 0.000 to 373.680 204.120 um
    gds.log:pin labels: 1027 names (895 on M4 label, 130 on M5 label, 2 on M7 label), 1027 pins in the abstract
    gds.log:238736 components of 209 masters in the DEF, 238736 instances of them in the GDS
    gds.log:memory instances: 15 (8 fakeram7_256x256, 1 fakeram7_256x32, 2 fakeram7_64x256, 4 fakeram_256x64)
    gds.log:GDS PASS
    lef.log:macro oed, class BLOCK, 373.680 x 204.120 um, 1027 pins
    lef.log:pins by edge: west 301 east 594 south 130 north 0
    corners.log:clk-to-output m_axis_tvalid: SS 478.21 to 599.38, TT 354.30 to 455.04, FF 283.29 to 373.58 ps
    corners.log:hold s_axis_tdata[0]: SS 163.22, TT 139.85, FF 128.24 ps
    corners.log:setup s_axis_tdata[0]: SS -61.21, TT -72.31, FF -74.42 ps
    corners.log:CORNERS PASS
    netlist.log:build/oed/views/oed.v: 69921 instances, 73147 nets, 1025 ports
    netlist.log:parasitics on every loaded net: 73146 nets of the SPEF read onto 73147, 1 unloaded drivers without
    sdc_func_resolved.log:build/oed/views/func_resolved.sdc: 2 clocks, 381 inputs, 644 outputs

The resolved SDCs take ``context_path.writeback.bus[1].data[274]`` as the reference register of
``clk`` and ``apb_bridge.hold_wdata[20]`` as that of ``pclk`` (route 47: ``ingress.side_entry[1].value[2]``
and ``apb_bridge.apb_prdata[1]``).

Pins against release 1.1
------------------------

``make pin_compare`` ran within ``make views`` and compared the abstract with the pin list of release
1.1 (run record Pins of release 1.1)::

    west: 301 and 301 pins, 0 equal, 301 differ (position 301), moved along the edge by -4.896 to -4.896 um
    east: 594 and 594 pins, 0 equal, 594 differ (position 594), moved along the edge by +1.440 to +1.440 um
    south: 130 and 130 pins, 96 equal, 34 differ (position 34), moved along the edge by +0.576 to +19.584 um
    north: 0 and 0 pins, 0 equal, 0 differ
    supply: 70 and 70 straps, 70 equal, 0 differ
    PINS DIFFER: 1095 compared, 166 equal, 929 differ

The 34 south pins are the 18 of test and scan A, 0.576 um further east, and the 16 of scan B, 19.584 um
further east. No pin changed its edge, layer, size or order. The scan B region is that of release 1.2,
so every move is the pin placer's own. The abstract's 1,095 pin shapes were also compared with the pin
list of the final database (``reports/pins.txt``) by a short script outside the project, which reported
a single pin moved by 0.096 um in a copy of that list, and all 1,095 are equal.

A neighbour must read the following again, whether it built on the views of release 1.1 or 1.2. Against
route 47 every west pin lies 5.952 um and every east pin 0.288 um further south, the test and scan A pins
0.864 um and the scan B pins 1.728 um further west.

==========================  ===============================================  ========================================================
neighbour                   change against release 1.1                       read from
==========================  ===============================================  ========================================================
receive engine              every west pin 4.896 um further south            ``pin_order_west.txt``, ``oed.lef``
order multiplexer           every east pin 1.440 um further north            ``pin_order_east.txt``, ``oed.lef``
chip wiring, south edge     test and scan A 0.576 um, scan B 19.584 um east  ``oed.lef``
chip clock tree and timing  new insertion, timing views and references       ``oed_*.lib``, ``*_resolved.sdc``
chip layout and netlist     new layout                                       ``oed.gds``, ``oed.v``, ``oed_physical.v``, ``oed.spef``
==========================  ===============================================  ========================================================

The pins of the APB groups, of ``clk`` and ``rst_n``, and the 70 supply straps are unchanged.

Other reports on the same build
-------------------------------

``make port_registers`` wrote ``reports/final/port_registers.rpt`` from the final database at SS, with
2 threads. ``make pin_list PIN_ODB=build/oed/final/oed.odb`` wrote ``reports/pins.txt``. ``make
power_sources`` was not run, because it rewrites the committed feed points. Its script was run by hand
on the final DEF with its output outside the build and the checkout, and it gave the same 350 ``VDD`` and
350 ``VSS`` points as ``signoff/oed_sources.toml``, whose header line alone differs in the DEF's path.
``make scan_shift GATE_STAGE=final``, ``make gate_latency GATE_STAGE=final`` and the four-state checks ran
within ``make own_checks`` on the same build.

Figures of the integration notes
--------------------------------

Each figure of the integration notes, with the command that gives it and its report. "sign-off" marks
the sign-off command's run on route 56, whose figures are recorded in ``runs/signoff.csv``, "final"
what ``make final`` writes, "own" what ``make own_checks`` writes, "views" what ``make views`` writes,
and "other" what ran after it on the same build. Paths are those of the build folder, and those of the
sign-off run are relative to its own folder.

.. list-table::
   :header-rows: 1
   :widths: 26 26 36 12

   * - figure
     - command
     - report
     - made by
   * - final DEF sha256
     - ``make final``
     - ``final/oed.def``, also ``views/sources.txt``
     - final
   * - sign-off verdict, checks passed
     - sign-off command
     - ``report.json``, verdict and checks
     - sign-off
   * - own checks, bus plan items
     - ``make own_checks``
     - its output, ``reports/bus_plan_final.rpt``
     - own
   * - outline, die and core
     - ``make views``, sign-off command
     - ``views/checks/lef.log`` (macro), ``report.json`` (``core_width_um``, ``core_height_um``)
     - views, sign-off
   * - abstract, obstructions, GDS layers
     - ``make views``
     - ``views/checks/lef.log``, ``views/checks/gds.log``
     - views
   * - pin counts, layers and sizes
     - ``make views``, ``make pin_list PIN_ODB=build/oed/final/oed.odb``
     - ``views/checks/lef.log``, ``reports/pins.txt``
     - views, other
   * - pin centres, west and east
     - ``make views``
     - ``views/pin_order_west.txt``, ``views/pin_order_east.txt``
     - views
   * - pin centres, south
     - ``make pin_list PIN_ODB=build/oed/final/oed.odb``
     - ``reports/pins.txt``
     - other
   * - pins against release 1.1
     - ``make pin_compare``, within ``make views``
     - ``views/checks/pin_compare.txt``
     - views
   * - scan B region on the die
     - ``make global_place``
     - ``flow/logs/asap7/oed/base/3_2_place_iop.log``
     - final
   * - insertion delay, memory clock pins, slew, register counts, skew
     - ``make clock_report``, within ``make final``
     - ``reports/final/clock_SS.rpt``, ``clock_TT.rpt``, ``clock_FF.rpt``
     - final
   * - sign-off mean arrival, register skew, slew at TT
     - sign-off command
     - ``report.json``, figures ``clock_arrival_*``, ``clock_skew_ns`` and ``clock_slew_ps``
     - sign-off
   * - reference registers, sign-off
     - sign-off command
     - ``timing/func/SS/effective.sdc``
     - sign-off
   * - reference registers, views
     - ``make views``
     - ``views/func_resolved.sdc``, ``views/shift_resolved.sdc``
     - views
   * - port registers from the mean
     - sign-off command, ``make clock_report``
     - ``report.json``, check ``clocks`` (``port_skew``), and ``reports/final/clock_*.rpt``
     - sign-off, final
   * - port budgets, drivers and loads
     - none
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, the specification
     - none
   * - port registers, gate parts and copies, distances from the pins
     - ``make port_registers``
     - ``reports/final/port_registers.rpt``
     - other
   * - core reset synchronizer's place
     - ``make final``
     - ``final/oed.def``
     - final
   * - bus-plan hops at the ports
     - ``make bus_plan``, within ``make own_checks``
     - ``reports/bus_plan_final.rpt``
     - own
   * - port path slacks, sign-off
     - sign-off command
     - ``report.json``, check ``slack``, and ``timing/func/SS/setup.rpt``
     - sign-off
   * - port path slacks, flow
     - ``make timing_report``, within ``make final``
     - ``reports/final/setup_paths_SS.rpt``, ``setup_SS.rpt``, ``timing_SS.rpt``
     - final
   * - latency on the final netlist
     - ``make gate_latency GATE_STAGE=final``
     - ``gatesim/workload.txt``, ``gatesim/workload.log``
     - own
   * - latency and bypass path on the RTL
     - sign-off command
     - ``report.json``, figure ``bench_latency_max_cycles``, and ``bench/run.test=control_race+apb_phase.log``
     - sign-off
   * - supply straps
     - ``make views``, ``make pin_list PIN_ODB=build/oed/final/oed.odb``
     - ``views/oed.lef``, ``reports/pins.txt`` (supply rows), ``views/checks/pin_compare.txt``
     - views, other
   * - feed points of the drop analysis
     - ``make power_sources`` (its script, by hand)
     - ``signoff/oed_sources.toml``, committed
     - other
   * - static drop and worst point
     - sign-off command
     - ``report.json``, check ``ir``
     - sign-off
   * - first ingress edge after reset
     - ``make xcheck``, ``make xcheck XCHECK_NETLIST=build/oed/final/oed.v``
     - ``xcheck/rtl.log``, ``xcheck/netlist.log``
     - own
   * - scan inverters and their names, chain lengths, shift simulation
     - ``make scan_shift GATE_STAGE=final``
     - ``gatesim/scan_final/trace.txt``, ``stitch.txt``, ``scan.log``
     - own
   * - views, checksums, read-back
     - ``make views``
     - ``views/sources.txt``, ``views/checks/summary.txt``
     - views
   * - corners of the timing views
     - ``make views``
     - ``views/checks/corners.log``
     - views
   * - changes from release 1.1
     - the commands above
     - route 41's and route 47's figures as the notes of releases 1.1 and 1.2 gave them, and the pin list of release 1.1
     - none

The reset lengths, the port budgets, the test controls and the reset behaviour come from the
specification and the bench, not from a layout.

Not checked
-----------

As for route 11 (run record Views of route 11, read back, section Not checked). ``make views_check_case``
did not run on these views, so the read-back was not seen to fail on them. The views were built from the
same database that sign-off judged, and were not compared with its report beyond the figures above. The
comparison with the views of a clean checkout of the release commit is not yet made.
