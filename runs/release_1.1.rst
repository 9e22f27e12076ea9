Release 1.1
===========

Release 1.1 is commit ``ab39a1b``, whose layout is route 41 (final DEF sha256 ``8304a17af21b8121``).
Against release 1.0 it fixes the APB read data across a core reset (design review row S4) and closes the
register skew (25.4 ps in sign-off against the specification's 30 ps). The block is not signed off: the
sign-off command passes, but the routed database misses the bus plan on 41 of its 137 items
(``signoff/pending``, key ``bus_plan``).

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=4 SIDE_THREADS=4 SIGNOFF_JOBS=8`` in a fresh clone of ``ab39a1b`` with an empty
build folder rebuilt route 41 to GDS, the same final DEF as the build of the records, and ran the
command and the project's own checks in 35 minutes::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS (RTL, RTL with strict gates, final netlist)
    SCAN SHIFT PASS (16 chains, 15 of 886 or 887 flip-flops on clk, 86 on pclk)
    BENCH PASS, latency bound 14.0 cycles, pass (longest 10 cycles on the final netlist)
    FLOORPLAN PASS
    VT PASS: 5616 of 62768 standard cells are SLVT, 8.9% against at most 35%
    BUS PLAN FAIL (96 items pass, 41 fail)

So the target exits with an error, on the bus plan alone. ``runs/signoff.csv`` was written by ``signoff
run --record -j 12`` on the same layout before (``SIGNOFF PASS oed: 28 passed``, recorded in
``route_41_apb_response.rst``).

Release run
-----------

``signoff run signoff/oed.toml --release -j 10 --out build/signoff/release`` ran on the same layout in
the same checkout after ``make signoff``, in 20 minutes, and exited 0::

    signoff 1.6d: oed (block, asap7)
    PASS  slack        42 of 42 items passed, 301 s
    PASS  clocks       16 of 16 items passed, 1122 s
    PASS  mutants      2 of 2 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 1195 s
            note: 81950 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  record       24 of 24 items passed, 0 s
    figures: ... synth_cells=49351 ... power_mw=165.51 ... setup_slack_ns=0.049878 hold_slack_ns=0.007864 ...
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``runs/signoff.csv`` and of the ``make signoff`` run above.

Views
-----

``make views`` and ``make views_check_case`` ran in the same checkout on the same layout and passed; the
record is ``views_route_41.rst``. The integration notes give the figures of route 41.

DRC
---

The sign-off run's drc check ran the deck on 160 of the die's 798 windows and judged no violation, with
81,950 markers of 15 rules that stock blocks break too, and the release run drew the same count. No
further seed ran on route 41.
