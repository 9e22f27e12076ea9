Bench: stall phase and rate by window depth
===========================================

Two bench tests were added. ``stall_phase`` drops ``m_axis_tready`` for one cycle at each offset from
-4 to 24 cycles after the ingress handshake of two first beats of different sessions (8 and 13 in
banks 0 and 1, and 8 and 12 in one bank), each a single-beat segment with one 32-byte message, with
the east port full (a lead-in of 12 other sessions) and empty (no lead-in). ``depth_rate`` sends
sessions 1 to 9 in rotation in single-beat segments of one 32-byte message, a beat in every cycle,
and holds the ingress beat rate and the egress message rate to the interface's rate by window depth
within one percentage point. In the sign-off run list they run as ``test=backpressure+stall_phase``
and ``test=bank_rotation+depth_rate``, because the bench takes twelve runs at most. ``make
bench_depths`` builds the bench at ``WINDOW_DEPTH`` 3, 4 and 6 and runs ``depth_rate``, ``workload``
and ``framing`` there, and it is a step of ``make ci``.

Results
-------

The RTL of this branch has no address stage. The RTL with the address stage, the registered
writeback and the three-cycle read rule is commit ``ea493ae`` and its successor ``6b43e99``, which
changes the egress skid read. Their ``rtl/`` was copied over a copy of this branch's bench in the
build folder and run with ``tests/run_bench.sh``, and both gave every result below alike. Rates are
``depth_beat_rate_pct`` and ``depth_message_rate_pct``, and latency is ``latency_max_cycles`` of the
``workload`` run.

========  ========  ======================  ==============  ======================  ==============
depth     expected  rate, this RTL          latency         rate, ``ea493ae``       latency
========  ========  ======================  ==============  ======================  ==============
3         60%       75.0%, 75.0%, fails     10              60.0%, 60.0%            12
4         80%       100.0%, 100.0%, fails   10              80.0%, 80.0%            11
5         100%      100.0%, 100.0%          10              100.0%, 100.0%          11
6         100%      100.0%, 100.0%          10              100.0%, 100.0%          11
========  ========  ======================  ==============  ======================  ==============

The two failures on this RTL are the rates of a pipeline that reserves a window entry for 4 cycles,
which the specification gives for release 1.1. They stay in, so ``make bench_depths`` and with it
``make ci`` fail on this RTL until the address stage is merged. Every other run passes on both: the
12 runs at depth 5 (``stall_phase`` included) and ``workload`` and ``framing`` at 3, 4 and 6. At depth
5 the bench runs took 4.0 to 5.4 s in four runs on a shared machine, against 3.1 s in one run before
the two tests.

``signoff run signoff/oed.toml --only lock,design,bench,mutants,coverage --out
build/signoff/function -j 4`` on this branch passed design, bench (16 of 16 items, 34 s), coverage
and mutants, with the same three survivors as before. Gate-level simulation of the new runs and the
full sign-off were not run.

Bad inputs
----------

Each bad input is a patched copy of the RTL in the build folder, never committed.

==============================================================  ===========  ====================================
copy                                                            run          result
==============================================================  ===========  ====================================
this RTL, HD reads on ``advance`` alone (one-cycle rule)        stall_phase  fails, 637 errors
``ea493ae``, HD reads on ``advance`` and ``advance_ahead``      stall_phase  fails, 447 errors
(two-cycle rule)
==============================================================  ===========  ====================================

With the two-cycle rule the first errors are in the lead-in with the port full, where a session's
message carries SEQUENCE, then session 8 carries SEQUENCE and its state reads sticky SEQUENCE::

    egress beat 653: expected session 8 verdict 000000 ..., seen session 8 verdict 000100 ...
    APB read 0x4080: expected 0x00000001, seen 0x00000011

The two-cycle rule cannot fail on this RTL, because a read decided in HD reaches the data register
one cycle later and two cycles of ``advance`` cover it.

Window-slot mutant
------------------

The mutant that survives at depth 5 is ``spare_found`` stuck at 1 in HD's ``slot_ready``
(``rtl/oed_head.sv``, survivor 104 of the mutants check), which lets HD issue with no window entry
free. It was applied by hand to copies of both RTLs and run at depth 3.

==============  =========================  ==========================  ===========================
run at depth 3  this RTL                   this RTL with the mutant    ``ea493ae`` with the mutant
==============  =========================  ==========================  ===========================
depth_rate      fails, 75.0%               fails, 90.7%                fails, 90.7% (60.0% without)
workload        passes                     passes                      fails, wrong verdict
framing         passes                     fails, egress beat 153      fails, egress beat 153
==============  =========================  ==========================  ===========================

The depth-3 runs kill the mutant on both RTLs: ``framing`` on this one, because ``depth_rate`` fails
there without the mutant too, and all three on ``ea493ae``. The mutants check runs at depth 5 alone,
so it still reports the mutant as a survivor.
