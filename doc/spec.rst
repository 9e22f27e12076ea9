Winterthur-OED specification
============================

Winterthur-OED is the order-entry decoder of the exchange gateway chip.
It serves two 100GbE ports and 1,024 client sessions.
It takes in-order TCP payload segments, interleaved across sessions, on a 256-bit AXI4-Stream at the west edge, cuts each session's byte stream into messages, checks every message against the session's context and a type table, and sends one message per beat with its verdict on a 512-bit AXI4-Stream at the east edge.
An APB4 port on its own clock loads the type table and controls the sessions.
The block is implemented flat in ASAP7 as one level named ``oed`` (top module ``oed``), with 15 SRAM macros and about 50,000 standard cells.
Its ports, stream formats and registers are given in the Winterthur-OED interface.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - core clock ``clk``
     - 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C
   * - APB clock ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - sessions
     - 1,024 in four banks of 256
   * - message length
     - 32 to 64 bytes, header of 7 bytes
   * - throughput
     - one 32-byte beat and one message per cycle
   * - latency
     - at most 14 cycles without backpressure, for a message complete within its segment
   * - in-flight context window
     - ``WINDOW_DEPTH`` entries, 3 to 6 accepted, 5 built
   * - macros
     - 15 (8 carry, 4 parse state, 2 ingress buffer, 1 type table)
   * - core outline
     - about 370 x 200 um, fixed at RTL freeze


Clocks and modes
----------------

The core runs on ``clk`` and the APB bridge on ``pclk``.
The two clocks are asynchronous, and every signal between them passes through the crossing described under APB crossing.
There are two modes.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - mode
     - clocks
     - use
   * - ``func``
     - ``clk`` 941 ps, ``pclk`` 10 ns
     - normal operation, ``test_mode`` and ``scan_en`` low
   * - ``shift``
     - ``clk`` and ``pclk`` at 10 ns
     - scan shift, ``test_mode`` and ``scan_en`` high

The capture cycle of a scan test runs in ``func`` timing.


Message framing
---------------

Each session has its own byte stream, made of the payload bytes of its segments in order.
Segment boundaries have no meaning for framing, so a message can start and end anywhere in a segment and can span several segments.
A message begins with a header of 7 bytes.

.. list-table:: Message header
   :header-rows: 1
   :widths: 15 85

   * - bytes
     - field
   * - 0 and 1
     - length of the whole message including the header, big-endian
   * - 2
     - type
   * - 3 to 6
     - sequence number, big-endian

A valid length is 32 to 64 bytes.
Because a message is at least 32 bytes and a beat holds at most 32, at most one valid message completes in a beat, and the bytes left over after a message completes are fewer than 32.

Session state
~~~~~~~~~~~~~

The framing state and the checks of a session form its context of 576 bits: a carry ring of 64 bytes (512 bits) and a parse-state word of 64 bits.
The parse-state fields are listed below.
All zeros is the state after the reset sweep, in which the session is disabled, not halted, at stream position 0 with nothing carried, expects sequence number 0 and has no sticky errors.

.. list-table:: Parse-state fields
   :header-rows: 1
   :widths: 25 10 65

   * - field
     - bits
     - meaning
   * - ``expected_sequence``
     - 32
     - sequence number expected in the next complete message
   * - ``ring_pos``
     - 6
     - stream position modulo 64, the ring index of the next byte
   * - ``carry_len``
     - 6
     - bytes of the current unfinished message held in the ring, 0 to 63
   * - ``msg_len``
     - 7
     - length of the current message, valid with ``len_known``
   * - ``len_known``
     - 1
     - both length bytes of the current message have arrived
   * - ``enable``
     - 1
     - the session is enabled
   * - ``halted``
     - 1
     - framing has stopped after a length error
   * - sticky errors
     - 4
     - LENGTH, TYPE, SEQUENCE and FRAMING

The remaining 6 bits of the word are written as zero.

Carry ring
~~~~~~~~~~

Byte k of a session's stream is stored at ring index k mod 64.
A beat of n bytes is written at indices ``ring_pos`` to ``ring_pos + n - 1`` (modulo 64), and ``ring_pos`` then advances by n.
Appending is a byte rotation by ``ring_pos``, which is registered at the input of the aligner.
The current message occupies the ``carry_len`` indices that end just before ``ring_pos``.
When a message completes, only ``carry_len`` changes and no byte moves.

Because ``carry_len`` is at most 63, the ring before an append still holds every carried byte of the current message, while the append itself can overwrite some of them.
The message is therefore assembled from the ring as it was before the append, rotated so that message byte 0 comes first, followed by the payload of the completing beat.

Framing errors
~~~~~~~~~~~~~~

A length outside 32 to 64 ends the session's framing.
The error is found in the beat that brings the second length byte of the message.
If that beat also completes the message before it, the completed message carries the FRAMING_NEXT verdict bit and no further beat is sent.
Otherwise a framing report beat is sent, holding the first bytes of the bad message, up to 7 of them.
The formats of both are given in the Winterthur-OED interface (section Framing errors).

In both cases the session becomes halted.
Sticky FRAMING is set and ``carry_len`` becomes 0.
Every later byte of the session is then dropped without output or check, although ``ring_pos`` still advances.
A session control write with RESTART clears ``halted``, and the next byte of the session after that operation begins a new message.
A session that is disabled but not halted is framed as usual.


Verdicts and sticky errors
--------------------------

Every complete message leaves with a six-bit verdict, whose bits are defined in the Winterthur-OED interface (section Verdict).
The aligner finds the framing results, the session enable and the sequence check, because all three depend on the context alone.
The validator reads the type entry of the message and finds the LENGTH and TYPE bits.
After every complete message the expected sequence number becomes the received number plus 1 (modulo 2^32), whether or not it matched.
Framing reports do not change it.

Four errors are sticky per session: LENGTH, TYPE, SEQUENCE and FRAMING (also set by FRAMING_NEXT).
They only accumulate, and only a session control write with CLEAR removes them.
The aligner ORs in SEQUENCE and FRAMING as it updates the context.
LENGTH and TYPE are only known in VA, one stage after the context has left the aligner, and by then newer copies of the context can exist.
VA therefore ORs a LENGTH or TYPE error into every newer copy of the session's context: the context written back, the window entries, the value that CS captures in the same cycle, and the context in AL.
The OR stops at a clear operation of the same session, so that it never undoes a clear that was ordered after the message.


Pipeline
--------

One item enters the pipeline per cycle at HD.
An item is an input beat, a control operation from the APB bridge, or a bubble.
Each stage is one register stage of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 8 17 75

   * - stage
     - unit
     - work
   * - IN
     - ingress
     - port registers at the west edge
   * - HD
     - ingress buffer head
     - takes the head beat from IN when the buffer is empty and from a flip-flop prefetch in front of the buffer otherwise, decides the context read (parse state and both carry halves of one bank) and inserts control operations
   * - AD
     - address stage
     - drives the read row and read enables of the banks from registers, so the SRAMs capture the read at the end of AD
   * - CF
     - context fetch
     - SRAM read data of the four banks, selected per bank pair and then between the pairs, and registered at the aligner; session compared with the window and the stages ahead
   * - CS
     - context select
     - selects 576 bits among the SRAM data, the window entries and the aligner's own result
   * - AL
     - byte aligner
     - appends the payload to the carry ring, frames messages, checks length range, session enable and sequence, updates the parse state, drives the type-table address; its output is a complete context
   * - VA
     - validator and writeback
     - reads the type entry and forms the verdict, assembles the message from the ring before the append and the payload, writes contexts back
   * - PK
     - egress packer
     - places the message at byte 0 of a 512-bit beat, with keep and verdict
   * - ST
     - station
     - register station of the 512-bit bus, east of the carry field
   * - OUT
     - egress
     - port registers and a three-entry skid buffer at the east edge

A session's bank is ``session[1:0]`` and its row in the bank is ``session[9:2]``.
Every address and control of the context banks comes from a register.
The read enables and rows are registered in AD, with one row register for each bank pair, and the writeback bus of each pair is registered one cycle after its context is chosen (section Writeback).
The bank select of CF is registered beside its multiplexer, with one register for each pair's choice of bank (``session[0]``) and one for the choice of pair (``session[1]``), so that no register drives the select of more than one pair.

Context reads
~~~~~~~~~~~~~

HD issues a context read for the first beat of a segment and for every session control operation.
A beat that continues a segment normally gets its context from the aligner, because the previous beat of its segment is one stage ahead, or from the window after a gap in the input.
When a control operation has been inserted between two beats of one segment, the continuation beat issues a context read as well.
Without that read the SRAM data register could still hold the operation's context, and the continuation beat would be appended to another session's state once the window had replaced its own entry.
HD applies this rule whenever the previous item it issued was a control operation.
Idle cycles of the input do not count, because no context enters the window during them.

Flow control
~~~~~~~~~~~~

``m_axis_tready`` is registered at OUT.
The stages from HD to ST advance together under one registered enable, ``advance``, which drives the clock gates of those stages.
The egress decides ``advance`` two cycles ahead.
It keeps ``advance`` and ``advance_ahead`` (the value of ``advance`` in the next cycle) in registers, and forms ``advance_far``, the value of ``advance`` two cycles ahead, as the D input of ``advance_ahead``.
``advance_far`` is high only when the skid buffer has room for every beat that can still arrive, on the assumption that the port takes nothing from the current cycle on.
With n beats in the skid buffer (not counting the port register), a beat arriving in the current cycle and one that may arrive in the next, ``advance_far`` is low when their sum reaches 3.
Up to three beats can therefore reach OUT after the port stops taking them, and the skid buffer has three entries.
With the east port always ready the buffer stays empty and the pipeline advances in every cycle.
A single cycle of ``m_axis_tready`` low costs one cycle of ``advance``.

Read rule
~~~~~~~~~

The SRAM data register of CF captures in the cycle after the SRAM read, whether or not the pipeline advances, and then holds its value.
A read decided in HD in cycle t is captured by the SRAMs at the end of AD (cycle t+1) and by the data register at the end of cycle t+2.
HD issues a context read in cycle t only when ``advance`` is high in cycles t, t+1 and t+2, from ``advance``, ``advance_ahead`` and ``advance_far``.

The rule keeps a read from overwriting data that CS has not yet taken.
With ``advance`` high in t, t+1 and t+2, the item moves to AD, CF and CS in turn and is in CS from cycle t+3, holding the data captured at the end of t+2.
It takes that data into AL in the first cycle c of t+3 or later in which ``advance`` is high, and leaves CS at the end of c.
A later read issued in cycle t' is captured at the end of t'+2, and needs ``advance`` high in t'+2.
If t'+2 came before c, ``advance`` would be high in a cycle of t+3 or later before c, which contradicts the choice of c, so t'+2 is c or later and the capture happens no earlier than the edge at which the item leaves CS.
The register reads the old value at that edge, so the item always frames on its own context.

A rule of two cycles, as in a pipeline without AD, is not enough.
Two first beats of different sessions issue in cycles 1 and 2 with ``advance`` high in cycles 1 to 3, and ``advance`` falls in cycle 4.
The first item then waits in CS while the second read is captured at the end of cycle 4, so the first item would be framed on the second session's context and written back over its own row.
The context pipeline model finds this case when the rule is cut to two cycles (section Model checking).

Egress backpressure stops the pipeline and fills the ingress buffer.
The buffer holds 128 beats, in two macros of 64 entries for even and odd beats, with the sideband of each beat (session, byte count and last flag, 17 bits) in flip-flops beside them.
``s_axis_tready`` comes from a register and is deasserted while the buffer is nearly full, leaving room for the beats already accepted.
It is also low while the core is in reset or its reset sweep runs.

Control operations take a pipeline slot at HD.
A waiting operation goes ahead of the head beat at the next cycle in which HD can issue, and the beats behind it wait one cycle.


Latency
-------

Latency is counted in ``clk`` cycles from the ingress handshake of the beat that holds a message's first byte to the egress handshake of the message's beat.

Bypass path
~~~~~~~~~~~

With the buffer empty and the east port ready, a beat advances one stage per cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - event
   * - 0
     - ingress handshake, beat captured in IN, which is HD's item, and context read issued
   * - 1 to 4
     - AD, CF, CS, AL
   * - 5 to 7
     - VA, PK, ST
   * - 8
     - OUT, ``m_axis_tvalid`` high
   * - 9
     - egress handshake

A message that starts and ends in one beat therefore takes 9 cycles, as the bench measures (test ``apb_phase`` prints the bypass latency).
A message takes as many more cycles as there are beats after its first one.
A 64-byte message can span three beats (1 byte, 32 bytes and 31 bytes), so it takes 11 cycles when its segment's beats arrive in consecutive cycles, the longest latency that the sustained workload measures.
Idle cycles that the sender leaves between the beats of a message add to its latency one for one.

Buffered path
~~~~~~~~~~~~~

When the buffer holds beats, HD takes them from the prefetch at one per cycle, so the prefetch hides the read latency of the buffer macros.
A beat then waits one cycle for each item that HD issues ahead of it (older beats, inserted control operations and window stalls).
The bound of 14 cycles leaves 3 such cycles for a message spanning three beats and 5 for a message within one beat.

At full input rate every bubble that HD issues stays in the buffer, so latency grows by one cycle per bubble.
The bound therefore applies at the line rate of two 100GbE ports, where idle cycles let the buffer drain.
The ingress bus carries 256 bits at 1.0625 GHz (272 Gb/s) and two ports carry 200 Gb/s, so the line rate fills 73.5% of the cycles.
Throughput is measured in a full-rate phase of the same workload, as the Winterthur-OED interface (section Sustained workload) states.


Context coherence
-----------------

The SRAMs capture a context read at the end of AD, one cycle after HD decides it, and a writeback at the end of the cycle after VA, from the writeback register of its bank pair (section Writeback).
An item in HD in cycle t is read at the end of t+1 and written back at the end of t+6, so the read-to-writeback distance is 5 cycles, and a session that recurs within 5 items would read a stale row.
Two bypasses cover that distance:

- the aligner's own result, when the item one ahead (in AL) is of the same session,
- the window, which holds up to ``WINDOW_DEPTH`` recent contexts that left the aligner, each with its session and a dirty bit.

CS takes, in this order, the aligner's own result, the newest matching window entry, or the SRAM data.

Window
~~~~~~

HD gives every item that carries a context a window entry when it issues the item, the entry of its session if the window holds one, otherwise a clean entry, otherwise a dirty one as a last resort.
Every context that leaves the aligner enters its entry as the session's newest context, dirty.
A newer entry of a session makes the older entry of that session clean without a write, so entries of one session coalesce.
An entry is replaced only once it is clean, and the oldest clean entry goes first.
A dirty entry taken as a last resort is written back before the new context reaches it, and HD reads nothing of the old session until then.
The write has a deadline: while the new item of such an entry is in AL and the old context is still unwritten, the pair's writeback choice takes that entry first, and HD claims no read of its bank in that cycle.
At most one item is in AL, so the deadline binds at most one entry in a cycle.
A context that enters an entry sets its dirty bit whatever the writeback chooses in the same cycle, and an entry that is reserved is never replaced.

An entry is reserved from the cycle in which HD issues its item until the context leaves AL, in HD, AD, CF, CS and AL, which is 5 cycles, and it can be given to a new item in the next cycle.
When every item needs an entry of its own, as with distinct sessions in single-beat segments, each entry therefore serves at most one item in 5 cycles.
A window of ``WINDOW_DEPTH`` entries then gives ``WINDOW_DEPTH``/5 of the cycles, and one beat per cycle needs at least 5 entries.
The minimum depth follows from this reservation span, not from the read-to-writeback distance, which it would equal only by chance.

.. list-table:: Beat rate of distinct sessions in single-beat segments, east port ready
   :header-rows: 1
   :widths: 20 40 40

   * - ``WINDOW_DEPTH``
     - this pipeline (with AD)
     - release 1.1 pipeline (without AD)
   * - 3
     - 60%
     - 75%
   * - 4
     - 80%
     - 100%
   * - 5 and 6
     - 100%
     - 100%

Release 1.1 reserved an entry for 4 cycles (HD, CF, CS and AL) and ran at 75% at depth 3, which its specification did not state.
Below depth 5 a session that recurs within 5 items after its entry was given to another session also waits until its old context is written, and the window and bank limits combine.
On the RTL of this pipeline five sessions spread over the banks ran at 50.6% at depth 4, and a rotation in one bank at 40 to 43% at depth 3 (bench runs ``workload`` and ``bank_rotation`` built at those depths).
``WINDOW_DEPTH`` is 5 (section Size at first synthesis).
The workload that the testbench runs for these rates is given in the Winterthur-OED interface (section Sustained workload).

Writeback
~~~~~~~~~

Every cycle has at most one context read and at most one new writeback.
A single-ported bank cannot do both in one cycle, and the read wins.
The losing context stays dirty in the window.
There is one writeback bus per bank pair (banks 0 and 1, banks 2 and 3).
Each is fed from VA or from any dirty window entry, so a deferred writeback drains in a later cycle to any bank that is not being read, and two contexts can be written in one cycle.

The choice of the context to write is made in every cycle, among the dirty entries and VA's context, and keeps off the bank that HD claims for a read in the same cycle.
The chosen context, its row and its bank are captured in the writeback register of the pair, and the SRAMs take the write from that register at the end of the next cycle.
The address stage delays every read by one cycle in the same way, so each bank sees its reads and writes in the order of their decisions, one cycle later, and a choice that keeps off HD's bank keeps off the bank that AD reads in the next cycle.
The window itself is unchanged by the register: an entry counts as written, and may be replaced, in the cycle of its choice.
A read of the same session decided in that cycle or later reaches the SRAM at least one cycle after the write.

HD stalls when an item needs a window entry and none is free (section Window), and when the deadline of a last-resort entry holds its bank.
Beyond that, the decoder keeps one beat per cycle except when contexts that cannot coalesce crowd one bank.
Each of them needs a read and a writeback in that single-ported bank, so a bank that carries a share f of them limits the rate to 1/(2f).
More than ``WINDOW_DEPTH`` distinct sessions of one bank in single-beat segments in rotation therefore run at half rate, a cycle with a read alternating with a stall cycle in which a dirty entry drains, and banks used in the order 1, 1, 1, 2 give 67%.


Control operations
------------------

Session and type-table accesses from APB become control operations that HD inserts into the pipeline.
An operation takes effect for every beat that leaves HD after it and for none before it.
HD takes each operation from an operation register of its own (``op_held``), which the APB core loads one cycle after it presents the operation, so the issue decision reads no signal of the core (section APB crossing).

A session operation is handled like a first beat.
It reads the session's context at HD, receives the coherent context at CS, and is applied in AL (a control or sequence write, or a read).
Its context then enters the window and is written back like any other.
A type-table operation does not touch the banks.
The type table is written or read while the operation is in AL, which drives its address, and read data returns in VA.
The table is read only in the cycle in which its item leaves AL, and VA keeps the entry in a register that loads in the cycle after the read and then holds, so an item that waits in VA under backpressure keeps its own entry.
Messages read the table in the same way, so a message whose completing beat leaves HD after a type write sees the new entry.

Every operation completes when it reaches VA.
VA returns the read data, and the bridge then completes the APB access.
The register fields and the outcomes seen at the ports are given in the Winterthur-OED interface (sections Register map and Ordering).


Memories
--------

Every macro sits behind a wrapper in rtl/mem.
Each is single-ported and reads in one cycle, with a clock-to-output of 218 ps in its typical view.

.. list-table::
   :header-rows: 1
   :widths: 34 20 8 16 22

   * - use
     - macro
     - count
     - size (um)
     - wrapper
   * - ingress buffer, even and odd beats
     - fakeram7_64x256
     - 2
     - 33.25 x 46.8
     - ``oed_sram_64x256``
   * - carry ring, bytes 0 to 31 and 32 to 63 of each bank
     - fakeram7_256x256
     - 8
     - 33.25 x 84.0
     - ``oed_sram_256x256``
   * - parse state, one per bank
     - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - ``oed_sram_256x64``
   * - type table
     - fakeram7_256x32
     - 1
     - 8.36 x 42.0
     - ``oed_sram_256x32``

The wrappers have the ports ``clk``, ``enable``, ``write``, ``address``, ``write_data`` and ``read_data``.
The kit's behavioural models OR each write into the stored word, and some of them are empty shells.
The project therefore has its own plain models of all four macro types in rtl/mem/models, under the macro names and with the macro ports (``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``).
A write replaces the stored word.
A read presents the word on ``rd_out`` one cycle later.
After a cycle without ``ce_in``, and after a write, ``rd_out`` is unknown (X).
The models are used in simulation and named for sign-off, and they are never in the synthesis file list.

After the core reset ends, the reset sweep writes zeros to every parse-state row of the four banks and to every type-table row, one row per cycle over 256 cycles.
Every session is then disabled and every type disabled.
The carry rows are not cleared, because ``carry_len`` of zero makes their contents unused.


APB crossing
------------

The APB bridge runs on ``pclk``.
It answers ID and STATUS itself, with at most one wait state, and passes session and type-table accesses to the core through a four-phase request and acknowledge handshake, each direction through a two-stage synchronizer (``oed_sync2``).

The bridge loads the access (kind, index, write flag, write data) into holding registers, and raises the request one ``pclk`` cycle later.
The holding registers have neither a reset nor a reset-forced clock enable.
An APB reset that meets the edge raising the request can clear the request flip-flop but never a part of the access, so the core receives either the whole access or none of it.

The core copies the access into its own registers when the synchronized request rises, so the data crossing is qualified by that request and is stable for two ``clk`` cycles before it is used.
It then raises its operation valid, and HD's operation register takes the valid and the access one cycle later.
HD's issue decision reads that register only, so the core stands beside the bridge and its outputs reach HD through wire alone (Winterthur-OED bus plan, section Stations).
When HD issues the operation it empties its register and raises its taken flag for one cycle, and the core lowers the valid in the next cycle.
The register ignores the valid while the taken flag is high, because the valid is still high in that cycle.
The register and the taken flag are not held by ``advance``: they load in every cycle in which their value changes, so that the register follows the core's valid even while the pipeline is stopped, and the taken flag is high for exactly one cycle.
While the register holds an operation, HD issues no beat, so a beat never passes a waiting operation.
The core is armed once it has seen the request low after a reset or after the end of its last access, so that a request left high across a core reset is not taken.

Cycle n in the table below is the ``clk`` cycle that begins at the n-th ``clk`` edge after the ``pclk`` edge that raises the request, counting from 0, in a simulation without metastability.
In silicon the synchronizer can take one more cycle.

.. list-table:: Control operation cycle by cycle
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - event
   * - 0
     - The first synchronizer stage holds the request.
   * - 1
     - The synchronized request is high, and the core accepts the access when it is idle, armed and the sweep has ended.
   * - 2
     - The core's copy registers hold the access, and its operation valid is high.
   * - 3
     - HD's operation register holds the operation. HD issues it in this cycle or in the first later cycle in which it can issue, ahead of the head beat.
   * - t + 1
     - The operation is in AD and HD's taken flag is high (t is the cycle of issue).
   * - t + 2
     - The core's valid is low, and the core waits for the operation to reach VA.
   * - t + 5 or later
     - The operation leaves VA with the pipeline's advance, and the core raises the acknowledge in the next cycle.

On the bypass path HD's item is the IN register itself, so a beat whose ingress handshake is at the edge that begins cycle n is HD's item in cycle n.
A beat whose ingress handshake is at the edge that begins cycle 3, or later, is therefore processed after the operation.
With the buffer empty and HD issuing in cycles 1 and 2, a beat whose handshake is at the edge that begins cycle 2, or earlier, is processed before it.
The table holds when the core is idle and armed as the request rises, and an access that rises while the core still finishes an abandoned operation is accepted once that operation has left VA.
The register delays an operation by one ``clk`` cycle where HD could have issued it in cycle 2, and not at all where backpressure, a window stall or a bank deadline would have held it to cycle 3 or later, which is at most one more wait state at the APB port.

If the request falls while the core presents the operation, from cycle 2 until the core sees the taken flag, the access was abandoned.
Let w be the first cycle in which the core sees the synchronized request low.
HD may have issued the operation in cycle w - 1, and the core's valid is still high in cycle w, so HD's register still holds the operation in cycle w + 1 and HD can issue it in cycles w - 1, w and w + 1.
This holds also when the request falls in cycle 2, before the register has loaded, since the register then loads in cycle 3 and empties in cycle 4.
The core lowers its valid at the start of cycle w + 1 and watches the taken flag in cycles w, w + 1 and w + 2.
If the flag is high in one of them, the operation has entered the pipeline and the core finishes it without an acknowledge, and otherwise HD's register is empty from cycle w + 2 and the operation is dropped.
If the request falls after the operation has entered the pipeline, the core finishes it in the same way.
Only then does the core look at the request again.

The pclk side also receives the core's ready state (out of reset and sweep finished) through a synchronizer.
While that state is low, accesses to core resources complete with an error at once and are not passed on, and an access still pending when it falls completes with an error, unless its acknowledge has already crossed.
Every path between the two clocks is bounded to 941 ps of data path delay, so crossing data settles well within the two synchronizer cycles.


Resets
------

``rst_n`` resets the core and ``presetn`` the APB bridge.
Each is asserted asynchronously and released synchronously in its own domain by ``oed_reset_sync``, two flip-flops that are the only flip-flops off the scan chains.
With ``test_mode`` high the synchronizer output follows its port, so that the tester controls reset.
Functional flip-flops take the synchronized reset as a synchronous input, because ASAP7 has no scan flip-flop with an asynchronous reset.
The synchronized reset is ORed into every clock-gate enable, so that gated registers see it even when their stage is held.
Two registers without a reset are the exceptions, and their gates leave the reset out: the bridge's holding registers (see APB crossing) and the core's APB response register.
The acknowledge of a finished read may already have crossed to the bridge when a core reset clears it, and the bridge then copies the response, so the response register must hold the read data through the reset.

``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` leave their flip-flops through an AND with the asynchronously asserted output of their domain's synchronizer.
They fall when their reset is asserted, not at the next clock edge, so that no transfer completes into logic that is in reset.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - The pipeline, ingress buffer, window and egress are emptied, and messages in flight are lost. A pending access to a core resource completes with an error. The APB bridge and its registers are unchanged. When the reset ends, the sweep clears every session and type in 256 cycles, and ``s_axis_tready`` stays low until it ends.
   * - ``presetn`` alone
     - The bridge returns to idle and a pending core access is abandoned: the core finishes an operation that has entered the pipeline, drops one that has not, and sends no acknowledge. Traffic is not affected.
   * - both
     - Both of the above. The order in which the two resets end does not matter, and core accesses complete with an error until the sweep has ended.

Each minimum length covers the synchronizer (2 cycles), the stage enable register and the clock-gate latch of its own domain, and the synchronizer on the other side that must see it.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 15 20 20 45

   * - reset
     - ``clk`` cycles
     - ``pclk`` cycles
     - covers
   * - ``rst_n``
     - 32 (30 ns)
     - 3
     - core synchronizer, enable register and gate latch (4 ``clk`` cycles), and the pclk-side synchronizer of the core ready state (2 ``pclk`` cycles and the capture edge), so that a pending access completes with an error
   * - ``presetn``
     - 43
     - 4 (40 ns)
     - pclk synchronizer, enable register and gate latch, and the core-side synchronizer of the request, so that the core sees an abandoned request fall

A core reset leaves every session at stream position 0 with nothing carried, so the next byte of each session is taken as the start of a message.


Floorplan
---------

The core is a rectangle about twice as wide as tall, with its long axis west to east.
Ingress is at the west edge, egress at the east edge, and APB, test, clock and reset at the south edge.

.. list-table::
   :header-rows: 1
   :widths: 17 13 70

   * - region, west to east
     - x (um)
     - contents
   * - ingress
     - 0 to 50
     - IN registers along the west edge, both ingress macros stacked with pins east, buffer control, sideband store, prefetch, HD's select and the operation's write data, with HD's select registers, the control of its operation register and its issue logic placed freely between that select and AD
   * - bank pair A
     - 50 to 146.5
     - banks 0 and 1 as columns of two carry macros flush with the north and south core edges, bank 0 mirrored with pins east and bank 1 with pins west, facing a 30 um channel that holds their read multiplexer, bank select, read row and enables, and writeback registers at the macro pins, and AD and the CF and CS payload registers in the middle of the channel
   * - centre
     - 146.5 to 250
     - the four parse-state macros in a column on the west side, the region of CF, the window sized for ``WINDOW_DEPTH`` 6 and AL, the type table at its north-east corner, VA and PK in a strip east of it over the middle of the height, and the APB bridge and core at the south edge under their pins
   * - bank pair B
     - 250 to 346.5
     - banks 2 and 3, arranged as pair A around channel B, with the registers of pair B at the macro pins and ST in the middle of the channel
   * - egress
     - 346.5 to 370
     - the OUT registers along the east edge, the three-entry skid buffer and the registers of ``advance`` and ``advance_ahead``

The carry columns leave a spine about 30 um high between their north and south macros, across the whole core.
It carries the message bus, the address bus, the clock trunk and their repeaters.
Macros keep their M4 pins on vertical edges, because M4 runs west to east.
Over the carry columns M6 is the only west-east signal layer, so it carries no power straps there.
Halos, channel widths and exact positions are set by the floorplan script, which finds objects by query.

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - derivation
   * - core height, 200 um
     - two carry macros (2 x 84.0 um) and the 30 um spine, 198 um
   * - bank pair width, 97 um
     - two carry macros (2 x 33.25 um) and a 30 um channel, 96.5 um
   * - core width, 370 um
     - ingress 50, two bank pairs of 96.5, centre 103.5 (see Centre width), egress 23.5
   * - macro area, 28,616 um2
     - 2 x 1,556.1 + 8 x 2,793.0 + 4 x 702.2 + 351.1 um2
   * - cell area, about 9,540 um2 (estimate)
     - 8,416 um2 at synthesis at ``WINDOW_DEPTH`` 5 (section Size at first synthesis), and 1,127 um2 for the swap of its 15,460 flip-flops to their scan twins, at the 0.073 um2 each that the swap added at RTL freeze
   * - utilization, about 52%
     - (28,616 + 9,540) / (370 x 200) = 51.6%, counted as cells and macros over the core, against the 50% that set the outline
   * - cell density outside the macros, about 21%
     - 9,540 um2 over 45,384 um2 of free core
   * - centre free area, 17,520 um2
     - 103.5 x 200 um less the parse-state macros and the type table (3,160 um2)
   * - centre cells, 5,000 to 5,500 um2
     - 5,021 um2 placed in the centre in route 41, the pipeline without AD, with part of CF and the window in channel B, 29 to 31% of the centre's free area (not measured on placement 43)
   * - egress, 23.5 um
     - 942 um2 of OUT and skid cells with two skid entries in route 41, and about 225 um2 for the third entry (182 um2 at synthesis and the scan swap of its 592 flip-flops), at the placement density of 0.60 a band of 83 um along the edge, which holds the 57 um of its pins
   * - west pins, 301
     - ``s_axis_`` ports at a pitch of 0.096 um on M4, about 29 um of the edge
   * - east pins, 594
     - ``m_axis_`` ports at a pitch of 0.096 um on M4, about 57 um of the edge
   * - south pins, 130
     - APB, test, clock and reset on M5, APB under the centre and scan under the channels

The outline is fixed at RTL freeze from the real cell area, and the floorplan changes only the x positions inside it.
During global placement, placement regions hold the ingress store with HD's select west of bank 0, the IN registers west of the ingress macros, AD and the CF and CS payload in channel A, CF, the window and AL in the centre with VA and PK east of them, each pair's writeback register at the centre's edge facing the pair with its carry bits at the rows of their macros, the APB bridge and core under the APB pins, ST in channel B, the skid buffer east of bank 3 and the OUT registers along the east edge, as the Winterthur-OED bus plan (section Stations) places them.
HD's select registers and the control of its operation register have a group but no region, because HD's issue decision sets their next state in the same cycle, and the select joins the data that it selects.
The APB core stands with the bridge, because HD's issue decision reads the operation from HD's own register (section APB crossing).
AD's read rows and enables, the writeback registers and the bank select registers join no group, so each is placed by the macro pins or the multiplexer that it drives.

Centre width
~~~~~~~~~~~~

The centre is limited by its wiring, not by its area.
It ends both 512-bit carry reads, starts both 512-bit writebacks, and takes the 256-bit payload, the 576-bit context select and the 760-bit context from AL to VA, 3,640 bits in all.
The bits arrive at rows set by the macro pins (ring bytes 0 to 31 in the south macros, 32 to 63 in the north), while AL's two byte rotations of the 512-bit ring and the window's entry select spread their registers over the whole height.
A bit therefore needs a north-south run of a third of the height on average (the mean distance of two points spread evenly over it), so the buses need 3,640 / 3 = 1,213 north-south tracks of the full height.
The global route of route 41 gives these buses 1,083 such tracks and the rest of the centre's nets 510.

.. list-table:: North-south tracks per um of width
   :header-rows: 1
   :widths: 14 14 18 30 24

   * - layer
     - pitch (um)
     - tracks per um
     - blocked by the grid
     - usable, at 85%
   * - M3
     - 0.036
     - 27.8
     - 8 of 150 in 5.4 um (the rail stacks under the M5 straps)
     - 22.4
   * - M5
     - 0.048
     - 20.8
     - 8 of 112.5 in 5.4 um (two straps of 0.12 um)
     - 16.4
   * - M7
     - 0.064
     - 15.6
     - 8 of 168.75 in 10.8 um (two straps of 0.16 um)
     - 12.7
   * - total
     -
     -
     -
     - 51.5

The share of 85% is the router's own margin on every layer but M6.
Route 41 used 1,593 tracks in the centre, 50.5% of the usable tracks of its 61.3 um east of the parse-state column, and the placer moved part of CF and the window into channel B.
The plan fills 40% on average, four fifths of that, because the west half of route 41's centre ran 1.4 times the centre's mean on M3, and at 40% its hottest part stays near 56%.
The logic east of the parse-state column then needs (1,213 + 510) / (51.5 x 0.40) = 83.6 um, and with the column and its gap (2.5 + 16.72 um) the centre needs 102.8 um.
It is set to 103.5 um, which leaves the egress 23.5 um.

By area the centre would need far less.
Its cells (5,021 um2 in route 41, with about a tenth more in channel B) at the placement density of 0.60 take about 9,200 um2, 46 um of the height, and with the parse-state column and the type table 67 um.

Inside the centre, the region for CF, the window and AL starts 2 um east of the parse-state column and is 59 um wide, the 84.3 um east of the column less that gap, the strip of VA and PK (20 um) and its two gaps of 1.5 um.
The APB strip along the south edge (8 um) is kept out of it.
The type table stands at the north-east corner of that region, where the strip of VA and PK begins, so that the region of VA and PK, the table and AL keep their distances whatever the width of the centre.

Bus plan
~~~~~~~~

The Winterthur-OED bus plan gives every bus over 100 um its stations, the width of each hop, the columns it crosses with their layers, and the length limit of each hop, derived from its budget on the worst paths of route 67 at route 67's delay per um.
The routed design is checked against that plan.
The main buses are these.

.. list-table::
   :header-rows: 1
   :widths: 15 12 27 16 30

   * - bus
     - width
     - from, to
     - stations
     - crossing
   * - payload
     - 256 + 16
     - HD to AL
     - AD, CF and CS in channel A
     - bank 0 and bank 1, M6 over the macros or M4 and M6 in the spine
   * - context address
     - 8 + controls per pair
     - AD and the writeback registers to the carry and parse-state macros, the egress controls to HD and AD
     - AD's read registers, the writeback registers
     - banks 1 and 2, and the egress controls every column, M4 and M6 in the spine
   * - carry read
     - 2 x 512
     - channel multiplexers to CF
     - none
     - bank 1 or bank 2, M6 over the macros
   * - carry writeback
     - 2 x 512
     - window and VA to the writeback register of each pair, and on to the macros
     - writeback registers
     - bank 1 or bank 2, M6 over the macros
   * - message
     - 512 + 80
     - PK to ST to OUT
     - ST in channel B
     - bank 2 and bank 3, M4 and M6 in the spine or M6 over the macros

At bank 2, the busiest column, the plan puts 1,734 wires against 3,015 usable tracks, 2,215 on M6 over the macros and 800 in the spine.
The carry read and writeback of pair B take 1,024 of the tracks over the macros, and the message, the address and the fan-out allowances need 710, which fit the spine or may take M6 over the macros where it is full (the Winterthur-OED bus plan, section Tracks).

The timing repair isolates loads behind buffer and inverter chains that it places by the driver, so one signal can cross a carry column on several nets, each a copy of it.
A stage after the clock trim gives each signal one wire across each column.
The far loads of every further copy move to one buffer, or an inverter for a copy of the other polarity, placed at the column's far edge and fed from the copy nearest the signal's source, and the chains left without loads are taken out.
The nearest copy adds the fewest stages to the loads moved onto it, and a load that leads back to that copy stays where it is, because moving it would close a loop.
The stage stops with an error when setup at SS ends under the repair's margin of 36 ps or hold at FF under 8 ps, each below where it began, and only the nets whose pins changed are routed again.

A carry read or writeback bit whose global route finds M6 over its column full in one gcell climbs into the spine and crosses there, on tracks that the plan gives to the message and the address (route 75: 37 bits of pair B's read, which kept 98.9% of its wire over bank 2 against 99%).
A stage after the setup recovery finds every carry net whose M6 guide crosses a whole spine, closes the spines on M6 and routes those nets again, and no other.
It stops on setup and hold as the merge does.

Clocking
--------

``clk`` enters at the middle of the south edge, runs north to the spine as a trunk, and branches west and east along it.
Clock gates (``oed_clock_gate``, the kit cell ICGx2_ASAP7_75t_L) serve every stage, every window and skid entry, AD's read rows and the writeback register of each pair, with their test enable on ``scan_en``.
The bank select registers share the stage gate of CS, and each writeback gate drives registers at its pair's channel and at the parse-state column, so both gates span a column and are copied by cluster before the tree.
``pclk`` enters at the south edge beside the APB pins and serves only the bridge.

.. list-table:: Clock targets
   :header-rows: 1
   :widths: 50 50

   * - target
     - value
   * - skew among registers of ``clk``
     - under 30 ps
   * - slew at clock pins, typical corner
     - under 60 ps
   * - port registers from the mean arrival
     - within 47 ps (5% of the period)
   * - SRAM clock pins ahead of the register leaves
     - at least 23 ps at FF and at most 160 ps at SS, which the SRAM paths need; the tree stage aims at 70 ps at SS

The SRAM clock pins hang from a branch of their own.
A buffer beside the clock port feeds one buffer for each column of SRAMs through a repeater every 70 um, and each SRAM has a buffer beside its clock pin, so that no net of the register tree carries an SRAM's load.
Like the register tree, the branch is then mostly cell delay, and its lead shrinks with the tree's delay at FF rather than vanishing.
Delay buffers after the branch's root bring the SRAMs' mean about 70 ps ahead of the registers at SS on the placement's parasitics, and up to two more per SRAM settle each one.
The early arrival meets most of the SRAM input hold without delay buffers, and the carry read gains the same amount.
Because it shrinks at FF, some SRAM inputs will still need hold buffers.

The SRAM paths set the lead that they need.
Each path's slack moves one for one with the lead of its macro: the read setup and the input hold rise with it, the input setup and the read hold fall (checked by delaying each memory's clock buffer in the timer on route 70).
On route 76, the layout of release 1.6, the write data of the carry macros has the least hold slack at FF (19.9 ps into bank 2's south macro at a lead of 39.1 ps), and the read hold of the type table at SS and of a parse-state macro at FF the least room upward.
Every SRAM path therefore keeps its slack while each macro leads the registers by at least 23 ps at FF and by at most 160 ps at SS.
The tree stage aims at 70 ps at SS on placement parasitics, and after routing route 84, the layout of release 1.6.2, has the memories 55.7 to 65.6 ps ahead at SS, 45.7 to 53.9 ps at TT and 39.3 to 47.1 ps at FF (``make clock_report``), inside that window.

Before the tree, every clock gate that drives more than 64 registers is copied once for each cluster of nearby registers, so that no gate spans the centre and channel B.
The tree builder then builds the register tree with every clock gate, and the tree stage stops with an error when the register groups (the registers on one leaf net) spread over 25 ps at SS or at FF.
No delay buffers are added in the tree stage.

The paths from the root to every group must track one another across the corners, because a cell's delay at FF is about 55% of its delay at SS and a wire's about 85%.
A path that makes up for a short wire with cells arrives early at FF.
This was the cause of route 56's skew: its memory buffers hung on nets of the register tree, which spread the groups from 15 to 44 ps at SS, and 2,783 delay buffers evened them out at SS.
They went mostly to groups with short wires to the root, so that route 56's east column had 279 ps of cell and 59 ps of wire delay at SS against 243 and 92 ps in the centre and arrived 17 ps before the centre at FF (the run record of routes 61 to 65).
``make clock_report`` prints this split for every column of the die and for the earliest and latest groups.

After routing, on extracted parasitics, the clock trim reads SS and FF in one session, the late arrival at SS and the early one at FF.
Each gate or leaf buffer whose registers lie within 4 ps of the earliest gets one delay buffer beside it, but only where the buffer leaves its group no later than the latest group at either corner, and only the nets whose pins changed are routed again.
Each gate or leaf buffer whose registers lie later than the median at either corner then takes its clock from the net ahead of its tree buffer when that brings it nearer the median and leaves it no earlier than the earliest group at both corners.
Then the clock cells at both ends of either spread change between LVT and SLVT, which share one footprint and need no new wires, and a change is kept only when it narrows the two spreads together and widens neither.
A group moved up the tree shortens the hold of the paths that it launches, and a delay buffer that of the paths that a group captures, so both moves are weighed against the FF hold of those paths read before the trim, and a repair at FF then gives every path that the trim left under the flow's hold margin of 8 ps its margin back.


Power grid
----------

The grid uses M1 and M2 rails, M5 straps everywhere, M6 straps outside the carry columns, and M7 straps that carry the block's supply pins.
The chip's M8 straps, taken as one per net every 20 um, cross the block about 10 times per net and feed the M7 straps.
Over the carry columns the M5 straps reach every macro's M4 supply pins and join M7 through stacked vias.

.. list-table:: Macro power (estimates, typical-only views)
   :header-rows: 1
   :widths: 40 15 15 30

   * - macro
     - count
     - mW each
     - mW
   * - fakeram7_256x256
     - 8
     - 8
     - 64
   * - fakeram7_64x256
     - 2
     - 5
     - 10
   * - fakeram_256x64
     - 4
     - 3
     - 12
   * - fakeram7_256x32
     - 1
     - 2
     - 2
   * - total
     -
     -
     - 88

The 88 mW of the macros draw about 126 mA at 0.7 V, most of it in the carry columns.
The static drop limit is 3% per rail (21 mV at 0.7 V) at the cells, shared with the chip's grid above M7 (integration notes, section Supply).


Scan
----

Every functional flip-flop is a scan flip-flop, except the reset synchronizers, and the spare flip-flops stay off the chains (section Spare cells).
The scan flip-flops are swapped in after the floorplan and stitched into 16 chains after global placement, each within one clock domain.
The flip-flops behind one clock gate and between the same two carry column middles are consecutive in a chain, in order of location, and these groups follow one another from west to east, so that the order of the chains crosses each carry column once.
A gate whose flip-flops stand on both sides of a column therefore gives two groups, where one group would cross the column and come back.
A link between two gated branches would take the OCV derate on both branches below the gates and need hold buffers.
The tree builder copies clock gates and spreads the flip-flops of a gate over several leaves, so once the tree is built each chain is ordered again by leaf between its own first and last flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - chains
     - clock
     - size
   * - ``scan_in[14:0]`` to ``scan_out[14:0]``
     - ``clk``
     - 1,027 or 1,028 flip-flops
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``pclk``
     - every flip-flop of the APB bridge

Shift runs in mode ``shift`` at 100 MHz with ``test_mode`` and ``scan_en`` high, so a load of 1,028 bits takes 10.28 us.
``scan_en`` opens every clock gate, and ``test_mode`` hands both resets to their ports.
In the RTL ``scan_in`` is unused and ``scan_out`` is tied low, because the chains exist only after placement.


Spare cells
-----------

The layout carries groups of spare cells, so that a logic change found after the base layers are fixed can be made in metal alone.
Spares are placed cells, not RTL, and each group holds the cells below.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 14 30 8 48

   * - kind
     - cell
     - count
     - use in a change
   * - ``flop``
     - SDFHx1_ASAP7_75t_L
     - 2
     - a register bit, with an ``ao22`` as the hold multiplexer of its enable
   * - ``nand2``, ``nor2``
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 2 each
     - a decode term, a gate on a valid or a verdict
   * - ``nand3``, ``nor3``
     - NAND3x1_ASAP7_75t_L, NOR3x1_ASAP7_75t_L
     - 1 each
     - a wider decode term
   * - ``ao21``, ``ao22``, ``oa21``, ``oa22``
     - AO21x1_ASAP7_75t_L, AO22x1_ASAP7_75t_L, OA21x2_ASAP7_75t_L, OA22x2_ASAP7_75t_L
     - 1 each
     - a select (``ao22`` with an ``inv`` is a two-way multiplexer), an enable term
   * - ``xor2``
     - XOR2x2_ASAP7_75t_L
     - 1
     - a compare bit, a polarity under control
   * - ``inv``
     - INVx2_ASAP7_75t_L
     - 2
     - a polarity, or an inverter pair on a long net
   * - ``buf``
     - BUFx4_ASAP7_75t_L
     - 2
     - a buffer on a long net, a hold delay
   * - ``tiehi``, ``tielo``
     - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - 1 each
     - the group's constant inputs

A group has 19 cells and 2.43 um2 of cell area, all LVT.
The flip-flops are the design's own scan flip-flop, so a register made from a spare has the clock-to-output and setup of its neighbours, and a change can put it on a chain by rewiring its ``SI`` and ``SE``.
NOR inputs are tied to the group's ``tiehi`` and every other input, the flip-flops' ``D``, ``SE`` and ``SI`` included, to its ``tielo``, never straight to a rail.
Outputs are left open.
Cells are named ``spare_NN_KIND`` with an index, such as ``spare_07_nand21``, and the tie nets ``spare_NN_low`` and ``spare_NN_high``, so that a query finds them.
The sign-off command's structure check passes the spares without a listing, because an open output drives no net and so is no constant output (the record runs of routes 76 and 82).

Clock pins
~~~~~~~~~~

The spare flip-flops are loads of ``clk`` from the start, and in the group under the APB pins one of them is a load of ``pclk``, so the tree builder takes them into the tree like any register and a later change does not load the tree anew.
A clock pin tied to a constant would leave an unclocked register, which the constraint check of the sign-off command rejects.
The flip-flops stay off the scan chains.
A register made from a spare therefore has no scan access until a change stitches it into a chain, and until then the faults of its data input and its fan-out are tested only by functional patterns.
They add 97 clock pins to the 15,419 registers of ``clk``.
They can set the register skew: on route 84, in sign-off, a spare flip-flop is the latest register at every corner (``spare_40_flop0`` at SS and TT, ``spare_42_flop1`` at FF), and the registers of ``clk`` spread over 21.3, 21.0 and 21.9 ps at SS, TT and FF with the spares and over 19.6, 19.3 and 21.6 ps without them (on route 76 the spares set both ends, 26.4 ps at FF against 20.5 ps without them).
They cost no hold, because their data inputs are constant.

Number and spacing
~~~~~~~~~~~~~~~~~~

A change that puts a spare gate into a path adds the gate's delay and a detour of up to twice the distance d from the path to the spare.
At SS an x1 LVT gate adds 14 to 21 ps (INVx1, NAND2x1) and drives unbuffered local wire at about 1.4 ps/um, the load's slower input included (route 70, computed on the platform's layer RC and held against 4,424 routed INVx1 nets).
The paths that a change is most likely to touch have the following setup slack at SS on route 70.

.. list-table:: Paths a change is likely to touch, route 70 at SS
   :header-rows: 1
   :widths: 30 15 55

   * - path
     - slack (ps)
     - worst path
   * - egress valid
     - 100.6
     - ``m_axis_tready`` to ``egress.skid_count[1]``
   * - verdict
     - 119.1
     - ``context_path.aligner.al_payload[2]`` to ``context_path.validator.verdict[3]``
   * - APB register decode, core side
     - 192.6
     - ``sweep.sweep_active`` to ``apb_core.state[0]`` (the bridge's own paths have over 5 ns)

The tightest, the egress valid, leaves (100.6 - 21.1) / (2 x 1.4) = 28 um, so every logic cell must lie within 28 um of a spare of each kind.
A group in each tile of at most 35 um square of every standard-cell column meets that, since a tile's half-diagonal is at most 23.6 um (the centre's tiles of 33.5 by 33.3 um).
The columns are found by query between the carry columns: the ingress, channel A, the centre, channel B and the egress strip.
One more group stands in the APB strip under its pins, with the APB core and bridge.

.. list-table:: Spare groups of route 84
   :header-rows: 1
   :widths: 40 20 40

   * - column
     - groups
     - cells
   * - ingress
     - 12
     - 228
   * - channel A
     - 6
     - 114
   * - centre
     - 18
     - 342
   * - channel B
     - 6
     - 114
   * - egress strip
     - 6
     - 114
   * - APB strip
     - 1
     - 19
   * - all
     - 49
     - 931, 1.46% of the 63,728 logic cells, and 119 um2, 1.1% of the 10,948 um2 of cells

On route 84 the farthest logic cell outside the spines lies 26.5 um from the nearest spare of its kind, a tie cell, and the spines' cells lie up to 36.9 um from one (``make check_spares`` on the final DEF).
A tile whose centre lies on a macro takes the nearest free rows, and a tile whose nearest rows lie within half a pitch of a group already placed takes none.

The spines carry the long buses and their repeaters, and the band at the spines' height across the whole core is also the corridor of HD's issue loop, which crosses the parse-state column only there.
That band takes no group.
Groups placed in it, in the gap of the parse-state column among others, drew HD's issue logic away from the spine in global placement, and route 71 lost 128 ps of setup at global route against route 70 (routes 71 and 72).
A cell in a spine can therefore lie further than 28 um from a spare.
Such cells are the buses' repeaters, and a change to a bus there takes a spare buffer at the spine's end and is held to the bus plan's hop limits.

Insertion
~~~~~~~~~

The stage ``make spares`` runs after the IO placement and before global placement.
It tiles every standard-cell column, places each group in four short runs in the free rows nearest the tile's centre, off the macros' halos, the placement blockages and the spines' band, and fixes the cells.
The gates, ties and tie nets are marked do-not-touch, so that buffer removal and repair leave them alone.
The flip-flops are not, because the tree builder must take their clock pins, and no repair sizes them because they have no data path.
Global placement then works around the groups, and every later stage moves or sizes only cells that are placed and not fixed, and the fill cells go in after them.
The pins are placed before the spares, so they keep the places of release 1.5.
``make check_spares`` holds a placed or routed DEF to this plan: every group whole, of the planned cells and fixed, and every logic cell outside the spines within 28 um of a spare of each kind.


Threshold voltages
------------------

LVT is the main threshold voltage and is not limited.
SLVT is allowed on paths that need it, up to 35% of the cells.


Timing budget
-------------

Setup is signed off at SS, 0.63 V, 100 C, and hold at SS and FF, with 30 ps of setup and 10 ps of hold uncertainty and 5% OCV derates early and late.
The macros have a typical view only, so their timing carries 10% derates, which turn the 218 ps clock-to-output into 240 ps and the 50 ps hold into 55 ps.
Every figure that rests on these views is an estimate.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 25 20 20 35

   * - ports
     - outside (ps)
     - period (ps)
     - inside, less uncertainty (ps)
   * - ``s_axis_``
     - 380
     - 941
     - 531
   * - ``m_axis_``
     - 470
     - 941
     - 441
   * - ``apb_``
     - 4000
     - 10000
     - 5970

Each budget applies in both directions and is counted from the mean clock arrival at the port registers.
Every port is registered next to its pin.
Every input, the clocks included, is driven by BUFx2_ASAP7_75t_L, and every output drives 5 fF.
The path from a reset port through its synchronizer's asynchronous clear and the AND to ``s_axis_tready``, ``m_axis_tvalid`` or ``apb_pready`` has a written exception and is held to the inside budget of its port, so the output is low at every edge that comes one period or more after the reset is asserted.

.. list-table:: Main margins at SS (estimates)
   :header-rows: 1
   :widths: 30 70

   * - path
     - derivation
   * - carry read to CF
     - The macro clock arrives 70 ps early, so the derated 240 ps of clock-to-output end about 170 ps after the register edge. Of the 941 ps period, 30 ps of uncertainty, about 47 ps of OCV derate and the CF setup leave some 650 ps for the pair and bank multiplexers, about 100 um of wire and the CF register. The bank select is registered beside each multiplexer, so its own path (227 ps of logic on route 43) runs in parallel with the read.
   * - SRAM inputs
     - A macro input must arrive 50 ps before the macro clock, which arrives 70 ps early, so a register that launches into a macro has 791 ps after the uncertainty. Every address, enable and write data bit comes from AD or a writeback register through at most the bank's select, 50 to 160 ps of logic on route 43's worst paths.
   * - SRAM input hold
     - At SS the 70 ps early arrival exceeds the 55 ps hold and 10 ps uncertainty, so the inputs meet hold with any positive delay. At FF the early arrival of 40 ps leaves about 25 ps that the launching register and wire must cover, and shorter paths get hold buffers. The registers of AD and the writeback stand by the macro pins, so these paths are short. Route 43 has 4,170 hold buffers at global route against 3,622 in route 41, and their split by path was not counted.
   * - HD's issue decision
     - HD decides a read in one cycle from its operation register, the window's tags, ``advance_ahead`` and ``advance_far``, and loads AD. On route 43's worst paths it had 488 ps of logic from the operation valid to AD, when the valid came from the APB core, and 321 ps from ``egress.advance`` to AD's read enables. The valid now comes from HD's own register, so the core's hop to HD carries wire only, and the egress controls must stand within 390 um of AD (the Winterthur-OED bus plan, section Length limits).
   * - aligner state loop
     - About 760 ps of logic, about 800 ps with the 5% derate. With 30 ps uncertainty about 110 ps remain for the clock-to-output and setup of the state flip-flops. This is the binding loop of the block.

Long paths found at placement are fixed in the RTL while that is cheap, until placed timing is within 5% of the period (worst slack at least -47 ps).

Hold margin
~~~~~~~~~~~

Hold is repaired for the last time at global route, with parasitics estimated from the routing guides.
The hold margin of that repair covers what the estimate reads above sign-off's extracted timing at FF.
The table gives the largest such difference over the endpoints that the estimate put within 20 ps of hold, in either mode, and for input ports over every endpoint.

.. list-table:: Hold at FF, estimate at global route above sign-off
   :header-rows: 1
   :widths: 50 25 25

   * - paths
     - route 11 (ps)
     - route 13 (ps)
   * - scan links within one leaf of the clock tree
     - 3.5
     - 3.5
   * - scan links within one clock gate
     - 6.5
     - 6.0
   * - scan links between clock gates
     - 11.0
     - 2.4
   * - other paths between registers
     - 5.5
     - 4.3
   * - paths from input ports
     - 19.8
     - 21.2

Because the chains keep the flip-flops of one clock gate together, nearly every path that hold repair works on lies within one gate, and the margin is 8 ps, 1.5 ps above the largest difference found there.
On the input paths read, the estimate put the extra delay on the wire from the pin, which the scan order cannot shorten, so the flow's constraints time every data input another 14 ps early for hold, 22 ps in all.
Route 16, built with both, met hold at sign-off with +8.2 ps at FF in both modes.

The lead and the estimate leave delay buffers that the routed design does not need, most of them on the input paths, where they cost setup at SS.
After the hold repair on the trimmed design, a setup recovery stage reads SS and FF together on extracted parasitics and, on every SS path with less than 100 ps of slack, takes out the hold buffers from its endpoint back until the path reaches 100 ps.
A buffer is taken out only when every FF hold path through it keeps the margin of 8 ps and a further 3 ps for its changed wire, counted with the removals already made, and only the nets whose pins changed are routed again.
On route 68's database it took out 11 buffers, from the ports into ``ingress.in_side`` (the length computed from ``s_axis_tkeep``) and from ``m_axis_tready`` into the skid count, and setup at SS in sign-off went from +58.0 to +84.6 ps with hold at FF unchanged (route 69).


Size at first synthesis
-----------------------

Synthesis of the RTL of this pipeline at commit ``38734c6``, with every register kept and scan flip-flops not yet swapped in, gives 53,210 standard cells and 15 macros at ``WINDOW_DEPTH`` 5.
The same synthesis of copies of the RTL with the default of ``WINDOW_DEPTH`` set to 4 and to 6 gives 50,494 and 54,955 cells.
Each counts its cells by unit with ``scripts/cell_count.py``, which every run of ``make synth`` prints.

.. list-table:: Cells after synthesis by ``WINDOW_DEPTH``, flip-flops and macros at depth 5
   :header-rows: 1
   :widths: 36 12 12 12 14 14

   * - unit
     - cells at 4
     - cells at 5
     - cells at 6
     - flip-flops
     - macros
   * - ingress, with the buffer, sideband store and prefetch
     - 9,907
     - 10,039
     - 9,927
     - 3,611
     - 2
   * - HD and AD
     - 1,859
     - 1,861
     - 1,953
     - 584
     - 0
   * - CF, with the bank select
     - 2,336
     - 2,344
     - 2,341
     - 866
     - 0
   * - banks, the logic at the macro pins
     - 1,247
     - 1,246
     - 1,247
     - 0
     - 12
   * - writeback choice and registers
     - 4,119
     - 4,478
     - 5,009
     - 1,172
     - 0
   * - window
     - 7,290
     - 10,097
     - 10,437
     - 2,990
     - 0
   * - AL
     - 7,530
     - 7,456
     - 8,198
     - 1,432
     - 0
   * - VA, with the type table
     - 5,811
     - 5,083
     - 5,401
     - 860
     - 1
   * - PK, ST and OUT with the skid buffer
     - 9,243
     - 9,436
     - 9,296
     - 3,760
     - 0
   * - APB bridge and core, resets and sweep
     - 508
     - 526
     - 502
     - 185
     - 0
   * - logic at the ports
     - 644
     - 644
     - 644
     - 0
     - 0
   * - total
     - 50,494
     - 53,210
     - 54,955
     - 15,460
     - 15

A window entry adds 598 flip-flops and, with the selects and the writeback choice that grow with it, 2,716 cells from depth 4 to 5 and 1,745 from 5 to 6.
The steps differ because synthesis maps the other units differently at each depth (VA has 728 fewer cells at depth 5 than at 4).
``WINDOW_DEPTH`` is 5, the least depth at which distinct sessions in single-beat segments keep one beat per cycle, because an entry is reserved for 5 cycles (section Window).
Depth 4 is nearer the planned 50,000 cells, but it runs that traffic at 80%.

At depth 5 the design is 3,210 cells (6.4%) over the planned 50,000, and 3,859 cells over the 49,351 of the RTL of release 1.1 (route 41).
The new pipeline adds 2,071 flip-flops to the 13,389 of the frozen RTL at this depth.
AD takes 301 of them (281 for the item and 20 for the read rows and enables), the writeback registers 1,172 (576 data bits, 8 row bits and a bank bit for each pair, and the two write valids), and the third skid entry 592, and the bank select and flow control take the other 6.
The per-pair bank select replaces the select that CF took from the session, so CF grows by its 3 registers alone.

With HD's operation register (commit ``43d7fe0``) the same synthesis at ``WINDOW_DEPTH`` 5 gives 52,753 cells and 15,507 flip-flops.
The register adds 47 flip-flops (the valid, the 45 bits of the access and the taken flag), and HD and AD grow by 154 cells to 2,015.
Synthesis maps the other units differently, from 528 cells fewer in the writeback choice to 508 more in VA, so the total is 457 cells lower than above.
Depths 4 and 6 were not synthesized with the register.
Under the specification's port drivers synthesis builds the high build from two seeds, and at depth 5 it gives 51,912 cells and the same 15,507 flip-flops (routes 82 and 84), 1,912 cells (3.8%) over the planned 50,000.

The planned size of about 50,000 cells is held by this count.
The size limit of the sign-off configuration is a ceiling of 100,000 cells, twice the planned size, because synthesis settings alone (the mapping of adders, the threshold voltages offered, whether constant and equal registers are kept) move the count by about half.
The ceiling catches a design that has grown by a unit or lost its keep rules, while the planned size is judged against the table above.
The cells take 8,416 um2 at synthesis against the 8,500 um2 planned, and about 9,540 um2 once the flip-flops are swapped to their scan twins (section Sizes).

RTL freeze and outline
----------------------

The RTL was frozen at commit ``141137f``, the RTL of placement 8 and of routes 1 to 8 in the run table, and the outline below was fixed from it.
Three changes since then each had a reason of their own.
Commit ``91b6a8b`` took the reset out of the APB response register's gate (design review S4).
The merge at commit ``abfaf01`` added the address stage, the registered writeback and the per-pair bank select, because the read address, window write address and bank select missed the bus plan's length limits on route 41, and the three-cycle read rule that the address stage needs (design review D1).
HD's operation register was added after release 1.2, because route 47's bus-plan report has the APB core to AD hop at 117 um against its limit of 100 um: the core's operation valid took part in HD's issue decision, so the core had to stand beside HD (design review D9 to D17).
The outline stayed as frozen, so the new pipeline's 53,210 cells fill more of the same core (section Size at first synthesis).

The outline follows from 50% utilization, counted as cells and macros over the core.
Synthesis at that commit gives 7,218 um2 of cells, and the swap of the 13,385 flip-flops to their scan twins adds 976 um2, so the cells take 8,194 um2 and the macros 28,616 um2.
Twice that is 73,620 um2 of core.
The two carry macros of a column (84 um each) and the spine between them set the core height at 199.8 um, so the core is 370.008 um wide, which gives 49.8%.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 30 25 25 20

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 373.68
     - 204.12
     - 76,276
   * - core
     - 370.008
     - 199.8
     - 73,928

The core is 1.85 times as wide as tall, with its long axis west to east.
After clock tree, repair and routing, cells and macros fill 54% of the core (route 8), most of the growth being hold buffers on the scan links.

Model checking
--------------

Two Murphi models are run by ``make model``.
The first is the message protocol of one session, in which a message that a state does not expect is an error.
The second is the context pipeline from HD to VA, cycle by cycle, with the address stage AD, the registered read and write buses of the SRAM, the window, dirty bits, the writeback bus of one bank pair, bank conflicts, the read rule over three values of ``advance``, the aligner bypass, sticky bits with clear operations, and control operations.
They check ownership, data, order and deadlock at the smallest size at which requests collide.
Both models pass at their sizes in one run of ``make model`` with four threads: the session protocol in 119,382 states (161 s), the pipeline with one bank pair, three sessions and ``WINDOW_DEPTH`` 3 in 8,378,657 states (182 s), at depth 2 in 1,612,417 states (19 s), and at depth 2 with its clears sent by the APB core through HD's operation register in 5,535,569 states (97 s).
The models document (Models, section Rules found necessary) gives each counterexample, and ``make model`` turns each rule off in turn and fails unless its counterexample returns.

The pipeline model showed two rules of the plan to be wrong as written.
A newer entry that only marks an older entry of its session clean can leave the stale older entry in the window after the newer one is replaced, so a session never holds two entries: a newer context takes the place of its session's entry.
A stall on a full window alone does not count the contexts already in AD, CF, CS and AL, so a context can leave AL with every entry dirty: the entry is reserved at HD.
The RTL reserves one entry per session by tag at HD, which meets both rules.
When no clean entry is free it may reserve a dirty one, whose contents are overwritten only after their writeback, with HD reading nothing of the old session until then.
That last resort is checked by an assertion in the RTL and by the bench, but not by the model.

With AD in the pipeline the model needs two more rules.
A read rule over the current and the next cycle lets two reads issue in consecutive cycles just before ``advance`` falls, and the SRAM data register then takes the second session's row while the first item waits in CS (design review D1).
HD therefore issues a context read only when ``advance`` is high in the current cycle and in the next two.
An entry can also be written back in the cycle in which the SRAM takes the read of its session's next item, and then be replaced before that item reaches CS, which would take SRAM data read before the write.
An entry is therefore never replaced while an item of its session is in AD, CF or CS.
In the RTL an entry is awaited while its item is in AD, CF, CS or AL.
The model holds the rule by session and has no RTL entries, so it does not check that the RTL meets the rule.
The model also confirmed the read rule of review R1, the read after a control operation of case S1, and the FRAMING_NEXT form of case S3.

Decided for the models and kept in this specification: the sequence number and ENABLE are taken when a message ends, RESTART drops a partial message also when the session is not halted, and ENABLE alone never clears HALTED.
The models leave out byte data and the carry ring, type-table operations, the second bank pair, more than three sessions, depths above 3, the ingress buffer and the egress, the APB bridge and crossing, resets and the sweep, and they check the core's handshake with HD's operation register at depth 2 alone.
They check progress only over cycles in which ``advance`` is high in that and the next two cycles, because HD issues no context read in the others.
