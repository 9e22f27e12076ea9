Views of route 68, read back
============================

Route 68 is the layout of release 1.4, the clean build of the release inputs (final DEF sha256
``7e904178a60a9c87``). Route 67 shares its placement and the settings of its tree stage, but it came from
a build whose stages were redone one by one, and it differs from route 68 from the repair in the clock
tree stage on. The hand-off views were built by ``make views`` at commit ``1dddfcb`` on route 68's final
database, at 4 threads, and ``sources.txt`` names that commit with no file changed in the checkout. Every
read-back passed. ``make views_check_case`` then ran on the same views, wrote the read-back again with the
same figures, and passed, so each of its bad cases failed the read-back as it should. ``make
port_registers`` and the recipe of ``make pin_list`` on the final database ran after it on the same build,
and no layout stage ran.

=======================  ================  ===============================================
file                     sha256, first 16  read by
=======================  ================  ===============================================
``oed.gds``              729a2c4837f40022  KLayout (``scripts/check_gds.py``)
``oed.lef``              c9f3567373478c2d  OpenROAD (``scripts/check_lef.tcl``)
``pin_order_west.txt``   8e3fc2d0bb2f2cee  OpenROAD, against the LEF
``pin_order_east.txt``   57d5ab4913e0ca75  OpenROAD, against the LEF
``oed_SS.lib``           1d75ae3625fc16b0  OpenSTA (``scripts/check_liberty.tcl``)
``oed_TT.lib``           7ecf4fbfd75a2968  OpenSTA
``oed_FF.lib``           3fd4833918faa559  OpenSTA
``oed.v``                7f1453745d490d3f  OpenROAD (``scripts/check_netlist.tcl``)
``oed_physical.v``       f74299e7d68660a6  OpenROAD
``oed.spef``             e4004dd96a724c99  OpenROAD, annotated on ``oed.v``
``func.sdc``             0af802df9ea53613  OpenROAD, on ``oed.v``
``shift.sdc``            da85c8537fb9fc88  OpenROAD, on ``oed.v``
``func_resolved.sdc``    85346922ae113449  OpenROAD, on ``oed.v``
``shift_resolved.sdc``   2531d5bcd028b1e4  OpenROAD, on ``oed.v``
=======================  ================  ===============================================

``oed.gds``, ``oed.spef``, ``func.sdc`` and ``shift.sdc`` are copies of the final GDS, the final
parasitics and the two constraint files, with the checksums that ``sources.txt`` gives for those.
``oed.lef``, both pin-order files and both delivered SDCs are equal byte for byte to those of release 1.3
(``cmp`` against route 56's views), so a neighbour that read them for release 1.3 has them already.

From ``checks/summary.txt``, with the layer list and the obstruction lines left out::

    gds.log:top oed: 0.000 0.000 to 373.680 204.120 um, die 0.000 0.000 to 373.680 204.120 um
    gds.log:pin labels: 1027 names (895 on M4 label, 130 on M5 label, 2 on M7 label), 1027 pins in the abstract
    gds.log:235635 components of 206 masters in the DEF, 235635 instances of them in the GDS
    gds.log:memory instances: 15 (8 fakeram7_256x256, 1 fakeram7_256x32, 2 fakeram7_64x256, 4 fakeram_256x64)
    gds.log:GDS PASS
    lef.log:macro oed, class BLOCK, 373.680 x 204.120 um, 1027 pins
    lef.log:pins by edge: west 301 east 594 south 130 north 0
    corners.log:clk-to-output m_axis_tvalid: SS 426.09 to 552.09, TT 320.56 to 413.60, FF 260.25 to 334.91 ps
    corners.log:hold s_axis_tdata[0]: SS 131.24, TT 112.17, FF 100.73 ps
    corners.log:setup s_axis_tdata[0]: SS -37.89, TT -47.31, FF -50.72 ps
    corners.log:CORNERS PASS
    netlist.log:build/oed/views/oed.v: 65709 instances, 68935 nets, 1025 ports
    netlist.log:parasitics on every loaded net: 68934 nets of the SPEF read onto 68935, 1 unloaded drivers without
    sdc_func_resolved.log:build/oed/views/func_resolved.sdc: 2 clocks, 381 inputs, 644 outputs

Against route 56 the netlist has 4,212 fewer instances (69,921) and the GDS 3,101 fewer components
(238,736), and the clock-to-output of ``m_axis_tvalid`` is 52.1 ps shorter at SS at its early end.
The resolved SDCs take ``context_path.window.entry[1].value[193]`` as the reference register of ``clk``
and ``apb_bridge.apb_prdata[7]`` as that of ``pclk`` (route 56: ``context_path.writeback.bus[1].data[274]``
and ``apb_bridge.hold_wdata[20]``).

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

No pin moved on any edge. The same script, run by hand with its output outside the build and the
checkout, also found all 1,095 equal between the fixture and route 56's abstract, between route 56's and
route 68's final DEFs, between the fixture and route 68's ``reports/pins.txt``, and between that list
and route 68's abstract. Against release 1.1 (``tests/fixtures/pins_release_1.1.txt``) it gives exactly
route 56's result::

    west: 301 and 301 pins, 0 equal, 301 differ (position 301), moved along the edge by -4.896 to -4.896 um
    east: 594 and 594 pins, 0 equal, 594 differ (position 594), moved along the edge by +1.440 to +1.440 um
    south: 130 and 130 pins, 96 equal, 34 differ (position 34), moved along the edge by +0.576 to +19.584 um
    north: 0 and 0 pins, 0 equal, 0 differ
    supply: 70 and 70 straps, 70 equal, 0 differ
    PINS DIFFER: 1095 compared, 166 equal, 929 differ

The IO placement log of route 68 (``3_2_place_iop.log``) restricts the scan B group to 286.84 to 313.84
um on the die, as in releases 1.2 and 1.3.

==========================  ==================================  ========================================================
neighbour                   change against release 1.3          read from
==========================  ==================================  ========================================================
receive engine              none                                nothing
order multiplexer           none                                nothing
chip wiring, south edge     none                                nothing
chip clock tree and timing  new insertion, timing views         ``oed_*.lib``, ``*_resolved.sdc``, integration notes,
                            and references                      section Clocks
chip layout and netlist     new layout                          ``oed.gds``, ``oed.v``, ``oed_physical.v``, ``oed.spef``
chip power grid             straps unchanged, drop lower        integration notes, section Supply
==========================  ==================================  ========================================================

A neighbour that built on the views of release 1.1 or 1.2 must read the pin-order files and the abstract
again, by the moves that run record Views of route 56, read back, gives.

Other reports on the same build
-------------------------------

``make port_registers`` wrote ``reports/final/port_registers.rpt`` from the final database at SS, with
its log beside it.
The recipe of ``make pin_list`` wrote ``reports/pins.txt`` from the final database, and its list equals
route 56's but for the title line. ``make power_sources`` was not run. The feed points of the drop
analysis are those committed in ``signoff/oed_sources.toml``, and the straps that they sit on are
unchanged (section Pins against release 1.3).

The scan trace (``tests/scan/scan_chains.py``), which ``make scan_shift GATE_STAGE=final`` runs before its
simulation, was run by hand on route 68's final netlist and the chain lengths of its global placement
log, with its output outside the build and the checkout::

    chain  clock  stitched  traced  inverters  end
        4  clk        1028    1028         70  scan_out[4]
        8  clk        1028    1028         18  scan_out[8]
       10  clk        1027    1027          0  scan_out[10]
    15503 scan flip-flops, 15503 on chains, 15503 stitched
    inverters by name: numbered 22, rebuffer 102, remap 4

Every chain ended at its own ``scan_out`` with the stitched length, and every chain has an even number
of inverters. Run the same way on route 56's final netlist, the trace gave the 130 inverters and the names
recorded for route 56, line for line. The shift simulation, the four-state checks and the latency on the
final netlist (``make own_checks``) were not run on route 68.

Sign-off record run
-------------------

The sign-off command's record run on route 68 ended with::

    PASS  clocks       16 of 16 items passed, 1462 s
    PASS  ir           2 of 2 items passed, 1358 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``clock_skew_ns`` is the widest spread of the ``clk`` register arrivals over the three corners. The spread
at each corner was read from the ``sink`` rows of ``clk`` in ``timing/func/*/sta.tsv``, whose mean equals
the run's ``clock_arrival`` figure at each corner. The same reading of route 56's run gives 27.5, 28.7 and
34.6 ps, so route 56's sign-off skew was that of FF.

=============================================  ==================  ==================
figure (sign-off)                              route 56            route 68
=============================================  ==================  ==================
register skew, ``clock_skew_ns``               34.6 ps             27.8 ps
register spread, SS / TT / FF                  27.5 / 28.7 / 34.6  27.8 / 22.9 / 20.4
mean ``clk`` arrival, SS / TT / FF (ps)        342.9/263.9/219.6   307.2/234.9/194.3
``clk`` port registers from the mean (ps)      11.1 to 17.9        7.2 to 8.2
setup WNS, SS                                  +81.5 ps            +58.0 ps
hold WNS, FF                                   +9.8 ps             +10.1 ps
static drop, ``VDD`` / ``VSS``                 1.631% / 1.496%     1.622% / 1.492%
placed cells                                   69,906              65,694
=============================================  ==================  ==================

Figures of the integration notes
--------------------------------

Each figure of the integration notes and where it comes from for release 1.4. "sign-off" marks the sign-off
command's record run on route 68, whose figures are recorded in ``runs/signoff.csv``, "final" what the
build's ``make final`` wrote, "views" what ``make views`` wrote, "other" what ran after it on the same
build or by hand, and "route 56" a figure kept from release 1.3 because its check has not run on route
68. Paths are those of the build folder, and those of the sign-off run are relative to its own folder.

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
   * - bus plan items
     - ``make bus_plan``, within ``make own_checks``
     - not run on route 68
     - route 56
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
     - ``scripts/pin_compare.py``, by hand
     - its output, outside the build
     - other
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
     - ``make bus_plan``, within ``make own_checks``
     - not run on route 68
     - route 56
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
     - not run on route 68
     - route 56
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
     - ``make xcheck``, ``make xcheck XCHECK_NETLIST=build/oed/final/oed.v``
     - not run on route 68
     - route 56
   * - scan inverters and their names, chain lengths
     - ``tests/scan/scan_chains.py``, by hand
     - its output, outside the build, and ``3_3_place_gp.log``
     - other
   * - shift simulation
     - ``make scan_shift GATE_STAGE=final``
     - not run on route 68
     - route 56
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
     - route 41's, route 47's and route 56's figures as the notes of releases 1.1 to 1.3 gave them
     - none

The reset lengths, the port budgets, the test controls and the reset behaviour come from the
specification and the bench, not from a layout.

Not checked
-----------

As for route 11 (run record Views of route 11, read back, section Not checked). The four-state checks,
the shift simulation, the latency on the final netlist, the floorplan and threshold-voltage checks and
the bus plan (``make own_checks``) have not run on route 68, so release 1.4 is not known to be signed
off, and the notes keep route 56's figures from them, marked as such. A report of the bus-plan check on
route 68's final DEF (its header names DEF sha256 ``7e904178a60a9c87``) was found beside the build, with no
record of the command or commit that wrote it. It ends with ``BUS PLAN FAIL``, with 132 items passed and
two failed: HD's sideband to AD crosses bank 0 on 18 nets against 16 planned, and the operation register
to AD crosses bank 1 on 10 nets where the plan has no crossing. It is not taken into the notes until the
check is run and recorded on route 68. The feed points were not written
again from route 68's DEF. The views were built from the same database that sign-off judged, and were not
compared with its report beyond the figures above. The views have not been built in a clean checkout of
the release commit.
