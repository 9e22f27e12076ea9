Routes 71 to 76: spare cells
============================

Routes 71 to 76 add the spare groups of the specification (section Spare cells) to the inputs of release 1.5 (route 70), whose RTL, synthesis and floorplan they keep.
Every run built from the same synthesized netlist at 8 threads, except route 73 (7 threads).
Slacks are those of ``make timing_report`` at SS and FF in mode ``func``, at the stage named.

.. list-table:: Runs
   :header-rows: 1
   :widths: 9 41 16 17 17

   * - run
     - spares
     - placement, WNS / TNS (ps)
     - global route, setup / hold SS / hold FF (ps)
     - reached
   * - route 70
     - none (release 1.5)
     - -209.1 / -44,397
     - +49.1 / +27.9 / n.r.
     - GDS
   * - route 71
     - 40 groups at a pitch of 45 um, in two runs of cells, before the IO placement
     - -320.8 / -90,571
     - -79.2 / +24.9 / n.r.
     - stopped in detailed routing
   * - route 72
     - 49 groups at 35 um in four runs, before the IO placement
     - -394.8 / -218,207
     - not reached
     - stopped in the clock tree stage
   * - route 73
     - as route 72, with the spines' band kept free across the core
     - -225.2 / -36,805
     - +48.0 / +23.6 / +8.1
     - stopped at global route
   * - route 74
     - as route 73, but inserted after global placement
     - -210.1 / -44,408
     - +74.4 / +26.6 / +8.1
     - stopped at global route
   * - route 75
     - as route 73, inserted after the IO placement and before global placement
     - -56.9 / -3,536
     - +66.3 / +24.0 / +8.0
     - GDS
   * - route 76
     - route 75 with the carry bits through a spine routed again
     - as route 75
     - as route 75
     - GDS, the release 1.6 candidate

Setup lost to HD's issue loop
-----------------------------

Route 71 lost 128 ps of setup at global route against route 70.
Its worst path ran from ``context_path.aligner.al_valid`` to ``ingress.read_ready`` through HD's issue decision, 928 ps of data path against 739 ps on route 70 on the same endpoints, with 95.7, 74.8 and 69.8 ps on three wires.
The cells of that path stood along the spine on route 70 (y 92 to 109 um) and along the south edge on route 71 (al_valid at 185, 37 um, the path at y 2 to 15 um from x 169 to 50).

::

    route 70  al_valid 178,92  ... 170,97 ... 147,100  90,101  52,102 ... read_ready 72,109
    route 71  al_valid 185,37  ... 169,12  113,13  50,9  ... 169,3  112,2  49,2  50,25 ... read_ready 87,33

Route 72's global placement spread the same loop from channel A's middle (``op_held`` at 85, 113 um) to its north end (``read_ready`` at 88, 198 um), and it lost 186 ps more at placement.
Both had groups in the band at the spines' height, which is the only passage of HD's issue loop through the parse-state column: route 71's ``spare_17`` at 163.6, 101.8 um inside that column's gap, and route 72's ``spare_20`` and ``spare_21`` at 164.7, 87.8 and 165.2, 115.8 um.
Route 73 kept the band free across the whole core and placed the loop along the spine as route 70 did, and it reached route 70's setup at global route.

.. list-table:: Placed registers of HD's issue loop (x, y in um)
   :header-rows: 1
   :widths: 16 28 28 28

   * - run
     - ``aligner.al_valid``
     - ``head.op_held``
     - ``ingress.read_ready``
   * - route 70
     - 177.6, 92.3
     - 50.9, 96.1
     - 72.5, 109.4
   * - route 72
     - 182.6, 109.9
     - 85.1, 113.1
     - 87.9, 198.2
   * - route 73
     - 178.8, 89.1
     - 50.5, 92.9
     - 51.4, 109.9
   * - route 76
     - 178.1, 92.6
     - 49.6, 97.5
     - 84.6, 101.3

One run of each does not prove the cause, but the band takes no group since route 73.

Pins
----

Route 73 placed the groups before the IO placement, and 913 pin lines of its DEF moved against route 70's, the east edge's among them, because the pin placer weighs the placed cells of each pin's net and the spare flip-flops are loads of ``clk`` and ``pclk``.
Route 74 placed them after global placement, which gave route 70's global placement byte for byte (its DEF had route 70's sha256 ``5511e5e02f6221c6``) and the best setup at global route, but the specification asks for the groups before global placement so that placement works around them.
Route 75 places them between the IO placement and global placement, and its pins equal route 70's (the pin lists of both databases have one checksum).
Its placement read -56.9 ps against route 70's -209.1, and setup at global route +66.3 ps against +49.1.

Carry read across a spine
-------------------------

On route 75 ``make bus_plan`` failed one item: the carry read of pair B kept 98.9% of its wire across bank 2 on M6 over the macros, against 99% (route 70: 99.2%).
37 bits left 382 um outside the macros, 11 of them a whole crossing of 33.2 um each.
Their global route left the pin of a south carry macro, climbed on M7 in channel B to the spine and crossed bank 2 on M6 at y 87 to 96 um, then came down to its load in the centre.
The M6 wires across the middle of bank 2 over the south macros were as many as on route 70 (905 against 907), so the global router found single gcells of that layer full, not the column.
A stage after the setup recovery (``flow/carry_reroute.tcl``) now finds the carry nets whose M6 guide crosses a whole spine, closes the spines on M6 and routes those nets again, and nothing else.
On route 75's recovered database it routed 11 nets again with no router violation, setup at SS from 90.3 to 90.5 ps and hold at FF unchanged at 10.0 ps, and the carry read of pair B then kept 99.8% of its wire over the macros (83 um outside, in pieces at the columns' edges).
Route 76 is route 75 with this stage, and ``make bus_plan`` passes every item on it::

    [INFO FLW-0972] 11 carry nets through a spine routed again, setup at SS from 90.3 to 90.5 ps, hold at FF from 10.0 to 10.0 ps
    PASS carry read, pair B: all hops across bank 2: 34065 um west-east, M4 0% M6 100%, 100% in its areas, 100% on M6 over
    BUS PLAN PASS

The check lists 129 items on route 76 where route 70 listed 134, because a crossing that no net makes is not listed (banks 0 and 1 and channels A and B have five fewer such crossings), and every item listed passes.

The crossing merge stopped on route 75 with an error on a removed cell: a farther column had taken every load of a buffer that a nearer column had just added, the chain removal took that buffer out, and the stage's report then read it.
The stage now drops such a cell from its list (commit ``57d5a28``), and on route 75 it merged 30 copies onto 22 cells with setup at SS from 86.0 to 86.1 ps.

Route 76
--------

Final DEF sha256 ``efa251446d1af494``.
The flow's own reports on the extracted design:

.. list-table:: Route 76 against route 70, the flow's reports
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - route 70
     - route 76
   * - setup at SS
     - +69.7 ps
     - +90.5 ps
   * - hold at SS, at FF
     - +27.8, +10.3 ps
     - +26.9, +10.0 ps
   * - register skew at SS, TT, FF (``make clock_report``)
     - 25.1, 20.5, 18.2 ps
     - 21.6, 18.9, 20.9 ps
   * - insertion at SS, mean
     - 302.6 ps
     - 292.8 ps
   * - memories ahead of the registers at SS, TT, FF
     - 47.7 to 60.2, 43.8 to 54.0, 41.2 to 50.4 ps
     - 50.1 to 60.3, 43.1 to 51.6, 39.1 to 47.3 ps
   * - port registers from the mean, SS
     - 12.4 ps
     - 6.5 ps
   * - registers of ``clk``
     - 15,419
     - 15,516 (97 more: the 97 spare flip-flops on ``clk``)
   * - crossing merge, setup recovery
     - 32 copies onto 25 cells; 11 hold buffers out
     - 30 copies onto 22 cells; 2 hold buffers out

The worst setup path at SS ends at ``context_path.validator.op_state[5]`` (+90.5 ps), then ``context_path.window.entry[2].value[551]`` (+93.2) and ``context_path.aligner.al_state[539]`` (+93.8).
The worst hold path at FF is a scan link into ``context_path.aligner.al_state[553]`` (+10.0 ps).
The worst clock-pin slew at FF is at a spare flip-flop, ``spare_30_flop1`` (34.5 ps) at the south edge of the centre; at TT the worst is 37.8 ps in the clock report, at a window entry, and 39.6 ps in sign-off, at ``spare_30_flop1``.

``make check_spares`` on the final DEF, where the farthest logic cell outside the spines lies 24.0 to 25.7 um from the nearest spare of a kind, and the 234 cells in the spines up to 38.8 um (on the placed DEF, before the tree and the repairs, 59,180 logic cells and 57 spine cells up to 35.4 um)::

    49 spare groups, 931 spare cells, 65125 logic cells (1.43% spares)
    flop0: 49 spares, farthest logic cell 24.3 um away at (249.8, 68.6), 234 spine cells up to 37.0 um (not judged)
    SPARES PASS

Placed by column, the groups are 12 in the ingress, 6 in channel A, 18 in the centre, 6 in channel B, 6 in the egress strip and 1 under the APB pins.
The pictures are ``route_76_spare_cells/floorplan.png`` (spares in magenta) and ``route_76_spare_cells/layout.png``.

Sign-off record run
-------------------

``signoff run signoff/oed.toml --record -j 8`` on route 76's build, whose flow and sign-off configuration are those of commit ``85a5174``, gave SIGNOFF PASS, 28 passed, and wrote ``runs/signoff.csv``::

    PASS  structure    7 of 7 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The structure check passed with the spares and no listing for them.

.. list-table:: Sign-off figures, route 70 (release 1.5) against route 76
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - route 70
     - route 76
   * - setup at SS, TT, FF
     - +84.6, +207.3, +263.3 ps
     - +97.7, +202.9, +255.3 ps
   * - hold at SS, TT, FF, both modes
     - +27.4, +15.1, +10.1 ps
     - +26.5, +16.1, +9.7 ps
   * - register skew (the clocks check)
     - 27.7 ps
     - 26.4 ps
   * - port registers from the mean, worst corner
     - 8.3 ps (FF, ``ingress.in_data[56]``)
     - 9.2 ps (FF, ``egress.port[476]``)
   * - clock-pin slew at TT
     - 36.6 ps
     - 39.6 ps, at ``spare_30_flop1``
   * - static drop
     - 1.62% (11.35 mV)
     - 1.62% (11.34 mV)
   * - power, of it clock
     - 167.5 mW, 8.52 mW
     - 167.9 mW, 8.73 mW
   * - cell area
     - 11,023 um2
     - 11,121 um2
   * - SLVT share (``make check_vt``)
     - 5.1%
     - 4.5% (2,981 of 66,056)

Two figures fell against route 70, both within their limits.
Hold at FF is 9.7 ps against 10.1, still over the repair's margin of 8 ps.
The port registers' spread at FF is 9.2 ps against 8.3 (limit 47 ps): ``egress.port[476]`` arrives 9.2 ps before the mean at FF, and ``make clock_report`` shows the east column's groups 6.4 ps before the west column's at FF (175.1 against 181.5 ps), with 51.5 ps of wire and 123.6 ps of cells from the root against 60.1 and 121.4 ps.
The east end makes up for its shorter wire with cells, which shrink more at FF, as the specification's section Clocking describes.
Route 76's tree has 6 levels to every column where route 70's had 7, so that the east column's route from the root is 241 um against 340 um.
No change was tried for it, because the figure is 38 ps inside its limit.

The sign-off command did not run on routes 71 to 75.

Reports kept with this record, written on route 76's final layout: ``route_76_spare_cells/clock_report.txt`` by ``make clock_report`` at SS, TT and FF (the memories' lines left out), ``route_76_spare_cells/bus_plan.txt`` by ``make bus_plan``, and ``route_76_spare_cells/worst_endpoints.txt``, the first endpoints of ``make timing_report`` for setup at SS and hold at FF.
