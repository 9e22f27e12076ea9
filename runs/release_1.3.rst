Release 1.3
===========

Release 1.3 is commit ``f52bd2d``, whose layout is route 56 (final DEF sha256 ``e06efda71e1d9164``).
Against release 1.2 it gives HD a register of its own for the APB core's operation, so that the core
stands by the APB bridge (design review rows D9 to D17), places the writeback registers at the rows of
their macros, leaves HD's select to its placement group, and weighs FF hold in the clock trim with a
hold repair at FF after it. The block is not signed off: the routed database misses the bus plan on 6
of its 126 items, and the register skew of 34.6 ps misses the specification's 30 ps (``signoff/pending``,
keys ``bus_plan`` and ``clock_skew``).

Record run
----------

``signoff run signoff/oed.toml --record -j 10`` ran on route 56 in the checkout of ``a88dd82``, whose
layout inputs are those of the release commit, after ``make final THREADS=4`` had built it, and wrote
``runs/signoff.csv``, which the release commit adds::

    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=4 SIDE_THREADS=4 SIGNOFF_JOBS=8`` in a fresh clone of ``f52bd2d`` with an empty
build folder rebuilt route 56 in 44 minutes, to the same final DEF (sha256 ``e06efda71e1d9164``) and a
final database equal byte for byte to that of the record run's build::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS (RTL, RTL with strict gates, final netlist)
    SCAN SHIFT PASS
    FIGURE latency_max_cycles 11
    FLOORPLAN PASS
    VT PASS: 5719 of 69906 standard cells are SLVT, 8.2% against at most 35%
    BUS PLAN FAIL (120 items pass, 6 fail)

So the target exits with an error, on the bus plan alone. The register skew has no check of its own,
and its figure comes from the sign-off report and ``make clock_report``.

Release run
-----------

``signoff run signoff/oed.toml --release -j 6`` ran on route 56 in the checkout of ``f52bd2d`` (the build
of the record run) in 35 minutes and exited 0::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 160 of the die's 798 windows; --seed draws others
            note: 82161 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

From the sign-off report of route 56 (``runs/signoff.csv`` and the report of the record run), against
release 1.2:

==============================  ===============================  ===============================
figure                          route 47, release 1.2            route 56, release 1.3
==============================  ===============================  ===============================
setup slack, SS / TT / FF       +101.2 / +205.5 / +257.2 ps      +81.5 / +208.2 / +252.1 ps
hold slack, SS / TT / FF        +16.3 / +8.8 / +2.3 ps           +29.4 / +16.4 / +9.8 ps
register skew                   25.4 ps (target 30)              34.6 ps (target 30)
port registers from the mean    8.7 ps (limit 47)                17.9 ps (limit 47)
clock-pin slew                  36.4 ps                          36.7 ps
static IR drop                  1.68% (11.7 mV), estimate        1.63% (11.4 mV), estimate
power                           172.2 mW, 133.9 mW macros        171.8 mW, 133.9 mW macros
cells                           53,210 synthesized, 68,924       52,753 synthesized, 69,906
                                placed                           placed
SLVT share                      7.4%                             8.2%
utilization                     54.5%                            54.5%
router and DRC violations       0 and 0                          0 and 0
coverage                        98.6% lines, 96.0% branches      99.5% lines, 98.1% branches
mutants                         100%, control 85% (17 of 20)     100%, control 90% (18 of 20)
bus plan                        127 of 134 items                 120 of 126 items
==============================  ===============================  ===============================

The hold figures are the same in both modes. The worst setup path at SS is the port path
``s_axis_tkeep[3]`` to ``ingress.in_side[10]``, which carries three hold buffers. The skew, the port registers, the SLVT share and the setup slack are worse than in release 1.2,
each within its limit except the skew, whose cause and the trims at FF and at TT are in the run record of routes 59 and 60. The
global route placed 2,543 hold buffers against route 47's 2,129, and the repair after the trim 537 more.

Views
-----

``make THREADS=4 SIDE_THREADS=4 views`` and ``make views_check_case`` ran in the clean clone of
``f52bd2d`` after its ``make signoff``, and both passed, every read-back failing on its broken view
(``tests/cases/views_bad.expected``). Every view is equal byte for byte to the views built at commit
``a88dd82`` (run record Views of route 56, read back), except ``oed.gds`` (``b17c8917ad35224e`` against
``6c1cfd1347b38294``). The two GDS files compare equal as layouts in KLayout and differ in 1,374 bytes, as
the streaming timestamps of the library and its 232 cells would, because the builds streamed them at
different times. ``make pin_compare`` gave the
same comparison with release 1.1 (``PINS DIFFER: 1095 compared, 166 equal, 929 differ``), with no pin on
another edge, layer or order. The integration notes give route 56's figures.

DRC
---

The drc check draws 160 of the die's 798 windows (a grid of 38 by 21), and a run without ``--seed`` draws
the same 160 each time. ``signoff run signoff/oed.toml --only drc --seed N``, each with its own ``--out``,
ran on route 56 for the 22 seeds 2 to 16, 18, 20, 21, 23, 25, 27 and 29, in two or three draws side by
side, and every draw passed with no violation, with 76,599 to 84,598 markers of rules that stock blocks
break too. ``scripts/drc_windows.py`` found the windows of each draw from the clipped GDS of every window
in the draw's folder. The 23 draws with the release run's cover 589 of the 798 windows::

    covered: 589 of 798 windows, 221 of them placed by that centre alone

Of the 3,680 windows drawn, 3,064 were placed exactly by their clipped extents, and 616 by the centre of
their widest clipped extent, which agreed with the exact placement on all 396 exactly placed windows of
three draws. The draws overlap far more than a uniform draw would (59 to 89 shared windows for each pair
of draws, 73 on average, against 32), and 209 windows have not run the deck, 90 of them between x = 59 and
167 um and 105 between x = 236 and 373 um, over the macros of bank pairs A and B (pair A from x = 52 to
167 um, pair B from 252 um) and the egress east of them. The die is
therefore not covered, and further draws add few new windows each.

CI
--

``.ci/run`` in a fresh clone of ``d3d538f`` (the release commit with the records and notes above; the
later commits change only documents, run records and ``signoff/pending``) with an empty ``HOME`` passed in 8
minutes 44 seconds (``ci: 13 passed, 0 failed``).

Not signed off
--------------

The bus plan's six misses and the register skew stand in ``signoff/pending``. The bus plan was changed at
each cause that release 1.2 listed (routes 50 to 58), and the skew by the trim at FF and at TT (routes 59
and 60). Releases 1.1 (commit ``ab39a1b``) and 1.2 (commit ``1f16910``) keep their commits and were not
rebuilt for this release.
