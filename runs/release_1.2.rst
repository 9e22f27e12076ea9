Release 1.2
===========

Release 1.2 is commit ``1f16910``, whose layout is route 47 (final DEF sha256 ``5c830a731cb5946a``).
Against release 1.1 it launches the context SRAMs' addresses and controls from registers (the address
stage AD, a registered writeback per bank pair and bank select registered per pair), with the read rule
over three cycles and a three-entry egress skid buffer, and it places the design on a centre widened to
103.5 um with bank pair B moved east, regions and placement groups by driver, and the long bus nets
held to their planned layers. The block is not signed off: the routed database misses the bus plan on
7 of its 134 items (``signoff/pending``, key ``bus_plan``, with each miss and its cause).

Record run
----------

``signoff run signoff/oed.toml --record -j 14 --out build/signoff_record`` ran on route 47 in a checkout
of ``5d3d825`` after its ``make signoff`` (below) and wrote ``runs/signoff.csv``, which the release
commit adds::

    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=4 SIDE_THREADS=4 SIGNOFF_JOBS=6`` in a fresh clone of the release commit
``1f16910`` with an empty build folder rebuilt route 47 (final DEF sha256 ``5c830a731cb5946a``) and ran
in 49 minutes, beside the release run::

    PASS  record       (figures equal to runs/signoff.csv)
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS (three runs), SCAN SHIFT PASS, FIGURE latency_max_cycles 11, FLOORPLAN PASS
    VT PASS: 5125 of 68924 standard cells are SLVT, 7.4% against at most 35%
    BUS PLAN FAIL (127 items pass, 7 fail)

So the target exits with an error, on the bus plan alone.

Before the record, ``make signoff THREADS=4 SIDE_THREADS=4 SIGNOFF_JOBS=8`` in a fresh clone of ``5d3d825`` with an empty
build folder rebuilt route 47 to GDS, the same final DEF as the build of the runs (sha256
``5c830a731cb5946a``, routed database equal byte for byte), and ran the command and the project's own
checks in 38 minutes. Every check passed but ``record``, which compared the figures with route 41's
``runs/signoff.csv`` (``SIGNOFF FAIL oed: 28 passed; failed: record``), and the bus plan among the
project's own checks::

    XCHECK PASS (RTL, RTL with strict gates, final netlist)
    SCAN SHIFT PASS
    FIGURE latency_max_cycles 11
    FLOORPLAN PASS
    VT PASS: 5125 of 68924 standard cells are SLVT, 7.4% against at most 35%
    BUS PLAN FAIL (127 items pass, 7 fail)

Release run
-----------

``signoff run signoff/oed.toml --release -j 7 --out build/signoff_release`` ran on route 47 in a checkout
of ``1f16910`` (the build of ``5d3d825``, whose layout inputs are the same) in 29 minutes and exited 0::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 160 of the die's 798 windows; --seed draws others
            note: 83080 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

From the sign-off report of route 47 (``runs/signoff.csv``):

==============================  ===============================
figure                          route 47
==============================  ===============================
setup slack, SS / TT / FF       +101.2 / +205.5 / +257.2 ps
hold slack, SS / TT / FF        +16.3 / +8.8 / +2.3 ps (both modes)
register skew                   25.4 ps (limit 30)
port registers from the mean    8.7 ps (limit 47)
clock-pin slew                  36.4 ps
static IR drop                  1.68% (11.7 mV), estimate
power                           172.2 mW, of it 133.9 mW macros (estimates)
cells                           53,210 synthesized, 68,924 placed
utilization                     54.5%
router and DRC violations       0 and 0
coverage                        98.6% lines, 96.0% branches
mutants                         100%, control 85% (17 of 20)
==============================  ===============================

The worst hold at FF (+2.3 ps) is the scan link ``ingress.hold_data[64]`` to ``ingress.hold_data[130]``,
between a register group that the clock trim moved up the tree and one it left (runs record Routes 45
to 47).

Views
-----

``make views`` passed in the same checkout on route 47. ``make views_check_case`` first failed at
``1f16910`` because its expected faults held the type table's old position; with the positions masked
(commit ``4a37e02``) it passed on the same views, every read-back failing on its broken view. The
integration notes give route 47's figures, and those of the views read back on route 41 where named.

DRC
---

Two more draws ran on route 47 (``signoff run --only drc --seed 2`` and ``--seed 3``, each with its own
``--out``), each on 160 of the 798 windows, and judged no violation, with 80,563 and 80,880 markers of
rules that stock blocks break too. Three draws of 160 windows do not cover the die.

Not signed off
--------------

The bus plan's seven misses stand in ``signoff/pending`` after the three routed layouts of the redesign
(routes 43, 46 and 47). Release 1.1 stays buildable from commit ``ab39a1b``.
