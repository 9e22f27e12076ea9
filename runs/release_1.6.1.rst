Release 1.6.1
=============

Release 1.6.1 is commit ``c24bb11``, whose layout is route 82, the clean build of its inputs (final DEF
sha256 ``f44b2c4c641003c0``). It times every port against the boundary of the Winterthur-OED
specification (section Timing budget), BUFx2_ASAP7_75t_L on every input except ``clk`` and ``pclk`` and
5 fF on every output, in both SDCs, in the sign-off configuration and in the timing views, where release
1.6 had BUFx4_ASAP7_75t_L on every input and 4 fF. The RTL, the floorplan and the spare groups are those
of release 1.6 (run record Routes 77 to 83: the specification's port boundary). Later commits change
documents, the run records and the pending list alone.

Record run
----------

``signoff run signoff/oed.toml --record -j 8`` ran on route 82's build in a copy of the checkout without
the pending list and outside the project's folder, so ``lock`` did not apply, and wrote
``runs/signoff.csv``, which commit ``c24bb11`` adds::

    FAIL  sdc          19 of 21 items passed, 1078 s
            fail driver/func: clk, pclk: no set_driving_cell for both edges, min and max
            fail driver/shift: clk, pclk: no set_driving_cell for both edges, min and max
    SIGNOFF FAIL oed (not signed off): 26 passed; failed: sdc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

make signoff from a clean checkout
----------------------------------

``make signoff``, exactly as the README gives it (the Makefile's default of 8 threads), in a fresh clone
of ``c24bb11`` with the lock beside it and an empty build folder, rebuilt route 82 to the same final DEF
(sha256 ``f44b2c4c641003c0``) and ran the sign-off command, the project's own checks and the metal-only
change with its checks in 47 minutes. It exited with an error, because the bus plan failed on the item
that the pending list gives::

    [INFO FLW-0959] 49 spare groups of 931 cells placed and fixed
    [INFO FLW-0969] 3 cells set back across a carry column to their sources
    [INFO FLW-0954] 20 copies merged onto 15 cells, setup at SS from 77.9 to 78.1 ps, hold at FF from 10.1 to 10.1 ps
    [INFO FLW-0949] setup at SS from 77.9 to 81.5 ps, hold at FF from 9.9 to 9.8 ps, 2 hold buffers removed
    [INFO FLW-0972] 4 carry nets through a spine routed again, setup at SS from 81.3 to 81.3 ps, hold at FF from 10.1 to 10.1 ps
    OPEN  sdc          19 of 21 items passed, 1099 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF OPEN oed (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS (RTL, RTL with strict gates, final netlist; s_axis_tready rose 259 clk cycles after rst_n release)
    15503 scan flip-flops, 15503 on chains, 15503 stitched; 98 spare flip-flops
    SCAN SHIFT PASS (1428 shifts of every chain at 10 ns)
    FIGURE latency_max_cycles 11 (latency bound 14.0 cycles, pass)
    FLOORPLAN PASS
    VT PASS: 6799 of 64939 standard cells are SLVT, 10.5% against at most 35%
    PORT BOUNDARY PASS (func.sdc and shift.sdc: 381 inputs, 644 outputs)
    SPARES PASS (49 spare groups, 931 spare cells, 64008 logic cells, 1.45% spares)
    FAIL bank 1: scan links: links to scan inputs: nets across 17, planned 16
    BUS PLAN FAIL
    [INFO FLW-0970] 5 pins connected, 4 nets routed again, setup at SS from 81.3 to 81.3 ps, hold at FF from 10.1 to 10.1 ps
    PASS  frozen       5 of 5 items passed, 108 s
    PASS  slack        42 of 42 items passed, 211 s
    SIGNOFF PARTIAL oed_metal (not signed off): 3 passed

So one ``make signoff`` from a clean checkout of release 1.6.1 gives SIGNOFF OPEN: every check of the
command passes but the ``sdc`` check's driver item, which fails on ``clk`` and ``pclk`` alone and stands
in ``signoff/pending`` as a fault of the command, and every own check passes but the bus plan, which
misses one item of its 128 (also listed). The block is not signed off. The port boundary that the
command's item could not judge on the clocks passes ``make check_port_boundary`` in both modes, and
``make check_port_boundary_case`` fails release 1.6's boundary on all 1,025 ports. No ``--release`` run
was made, since its bars fail any open item.

Metal-only change
-----------------

The trial list ``eco/neutral_pair.txt`` (an inverter pair of spare group 31 on the data input of
``packer.verdict[4]``) applies to route 82 as to route 76: ``frozen`` found 0 changes of the base layers,
pins, pin order, outline and logic, and ``equiv`` and ``slack`` passed (setup at SS +89.2 ps, hold +10.2
ps).

DRC
---

The drc check of every run above draws the same 160 of the die's 798 windows and passed it.
``signoff run signoff/oed.toml --only drc --seed N -j 3``, each with its own ``--out``, ran on route 82's
final GDS for seeds 2 to 10, and every draw passed with no violation (78,113 to 83,284 markers of rules
that stock blocks break too; the default draw of the clean checkout's run had 80,714).

``scripts/drc_windows.py`` places the windows of the default draw and of seeds 3 to 8 and 10::

    covered: 428 of 798 windows, 113 of them placed by that centre alone

It stops on seeds 2 and 9, in each of which two of the 160 window files land on one window by their
clipped layers' centre, so those two draws are not in the count. The die is not covered: 370 windows of
route 82 are not known to have run the deck.

Views
-----

``make views`` on route 82's build (run record Views of route 82, read back) built and read back every
view. The pins of the west and east edges and of both scan groups moved along their edges against
releases 1.3 to 1.6, and every view differs from release 1.6's.

CI
--

``.ci/run`` in a clean clone of ``fddc469`` (the release commit with the pending row of the early run
added), with an environment holding only ``PATH``, ``HOME`` and ``TERM``, ran ``make ci`` and gave::

    SIGNOFF PARTIAL oed (not signed off): 3 passed; open: sdc; not applicable: lock; not run: ...
    ci: 15 passed, 0 failed
    real    8m10.797s

The first run, on the commit before, failed its early sign-off on the same driver item, because ordinary
pending rows do not count in an early run; commit ``fddc469`` lists the item for it as well.
