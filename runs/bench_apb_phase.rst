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

============================================================  =====================================
RTL                                                           ``apb_phase``
============================================================  =====================================
this branch before the merge, operation at HD in cycle 2      fails, 485 errors
``op-register`` (``2e4dbcf``) merged                          passes
merged, HD's register loading while the taken flag is high    fails, 900 errors
merged, the withdrawal watching the taken flag for one cycle  fails, 3 errors
============================================================  =====================================

Before the merge the verdicts fit the write one beat early in 130 of the 180 bypass trials and 63 of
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

On the merged RTL the abandoned control write took effect 16 times and was dropped 44 times, and the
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
  up by the skid buffer. A probe of ``advance`` on the RTL before the merge, not part of the test,
  showed drops of 4 cycles from cycles 3 and 4 holding the pipeline in cycles 6 to 9, where the write is
  in AL and the message ahead of it in VA.
- The withdrawal copy is caught in 3 of the 60 trials of the abandoned type entry write and in none of
  the control write.
- The test runs at ``WINDOW_DEPTH`` 5 alone, and not on a netlist.
- After the merge ``control_race`` places its racing state read between A and C in 1 of 40 trials,
  against 2 before, and fails if none lands there. The placement figures that the comment of
  ``type_stall`` gives for its type-table read were not measured again.
