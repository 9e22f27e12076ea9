Release 1.6.2
=============

Release 1.6.2 is commit ``112fdfc``, whose layout is route 84, the clean build of its inputs (final DEF
sha256 ``4e734b515cbca6eb``). Every input, ``clk`` and ``pclk`` included, is driven from
BUFx2_ASAP7_75t_L and every output drives 5 fF in both SDCs, the boundary of the Winterthur-OED
specification (section Timing budget), and the scan chains are stitched by clock gate and by stretch
between carry column middles (run record Route 84: scan chains by carry column and the clock port
drivers). The RTL, the floorplan, the spare groups and the synthesized netlist are those of release 1.6.1.
Later commits change documents and run records alone.

Record run
----------

``signoff run signoff/oed.toml --record -j 6`` ran on route 84's build in the project's checkout at
commit ``894f0b8``, which holds the flow and constraints of the release, and wrote ``runs/signoff.csv``,
which commit ``112fdfc`` adds::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  sdc          21 of 21 items passed, 1441 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

make signoff from a clean checkout
----------------------------------

``make signoff``, exactly as the README gives it (the Makefile's default of 8 threads), in a fresh clone
of ``112fdfc`` with the lock beside it and an empty build folder, rebuilt route 84 to the same final DEF
(sha256 ``4e734b515cbca6eb``) and ran the sign-off command, the project's own checks and the metal-only
change with its checks in 44 minutes, and exited without error::

    [INFO FLW-0959] 49 spare groups of 931 cells placed and fixed
    [INFO FLW-0969] 1 cells set back across a carry column to their sources
    [INFO FLW-0954] 21 copies merged onto 11 cells, setup at SS from 72.2 to 73.2 ps, hold at FF from 10.0 to 10.0 ps
    [INFO FLW-0949] setup at SS from 72.2 to 89.2 ps, hold at FF from 10.0 to 10.0 ps, 5 hold buffers removed
    [INFO FLW-0972] 5 carry nets through a spine routed again, setup at SS from 88.4 to 88.4 ps, hold at FF from 10.0 to 10.0 ps
    PASS  sdc          21 of 21 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 1434 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS (RTL, RTL with strict gates, final netlist; s_axis_tready rose 259 clk cycles after rst_n release)
    15503 scan flip-flops, 15503 on chains, 15503 stitched; 98 spare flip-flops
    SCAN SHIFT PASS (1428 shifts of every chain at 10 ns)
    FIGURE latency_max_cycles 11 (latency bound 14.0 cycles, pass)
    FLOORPLAN PASS
    VT PASS: 4250 of 64659 standard cells are SLVT, 6.6% against at most 35%
    SPARES PASS (49 spare groups, 931 spare cells, 63728 logic cells, 1.46% spares)
    BUS PLAN PASS
    [INFO FLW-0970] 5 pins connected, 4 nets routed again, setup at SS from 88.4 to 88.4 ps, hold at FF from 10.0 to 10.0 ps
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  frozen       5 of 5 items passed, 107 s
    PASS  slack        42 of 42 items passed, 210 s
    SIGNOFF PARTIAL oed_metal (not signed off): 3 passed

So one ``make signoff`` from a clean checkout of release 1.6.2 gives SIGNOFF PASS, and every own check
passes: the block is signed off. The metal-only change's own configuration runs only ``frozen``,
``equiv`` and ``slack``, so its verdict is PARTIAL by design.

A first clean ``make signoff``, of commit ``894f0b8`` (the same flow, with route 82's ``runs/signoff.csv``
still in it), rebuilt the same final DEF and passed every check and own check but ``record``, which
compared route 84 with route 82's figures::

    FAIL  record       25 of 26 items passed, 0 s
            fail excepted_endpoints: 5965, recorded as 7801 (within 0.02)
    SIGNOFF FAIL oed (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The figure counts the endpoints that the SDCs' exceptions cover. The bound on the reset ports
(``set_max_delay`` from ``rst_n`` and ``presetn``) covers 1,413 endpoints in ``func`` on route 84 where it
covered 1,872 on route 82, and 1,408 against 1,867 in ``shift``; the other exceptions cover the same
counts. The synchronized reset reaches the enable of every copy of a clock gate, and route 84's tree has
1,290 clock gates in the final layout against route 82's 1,835; the two counts were not matched endpoint
by endpoint. The exceptions cover fewer endpoints, not more, and the release commit records route 84's
figure.

Release run
-----------

``signoff run signoff/oed.toml --release -j 8`` with its own ``--out`` ran on route 84's build in the
project's checkout, after the release commit, with only documents changed::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS oed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Metal-only change
-----------------

The trial list ``eco/neutral_pair.txt`` (an inverter pair of spare group 31 on the data input of
``packer.verdict[4]``) applies to route 84 as to routes 76 and 82: ``frozen`` found 0 changes of the base
layers, pins, pin order, outline and logic, and ``equiv`` and ``slack`` passed (setup at SS +101.9 ps,
hold +9.8 ps).

DRC
---

The drc check of every run above draws the same 160 of the die's 798 windows and passed it (78,948
markers of rules that stock blocks break too). ``signoff run signoff/oed.toml --only drc --seed N -j 3``
(``-j 2`` for seeds 4 to 8), each with its own ``--out``, ran on route 84's final GDS
for seeds 2 to 12, and every draw passed with no violation (76,688 to 80,463 markers of rules that stock blocks break
too). ``scripts/drc_windows.py`` places the windows of the default draw and of seeds 2 to 12::

    covered: 486 of 798 windows, 147 of them placed by that centre alone

The die is not covered: 312 windows of route 84 are not known to have run the deck.

Views
-----

``make views`` on route 84's build (run record Views of route 84, read back) built and read back every
view, and ``make views_check_case`` passed. The LEF and both pin-order files equal route 82's byte for
byte, and the timing views, SDCs, netlist, parasitics and GDS are new.

CI
--

``.ci/run`` in a clean clone of ``1fb8b7f``, with an environment holding only ``PATH``, ``HOME`` (an empty
folder) and ``TERM``, ran ``make ci``. The early run on the placed design, with no pending list, passed
the ``sdc`` check that release 1.6.1's early run had failed on ``clk`` and ``pclk``::

    PASS  sdc          21 of 21 items passed, 121 s
    SIGNOFF PARTIAL oed (not signed off): 5 passed; not run: design, bench, coverage, ...
    ci: 15 passed, 0 failed
    real    8m25.663s
