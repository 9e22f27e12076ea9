Views of route 47, read back
============================

The hand-off views of release 1.2 were built by ``make THREADS=4 SIDE_THREADS=2 views`` in a checkout of
the release commit ``1f16910``, on the build of ``5d3d825`` whose final database is route 47 (DEF sha256
``5c830a731cb5946a``). ``make views_check_case`` first failed there on the expected faults, which still
held the type table's old position, and passed on the same views once commit ``4a37e02`` masked it (run
record Release 1.2, section Views).

For the integration notes the views were built once more, by ``make THREADS=4 SIDE_THREADS=4 views`` at
commit ``35ddafa`` and ``make views_check_case`` after it in the same checkout, on a copy of the build that ``make signoff`` had made from a clean
checkout of ``1f16910``. The checksums of every stage's inputs were unchanged, so no layout stage ran, and
the views took 2 minutes and their cases 2 more. ``views_check_case`` passed. Every view is equal byte for
byte to the first build, except ``oed.gds``, whose records differ only in the timestamps of the library
and of its cells, because the two builds streamed the GDS at different times.

=======================  ================  ===============================================
file                     sha256, first 16  read by
=======================  ================  ===============================================
``oed.gds``              7fe0556298144dca  KLayout (``scripts/check_gds.py``), first build
``oed.gds``              76949bfcf45bbe6c  the same, second build
``oed.lef``              dafa6bd32f957a51  OpenROAD (``scripts/check_lef.tcl``)
``pin_order_west.txt``   fdb7ff5ef4593fc3  OpenROAD, against the LEF
``pin_order_east.txt``   d8228719efa9eb8e  OpenROAD, against the LEF
``oed_SS.lib``           9a292646ec369a1f  OpenSTA (``scripts/check_liberty.tcl``)
``oed_TT.lib``           9aa6fce651bd06ac  OpenSTA
``oed_FF.lib``           49b34a99e9c44576  OpenSTA
``oed.v``                adb941beb93e3c99  OpenROAD (``scripts/check_netlist.tcl``)
``oed_physical.v``       2f98ceab152cab1b  OpenROAD
``oed.spef``             fc4e3241eabe56ec  OpenROAD, annotated on ``oed.v``
``func.sdc``             0af802df9ea53613  OpenROAD, on ``oed.v``
``shift.sdc``            da85c8537fb9fc88  OpenROAD, on ``oed.v``
``func_resolved.sdc``    a75e0b406006752f  OpenROAD, on ``oed.v``
``shift_resolved.sdc``   5ea4aadb6e69c948  OpenROAD, on ``oed.v``
=======================  ================  ===============================================

From ``checks/summary.txt``, with the layer list and the obstruction lines shortened::

    gds.log:top oed: 0.000 0.000 to 373.680 204.120 um, die 0.000 0.000 to 373.680 204.120 um
    gds.log:pin labels: 1027 names (895 on M4 label, 130 on M5 label, 2 on M7 label), 1027 pins in the abstract
    gds.log:241504 components of 208 masters in the DEF, 241504 instances of them in the GDS
    gds.log:GDS PASS
    lef.log:macro oed, class BLOCK, 373.680 x 204.120 um, 1027 pins
    lef.log:pins by edge: west 301 east 594 south 130 north 0
    corners.log:clk-to-output m_axis_tvalid: SS 460.26 to 576.56, TT 336.57 to 430.37, FF 265.69 to 350.24 ps
    corners.log:hold s_axis_tdata[0]: SS 214.87, TT 173.31, FF 145.63 ps
    corners.log:setup s_axis_tdata[0]: SS -126.62, TT -109.19, FF -92.67 ps
    corners.log:CORNERS PASS
    netlist.log:build/oed/views/oed.v: 68939 instances, 72170 nets, 1025 ports
    netlist.log:parasitics on every loaded net: 72168 nets of the SPEF read onto 72170, 2 unloaded drivers without
    sdc_func_resolved.log:build/oed/views/func_resolved.sdc: 2 clocks, 381 inputs, 644 outputs

The resolved SDCs take ``ingress.side_entry[1].value[2]`` as the reference register of ``clk`` and
``apb_bridge.apb_prdata[1]`` as that of ``pclk``.

Pins against release 1.1
------------------------

``make pin_compare`` ran within the second ``make views`` and compared the abstract with the pin list of
release 1.1 (run record Pins of release 1.1)::

    west: 301 and 301 pins, 0 equal, 301 differ (position 301), moved along the edge by +1.056 to +1.056 um
    east: 594 and 594 pins, 0 equal, 594 differ (position 594), moved along the edge by +1.728 to +1.728 um
    south: 130 and 130 pins, 96 equal, 34 differ (position 34), moved along the edge by +1.440 to +21.312 um
    north: 0 and 0 pins, 0 equal, 0 differ
    supply: 70 and 70 straps, 70 equal, 0 differ
    PINS DIFFER: 1095 compared, 166 equal, 929 differ

The 34 south pins are the 18 of test and scan A, 1.440 um further east, and the 16 of scan B, 21.312 um
further east. No pin changed its edge, layer, size or order. By hand, the abstract's pins were also
compared with those of the final DEF, and all 1,095 are equal.

Other reports on the same copy
------------------------------

``make port_registers`` and ``make scan_shift GATE_STAGE=final`` ran on the same copy with the scripts of
commit ``857a648``, which add the count and the nearest distance of each register group and the inverters
of the chains by name (``SCAN SHIFT PASS``), and ``make pin_list PIN_ODB=build/oed/final/oed.odb`` wrote the pins
of the final database. ``make power_sources`` wrote ``signoff/oed_sources.toml`` unchanged.

Figures of the integration notes
--------------------------------

Each figure of the integration notes, with the command that gives it and its report. "signoff" marks what
``make signoff`` writes, through the layout, the sign-off command or the project's own checks, and
"views" what ``make views`` writes. Paths are those of the build folder.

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
     - signoff
   * - sign-off verdict, checks passed
     - sign-off command
     - ``signoff/oed/report.json``, verdict and checks
     - signoff
   * - own checks, bus plan items
     - ``make own_checks``
     - its output, ``reports/bus_plan_final.rpt``
     - signoff
   * - outline, die and core
     - ``make views``, sign-off command
     - ``views/checks/lef.log`` (macro), ``report.json`` (``core_width_um``, ``core_height_um``)
     - views, signoff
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
     - ``flow/logs/asap7/oed/base/3_2_place_iop.log`` (PPL-0067)
     - signoff
   * - insertion delay, memory clock pins, slew, register counts
     - ``make clock_report``, within ``make final``
     - ``reports/final/clock_SS.rpt``, ``clock_TT.rpt``, ``clock_FF.rpt``
     - signoff
   * - sign-off mean arrival, slew at TT
     - sign-off command
     - ``report.json``, figures ``clock_arrival_*`` and ``clock_slew_ps``
     - signoff
   * - reference registers, sign-off
     - sign-off command
     - ``signoff/oed/timing/func/SS/effective.sdc``
     - signoff
   * - reference registers, views
     - ``make views``
     - ``views/func_resolved.sdc``, ``views/shift_resolved.sdc``
     - views
   * - port registers from the mean
     - sign-off command, ``make clock_report``
     - ``report.json``, check ``clocks`` (``port_skew``), and ``reports/final/clock_*.rpt``
     - signoff
   * - port budgets, drivers and loads
     - none
     - ``constraints/func.sdc``, ``constraints/shift.sdc``, the specification
     - none
   * - port registers, gate parts and copies, distances from the pins
     - ``make port_registers``
     - ``reports/final/port_registers.rpt``
     - other
   * - bus-plan hops at the ports
     - ``make bus_plan``
     - ``reports/bus_plan_final.rpt``
     - signoff
   * - port path slacks, sign-off
     - sign-off command
     - ``signoff/oed/timing/func/SS/setup.rpt``
     - signoff
   * - port path slacks, flow
     - ``make timing_report``, within ``make final``
     - ``reports/final/setup_paths_SS.rpt``, ``reports/final/timing_SS.rpt``
     - signoff
   * - latency on the final netlist
     - ``make gate_latency GATE_STAGE=final``
     - ``gatesim/workload.txt``, ``gatesim/workload.log``
     - signoff
   * - latency on the RTL
     - sign-off command
     - ``report.json``, figure ``bench_latency_max_cycles``
     - signoff
   * - supply straps
     - ``make views``, ``make pin_list PIN_ODB=build/oed/final/oed.odb``
     - ``views/oed.lef``, ``reports/pins.txt`` (supply rows), ``views/checks/pin_compare.txt``
     - views, other
   * - feed points of the drop analysis
     - ``make power_sources``
     - ``signoff/oed_sources.toml``, committed
     - other
   * - static drop and worst point
     - sign-off command
     - ``report.json``, check ``ir``
     - signoff
   * - first ingress edge after reset
     - ``make xcheck``, ``make xcheck XCHECK_NETLIST=build/oed/final/oed.v``
     - ``xcheck/rtl.log``, ``xcheck/netlist.log``
     - signoff
   * - scan inverters and their names, chain lengths, shift simulation
     - ``make scan_shift GATE_STAGE=final``
     - ``gatesim/scan_final/trace.txt``, ``stitch.txt``, ``scan.log``
     - signoff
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
     - route 41's figures as the notes of release 1.1 gave them, and the pin list of release 1.1
     - none

So on a new layout ``make signoff`` and ``make views`` give every figure but three, which need
``make port_registers`` and ``make pin_list PIN_ODB=build/oed/final/oed.odb`` after them (a few seconds
each on the final database), and ``make power_sources``, which rewrites the committed feed points. The
reset lengths, the port budgets, the test controls and the reset behaviour come from the specification
and the bench, not from a layout.

Not checked
-----------

As for route 11 (run record Views of route 11, read back, section Not checked), except that the abstract's
pins were now compared with the final DEF's, by hand. The views were built from the same database that
sign-off judged, and were not compared with its report beyond the figures above.
