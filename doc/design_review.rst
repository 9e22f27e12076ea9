Winterthur-OED design review
============================

The architecture of the block was worked through case by case before design work began, against its requirements and its plan.
Every fault that could be shown with a concrete case is listed below with the change made to the architecture and the test or run that covers it.
Rows R1 to R12 come from the first pass over the plan and rows S1 to S3 from a second pass. Row S4 was found after release 1.0 by a four-state simulation of the bench and changed the RTL at commit ``91b6a8b``.
Row D1 belongs to the address stage AD, which registers the context read address for the bus plan.
The Winterthur-OED specification describes the architecture as changed.

Bench runs are named by their ``test`` argument.
The status column gives the result of the test or run at commit ``177052c`` (bench), ``0f393a7`` (models), placement 8 and route 11 of the run table, the four-state reset simulation and the gate-level runs of the sign-off on route 11, and for S4 the bench at commit ``91b6a8b``.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 27 23 8

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - high
     - Two single-beat segments of different banks follow each other while the pipeline enable drops for one cycle. The second read overwrites the SRAM data register before CS has taken the first, so the first segment is framed against the wrong context and its row is corrupted.
     - HD issues a context read only when the pipeline advances in the next cycle as well.
     - ``test=backpressure`` (``m_axis_tready`` dropped for one cycle at every phase), ``make model``
     - bench and model pass
   * - R2
     - high
     - Two sessions of one bank alternate with 40-byte messages in single-beat segments. With the carry shifted in VA, the forwarded and written-back context lacks the bytes left after a completed message.
     - The carry is a 64-byte ring indexed by stream position. AL appends by rotation and outputs a complete context, and VA assembles the message from the ring before the append.
     - ``test=framing``, ``test=same_session`` (alternating sessions, two-beat segment with a gap)
     - bench passes
   * - R3
     - high
     - A message with a disabled type, then another session, then the same session again. The type error found in VA reaches the window in the cycle CS captures the old entry, so the sticky bit is lost. With a clear in between, the late OR undoes the clear.
     - VA ORs a type error into every newer copy of the session's context, CS's capture included, and stops at a clear of that session.
     - ``test=control_race`` (distances 1 to 3, a stall in VA, a clear at distances 1 and 2, each read back), ``make model``
     - bench and model pass
   * - R4
     - high
     - Single-beat segments whose banks run 1, 1, 2, 3, 1, 1, 0, 0. Writebacks lose to reads and later two contexts need writing in one cycle, so with one writeback bus dirty entries never drain at full rate.
     - One writeback bus per bank pair, each fed from VA or any dirty window entry.
     - ``test=bank_rotation`` and ``test=workload`` (``head_stall_pct``), ``make model``
     - bench and model pass
   * - R5
     - high
     - Over a carry column only M6 runs west to east, and the carry read, writeback and message buses need 1,616 wires against about 1,560 usable tracks.
     - No M6 straps over the carry columns, one carry writeback bus per side, and the message bus in a spine of about 30 um.
     - global route congestion and overflow on M6 over each carry column
     - global route and routing pass (route 11: M6 at most 58% over bank 2)
   * - R6
     - high
     - At full input rate every bubble at HD stays in the buffer, so latency grows by one cycle per bubble and passes 14 after a few.
     - A flip-flop prefetch feeds HD from the buffer. Latency is measured at the line rate of two 100GbE ports, throughput in a full-rate phase, and head stalls are reported.
     - ``test=workload`` (``latency_max_cycles``, ``beat_rate_pct``, ``message_rate_pct``, ``head_stall_pct``), gate-level simulation of the same run
     - passes on RTL and on the final netlist (10 cycles)
   * - R7
     - high
     - A centre 48 um wide holds some 5,500 flip-flops with their selects and byte moves, about 60 to 85% of its free rows.
     - The centre is widened to 80 um and sized for ``WINDOW_DEPTH`` 6, the ingress and egress regions are narrowed, and PK moves into the spine.
     - placed density of the centre and its legalization displacement
     - passes in placement 8 (37%, 0.46 um)
   * - R8
     - high
     - ``rst_n`` falls while ``m_axis_tready`` is low. The stage clock gates stay closed, their flip-flops miss the synchronous reset, and a stale window entry is forwarded or written back after the sweep.
     - The synchronized reset is ORed into every clock-gate enable, and the minimum reset length covers synchronizer, enable register and gate latch.
     - four-state reset simulation with ``m_axis_tready`` low, ``test=reset_core`` (reset under backpressure, then the same sessions), gate-level simulation from all ones
     - four-state run, bench and gate-level runs from all ones pass
   * - R9
     - high
     - ``rst_n`` falls 300 ps after an edge with a transfer held. The ready flip-flop clears only at the next edge, which completes a transfer into logic in reset. ``apb_pready`` has the same fault.
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` pass through an AND with the asynchronously asserted synchronizer output, with a written timing exception on that arc.
     - ``test=reset_core``, ``test=reset_apb`` (reset at several offsets within a cycle, a monitor fails on a transfer while reset is low)
     - bench passes
   * - R10
     - high
     - A length field of 16, 6 or 200 breaks the one-message-per-beat and carry-size limits and misframes every later message. After a core reset alone every session restarts in mid-message.
     - A length outside 32 to 64 halts the session with a framing verdict and sticky FRAMING, and a RESTART write resumes it at a message boundary.
     - ``test=malformed`` (lengths 0, 6, 31, 65 and 65535 at every byte offset, across segments, then recovery), ``test=reset_core``
     - bench passes
   * - R11
     - high
     - Under egress backpressure an APB operation waits, ``presetn`` pulses, and the next access raises the request again. The core loses the first operation, writes a cleared address, or answers the second access with the first one's response.
     - The core copies the access when the synchronized request rises and treats a fall of the request while pending as abandonment. Accesses wait under backpressure, as the interface states.
     - ``test=reset_apb`` (``presetn`` at its minimum length in each handshake phase under backpressure, then an access to another row), ``test=reset_both``
     - bench passes
   * - R12
     - medium
     - The kit's SRAM models OR each write into the stored word and some are empty, so a second writeback stores the OR of two contexts and the sweep leaves X.
     - Plain models of all four macro types, named for sign-off.
     - ``test=same_session`` (two messages on one session), four-state reset simulation
     - bench and four-state run pass
   * - S1
     - high
     - A segment pauses after its first beat while operations on four other sessions pass, with a window of four entries. The window replaces the segment's clean entry, the next beat issues no read, and CS takes the last operation's context from the SRAM data register, so the beat is appended to another session's state.
     - A continuation beat also issues a context read when the previous item HD issued was a control operation.
     - ``test=control_race`` (pause inside a segment with operations between its beats), ``make model``
     - bench and model pass
   * - S2
     - high
     - ``presetn`` falls just before the edge that raises the APB request. With skew in the reset tree the request flip-flop captures 1 while some address or data flip-flops capture their reset value, and the core applies a mixed access to the wrong session.
     - The holding registers have no reset and no reset-forced enable, and the request rises one ``pclk`` cycle after they load. RTL simulation has no reset skew, so the bench shows only the outcome.
     - ``test=reset_apb`` (``presetn`` in each cycle of a transfer, the access takes effect whole or not at all), gate-level simulation
     - bench passes, skew not simulated
   * - S3
     - high
     - A valid message completes in an input beat and a complete header with length 10 follows in the same beat, at the end of its segment. The completed message and a framing report both need the single output slot of that beat, and one of them is lost.
     - An invalid length found in the beat that completes the previous message is reported by the FRAMING_NEXT verdict bit of that message, and a framing report beat is sent only otherwise.
     - ``test=malformed`` (both forms), ``test=framing``, ``make model``
     - bench and model pass
   * - S4
     - high
     - ``rst_n`` falls 1.4 to 2.9 ``pclk`` cycles before a session read completes. The acknowledge has already crossed to the bridge when the core reset clears it, the reset term in the response register's gate loads that register again from the parse-state read, and the access completes without an error and with the wrong data.
     - The response register's gate leaves the reset out, as the holding registers' gates do, so the register keeps the read data until the request falls.
     - ``test=reset_crossing`` (``rst_n`` falling 0.25 to 4 ``pclk`` cycles before the end of a read), four-state ``test=reset_core``
     - bench passes
   * - D1
     - high
     - With the address stage AD, two first beats of different sessions issue in consecutive cycles while ``advance`` is high in the current and the next cycle, and ``advance`` falls two cycles after the first. The SRAM data register takes the second session's row while the first beat waits in CS, so the first beat is framed against the wrong context and its row is written back with it.
     - HD issues a context read only when ``advance`` is high in the current cycle and in the next two. The egress gives both later values (``advance_ahead``, ``advance_far``), and its skid buffer has three entries.
     - ``test=backpressure``, ``test=reset_apb``
     - bench passes at commit ``0e738b5``, and both runs fail on a copy of the RTL with the rule cut to two cycles
