Mutants surviving in release 1.2
================================

The mutants check of the sign-off run on release 1.2 (route 47) drew 20 mutants in control logic and
the bench killed 17 of them, against a bar of 14. The three survivors are listed below with their lines
in the RTL of the release.

======  ====================================  ==================================================================
number  place                                 change
======  ====================================  ==================================================================
94      ``rtl/oed_ingress.sv:192``            ``core_reset`` stuck at 0 in ``from_hold | from_port | core_reset``,
                                              the clock-gate enable of sideband-store entry 91
95      ``rtl/oed_apb_core.sv:84``            reset value of the APB core's ``armed`` flag inverted (1 in place of 0)
106     ``rtl/oed_head.sv:130``               ``spare_found`` stuck at 1 in ``~item_context | hit | victim_found |
                                              spare_found``, HD's ``slot_ready``
======  ====================================  ==================================================================

Each mutant was applied by hand to a copy of ``rtl/`` in the build folder, and the copy was run with
``tests/run_bench.sh``, with the 12 runs of sign-off at depth 5 and with ``depth_rate``, ``workload`` and
``framing`` at the other depths. Mutant 94 was also applied to the gates of all 128 entries at once.

==============================  ===========  ===========  ===========  ===========
RTL                             depth 5      depth 3      depth 4      depth 6
==============================  ===========  ===========  ===========  ===========
release 1.2                     12 of 12     3 of 3       3 of 3       3 of 3
mutant 94                       12 of 12     3 of 3       3 of 3       3 of 3
mutant 94 in all 128 entries    12 of 12     not run      not run      not run
mutant 95                       12 of 12     3 of 3       3 of 3       3 of 3
mutant 106                      12 of 12     0 of 3       1 of 3       3 of 3
==============================  ===========  ===========  ===========  ===========

No test at the ports can kill mutants 94 and 95, and none can kill mutant 106 at a depth of 5 or more,
as shown below. Each proof assumes the mode ``func``, in which ``scan_en`` is low and every clock gate
follows its enable, and a core reset that begins the run, as every bench run has.

Window slot (106)
-----------------

HD issues an item that carries a context only when ``slot_ready`` is high. The mutant changes
``slot_ready`` only in a cycle in which the item needs an entry of its own (``item_context`` high, no
hit), no entry is free (``victim_found`` low) and no entry is spare (``spare_found`` low). HD would then
issue the item into entry 0, the default of ``spare_slot``, whatever that entry holds.

At a depth of 5 or more that state is never reached, because one entry is always free or spare.

1. An entry is awaited while an item with a context that holds its slot is in AD, CF, CS or AL. Each
   of these stages holds one item, so at most four entries are awaited in a cycle.
2. An entry that is evicting (dirty, with a tag of another session than its contents) is awaited.
   No entry is dirty after a core reset. An entry's tag changes only when HD allocates it to an item
   that it issues, and that item holds the entry's slot in AD from the next cycle. The stages from AD to
   AL load together under ``advance``, so the item stays in one of them until it leaves AL with
   ``exit_valid``, which enters the item's session as the entry's contents. The tag has not changed in
   between, because an awaited entry is neither free nor spare and cannot be allocated again. Only that
   exit sets ``dirty``, so the entry stops evicting when it stops being awaited.
3. With five entries or more, one entry at least is not awaited, and by step 2 it is not evicting. It
   is free when it is clean or written in this cycle, and spare otherwise. So ``victim_found`` or
   ``spare_found`` is high in every cycle, and the term cannot change ``slot_ready``.

This is the reservation span of the Winterthur-OED specification (section Window) seen from HD. The
four items in AD to AL and the one in HD reserve five entries, so a fifth entry is always there for HD
to take. Below depth 5 the four items ahead can hold every entry, which is the stall that gives the
rates of 60% and 80% at depths 3 and 4. Step 2 needs ``scan_en`` low, because an open test enable
would clock the stage registers without ``advance``.

A probe of counters added to a copy of ``oed_head.sv`` (not kept) counted the cycles of each state in
the bench runs.

=====  ==========================================  ================================  ===================
depth  runs                                        item needs an entry, none free,   no entry free or
                                                   a spare one                       spare
=====  ==========================================  ================================  ===================
5      12 runs of sign-off                         8,728 cycles in 5 runs            0
3      ``depth_rate``, ``workload``, ``framing``   199 cycles                        4,003 cycles
4      ``depth_rate``, ``workload``, ``framing``   2,272 cycles                      1,102 cycles
6      ``depth_rate``, ``workload``, ``framing``   0                                 0
=====  ==========================================  ================================  ===================

The mutants check builds the bench at the default depth of 5 alone, because the bench instantiates the
design without overrides. ``make mutant_window_slot`` therefore kills the mutant in CI at depth 3.

* It copies ``rtl/``, ``tb/`` and ``tests/run_bench.sh`` to ``build/oed/mutant_window_slot/copy``,
  replaces ``spare_found`` in the ``slot_ready`` line of the copy's ``oed_head.sv`` by ``1'b1`` with
  sed, and fails unless exactly one line changed.
* It runs the bench at depth 3 on the RTL, which must pass, and on the copy, which must fail with a
  count of failed runs, so that a copy that does not build is no kill.
* ``make mutant_window_slot_case`` runs the target at ``WINDOW_SLOT_DEPTH=5`` and passes only when
  the target fails with all three runs of the copy passing.

Both targets are steps of ``make ci``. They gave these results on this branch.

=============================================================  ========================================
command                                                        result
=============================================================  ========================================
``make mutant_window_slot``                                    passes in 23 s, the RTL 3 of 3 and the
                                                               copy 0 of 3 runs
``make mutant_window_slot_case``                               passes, the target failing with the
                                                               copy at 3 of 3 runs
``make mutant_window_slot`` with an edit that only adds a      fails, the copy passing 3 of 3 runs
space before the semicolon (``WINDOW_SLOT_EDIT``)
``make mutant_window_slot WINDOW_SLOT_EDIT=``                  fails, no line of the copy changed
=============================================================  ========================================

With the mutant at depth 3 the runs fail as follows::

    FAIL  test=depth_rate: ... depth_rate: 90.7% of cycles accepted a beat at WINDOW_DEPTH 3, expected 60%
    FAIL  test=workload: ... egress beat 4501: expected session 1019 verdict 001000 ..., seen session 1019 verdict 001100 ...
    FAIL  test=framing: ... egress beat 153: expected session 4 verdict 000000 bytes 34 ..., seen session 4 verdict 100000 bytes 60 ...

APB core armed flag (95)
------------------------

The core accepts an access when ``state`` is IDLE, the synchronized request is high, ``armed`` is set and
the sweep has ended. ``armed`` keeps the core from taking a request that was already high when it left
reset. It is cleared by the core reset alone and set in every cycle out of reset in which the
synchronized request is low. The mutant differs from the RTL only from the end of a core reset to the
first such cycle. To show at the ports, the request must therefore stay high through the 256 cycles of
the sweep, because no access is accepted before the sweep ends.

The request is low well before the sweep ends. Times are counted from the fall of ``rst_n`` at t0, with
``clk`` at 0.941 ns and ``pclk`` at 10 ns.

1. The core reset asserts at t0 through the clear of its synchronizer, and ``core_ready`` is cleared at
   the next ``clk`` edge, by t0 + 0.94 ns. It stays low through the reset and the sweep and rises one
   cycle after the sweep ends.
2. The bridge's synchronizer shows ``core_ready`` low 2 ``pclk`` edges later, or 3 when the first edge
   comes too close to the fall, so by t0 + 31 ns.
3. The request is high only in the bridge's state WAIT. There a low ``core_ready`` completes the access
   with an error and clears the request at the next edge, by t0 + 41 ns. In IDLE and LOAD a low
   ``core_ready`` keeps the request low, so it stays low until the bridge sees ``core_ready`` rise, after
   the sweep. A bridge reset only holds it low.
4. The core's request synchronizer shows the request low 2 or 3 ``clk`` cycles later, and ``armed`` is
   set at the next edge out of reset, by t0 + 45 ns.
5. The core reset ends at the second ``clk`` edge after ``rst_n`` rises. With ``rst_n`` low for at least
   32 ``clk`` cycles the sweep begins no earlier than t0 + 31 ns and ends no earlier than t0 + 272 ns.

So ``armed`` is set within the first 15 cycles of the sweep in the RTL as in the mutant, and the two are
alike from then on. The proof needs ``pclk`` to run at its period across the core reset, as the minimum
length of ``rst_n`` in the Winterthur-OED specification (section Resets) already does. With ``pclk``
stopped for about 270 ns across a core reset and an access pending, the bridge never sees the core's ready
state fall, and the mutant would carry out the stale access after the sweep while the RTL waits for the
request to fall. Because that input is outside the interface, no port-level test can be written for it,
and a proof over every input cannot replace the mutant.

A probe added to a copy of ``oed_apb_core.sv`` (not kept) found 61 core resets in the 12 runs of
sign-off. In every one the synchronized request was already low in the first cycle out of reset, so the
case of a request still high when the core reset ends, which the steps above allow for up to 14 cycles,
was not simulated.

Sideband-store reset load (94)
------------------------------

The sideband store holds the 17-bit sideband (session, byte count and last flag) of each of the 128
buffer slots in flip-flops without a reset, each entry behind its own clock gate. The reset term in the
enable loads every entry during a core reset from the IN register or the hold register, both of which
hold data of no meaning then. The mutant leaves entry 91 with what it held before the reset.

No later read returns that value.

1. An entry reaches the rest of the design only through ``read_side``, which takes
   ``side_store[read_slot]`` when ``read_issue`` is high, and which goes on to a prefetch entry only in
   the cycle after a read (``read_pending``). The value that ``read_side`` loads during the reset is
   never used, because the reset clears ``read_pending``.
2. The reset clears ``occupied``, ``write_slot``, ``read_slot`` and ``hold_valid``, and their updates keep
   ``occupied`` equal to ``write_slot - read_slot + hold_valid`` modulo 128. Each step of ``write_slot``
   passes a slot that is written in the same cycle, at ``write_slot`` for a held beat or a direct beat
   alone, and at the slot after it for a direct beat behind a held one.
3. ``read_issue`` needs ``read_ready``, which is ``occupied > hold_valid`` (an assertion of the RTL), so
   ``read_slot`` is one of the slots written since the reset and not yet read. ``occupied`` never exceeds
   128 (an assertion of the RTL, with ``s_axis_tready`` low from 124 occupied slots).

So every read of an entry returns a sideband written after the reset. The proof uses no assumption on
the inputs, and an open test enable clocks the entry in the RTL and in the mutant alike.

A probe added to a copy of ``oed_ingress.sv`` (not kept) marked each slot as it was written after a core
reset. In the 12 runs of sign-off 15,017 sideband reads found every slot marked. The four-state reset
check cannot tell the two apart either, because it drives ``s_axis_tuser`` and ``s_axis_tkeep`` unknown
while the port is idle, so the reset loads unknown into the entries of the RTL as well.
``tools/xcheck.sh`` with a patch that takes the reset term out of all 128 entry gates passed both RTL
runs. Its traffic is 21 ingress beats, which cannot reach slot 91 after the reset.

Final runs
----------

``signoff run signoff/oed.toml --only lock,design,bench,mutants --out build/signoff -j 4``
on this branch gave the same three survivors, with lock not applicable::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 27 s
    PASS  mutants      2 of 2 items passed, 212 s

Its report gives 30 of 30 mutants of the general draw caught, and one more proved equivalent, and 17
of 20 of the control draw (85%, at least 70%), with none of them proved equivalent.

``make bench`` passed 12 of 12 runs and ``make bench_depths`` 3 of 3 runs at each of the depths 3, 4
and 6, with ``depth_rate`` at 60.0%, 80.0% and 100.0% of the cycles. The rest of ``make ci`` was not run.

Not checked
-----------

* The proofs are written by hand on the RTL of release 1.2 and were not checked by a tool. They rest on
  the lines that they name and must be made again when those lines change.
* The mutants check of sign-off still counts all three as survivors (17 of 20), because it builds depth
  5 alone and replaces a mutant only on a proof of its own.
* The probes ran only the bench's traffic, and their counts support the proofs without replacing them.
