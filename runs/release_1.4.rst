Release 1.4
===========

Release 1.4 is commit ``8c3fa10``, whose layout is route 68, the clean build of its inputs (final DEF
sha256 ``7e904178a60a9c87``). Against release 1.3 the clock tree stage hangs the memories on a branch of
their own from the clock root, with repeaters, and no longer evens out the register groups with delay
buffers, the clock trim reads SS and FF together, the skid buffer and the repair buffers that stood across
a carry column are set back after global placement, and the bus plan takes its limits from route 67's
delay per um and worst paths and holds the writeback choice's select and the aligner's placed mask (run
records of routes 61 to 67, route 64's egress and route 67's bus plan). The sign-off command passes, and the register skew
of 27.8 ps meets the specification's 30 ps at every corner, but the block is not signed off: the routed
database misses the bus plan on 2 of its 134 items (``signoff/pending``, key ``bus_plan``).

Record run
----------

``signoff run signoff/oed.toml --record -j 10`` ran on route 68 in a checkout of ``1dddfcb``, on the build
of ``make signoff`` in a fresh clone of ``1dddfcb`` (stopped after the layout), and wrote
``runs/signoff.csv``, which the release commit adds. ``1dddfcb`` differs from the release commit in
documents and in the Makefile's default thread count alone, which does not change the layout (below)::

    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

make signoff from a clean checkout
----------------------------------

``make signoff``, exactly as the README gives it (the Makefile's default of 8 threads), in a fresh clone of
``8c3fa10`` with the lock beside it and an empty build folder rebuilt route 68 in 45 minutes, to the same
final DEF (sha256 ``7e904178a60a9c87``), which two earlier clean builds of ``29c17fb`` (8 threads) and
``1dddfcb`` (4 threads) had also given::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS (RTL, RTL with strict gates, final netlist; s_axis_tready rose 259 clk cycles after rst_n release)
    SCAN PASS (1428 shifts of every chain at 10 ns)
    FIGURE latency_max_cycles 11 (latency bound 14.0 cycles, pass)
    FLOORPLAN PASS
    VT PASS: 3383 of 65694 standard cells are SLVT, 5.1% against at most 35%
    FAIL bank 0: payload: HD sideband to AD: nets across 18, planned 16
    FAIL bank 1: APB: operation register to AD: nets across 10, planned 0
    BUS PLAN FAIL

So the target exits with an error, on the bus plan alone (132 of 134 items pass).

Release run
-----------

``signoff run signoff/oed.toml --release -j 9`` with an ``--out`` folder of its own outside the
checkout ran on route 68 in the clean clone of ``8c3fa10`` after its ``make signoff``, in 27 minutes, and
exited 0::

    PASS  drc          3 of 3 items passed, 1606 s
            note: the deck ran on 160 of the die's 798 windows; --seed draws others
            note: 78102 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

From the sign-off report of route 68 (``runs/signoff.csv`` and the report of the record run), against
release 1.3:

==============================  ===============================  ===============================
figure                          route 56, release 1.3            route 68, release 1.4
==============================  ===============================  ===============================
setup slack, SS / TT / FF       +81.5 / +208.2 / +252.1 ps       +58.0 / +190.7 / +251.0 ps
hold slack, SS / TT / FF        +29.4 / +16.4 / +9.8 ps          +27.4 / +15.1 / +10.1 ps
register skew                   34.6 ps (target 30)              27.8 ps (target 30)
port registers from the mean    17.9 ps (limit 47)               8.2 ps (limit 47)
clock-pin slew                  36.7 ps                          36.6 ps
static IR drop                  1.63% (11.4 mV), estimate        1.62% (11.4 mV), estimate
power                           171.8 mW, 133.9 mW macros        167.5 mW, 133.9 mW macros
cells                           52,753 synthesized, 69,906       52,753 synthesized, 65,694
                                placed                           placed
SLVT share                      8.2%                             5.1%
utilization                     54.5%                            54.0%
router and DRC violations       0 and 0                          0 and 0
coverage                        99.5% lines, 98.1% branches      99.5% lines, 98.1% branches
mutants                         100%, control 90% (18 of 20)     100%, control 90% (18 of 20)
bus plan                        120 of 126 items                 132 of 134 items
==============================  ===============================  ===============================

The hold figures are the same in both modes. The register skew is the spread of the ``clk`` registers'
clock arrival in the timing session of each corner, 27.8 ps at SS, 22.9 ps at TT and 20.4 ps at FF. The
worst setup path at SS is the port path from ``s_axis_tkeep[3]`` to ``ingress.in_side``, as in route 56.
Setup at SS is 23.5 ps worse than in release 1.3: route 67, built from the same inputs stage by stage,
reached +80.1 ps in the flow's report where route 68 reaches +48.7 ps, and the two builds part at one
buffer of the slew repair in the clock tree stage (run record of routes 61 to 68). Global route placed
1,655 hold buffers against route 56's 2,543, and the repair after the trim 545 against 537.

DRC
---

The drc check draws 160 of the die's 798 windows, and a run without ``--seed`` draws the same 160 each
time, as in the record run, ``make signoff`` and the release run, which all passed it. ``signoff run
signoff/oed.toml --only drc --seed N``, each with its own ``--out``, ran on route 68 for seeds 2 to 5, and
every draw passed with no violation (78,458 to 79,104 markers of rules that stock blocks break too).
``scripts/drc_windows.py`` places the windows of the five draws::

    covered: 373 of 798 windows, 103 of them placed by that centre alone

The die is not covered: 425 windows of route 68 have not run the deck. Release 1.3's 23 draws covered 589
windows of route 56, a different layout with the same floorplan and grid.

Views
-----

``make THREADS=4 SIDE_THREADS=4 views``, ``make views_check_case``, ``make port_registers`` and ``make
pin_list PIN_ODB=build/oed/final/oed.odb`` ran in the fresh clone of ``1dddfcb`` on route 68 after its
``make signoff`` had built the layout, and the views and their read-back passed. ``make pin_compare``,
which ``make views`` runs, compares the abstract with release 1.3's pin list
(``tests/fixtures/pins_release_1.3.txt``)::

    west: 301 and 301 pins, 301 equal, 0 differ
    east: 594 and 594 pins, 594 equal, 0 differ
    south: 130 and 130 pins, 130 equal, 0 differ
    north: 0 and 0 pins, 0 equal, 0 differ
    supply: 70 and 70 straps, 70 equal, 0 differ
    PINS EQUAL: 1095 compared, 1095 equal, 0 differ

No pin moved against release 1.3, so neither neighbour needs to read the pin order again. The views and
the figures of the integration notes are recorded in ``views_route_68.rst``.

CI
--

``.ci/run`` in a fresh clone of ``9843f46`` (the release commit with the figures of the README, the
integration notes and the bus plan; the later commits change only this record and the README) with an
empty ``HOME`` passed in 9 minutes 37 seconds (``ci: 13 passed, 0 failed``).

Not signed off
--------------

The bus plan's check fails on two items of route 68. HD's sideband to AD crosses bank 0 on 18 nets
against 16, because HD's select lies in the loop of HD's issue decision (routes 50 and 53), and the
operation register to AD crosses bank 1 on 10 nets where none is planned, through buffer chains that the
repair after the clock tree stage builds from the operation's valid bit to the centre. Both stand in
``signoff/pending`` with their causes. Route 67, built from the same inputs stage by stage, passed all 134
items, and its HD sideband crossed bank 0 on 13 nets. The limits of the plan come from route 67's delay per
um and worst paths, not from route 68's. Setup at SS fell against release 1.3 (section Figures), and the
memories lead the registers by less than the specification's 70 ps at SS.
