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

``signoff run signoff/oed.toml --release -j 12 --out build/signoff/release`` was started on the same
layout in the same checkout after ``make signoff``. Its verdict was not yet available when these records
were written, so it is not reported here and stays to be read.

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
