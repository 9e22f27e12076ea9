Views of route 76, read back
============================

Route 76 is the layout of release 1.6 (final DEF sha256 ``efa251446d1af494``). It keeps the RTL, the
synthesized netlist and the floorplan of release 1.5, places 49 groups of spare cells between the IO
placement and global placement, and routes again the carry bits that climbed into a spine after the setup
recovery (run record Routes 71 to 76: spare cells). The views were built by ``make views`` at commit
``9c7443d`` on route 76's final database, with ``VIEWS`` set to a folder outside the build and
``VIEWS_ODB``, ``VIEWS_SPEF``, ``VIEWS_GDS`` and ``VIEWS_DEF`` set to the final files of route 76's build.
That commit differs from the release commit ``69fe8f2`` in run records alone, and ``sources.txt`` names it
with ``README.md`` changed in the checkout. The log of ``make views`` runs through every step to the pin
comparison and holds no error, and every read-back passed. Its exit status was not kept. ``make
port_registers`` and ``make pin_list`` then ran on the same final database with their reports outside the
build, and both exited 0. No layout stage ran. ``make views_check_case`` did not run.

=======================  ================  ===========  ===============================================
file                     sha256, first 16  release 1.5  read by
=======================  ================  ===========  ===============================================
``oed.gds``              fa086b68a4bd0823  new          KLayout (``scripts/check_gds.py``)
``oed.lef``              c9f3567373478c2d  equal        OpenROAD (``scripts/check_lef.tcl``)
``pin_order_west.txt``   8e3fc2d0bb2f2cee  equal        OpenROAD, against the LEF
``pin_order_east.txt``   57d5ab4913e0ca75  equal        OpenROAD, against the LEF
``oed_SS.lib``           1636a27d15e4c83a  new          OpenSTA (``scripts/check_liberty.tcl``)
``oed_TT.lib``           f4b2f49323545b41  new          OpenSTA
``oed_FF.lib``           3ca9fce24d27c366  new          OpenSTA
``oed.v``                36cdb96b824a7c36  new          OpenROAD (``scripts/check_netlist.tcl``)
``oed_physical.v``       de0dd61c0d0db374  new          OpenROAD
``oed.spef``             baa2445e2a71db61  new          OpenROAD, annotated on ``oed.v``
``func.sdc``             0af802df9ea53613  equal        OpenROAD, on ``oed.v``
``shift.sdc``            da85c8537fb9fc88  equal        OpenROAD, on ``oed.v``
``func_resolved.sdc``    c8718f3db02f2645  new          OpenROAD, on ``oed.v``
``shift_resolved.sdc``   15ad0009908ada66  new          OpenROAD, on ``oed.v``
=======================  ================  ===========  ===============================================

``oed.lef``, both pin-order files and both delivered SDCs equal those of release 1.5 in the views of route
70 byte for byte (``cmp``), and so carry the checksums that the run records Views of route 68 and of route
70, read back, give for releases 1.3 to 1.5. ``oed.gds`` and ``oed.spef`` equal the final GDS and parasitics
of route 76's build (``cmp``). The GDS is the one that the sign-off command's record run judged, whose
report gives the same sha256 for it. The resolved SDCs differ from those of release 1.5 in their reference
registers alone.

From ``checks/summary.txt``, with the layer list, the obstructions, the memory counts, the Liberty lines
(which ``corners.log`` sums up) and the other SDC read-backs left out, and the views folder written as
``views``::

    gds.log:top oed: 0.000 0.000 to 373.680 204.120 um, die 0.000 0.000 to 373.680 204.120 um
    gds.log:pin labels: 1027 names (895 on M4 label, 130 on M5 label, 2 on M7 label), 1027 pins in the abstract
    gds.log:235211 components of 211 masters in the DEF, 235211 instances of them in the GDS
    gds.log:memory instances: 15 (8 fakeram7_256x256, 1 fakeram7_256x32, 2 fakeram7_64x256, 4 fakeram_256x64)
    gds.log:GDS PASS
    lef.log:macro oed, class BLOCK, 373.680 x 204.120 um, 1027 pins
    lef.log:pins by edge: west 301 east 594 south 130 north 0
    corners.log:clk-to-output m_axis_tvalid: SS 410.99 to 527.03, TT 306.45 to 395.52, FF 244.40 to 321.92 ps
    corners.log:hold s_axis_tdata[0]: SS 107.91, TT 96.06, FF 93.30 ps
    corners.log:setup s_axis_tdata[0]: SS -9.25, TT -30.80, FF -36.72 ps
    corners.log:CORNERS PASS
    netlist_physical.log:views/oed_physical.v: 235211 instances, 68466 nets, 1027 ports
    netlist.log:views/oed.v: 66071 instances, 68464 nets, 1025 ports
    netlist.log:parasitics on every loaded net: 68463 nets of the SPEF read onto 68464, 834 unloaded drivers without
    sdc_func_resolved.log:views/func_resolved.sdc: 2 clocks, 381 inputs, 644 outputs

Against route 70 the netlist has 365 more instances (65,706) and 468 fewer nets (68,932), and the sign-off
command counts 365 more placed cells (66,056 against 65,691). The GDS has 435 fewer components (235,646) of
5 more masters. 833 of the 834 drivers without a load are outputs of spare cells, which are left open, and
the other is the one of route 70. The Liberty views keep their 1038 pins and their arc sets.

.. list-table:: Timing views, route 70 against route 76 (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - ``m_axis_tvalid`` clock-to-output, route 70
     - 427.26 to 557.17
     - 321.43 to 417.13
     - 260.92 to 337.75
   * - ``m_axis_tvalid`` clock-to-output, route 76
     - 410.99 to 527.03
     - 306.45 to 395.52
     - 244.40 to 321.92
   * - ``s_axis_tdata[0]`` setup, route 70 and route 76
     - -37.83, -9.25
     - -47.26, -30.80
     - -50.68, -36.72
   * - ``s_axis_tdata[0]`` hold, route 70 and route 76
     - 131.18, 107.91
     - 112.12, 96.06
     - 100.68, 93.30
   * - ``clk`` clock-tree arcs at 0 ps input slew, rise, min and max, route 70
     - 209.35, 296.59
     - 154.72, 228.96
     - 124.52, 190.91
   * - ``clk`` clock-tree arcs at 0 ps input slew, rise, min and max, route 76
     - 196.19, 278.15
     - 145.29, 216.06
     - 116.86, 181.02
   * - ``pclk`` clock-tree arcs at 0 ps input slew, rise, min and max, route 70
     - 53.23, 59.45
     - 40.67, 46.51
     - 33.24, 39.56
   * - ``pclk`` clock-tree arcs at 0 ps input slew, rise, min and max, route 76
     - 51.34, 61.39
     - 40.77, 50.17
     - 34.68, 43.78

Over every input slew of their tables the ``clk`` arcs of route 76 are 5.4 to 22.0 ps earlier than route
70's. The ``pclk`` arcs move by -3.5 to +4.6 ps, mostly earlier at SS, and the max arcs later at TT and FF.
The late end of the
``m_axis_tvalid`` clock-to-output is that of the reset gate, whose core synchronizer now stands about 158 um
from the pin against 261 um on route 70 (``make port_registers``). The resolved SDCs take
``context_path.window.entry[2].value[151]`` as the reference register of ``clk`` and
``apb_bridge.core_sync.first_stage[0]`` as that of ``pclk`` (route 70: ``egress.skid_entry[0].value[533]``
and ``apb_bridge.apb_prdata[7]``).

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

No pin moved on any edge, as the spare cells are placed after the IO placement. The pin list that ``make
pin_list`` wrote from route 76's final database differs from the fixture in its title line alone
(``diff``). The comparison with release 1.1 was not run. The abstract equals route 70's byte for byte, so
the result that the run record Views of route 68, read back, gives for that checksum holds for it.

The pin constraints of the IO placement restrict the scan B group to 285 to 312 um past the west edge of the
core, unchanged since release 1.2, and the IO placement log in the build folder gives 286.84 to 313.84 um on
the die. That log is one of those that a later rebuild wrote again (section Not checked).

==========================  ==================================  ========================================================
neighbour                   change against release 1.5          read from
==========================  ==================================  ========================================================
receive engine              none                                nothing
order multiplexer           none                                nothing
chip wiring, south edge     none                                nothing
chip clock tree and timing  ``clk`` insertion 9.8 to 10.7 ps    ``oed_*.lib``, ``*_resolved.sdc``, integration notes,
                            smaller, ``pclk`` 2.0 to 3.0 ps     section Clocks
                            larger, new timing views and
                            references
chip layout and netlist     new layout with the spare cells     ``oed.gds``, ``oed.v``, ``oed_physical.v``, ``oed.spef``
chip power grid             straps unchanged, drop 0.002 to     integration notes, section Supply
                            0.003 points smaller
==========================  ==================================  ========================================================

Other reports on the same build
-------------------------------

``make port_registers`` wrote its report from the final database at SS, with its log beside it. At the
ports it finds 7 parts and 17 copies of ``ingress.in_gate``, 15 parts and 37 copies of ``egress.port_gate``,
7 copies of ``hold_gate`` and 2 of ``response_gate`` (route 70: 19, 40, 6 and 4 copies). The core reset
synchronizer lies 242.5 um from ``s_axis_tready`` and 158.0 um from ``m_axis_tvalid`` (route 70: 113.4 and
260.7 um), and the final DEF places it at about x 230 um, y 8 um against x 113 um, y 88 um on route 70.
``make power_sources`` was not run. The feed points of the drop analysis are those committed in
``signoff/oed_sources.toml``, and the straps that they sit on are unchanged.

``make bus_plan`` in route 76's build passed all 129 items that it lists (``reports/bus_plan_final.rpt``,
whose header names DEF sha256 ``efa251446d1af494``). The project's own checks on the final netlist (the
four-state check, the scan trace, the shift simulation and ``make gate_latency``) did not run on route 76
in these runs. They run in ``make signoff`` of the release commit (run record Release 1.6).

Sign-off record run
-------------------

The sign-off command's record run on route 76's build, whose flow and sign-off configuration are those of
commit ``85a5174``, ended with::

    PASS  clocks       16 of 16 items passed, 1971 s
    PASS  ir           2 of 2 items passed, 1636 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its report names the final DEF and GDS that the views were built from. The register spread at each corner
was read from the ``sink`` rows of ``clk`` in ``timing/func/*/sta.tsv``, whose mean equals the run's
``clock_arrival`` figure at each corner. The spare flip-flops are among those rows. ``spare_30_flop1`` is the
latest register at every corner, and the earliest is ``ingress.read_side[6]`` at SS and ``spare_40_flop0``
at TT and FF.

=============================================  =========================  =========================
figure (sign-off)                              route 70                   route 76
=============================================  =========================  =========================
register skew, ``clock_skew_ns``               27.7 ps                    26.4 ps
register spread, SS / TT / FF (ps)             27.7 / 22.9 / 20.4         23.7 / 24.9 / 26.4
the same without the spare flip-flops (ps)     27.7 / 22.9 / 20.4         17.0 / 15.4 / 20.5
mean ``clk`` arrival, SS / TT / FF (ps)        307.2 / 234.9 / 194.3      299.1 / 225.6 / 185.0
mean ``pclk`` arrival, SS / TT / FF (ps)       84.9 / 61.7 / 48.4         87.5 / 64.5 / 51.6
``clk`` port registers from the mean (ps)      7.2 to 8.3                 6.6 to 9.2
setup WNS, SS / TT / FF (ps)                   +84.6 / +207.3 / +263.3    +97.7 / +202.9 / +255.3
hold WNS, SS / TT / FF (ps), both modes        +27.4 / +15.1 / +10.1      +26.5 / +16.1 / +9.7
worst setup path, SS                           ``al_state[555]`` to       ``al_state[550]`` to
                                               window entry 3             ``al_state[539]``
static drop, ``VDD`` / ``VSS``                 1.622% / 1.492%            1.620% / 1.490%
power                                          167.5 mW                   167.9 mW
placed cells                                   65,691                     66,056
=============================================  =========================  =========================

The worst port path at SS in sign-off runs from ``m_axis_tready`` to
``clone_1_split_15_egress_port_gate_latch_gate`` at +100.6 ps, and route 70's, from ``m_axis_tready`` to
``egress.skid_count[1]``, now has +126.9 ps (the ``slack`` rows of ``timing/func/SS/sta.tsv``). ``make
timing_report`` within ``make final`` gives setup WNS 90.5 ps at SS and hold WNS 10.0 ps at FF. The bench of
the record run gives the bypass path as 9 cycles, and its four zero-delay runs of test ``workload`` on the
final netlist each time 840 messages with a longest latency of 11 cycles and end with ``BENCH PASS``.

Not checked
-----------

As for route 11 (run record Views of route 11, read back, section Not checked). ``make views_check_case``
did not run, so no read-back was seen to fail on a broken copy of these views. The comparison of the pins
with release 1.1 was not run. The exit status of ``make views`` was not kept. The feed points were not
written again from route 76's DEF.

The own checks on route 76's final netlist did not run here, so the integration notes give the scan
polarity of route 70's trace and no inverter count, four-state result or ``make gate_latency`` figure for
route 76.

While the record run was under way, a rebuild from synthesis in the same build folder wrote again the
synthesized netlist, the databases from the floorplan to the crossing merge, the flow's logs of those
stages and the reports of the stages from the spare cells to the crossing merge, and it was stopped in the
setup recovery. The synthesized netlist that it wrote has the sha256 that the record run's report gives for
its input, and the record run had read that netlist before the rebuild began. The final database, DEF, GDS,
parasitics and netlist, their clock and timing reports, the bus-plan report, the setup recovery's list and
the carry reroute's report are route 76's and were not written again. The scan chain lengths and the scan B
region in the integration notes come from placement logs of that rebuild, and the crossing merge's figures
(30 copies onto 22 cells) from the run record Routes 71 to 76: spare cells.

The clock-tree arcs of the timing views lie below the clock report's insertion. At SS and 0 ps input slew
the ``clk`` arcs run from 196.19 to 287.69 ps against the report's range of 283.2 to 304.8 ps, and the
``pclk`` max arcs are 61.39 and 65.57 ps against a mean of 88.1 ps. Route 70's arcs stood the same way. How
a tree builder should read them against the mean insertion of the integration notes has not been worked
out.
