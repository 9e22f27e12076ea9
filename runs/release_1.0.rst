Release 1.0
===========

Release 1.0 is commit ``aa71b41``, whose layout is route 32 (final DEF sha256 ``f876df98c13f5d8d``).
The block is not signed off: the sign-off command passes, but two of the project's own targets stay open,
the bus plan and the register skew (``signoff/pending``).

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=4 SIDE_THREADS=4 SIGNOFF_JOBS=8`` in a fresh clone of ``aa71b41`` with an empty build
folder rebuilt route 32 to GDS (the same DEF as the build folder's) and ran the command and the project's
own checks in 23 minutes::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS (RTL, RTL with strict gates, final netlist)
    SCAN SHIFT PASS (16 chains)
    BENCH PASS, latency bound 14.0 cycles, pass (longest 10 cycles on the final netlist)
    FLOORPLAN PASS
    VT PASS: 4891 of 62297 standard cells are SLVT, 7.9% against at most 35%
    BUS PLAN FAIL

So the target exits with an error, on the bus plan alone. ``runs/signoff.csv`` was written by ``signoff run
--record -j 8`` on the same layout just before (``SIGNOFF PASS oed: 28 passed``).

Release run
-----------

``signoff run signoff/oed.toml --release -j 12 --out build/signoff/release`` ran on the same layout in the
same checkout after ``make signoff``, in 15.5 minutes, and exited 0::

    signoff 1.6d: oed (block, asap7)
    PASS  size         2 of 2 items passed, 30 s
            note: the design has 48859 of the 100000 cells planned
    PASS  slack        42 of 42 items passed, 189 s
    PASS  ir           2 of 2 items passed, 736 s
    PASS  drc          3 of 3 items passed, 778 s
            note: the deck ran on 160 of the die's 798 windows; --seed draws others
            note: 77675 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 671 s
            note: survivor 93 (control): rtl/oed_ingress.sv:192 ...
            note: survivor 94 (control): rtl/oed_apb_core.sv:82 ...
            note: survivor 104 (control): rtl/oed_head.sv:114 ...
    PASS  record       24 of 24 items passed, 0 s
    figures: ... setup_slack_ns=0.038512 hold_slack_ns=0.007983 ... power_mw=162.85 ...
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``runs/signoff.csv`` and of the ``make signoff`` run above. The three survivors
are the ones listed as weaknesses in the README.

DRC draws
---------

The drc check samples 160 of the die's 798 windows a run. Besides the draw of the sign-off run, two more
ran on the same layout with ``--only drc --seed 2`` and ``--seed 3``, each with its own ``--out``:

====================  ==========  ===============  ============  ===================================
draw                  windows     rules            judged        markers of rules stock blocks break
====================  ==========  ===============  ============  ===================================
sign-off run          160         258              0             77,675
``--seed 2``          160         258              0             79,878
``--seed 3``          160         258              0             77,940
====================  ==========  ===============  ============  ===================================

The reports name the markers but not the windows. Binned into squares of 10 um, the markers of the three
draws lie in 320, 323 and 321 squares, 433 distinct ones together and 208 common to all three, so the
draws covered partly different windows. The window list itself was not read out of the clipped window
layouts.
