Winterthur-OED interface
========================

Winterthur-OED receives payload segments on a 256-bit AXI4-Stream at the west edge and sends one message per beat, with its verdict, on a 512-bit AXI4-Stream at the east edge.
An APB4 slave on ``pclk`` gives access to the type table and to the state of each of the 1,024 sessions.
Every port is registered next to its pin.
The internal structure is described in the Winterthur-OED specification.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 10 34

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - ingress ready
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - west
     - payload, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 32
     - ``clk``
     - west
     - byte valid, contiguous from byte 0
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a segment
   * - ``s_axis_tuser``
     - in
     - 10
     - ``clk``
     - west
     - session
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - egress beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - egress ready
   * - ``m_axis_tdata``
     - out
     - 512
     - ``clk``
     - east
     - message, byte 0 in bits 7:0
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``clk``
     - east
     - message bytes
   * - ``m_axis_tuser``
     - out
     - 16
     - ``clk``
     - east
     - session in 9:0, verdict in 15:10
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 10 ns. Traffic does not depend on ``pclk``, which may stop at any time, also from power-up.
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - south
     - select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - south
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - south
     - write
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - south
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - south
     - write strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - south
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - south
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - transfer error
   * - ``clk``
     - in
     - 1
     -
     - south, middle
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south, middle
     - core reset, active low
   * - ``test_mode``
     - in
     - 1
     - none
     - south
     - test mode, low in ``func``
   * - ``scan_en``
     - in
     - 1
     - none
     - south
     - scan shift enable, low in ``func``
   * - ``scan_in``
     - in
     - 16
     - ``clk``, bit 15 ``pclk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``, bit 15 ``pclk``
     - south
     - scan chain outputs

Port timing budgets, drivers and loads are given in the Winterthur-OED specification (section Timing budget).
The pins of the west and east edges are placed in the order of this table from the south end northwards, each bus in bit order with bit 0 first, as one group near the middle of the edge at a pitch of 0.096 um on M4.
The south pins are on M5 in five groups: test and the first eight chains under channel A, APB control and then ``rst_n`` and ``clk`` at the middle of the die, APB data, and the last eight chains under channel B.
The exact positions are in the block's LEF, and the integration notes list the order of both neighbours' edges.


Ingress stream
--------------

The ingress port follows AXI4-Stream.
A beat is transferred at a rising edge of ``clk`` at which ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
The sender must keep a beat and its valid stable until it is transferred.

A segment is a run of beats of one session, ended by a beat with ``s_axis_tlast`` high.
The sender must meet the following rules, and the outcome of a beat that breaks them is not specified:

- every beat holds at least one byte, and ``s_axis_tkeep`` is contiguous from byte 0,
- only the last beat of a segment may be partial,
- every beat of a segment carries the same session in ``s_axis_tuser``,
- the beats of one segment are not interleaved with beats of other segments,
- the segments of one session carry its stream in order.

The sender may leave idle cycles anywhere, between segments and inside a segment.
Segments of different sessions may follow each other in any order.

``s_axis_tready`` comes from a register and does not depend on ``s_axis_tvalid``.
It is low while the core is in reset and during the 256-cycle reset sweep after it, and while the ingress buffer is nearly full.
With the east port ready it stays high and one beat is accepted per cycle.
Only long runs of HD stalls, such as more than WINDOW_DEPTH sessions of one bank sending single-beat segments in rotation, fill the buffer without backpressure.


Message stream
--------------

Each session's byte stream is the concatenation of the payload bytes of its segments, byte 0 of each beat first.
Messages follow each other without gaps and may start, end and span anywhere in segments.
Their 7-byte header (length, type and sequence number) and the valid lengths of 32 to 64 bytes are defined in the Winterthur-OED specification (section Message framing).


Egress stream
-------------

The egress port follows AXI4-Stream and has no ``tlast``, because every beat is complete on its own.
``m_axis_tvalid`` and the beat are held until ``m_axis_tready`` takes them, unless ``rst_n`` is asserted in between.
``m_axis_tready`` may stay low for any number of cycles.
A first beat of a segment, the next beat after a control operation and a session operation issue at HD only when the pipeline advances in that cycle and the next two.
One cycle of ``m_axis_tready`` low stops the pipeline for one cycle, three cycles later, and holds such items at HD for three cycles, so with single-beat segments at full rate it costs three egress cycles.

.. list-table:: Egress beat
   :header-rows: 1
   :widths: 25 75

   * - field
     - content
   * - ``m_axis_tdata``
     - message byte i in bits 8i+7 to 8i, byte 0 first; bytes at and above the beat length are zero
   * - ``m_axis_tkeep``
     - ones in bits 0 to length-1, zeros above
   * - ``m_axis_tuser[9:0]``
     - session
   * - ``m_axis_tuser[15:10]``
     - verdict

A message beat carries the whole message, 32 to 64 bytes.
A framing report beat carries 2 to 7 bytes.

Beats leave in the order in which the ingress port accepted the beats that complete them, across all sessions.
An input beat produces at most one output beat.

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - set when
   * - 10
     - LENGTH
     - the type is enabled and the message length is outside the type entry's MIN_LENGTH to MAX_LENGTH
   * - 11
     - TYPE
     - the type entry's ENABLE bit is 0
   * - 12
     - SEQUENCE
     - the message's sequence number differs from the session's expected sequence number
   * - 13
     - SESSION
     - the session is disabled
   * - 14
     - FRAMING
     - the beat is a framing report, and bits 10 to 13 and 15 are then 0
   * - 15
     - FRAMING_NEXT
     - an invalid length followed this message in the same input beat

A message with a verdict of zero passed every check.
A message of a disabled session gets every check and the SESSION bit as well.
The checks use the session state and the type entry at the time the message's last byte is processed, in the order defined under Ordering.

After every complete message the session's expected sequence number becomes the received number plus 1 (modulo 2^32), whether or not they matched.
A framing report does not change it.

Sticky errors
~~~~~~~~~~~~~

Each session keeps four sticky error bits: LENGTH, TYPE, SEQUENCE and FRAMING.
A bit is set when a message of the session leaves with the same verdict bit, and FRAMING is also set by FRAMING_NEXT and by a framing report.
SESSION is not sticky.
The bits are cleared only by a SESSION_CONTROL write with CLEAR, and reads return them in SESSION_CONTROL.

Framing errors
~~~~~~~~~~~~~~

A length field outside 32 to 64 is a framing error.
It is found in the input beat that brings the second length byte, and it takes one of two forms.

- If the same input beat also completes the message before it, that message's beat carries FRAMING_NEXT together with its own verdict bits, and no other beat is sent.
- Otherwise a framing report beat is sent. It holds the first bytes of the bad message that have arrived up to the end of that input beat, at most 7 and at least 2, with ``m_axis_tkeep`` covering exactly those bytes and only FRAMING set in the verdict.

In both forms the session is halted.
Its sticky FRAMING bit is set and its carried bytes are discarded.
Every later byte of the session is dropped without output or check, although the session's stream position still advances.
A SESSION_CONTROL write with RESTART ends the halt, and the next byte of the session after that write begins a new message.


Register map
------------

The APB slave follows APB4 with 32-bit registers at byte addresses.
``apb_paddr[1:0]`` and ``apb_pprot`` are ignored, and ``apb_pstrb`` is ignored on reads.

.. list-table::
   :header-rows: 1
   :widths: 22 24 8 46

   * - address
     - register
     - access
     - content
   * - 0x0000
     - ID
     - RO
     - 0x0ED0_0001
   * - 0x0004
     - STATUS
     - RO
     - bit 0 READY, bits 11:8 WINDOW_DEPTH
   * - 0x4000 + 16 s
     - SESSION_CONTROL, s = 0 to 1023
     - RW
     - session control and state
   * - 0x4004 + 16 s
     - SESSION_SEQUENCE, s = 0 to 1023
     - RW
     - expected sequence number of session s
   * - 0x8000 + 4 t
     - TYPE_ENTRY, t = 0 to 255
     - RW
     - type entry t

Every other address, including offsets 8 and 12 of each session, is unmapped.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 0
     - READY
     - the core is out of reset and its reset sweep has finished
   * - 11:8
     - WINDOW_DEPTH
     - the window depth the block was built with
   * - others
     -
     - 0

.. list-table:: SESSION_CONTROL write
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - effect
   * - 0
     - ENABLE
     - new value of the session enable
   * - 1
     - CLEAR
     - 1 clears the four sticky error bits
   * - 2
     - RESTART
     - 1 clears HALTED and the carried bytes, and the next byte of the session begins a message
   * - others
     -
     - ignored

A write always sets ENABLE, so software that clears errors or restarts a session writes the enable it wants as well.
RESTART on a session that is not halted discards the bytes of its unfinished message.

.. list-table:: SESSION_CONTROL read
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 0
     - ENABLE
     - the session is enabled
   * - 1
     - HALTED
     - framing has stopped after a length error
   * - 2
     - LENGTH
     - sticky error
   * - 3
     - TYPE
     - sticky error
   * - 4
     - SEQUENCE
     - sticky error
   * - 5
     - FRAMING
     - sticky error
   * - 13:8
     - CARRY_LENGTH
     - bytes of the unfinished message held, 0 to 63
   * - 21:16
     - RING_POSITION
     - stream position modulo 64
   * - others
     -
     - 0

SESSION_SEQUENCE holds all 32 bits of the expected sequence number, and a write replaces it.

.. list-table:: TYPE_ENTRY
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 6:0
     - MIN_LENGTH
     - smallest valid length of the type
   * - 14:8
     - MAX_LENGTH
     - largest valid length of the type
   * - 31
     - ENABLE
     - the type is enabled
   * - 30:15 and 7
     -
     - stored and read back, no effect

Completion and errors
~~~~~~~~~~~~~~~~~~~~~

ID and STATUS, and session and type accesses that the bridge refuses while the core is not ready, complete with at most one wait state.
Session and type accesses cross to the core, are inserted into its pipeline and complete when they have been applied, after a number of wait states that depends on the traffic and the clock phases.

An access completes with ``apb_pslverr`` high and changes nothing in the following cases, and a read then returns 0:

- an unmapped address,
- a write to ID or STATUS,
- a write with ``apb_pstrb`` other than 4'b1111,
- any access to 0x4000 to 0xFFFF while the core is in reset or its reset sweep runs.

The core's ready state reaches the APB side through a synchronizer, so READY follows the core up to three ``pclk`` cycles late.
A core access that starts within three ``pclk`` cycles after the sweep ends may complete either with an error or normally, which one is free.
A core access that is pending or starts while ``rst_n`` is low completes with an error, except an access whose acknowledge reached the APB side before the core's ready state fell there, which completes as usual (a write then has its effect until the sweep clears it).
That read completes normally with its data, which can happen when ``rst_n`` falls up to three ``pclk`` cycles before the access ends.

After reset every session reads as 0 (disabled, not halted, nothing carried, position 0, no errors), every SESSION_SEQUENCE as 0 and every TYPE_ENTRY as 0, which disables every type.


Ordering
--------

Session and type accesses become control operations, which are placed in the pipeline between input beats.
Each operation takes effect for every input beat processed after it and for none before it.
Where the operation lands among the beats is fixed by the crossing and by the traffic.
The bridge raises its request to the core at the ``pclk`` edge that ends the first cycle of the access phase.
Counting ``clk`` cycles from the first ``clk`` edge after that ``pclk`` edge as cycle 0, the operation reaches HD in cycle 3, when the core is idle as the request rises, and goes ahead of every beat that HD has not issued by then (Winterthur-OED specification, section APB crossing).
While it waits at HD no beat passes it.
A beat whose ingress handshake is at the edge that begins cycle 3, or later, is processed after the operation.
With the ingress buffer empty and HD issuing in cycles 1 and 2 (no window or bank stall, and the pipeline advancing in cycles 1 to 4), a beat whose handshake is at the edge that begins cycle 2, or earlier, is processed before it.
In silicon the synchronizer can move the place by one cycle, and the following bounds hold in every case.

- A beat accepted at ingress after the access has completed is processed after the operation.
- A beat whose output left the east port before the access started was processed before it.
- There is only one place, so every beat before it sees none of the effect and every beat after it sees all of it.

A message takes the effect of an operation when its completing beat is processed after the operation, because the checks of a message are made with its completing beat.
The outcome at each phase of a session ENABLE write or a TYPE_ENTRY write, for a message of that session or type, is as follows.

.. list-table:: Outcome by phase of the operation
   :header-rows: 1
   :widths: 30 70

   * - phase of the operation
     - message of the same session or type
   * - crossing and the core's copy (cycles 0 to 2)
     - A completing beat that HD issues in these cycles is processed before the operation and is checked with the old enable or entry.
   * - waiting at HD (cycle 3 until HD can issue)
     - The operation goes ahead of the head beat, so every completing beat still at HD or in the buffer is checked with the new value.
   * - in the pipeline (AD to VA)
     - Beats ahead of it are checked with the old value and beats behind it with the new one. A message waiting in VA under backpressure keeps the type entry that it read in AL.
   * - abandoned by an APB reset
     - If HD issued the operation before the abandonment reached it, it takes effect in full at its place, and otherwise not at all. Which one is free at the ports.
   * - cut off by a core reset
     - The access completes with an error, unless its acknowledge reached the APB side before the core's ready state fell there. The sweep then clears every session and type, whatever the operation did.

A read returns the state after every beat processed before it, including the sticky bits of messages still in the pipeline ahead of it.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - control operation and traffic of the same session
     - The operation applies at its place among the beats. A message whose last byte comes after an ENABLE write is checked with the new enable, and one after a SESSION_SEQUENCE write against the written number. CLEAR removes the sticky errors of every message before it and none after it. A read shows the state after every beat before it.
   * - type-table write and a message of that type
     - A message whose last byte is processed after the write is checked against the new entry, and one before against the old entry.
   * - context read and writeback in one bank
     - Not visible at the ports. The read goes first, the writeback is deferred, and every item still sees the latest context of its session. Throughput drops to about half only while more than WINDOW_DEPTH sessions of one bank send single-beat segments in rotation.
   * - pause inside a segment, with control operations between its beats
     - The next beat of the segment continues from its own session's context, whatever the operations and their number. An operation on the same session applies as in the first row, and RESTART discards the message in progress.
   * - APB accesses while egress backpressure holds the pipeline
     - ID and STATUS complete as usual. Session and type accesses wait with ``apb_pready`` low until the pipeline advances far enough to apply them, and they do not complete while ``m_axis_tready`` stays low.
   * - length outside 32 to 64 after a message that completes in the same input beat
     - One beat, the completed message with FRAMING_NEXT, and the session halts.
   * - length outside 32 to 64 in any other position
     - One framing report beat, and the session halts.
   * - ``rst_n`` alone in mid-traffic
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall as the reset is asserted and stay low. Beats accepted and messages not yet transferred are lost. A pending session or type access completes with an error. ID, STATUS and the APB side are unaffected, and STATUS.READY reads 0 until the sweep ends.
   * - ``presetn`` alone in mid-traffic
     - ``apb_pready`` falls as the reset is asserted and stays low. A pending session or type access is abandoned and either takes effect in full or not at all, which one is free. Traffic continues unchanged.
   * - both resets together
     - The outcomes of both rows above. After both have ended, core accesses fail until the sweep ends.
   * - access in the first cycle after ``rst_n`` ends
     - A beat offered is not accepted until the sweep ends 256 cycles later. A session or type access completes with an error, and STATUS.READY reads 0.
   * - access in the first cycle after ``presetn`` ends
     - The access waits with ``apb_pready`` low until the bridge leaves reset two ``pclk`` cycles later and then completes normally. The bridge acts on the access phase, so a setup phase held during reset is not lost.

No transfer completes at a clock edge at which its domain's reset is low.
In the netlist ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` fall within the inside budget of their port after the reset is asserted (Winterthur-OED specification, section Timing budget), so this holds for every edge that comes one period or more after the assertion.

Both resets may be asserted in any order and at any time, for at least the minimum lengths given in the Winterthur-OED specification (section Resets).
After a core reset every session starts at stream position 0 with nothing carried, so the sender must resume every session at a message boundary, and software must load the type table and enable the sessions again.


Sustained workload
------------------

The latency bound is 14 ``clk`` cycles from the ingress transfer of the beat holding a message's first byte to the egress transfer of its beat, for a message complete within its segment and without backpressure.
It is measured at the line rate of two 100GbE ports, which fills 73.5% of the ingress cycles, with the east port always ready.
Idle cycles follow each segment, as many as keep the busy cycles at 73.5% of the cycles since the start of the phase.
Throughput is one beat per cycle at ingress and one message per cycle at egress with back-to-back 32-byte messages.
A message that starts and ends in one beat leaves 9 cycles after its first byte when it meets no other traffic, and one that spans three beats 11 cycles.
The bound and the rates of one beat and one message per cycle hold at ``WINDOW_DEPTH`` 5 and 6, and at 3 and 4 window stalls add to the latency.

Rate by window depth
~~~~~~~~~~~~~~~~~~~~

The window depth sets the rate of traffic in which every segment needs a window entry of its own.
In this workload sessions 1 to 9 send in rotation, each segment is one beat holding one complete 32-byte message, the sender offers a beat in every cycle, and the east port is always ready.
Nine sessions cover the four banks, and no session recurs within 5 items.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``WINDOW_DEPTH``
     - ingress beats accepted, share of cycles
     - egress messages, share of cycles
   * - 3
     - 60%
     - 60%
   * - 4
     - 80%
     - 80%
   * - 5 and 6
     - 100%
     - 100%

The shares are taken over a phase long enough to hide the start and the drain, once the ingress buffer has filled.
A rate below 100% fills the ingress buffer, which then deasserts ``s_axis_tready`` for the cycles that the rate leaves.
