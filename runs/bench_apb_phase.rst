Bench: control operations at every phase of the request cycle
==============================================================

Test ``apb_phase`` places a SESSION_CONTROL write (ENABLE toggled, with CLEAR) or a TYPE_ENTRY write
(four entries in turn) among the messages of its own session and type. Session 44 sends 12 messages
of type 1 or type 13 in segments of their own, every third one of 64 bytes in two beats, one beat per
cycle with the ingress buffer empty and the east port ready. The bench takes the pclk edge that ends
the first cycle of the access phase from ``apb_psel`` and ``apb_penable``, and cycle 0 from its own
clk edge times. Every verdict is compared with the bench's model with the write between the beats of
cycles 2 and 3, and the state is read back. It runs as ``test=control_race+apb_phase``, so the bench
keeps 12 runs.

============================================  ======  ===============================================
case                                          trials  varied
============================================  ======  ===============================================
bypass path                                   180     2 writes, completing beat of the 64-byte
                                                      message 6 at cycles -2 to 6, request edge in 10
                                                      phase bins after a clk edge (1 to 20 ps, eight
                                                      bins of about 110 ps, 921 to 940 ps)
``m_axis_tready`` low while the write is      72      2 writes, low for 1, 4 or 8 cycles from cycle
applied                                               3 to 14, 12 more messages ahead
abandoned by presetn while waiting at HD      120     2 writes, presetn falling 15 ns after the
                                                      request edge, east port run for 1 to 4 cycles
                                                      from cycle 14 to 28
============================================  ======  ===============================================

On the bypass path the messages completing at cycle 2 or earlier must also leave at the bypass
latency (9 cycles, measured by the test) and those behind the write one cycle later. A message with a
wrong sequence number completes in cycle 3, so that a CLEAR applied twice shows in the sticky bits.
An abandoned write must match the model with the write ahead of every waiting message or without it,
and each of the two must occur. The next access is a read made while the port is stopped again,
which must return the state with the write if the write took effect.

Results
-------

Each broken copy is a patched copy of the RTL in the build folder, never committed.

==================================================================  ====================
RTL                                                                 ``apb_phase``
==================================================================  ====================
RTL before HD's operation register, operation at HD in cycle 2      fails, 485 errors
RTL of commit ``43d7fe0``                                           passes
that RTL, HD's register loading while the taken flag is high        fails, 900 errors
that RTL, the withdrawal watching the taken flag for one cycle      fails, 3 errors
==================================================================  ====================

Before the register the verdicts fit the write one beat early in 130 of the 180 bypass trials and 63 of
the 72 trials with the port stopped, and the message of cycle 2 leaves one cycle late::

    apb_phase: control write with its request edge 12 ps after a clk edge, message 6 completing in cycle -2: 1 verdicts differ from the write after cycle 2, the message completing in cycle 2 has verdict 001100, expected 000100; they fit the write after the beat of cycle 0 or after the beat of cycle 1
    apb_phase: control write with its request edge 12 ps after a clk edge: the message completing in cycle 2 left 10 cycles after its beat, not 9

With the taken flag not masking HD's register every operation issues twice. The verdicts stay right,
because both issues write the same value, but the messages behind the write leave two cycles late
and the second CLEAR removes the sticky bit of the message of cycle 3::

    apb_phase: control write with its request edge 8 ps after a clk edge: the message completing in cycle 4 left 11 cycles after its beat, not 10
    APB read 0x42c0: expected 0x00200010, seen 0x00200000

With the withdrawal watching one cycle, a write that HD issues in the first cycle with the valid low
takes effect while the core returns to idle. The read that follows is then acknowledged by the
abandoned write's completion and returns another entry::

    apb_phase: read of 0x8034 after an abandoned type entry write that took effect, port run from cycle 21: error 0, data 0x80004020, expected 0x80134028

On the RTL with the register the abandoned control write took effect 16 times and was dropped 44 times, and the
type entry write 34 and 26 times. ``make bench`` passed 12 of 12 runs (7.3 s) and ``make
bench_depths`` 9 of 9. The run of ``control_race+apb_phase`` ends at 270 us of simulated time in 2.5 s.
No existing test needed a change for the new cycle. ``signoff run signoff/oed.toml --only bench -j 4``
passed 16 of 16 items, and ``--only mutants,coverage -j 4`` gave 99.5% of lines, 98.1% of branches,
30 of 30 mutants and 18 of 20 control mutants, with survivors 94 (the reset term of a sideband-store
clock-gate enable) and 107 (``spare_found`` in HD's ``slot_ready``).

Not checked
-----------

- The verdicts are compared with the bench's model in tb/oed_tb_pkg.sv, not with model/oed_model.py.
- The bypass latency is measured in the test, because the Winterthur-OED specification (section
  Bypass path) gives 10 cycles from handshake to handshake where the bench measures 9
  (``stall_phase`` prints 9 as well).
- With the port stopped the latency of each message is not checked. The stream has a gap at the first
  beat of every 64-byte message and at the write, so a single cycle of ``m_axis_tready`` low is taken
  up by the skid buffer. A probe of ``advance`` on the RTL before the register, not part of the test,
  showed drops of 4 cycles from cycles 3 and 4 holding the pipeline in cycles 6 to 9, where the write is
  in AL and the message ahead of it in VA.
- The withdrawal copy is caught in 3 of the 60 trials of the abandoned type entry write and in none of
  the control write.
- The test runs at ``WINDOW_DEPTH`` 5 alone, and not on a netlist.
- With the register ``control_race`` places its racing state read between A and C in 1 of 40 trials,
  against 2 before, and fails if none lands there. The placement figures that the comment of
  ``type_stall`` gives for its type-table read were not measured again.

Test apb_withdraw
-----------------

Test ``apb_withdraw`` covers the withdrawal and abandonment of a control operation and the core reset
across a crossed acknowledge. It runs as ``test=reset_apb+apb_withdraw``, so the bench keeps 12 runs.
Cycle 0 is taken from the request edge as in ``apb_phase``. The bridge clears its request at the first
``pclk`` edge after ``presetn`` falls, so the cycle w in which the core first sees the request low follows
from the fall and the clock times. The egress state follows from the ``m_axis_tready`` pattern and the
egress handshakes by the rules of the Winterthur-OED specification (section Flow control). Every verdict
and read-back is compared with the bench's model, and no internal signal is read.

In the first case the east port is stopped with the pipeline and the skid buffer full, so the write waits
at HD with six messages of its session or type in the ingress buffer behind it. The port takes a beat
again at edge t - 2, which the first egress handshake must confirm, and HD is then free to issue the
write from cycle t. The port either keeps running or stops again after three beats, which holds an
issued write in CS. A read of session 45's SESSION_SEQUENCE or of type entry 14 follows the end of
``presetn`` at once.

============================================  ======  ===============================================
case                                          trials  varied and checked
============================================  ======  ===============================================
write waiting at HD, abandoned by presetn     60      SESSION_CONTROL (ENABLE toggled, with CLEAR) or
                                                      TYPE_ENTRY write, w from t - 2 to t + 2, port
                                                      running or stopped again, 3 request phases.
                                                      The write takes effect ahead of every waiting
                                                      message or not at all, exactly when t is w + 1
                                                      or earlier, and the read that follows returns
                                                      its own register, not before the port runs.
withdrawn with the port stopped               16      both writes, w from 11 to 44, port stopped
                                                      until cycle w + 100. The write never takes
                                                      effect, and a read of its register started as
                                                      the port runs returns a state without it.
read rule holding an ENABLE write             72      port stopped at edges 1 to 4 for 6 cycles, the
                                                      beats of a 64-byte message at cycles 0 to 2 and
                                                      1 to 3 cycles later, 2 request phases. The
                                                      write goes ahead of every beat accepted at
                                                      cycle 3 or later.
access behind an abandoned write in CS        10      SESSION_SEQUENCE read or ENABLE write next, 5
                                                      request phases. It completes normally after the
                                                      port runs again, with 3 or more waiting beats
                                                      of the session between the two.
rst_n after the acknowledge has crossed       32      SESSION_SEQUENCE or TYPE_ENTRY, write or read,
                                                      rst_n 0.1 to 1.85 pclk cycles before the
                                                      predicted completion edge. The access ends at
                                                      that edge without an error, and a read returns
                                                      the value before the reset.
wait states in an idle pipeline               20      SESSION_SEQUENCE write, the 10 request phase
                                                      bins of ``apb_phase`` twice. The count equals
                                                      the prediction, and exceeds the count with the
                                                      acknowledge one cycle earlier by one at most.
============================================  ======  ===============================================

With a beat arriving at OUT in every cycle, a port stopped at edge d sends the beats of cycles d - 1
and d to the skid buffer, so ``advance_far`` is low in cycle d and ``advance`` from cycle d + 2. In
cycles d and d + 1 the ENABLE write, which reads a context, cannot issue, while the second beat of the
message, which reads none, could. The test counts a trial as holding the write at that beat when d is 2
or 3, the first beat is accepted before cycle d and the second at cycle 3 to d + 1, and the port took a
beat at each of the three edges before d. That is 14 of the 72 trials.

The completion edge is predicted from the cycle table of the Winterthur-OED specification (section APB
crossing). An operation issued in cycle 3 leaves VA in cycle 8, and the acknowledge rises at the clk edge
that begins cycle 9. The bridge takes it through its two synchronizer stages at the next two pclk edges,
so the acknowledge has crossed two pclk cycles before the edge at which the registered ``apb_pready`` is
sampled. A ``rst_n`` fall within those two cycles comes after the crossing.

An abandoned write held in CS needs three advance cycles to leave VA once the port runs, and HD issues a
waiting beat of the session in each of them, so 3 beats is the least spacing that the rule allows. The
RTL gives 5 in every trial, which matches the core accepting the next access in the cycle after the
write leaves VA.

Results
~~~~~~~

Each broken copy is a patched copy of the RTL in the build folder, never committed. The error counts are
those of the run ``reset_apb+apb_withdraw``.

=================================================================  ================================
RTL                                                                ``reset_apb+apb_withdraw``
=================================================================  ================================
RTL of commit ``43d7fe0``                                           passes
the core in PRESENT tests the low request before the taken flag    fails, 6 errors
HD lets a beat that reads no context pass a waiting operation      fails, 14 errors
HD's register keeps the operation while ``advance`` is low         fails, 86 errors
the bridge takes the completion error from the core's ready        fails, 16 errors
state before its synchronizer
the core raises the acknowledge one cycle late                     fails, 13 errors
the core accepts a new access while it drains an abandoned one     fails, 34 errors
=================================================================  ================================

The first copy misses the taken flag that arrives in cycle w when HD issued the write in cycle w - 1.
It returns to idle while the write is in the pipeline, and the read that follows the reset is
acknowledged by the write's completion. Only the trials with w = t + 1 and the port stopped again fail,
6 of 6::

    apb_withdraw: control write with the request seen low in cycle 22 and HD free to issue from cycle 21, port stopped again: read of 0x42d4 after the reset: error 0, data 0x00200001, expected 0x4500002a
    apb_withdraw: type entry write with the request seen low in cycle 22 and HD free to issue from cycle 21, port stopped again: read of 0x8038 after the reset: error 0, data 0x80004020, expected 0x80484020

The second copy fails in exactly the 14 trials that the test counts as holding the write at the second
beat, and in no other::

    apb_withdraw: ENABLE write with m_axis_tready low from edge 2, the message's beats at cycles 0 and 3: the verdicts do not fit the write ahead of beat 1 or earlier, they fit it ahead of beat 2
    apb_withdraw: ENABLE write with m_axis_tready low from edge 3, the message's beats at cycles 2 and 4: the verdicts do not fit the write ahead of beat 1 or earlier, they fit it ahead of beat 2

The other four copies show that the remaining cases can fail. The lines of the third and the last copy
come from a copy of the bench that prints 400 errors instead of 20::

    apb_withdraw: control write with the request seen low in cycle 22 and HD free to issue from cycle 24: the write was applied
    apb_withdraw: control write withdrawn in cycle 11 with the port stopped: 6 verdicts differ from no write, the message completing in cycle -93 has verdict 001000, expected 000000; they fit the write before every beat or after the beat of cycle -94
    apb_withdraw: write of 0x4c84 with rst_n falling 1.10 pclk cycles before its end: the access completed with an error
    apb_withdraw: session write with its request edge 8 ps after a clk edge took 5 wait states, 4 expected
    apb_withdraw: sequence read after an abandoned ENABLE write held in CS: the read returned 0x00000000, which no place after beat 9 gives
    apb_withdraw: ENABLE write after an abandoned ENABLE write held in CS: the verdicts fit the two writes only with no waiting beat between them

On the RTL the abandoned writes were dropped in all 12 trials with w = t - 2 and applied in all 48 with
w = t - 1 to t + 2. All 32 core resets fell inside the last two pclk cycles, and every access ended at
the predicted edge. Every session write in the idle pipeline took 4 wait states, and so would it with the
acknowledge one cycle earlier, because at a pclk of 10.002 ns the extra clk cycle never moves the
acknowledge past a pclk edge. ``make bench`` passed 12 of 12 runs (7.9 s) and ``make bench_depths`` 9 of
9, and the run of ``reset_apb+apb_withdraw`` ends at 126 us of simulated time in 1.2 s.
``signoff run signoff/oed.toml --only bench -j 4`` passed 16 of 16 items.

Not checked
~~~~~~~~~~~

- A write whose acknowledge crossed before the core reset has its effect until the sweep clears it. The
  ports cannot show that effect, because every core access fails until the sweep ends and the sweep
  clears every session and type.
- The outcome by w - t holds in a simulation without metastability. In silicon the synchronizer can move
  w by one cycle, and the interface leaves the outcome of an abandoned write free.
- The wait states were measured at the bench's pclk of 10.002 ns alone, where the operation register
  adds none. The phases at which it would add one were not reached. The prediction rests on the bridge
  taking two pclk edges for the synchronizer and one for ``apb_pready``, which the specification does
  not state as a count of cycles.
- The hold of the write by the read rule is derived from the port, not seen on ``advance``, and is
  confirmed only by the second copy failing in exactly those trials.
- Without backpressure the read after an abandoned write cannot tell the first copy from the RTL,
  because the write has left VA long before the read arrives.
- The access behind an abandoned write was run with a session write alone, not a type-table write.
- The test runs at ``WINDOW_DEPTH`` 5 alone, and not on a netlist. The mutants and coverage items of the
  sign-off were not run again.
