Release 1.5
===========

Release 1.5 is commit ``3dd443a``, whose layout is route 70, the clean build of its inputs (final DEF
sha256 ``70d094ce8e5057ea``). Against release 1.4 two stages follow the clock trim on the routed
database: a setup recovery that takes out the hold buffers that the extracted design does not need on
the SS paths under 100 ps (route 69), and a stage that gives each signal one wire across each carry
column where the timing repair had split it into copies (route 70). The bus plan counts the item's
session to the window compare and the read row as a hop of its own (run records of routes 69 and 70).
One ``make signoff`` from a clean checkout of the release commit gives SIGNOFF PASS, and every own
check of the project passes, the bus plan included, so the block is signed off on route 70.

Record run
----------

``signoff run signoff/oed.toml --record -j 12`` ran on route 70 in a checkout of ``562e7e1``, on a build
whose stages up to the clock trim were those of route 69's clean build of ``6bf8a07`` and whose later
stages make redid at the default of 8 threads. It wrote ``runs/signoff.csv``, which the release commit
adds. ``562e7e1`` differs from the release commit in that file and in the list of pending items
alone::

    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

make signoff from a clean checkout
----------------------------------

``make signoff``, exactly as the README gives it (the Makefile's default of 8 threads), in a fresh clone of
``3dd443a`` with the lock beside it and an empty build folder rebuilt route 70 to the same final DEF
(sha256 ``70d094ce8e5057ea``) and ran the sign-off command and the project's own checks in 51 minutes,
and exited 0. Two drc draws of other seeds ran beside it on the route 70 build of ``562e7e1``::

    [INFO FLW-0954] 32 copies merged onto 25 cells, setup at SS from 48.7 to 48.8 ps, hold at FF from 10.3 to 10.3 ps
    [INFO FLW-0949] setup at SS from 48.7 to 70.7 ps, hold at FF from 10.3 to 10.3 ps, 11 hold buffers removed
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS (RTL, RTL with strict gates, final netlist; s_axis_tready rose 259 clk cycles after rst_n release)
    SCAN PASS (1428 shifts of every chain at 10 ns)
    FIGURE latency_max_cycles 11 (latency bound 14.0 cycles, pass)
    FLOORPLAN PASS
    VT PASS: 3375 of 65691 standard cells are SLVT, 5.1% against at most 35%
    PASS bank 0: payload: HD sideband to AD: nets across 15, planned 16
    BUS PLAN PASS

Every check of the sign-off command and every own check passed, so the block is signed off on route 70.

Release run
-----------

``signoff run signoff/oed.toml --release -j 6`` with an ``--out`` folder of its own outside the
checkout ran on route 70 in the clean clone of ``3dd443a`` after its ``make signoff``, in 41 minutes
beside two drc draws and the views, and exited 0::

    PASS  drc          3 of 3 items passed, 2420 s
            note: the deck ran on 160 of the die's 798 windows; --seed draws others
            note: 78089 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

From the sign-off report of route 70 (``runs/signoff.csv`` and the report of the record run), against
release 1.4:

==============================  ===============================  ===============================
figure                          route 68, release 1.4            route 70, release 1.5
==============================  ===============================  ===============================
setup slack, SS / TT / FF       +58.0 / +190.7 / +251.0 ps       +84.6 / +207.3 / +263.3 ps
hold slack, SS / TT / FF        +27.4 / +15.1 / +10.1 ps         +27.4 / +15.1 / +10.1 ps
register skew                   27.8 ps (target 30)              27.7 ps (target 30)
port registers from the mean    8.2 ps (limit 47)                8.3 ps (limit 47)
clock-pin slew                  36.6 ps                          36.6 ps
static IR drop                  1.62% (11.4 mV), estimate        1.62% (11.4 mV), estimate
power                           167.5 mW, 133.9 mW macros        167.5 mW, 133.9 mW macros
cells                           52,753 synthesized, 65,694       52,753 synthesized, 65,691
                                placed                           placed
SLVT share                      5.1%                             5.1%
utilization                     54.0%                            54.0%
router and DRC violations       0 and 0                          0 and 0
coverage                        99.5% lines, 98.1% branches      99.5% lines, 98.1% branches
mutants                         100%, control 90% (18 of 20)     100%, control 90% (18 of 20)
bus plan                        132 of 134 items                 134 of 134 items
==============================  ===============================  ===============================

The hold figures are the same in both modes. The register skew is the spread of the ``clk`` registers'
clock arrival in the timing session of each corner, 27.7 ps at SS, 22.9 ps at TT and 20.4 ps at FF. The
worst setup path at SS is the aligner's state update into the window
(``context_path.aligner.al_state[555]`` to ``context_path.window.entry[3].value[552]``), where route 68's
ran from ``s_axis_tkeep[3]`` to ``ingress.in_side[11]`` through three hold buffers that the setup
recovery took out. The clock tree and the trim are route 68's, and the two stages after the trim added 25
cells, took out 28 and moved no other cell.

DRC
---

The drc check draws 160 of the die's 798 windows, and a run without ``--seed`` draws the same 160 each
time, as in the record run, ``make signoff`` and the release run, which all passed it. ``signoff run
signoff/oed.toml --only drc --seed N -j 3``, each with its own ``--out``, ran on route 70's final GDS
(the build of ``562e7e1``, the same final DEF) for seeds 2 to 17, and every draw passed with no violation
(74,903 to 80,366 markers of rules that stock blocks break too). ``scripts/drc_windows.py`` places the
windows of the 17 draws::

    covered: 552 of 798 windows, 204 of them placed by that centre alone

The die is not covered: 246 windows of route 70 have not run the deck. The first five draws covered 373
windows, as the same seeds did on route 68, and release 1.3's 23 draws covered 589 of route 56.

Views
-----

``make THREADS=4 SIDE_THREADS=4 views views_check_case port_registers`` and then
``PIN_ODB=build/oed/final/oed.odb make THREADS=4 SIDE_THREADS=4 pin_list`` ran in the fresh clone of
``3dd443a`` on route 70 after its ``make signoff``, and no layout stage ran. Every view was built and read
back, and each read-back failed on its broken copy as ``tests/cases/views_bad.expected`` lists. ``make
pin_compare``, which ``make views`` runs, compares the abstract with release 1.3's pin list
(``tests/fixtures/pins_release_1.3.txt``)::

    west: 301 and 301 pins, 301 equal, 0 differ
    east: 594 and 594 pins, 594 equal, 0 differ
    south: 130 and 130 pins, 130 equal, 0 differ
    north: 0 and 0 pins, 0 equal, 0 differ
    supply: 70 and 70 straps, 70 equal, 0 differ
    PINS EQUAL: 1095 compared, 1095 equal, 0 differ

No pin moved against releases 1.3 and 1.4, and the abstract, both pin-order files and both delivered SDCs
carry release 1.4's checksums, so neither neighbour needs to read the pin order again. The views and the
figures of the integration notes are recorded in ``views_route_70.rst``.

CI
--

``.ci/run`` in a fresh clone of ``2bddbb3`` (the release commit with the run records of routes 69 and
70, the specification and the bus plan; later commits change documents alone) with an empty ``HOME``
passed in 9 minutes (``ci: 13 passed, 0 failed``).

Not run
-------

The plan's limits stay route 67's. ``make bus_timing`` on route 70 derived them from route 70's own
worst paths, and every hop's longest bit stays at least 100 um under both (run record of route 70). The
views were
built on the release layout in the clean clone, and not compared with earlier views beyond the pins
and the figures of their record.
