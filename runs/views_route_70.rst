Views of route 70, read back
============================

Route 70 is the layout of release 1.5 (final DEF sha256 ``70d094ce8e5057ea``). It is route 68 with two
stages after the clock trim on the routed database, the stage that gives each signal one wire across
each carry column (route 70) and the setup recovery after it (route 69), and its clock tree and trim
are route 68's. ``make signoff`` in a fresh clone of the release commit ``3dd443a`` rebuilt it and
passed (run record Release 1.5). In the same clone, on that build's final database, ``make THREADS=4
SIDE_THREADS=4 views views_check_case port_registers`` and then ``PIN_ODB=build/oed/final/oed.odb make
THREADS=4 SIDE_THREADS=4 pin_list`` ran, and both exited 0. No layout stage ran. ``sources.txt`` names
``3dd443a`` with no file changed in the checkout, and every read-back passed. ``make views_check_case``
broke a copy of each view, each read-back failed on its broken copy, and the failures that it listed
equal ``tests/cases/views_bad.expected``.

=======================  ================  ===============================================
file                     sha256, first 16  read by
=======================  ================  ===============================================
``oed.gds``              e52ca8cc7fb0ff79  KLayout (``scripts/check_gds.py``)
``oed.lef``              c9f3567373478c2d  OpenROAD (``scripts/check_lef.tcl``)
``pin_order_west.txt``   8e3fc2d0bb2f2cee  OpenROAD, against the LEF
``pin_order_east.txt``   57d5ab4913e0ca75  OpenROAD, against the LEF
``oed_SS.lib``           f60a19c929e7de52  OpenSTA (``scripts/check_liberty.tcl``)
``oed_TT.lib``           401dde367407f237  OpenSTA
``oed_FF.lib``           6923c2e92070967a  OpenSTA
``oed.v``                e71b7f0952d1ea8a  OpenROAD (``scripts/check_netlist.tcl``)
``oed_physical.v``       0bee421ab8285db5  OpenROAD
``oed.spef``             326889dd371717c4  OpenROAD, annotated on ``oed.v``
``func.sdc``             0af802df9ea53613  OpenROAD, on ``oed.v``
``shift.sdc``            da85c8537fb9fc88  OpenROAD, on ``oed.v``
``func_resolved.sdc``    c9557b2f2ecd8b04  OpenROAD, on ``oed.v``
``shift_resolved.sdc``   4935e5f5d1fe5318  OpenROAD, on ``oed.v``
=======================  ================  ===============================================

``oed.gds``, ``oed.spef``, ``func.sdc`` and ``shift.sdc`` are copies of the final GDS, the final
parasitics and the two constraint files, with the checksums that ``sources.txt`` gives for those. The
final DEF, SPEF and netlist of the record run's build are the same files (sha256, and ``cmp`` for the
netlist). Its final GDS differs from this one in 904 bytes, every one of them in the dates of the
library and structure headers, so the GDS checksum of the two builds differs (``39bb16bf522c054c`` in
the record run's report).

``oed.lef``, both pin-order files and both delivered SDCs carry the same checksums as those of release
1.4 in the run record Views of route 68, read back, which found them equal byte for byte to those of
release 1.3. The files of release 1.4 are not kept with this build, so no ``cmp`` ran against them, and
the equality rests on the first 16 hex digits of the sha256. Every other view is new.

From ``checks/summary.txt``, with the layer list, the obstructions, the memory counts, the Liberty lines
(which ``corners.log`` sums up) and the other SDC read-backs left out::

    gds.log:top oed: 0.000 0.000 to 373.680 204.120 um, die 0.000 0.000 to 373.680 204.120 um
    gds.log:pin labels: 1027 names (895 on M4 label, 130 on M5 label, 2 on M7 label), 1027 pins in the abstract
    gds.log:235646 components of 206 masters in the DEF, 235646 instances of them in the GDS
    gds.log:memory instances: 15 (8 fakeram7_256x256, 1 fakeram7_256x32, 2 fakeram7_64x256, 4 fakeram_256x64)
    gds.log:GDS PASS
    lef.log:macro oed, class BLOCK, 373.680 x 204.120 um, 1027 pins
    lef.log:pins by edge: west 301 east 594 south 130 north 0
    corners.log:clk-to-output m_axis_tvalid: SS 427.26 to 557.17, TT 321.43 to 417.13, FF 260.92 to 337.75 ps
    corners.log:hold s_axis_tdata[0]: SS 131.18, TT 112.12, FF 100.68 ps
    corners.log:setup s_axis_tdata[0]: SS -37.83, TT -47.26, FF -50.68 ps
    corners.log:CORNERS PASS
    netlist_physical.log:build/oed/views/oed_physical.v: 235646 instances, 68934 nets, 1027 ports
    netlist.log:build/oed/views/oed.v: 65706 instances, 68932 nets, 1025 ports
    netlist.log:parasitics on every loaded net: 68931 nets of the SPEF read onto 68932, 1 unloaded drivers without
    sdc_func_resolved.log:build/oed/views/func_resolved.sdc: 2 clocks, 381 inputs, 644 outputs

Against route 68 the netlist has 3 fewer instances (65,709) and 3 fewer nets, as the placed cells fell
from 65,694 to 65,691, and the GDS has 11 more components (235,635). The clock-to-output of
``m_axis_tvalid`` is later by 1.17 ps at SS at its early end and by 5.08 ps at its late end (TT 0.87 and
3.53 ps, FF 0.67 and 2.84 ps), and the setup and hold of ``s_axis_tdata[0]`` are within 0.06 ps of
route 68's at every corner. The resolved SDCs take ``egress.skid_entry[0].value[533]`` as the reference
register of ``clk`` and ``apb_bridge.apb_prdata[7]`` as that of ``pclk`` (route 68:
``context_path.window.entry[1].value[193]`` and ``apb_bridge.apb_prdata[7]``).

Pins against release 1.3
------------------------

``make pin_compare`` ran within ``make views`` and compared the abstract with the pin list of release
1.3 (``tests/fixtures/pins_release_1.3.txt``)::

    west: 301 and 301 pins, 301 equal, 0 differ
    east: 594 and 594 pins, 594 equal, 0 differ
    south: 130 and 130 pins, 130 equal, 0 differ
    north: 0 and 0 pins, 0 equal, 0 differ
    supply: 70 and 70 straps, 70 equal, 0 differ
    PINS EQUAL: 1095 compared, 1095 equal, 0 differ

No pin moved on any edge. ``reports/pins.txt``, which ``make pin_list`` wrote from the final database,
differs from the fixture in its title line alone (``diff``). The comparison with release 1.1
(``tests/fixtures/pins_release_1.1.txt``) was not run on route 70. The abstract has route 68's checksum,
so the result that the run record Views of route 68, read back, gives for it (166 of 1,095 equal, the
west pins 4.896 um further south, the east pins 1.440 um further north, and the scan A and scan B pins
0.576 um and 19.584 um further east) is taken over unchanged.

The IO placement log of route 70 (``3_2_place_iop.log`` of the clean build) restricts the scan B group
to 286.84 to 313.84 um on the die, as in releases 1.2 to 1.4.

==========================  ==================================  ========================================================
neighbour                   change against release 1.4          read from
==========================  ==================================  ========================================================
receive engine              none                                nothing
order multiplexer           none                                nothing
chip wiring, south edge     none                                nothing
chip clock tree and timing  insertion within 0.1 ps, timing     ``oed_*.lib``, ``*_resolved.sdc``, integration notes,
                            views and references                section Clocks
chip layout and netlist     new layout                          ``oed.gds``, ``oed.v``, ``oed_physical.v``, ``oed.spef``
chip power grid             straps and drop unchanged           integration notes, section Supply
==========================  ==================================  ========================================================

A neighbour that built on the views of release 1.1 or 1.2 must read the pin-order files and the abstract
again, by the moves that run record Views of route 56, read back, gives.

Other reports on the same build
-------------------------------

``make port_registers`` wrote ``reports/final/port_registers.rpt`` from the final database at SS, with
its log beside it. Its distances give every group of port registers the same range as the integration
notes of release 1.4, and the same 7 parts and 19 copies of ``ingress.in_gate``, 15 parts and 40 copies
of ``egress.port_gate``, 6 copies of ``hold_gate`` and 4 of ``response_gate``. ``make power_sources`` was
not run. The feed points of the drop analysis are those committed in ``signoff/oed_sources.toml``, and
the straps that they sit on are unchanged (section Pins against release 1.3).

The own checks ran within ``make signoff`` in the same clone on the same final database, before the
views (run record Release 1.5)::

    XCHECK PASS (RTL, RTL with strict gates, final netlist; s_axis_tready rose 259 clk cycles after rst_n release)
    SCAN PASS (1428 shifts of every chain at 10 ns)
    FIGURE latency_max_cycles 11 (latency bound 14.0 cycles, pass)
    FLOORPLAN PASS
    VT PASS: 3375 of 65691 standard cells are SLVT, 5.1% against at most 35%
    BUS PLAN PASS

``make gate_latency GATE_STAGE=final`` timed 791 messages on the final netlist (``gatesim/workload.log``)
and ended with ``BENCH PASS``. ``make bus_plan`` passed all 134 items (``reports/bus_plan_final.rpt``,
whose header names DEF sha256 ``70d094ce8e5057ea``).

``make scan_shift GATE_STAGE=final`` ran the scan trace (``tests/scan/scan_chains.py``) on the final
netlist and the chain lengths of the global placement log before its simulation, and wrote
``gatesim/scan_final/trace.txt``::

    chain  clock  stitched  traced  inverters  end
        4  clk        1028    1028         70  scan_out[4]
        8  clk        1028    1028         18  scan_out[8]
       12  clk        1028    1028          2  scan_out[12]
    15503 scan flip-flops, 15503 on chains, 15503 stitched
    inverters by name: crossing 1, numbered 23, rebuffer 102, remap 4

Every chain ended at its own ``scan_out`` with the stitched length, and every chain has an even number
of inverters. Against route 68's 128 inverters, chain 12 now carries 2 where it had none, and the names
add one with the prefix ``crossing``, a cell of the stage that merges copies across a carry column, and
one more bare number. The trace was not run again by hand.

Sign-off record run
-------------------

The sign-off command's record run on route 70, at commit ``562e7e1`` on a build with the same final
DEF, ended with::

    PASS  clocks       16 of 16 items passed, 1656 s
    PASS  ir           2 of 2 items passed, 1399 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off run of ``make signoff`` in the clean clone gave the same verdict with 29 passed, the record
among them, and every figure of its report equals the record run's but the RTL simulation time.

``clock_skew_ns`` is the widest spread of the ``clk`` register arrivals over the three corners. The spread
at each corner was read from the ``sink`` rows of ``clk`` in ``timing/func/*/sta.tsv``, whose mean equals
the run's ``clock_arrival`` figure at each corner. The earliest register is
``context_path.head.op_held_index[2]`` and the latest ``sweep.sweep_row[1]`` at every corner, as on
route 68. Route 68's figures below are those of its run records (Views of route 68, read back, and
Release 1.4).

=============================================  =========================  =========================
figure (sign-off)                              route 68                   route 70
=============================================  =========================  =========================
register skew, ``clock_skew_ns``               27.8 ps                    27.7 ps
register spread, SS / TT / FF (ps)             27.8 / 22.9 / 20.4         27.7 / 22.9 / 20.4
mean ``clk`` arrival, SS / TT / FF (ps)        307.2 / 234.9 / 194.3      307.2 / 234.9 / 194.3
``clk`` port registers from the mean (ps)      7.2 to 8.2                 7.2 to 8.3
setup WNS, SS / TT / FF (ps)                   +58.0 / +190.7 / +251.0    +84.6 / +207.3 / +263.3
hold WNS, SS / TT / FF (ps), both modes        +27.4 / +15.1 / +10.1      +27.4 / +15.1 / +10.1
worst setup path, SS                           ``s_axis_tkeep[3]`` to     ``al_state[555]`` to
                                               ``in_side[11]``            window entry 3
static drop, ``VDD`` / ``VSS``                 1.622% / 1.492%            1.622% / 1.492%
power                                          167.5 mW                   167.5 mW
placed cells                                   65,694                     65,691
=============================================  =========================  =========================

The worst SS path of route 70 runs from ``context_path.aligner.al_state[555]`` to
``context_path.window.entry[3].value[552]``. The worst port path at SS in sign-off runs from
``m_axis_tready`` to ``egress.skid_count[1]`` at +105.1 ps, and route 68's worst path, from
``s_axis_tkeep[3]`` to ``ingress.in_side[11]``, now has +123.0 ps (the ``slack`` rows of
``timing/func/SS/sta.tsv``). ``make timing_report`` within ``make final`` gives setup WNS 69.7 ps at SS
and hold WNS 10.3 ps at FF.

Figures of the integration notes
--------------------------------

Each figure of the integration notes and where it comes from for release 1.5. "sign-off" marks the
sign-off command's record run on route 70, whose figures are recorded in ``runs/signoff.csv``, "final"
what ``make final`` wrote in ``make signoff`` in the clean clone of ``3dd443a``, "own checks" what the
project's own checks wrote in that ``make signoff``, "views" what ``make views`` wrote in the same clone,
"other" what ran after it on the same build, and "route 68" a figure kept from release 1.4 because its
command did not run on route 70. Paths are those of the build folder, and those of the sign-off run are
relative to its own folder.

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
     - sign-off command, also within ``make signoff``
     - ``report.json``, verdict and checks
     - sign-off, own checks
   * - bus plan items
     - ``make bus_plan``, within ``make signoff``
     - ``reports/bus_plan_final.rpt``
     - own checks
   * - outline, die and core
     - ``make views``, sign-off command
     - ``views/checks/lef.log`` (macro), ``report.json`` (``core_width_um``, ``core_height_um``)
     - views, sign-off
   * - abstract, obstructions, GDS layers
     - ``make views``
     - ``views/checks/lef.log``, ``views/checks/gds.log``
     - views
   * - pin counts, layers and sizes
     - ``make views``, ``make pin_list``
     - ``views/checks/lef.log``, ``reports/pins.txt``
     - views, other
   * - pin centres, west and east
     - ``make views``
     - ``views/pin_order_west.txt``, ``views/pin_order_east.txt``
     - views
   * - pin centres, south
     - ``make pin_list``
     - ``reports/pins.txt``
     - other
   * - pins against release 1.3
     - ``make pin_compare``, within ``make views``
     - ``views/checks/pin_compare.txt``
     - views
   * - pins against release 1.1
     - ``scripts/pin_compare.py``, by hand on route 68
     - its output, outside the build, for an abstract with the same checksum
     - route 68
   * - scan B region on the die
     - ``make global_place``, within ``make signoff``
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
   * - register spread at each corner, sign-off
     - sign-off command
     - ``timing/func/*/sta.tsv``, the ``sink`` rows of ``clk``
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
     - ``make bus_plan``, within ``make signoff``
     - ``reports/bus_plan_final.rpt``
     - own checks
   * - port path slacks, sign-off
     - sign-off command
     - ``report.json``, check ``slack``, ``timing/func/SS/setup.rpt``, and the ``slack`` rows of ``timing/func/SS/sta.tsv``
     - sign-off
   * - worst paths, flow
     - ``make timing_report``, within ``make final``
     - ``reports/final/setup_paths_SS.rpt``, ``setup_SS.rpt``, ``timing_SS.rpt``, ``timing_FF.rpt``
     - final
   * - latency on the final netlist
     - ``make gate_latency GATE_STAGE=final``, within ``make signoff``
     - ``gatesim/workload.txt``, ``gatesim/workload.log``
     - own checks
   * - latency and bypass path on the RTL
     - sign-off command
     - ``report.json``, figure ``bench_latency_max_cycles``, and ``bench/run.test=control_race+apb_phase.log``
     - sign-off
   * - supply straps
     - ``make views``, ``make pin_list``
     - ``views/oed.lef``, ``reports/pins.txt`` (supply rows), ``views/checks/pin_compare.txt``
     - views, other
   * - feed points of the drop analysis
     - none
     - ``signoff/oed_sources.toml``, committed
     - route 56
   * - static drop and worst point
     - sign-off command
     - ``report.json``, check ``ir``
     - sign-off
   * - first ingress edge after reset
     - ``make xcheck``, ``make xcheck XCHECK_NETLIST=build/oed/final/oed.v``, within ``make signoff``
     - ``xcheck/rtl.log``, ``xcheck/rtl_strict_gate.log``, ``xcheck/netlist.log``
     - own checks
   * - scan inverters and their names, chain lengths
     - ``make scan_shift GATE_STAGE=final``, within ``make signoff``
     - ``gatesim/scan_final/trace.txt``, ``gatesim/scan_final/stitch.txt`` (from ``3_3_place_gp.log``)
     - own checks
   * - shift simulation
     - ``make scan_shift GATE_STAGE=final``, within ``make signoff``
     - ``gatesim/scan_final/scan.log``
     - own checks
   * - views, checksums, read-back
     - ``make views``
     - ``views/sources.txt``, ``views/checks/summary.txt``
     - views
   * - corners of the timing views
     - ``make views``
     - ``views/checks/corners.log``
     - views
   * - changes from earlier releases
     - the commands above
     - route 41's, route 47's, route 56's and route 68's figures as the notes of releases 1.1 to 1.4 gave them
     - none

The reset lengths, the port budgets, the test controls and the reset behaviour come from the
specification and the bench, not from a layout.

Not checked
-----------

As for route 11 (run record Views of route 11, read back, section Not checked). The comparison of the
pins with release 1.1 and the scan trace by hand were not run on route 70, and the views were compared
with those of release 1.4 by their recorded checksums alone, not with ``cmp``. The feed points were not
written again from route 70's DEF. The plan's limits stay route 67's, and ``make bus_timing`` derived
route 70's own after the views (run record of route 70). Of the record run's build only the final database and the sign-off report were
read, because a later run overwrote its earlier stages. The views were built from the same database that
the sign-off run of ``make signoff`` judged, and were not compared with its report beyond the figures
above. Capture and shift with the clocks apart have not been simulated.
