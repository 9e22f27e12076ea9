Winterthur-OED design review
============================

The architecture of the block was worked through case by case before design work began, against its requirements and its plan.
Every fault that could be shown with a concrete case is listed below with the change made to the architecture and the test or run that covers it.
Rows R1 to R12 come from the first pass over the plan and rows S1 to S3 from a second pass. Row S4 was found after release 1.0 by a four-state simulation of the bench and changed the RTL at commit ``91b6a8b``.
Rows D1 to D4 come from the review of the revision for the bus plan after release 1.1 (the address stage AD, the registered writeback, the wider centre and the placement groups by driver), and rows D5 to D8 from a second review of the specification as revised, by a reviewer who had no part in the revision.
Rows D9 to D17 come from the review of HD's operation register after release 1.2, by a reviewer who had no part in it and read only the requirements, the plan and the specification and interface as changed; the RTL followed the corrected specification.
The Winterthur-OED specification describes the architecture as changed.

Bench runs are named by their ``test`` argument.
The status column gives the result of the test or run at commit ``177052c`` (bench), ``0f393a7`` (models), placement 8 and route 11 of the run table, the four-state reset simulation and the gate-level runs of the sign-off on route 11, for S4 the bench at commit ``91b6a8b``, for D1 to D8 the bench, ``make bench_depths`` and ``make model`` at the merges of the revision and route 47's ``make signoff`` at commit ``5d3d825``, and for D9 to D17 the bench at the merge ``a1613f5``, ``make model`` at commit ``f2de371`` and the layout named in the row.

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
     - With the address stage AD, sessions 8 and 13 in one-beat segments issue in cycles 1 and 2 with ``advance`` high in the current and the next cycle. ``m_axis_tready`` drops in cycle 2 with the port full and ``advance`` falls in cycle 4, so the SRAM data register takes session 13's row while session 8 waits in CS, and session 8 is framed on session 13's context and written back over its own row.
     - HD issues a context read only when ``advance`` is high in the current cycle and in the next two. The egress gives both later values (``advance_ahead``, ``advance_far``), and its skid buffer has three entries.
     - ``test=backpressure+stall_phase`` (``m_axis_tready`` low for one cycle at every offset behind two first beats of different sessions, same and different banks, port full and empty, against the model), ``make model`` (the rule cut to two cycles must give the counterexample)
     - bench and model pass; ``stall_phase`` fails on a copy of the RTL with the rule cut to two cycles, and the model gives the D1 counterexample
   * - D2
     - high
     - With AD at depth 4, sessions 1 to 9 cycling over the banks in one-beat segments of one message stall HD every fifth cycle (80%), because an entry is reserved from HD's issue until the context leaves AL, 5 cycles. Release 1.1 already ran at 75% at depth 3, which its specification did not state.
     - The minimum depth is derived from the reservation span, ``WINDOW_DEPTH`` stays 5, and the specification states the rates at depths 3 and 4.
     - ``test=bank_rotation+depth_rate`` at depth 5, and ``make bench_depths`` (``depth_rate``, ``workload`` and ``framing`` at depths 3, 4 and 6)
     - 60.0%, 80.0%, 100% and 100% at depths 3 to 6; latency 12, 11, 11 and 11 cycles
   * - D3
     - medium
     - Widening the centre by narrowing the ingress brings back the global-route overflow of a 6.7 um ingress gap (route 4). Moving pair B 20 um east carries the type table and the VA/PK region with it, so AL to the table and VA to the window lengthen past their limits.
     - The centre's width comes from its wiring and the egress alone gives it up. The type table stands by AL and the VA/PK region is anchored to AL's region.
     - placed and global-routed runs of the new floorplan with ``make bus_plan_placed`` and the overflow map (placement 43 and the routes after it)
     - no overflow at global route in routes 43 to 47 (11 to 15 edges over the adjusted capacity with free tracks); AL to the table 184 um on route 43 against its limit of 220 um derived again on that route
   * - D4
     - medium
     - PK to ST crosses bank 2 on 789 nets against 592, because the group rule pulls the packer's shift and keep logic, whose loads are all ST registers, into ST's region in channel B. The revision's causes also left out pins to IN, the window write select, the buffer address across bank 0, the APB bridge across banks 0 and 1, and CF to CS across banks 0 and 1.
     - A cell stays with the group whose registers drive it, and every item that route 41 misses gets a change of its own or a derived change to the plan.
     - ``make bus_plan`` on the routed database of the redesign, item by item against route 41
     - route 47 passes 127 of 134 items (route 41: 96 of 137); PK to ST crosses bank 2 on 592 nets; the seven misses are listed in signoff/pending
   * - D5
     - high
     - Distinct sessions all of bank 0 in one-beat segments at depth 5: each new item takes a dirty entry as a last resort while HD reads bank 0 in every cycle, so the writeback never gets bank 0 and the new context overwrites the old session's only copy.
     - The specification states the deadline that the RTL already keeps: while the new item of a last-resort entry is in AL and the old context is unwritten, the pair's writeback takes that entry first and HD claims no read of its bank. A bank that carries a share f of contexts that cannot coalesce limits the rate to 1/(2f).
     - ``test=bank_rotation+depth_rate`` (six sessions of bank 0 in rotation at depth 5, every beat against the model, then APB reads of their state)
     - bench passes at 54.7% of cycles
   * - D6
     - high
     - Messages X and Y of different types issue back to back and ``m_axis_tready`` is low for one cycle, so X waits in VA while Y in AL drives the type table. If the table were read again under the stall, X would take Y's entry, or an unknown one, for its verdict and its sticky errors.
     - The specification states what the RTL already does: the table is read only in the cycle in which its item leaves AL, and VA holds the entry in a register until it advances.
     - ``test=backpressure+stall_phase+type_stall`` (messages of two types back to back, a one-cycle drop at every offset with the port full, a type-table read among them, every beat and the read data against the model)
     - bench passes; fails on a copy of the RTL whose table read ignores ``advance``
   * - D7
     - low
     - Two beats of one segment use one window entry. The first is chosen for writeback in VA in the cycle in which the second's context enters the entry; if the choice cleared the dirty bit last, the newer context would be lost when the entry is replaced.
     - The specification states that an entering context sets the dirty bit whatever the writeback chooses, and that a reserved entry is never replaced.
     - ``test=same_session+entry_overlap`` (a two-beat and a three-beat segment of one session with 0 to 3 other sessions around them, 96 arrangements, 270 cycles in which a context entered an entry whose older context the writeback chose)
     - bench passes; fails on a copy of the RTL whose writeback choice clears the dirty bit of an entering context
   * - D8
     - low
     - The model's progress condition and the specification's Model checking section were still written for the two-cycle rule, under which a repeating ``advance`` pattern of 1, 1, 0 lets no read issue.
     - The model counts progress only over cycles with ``advance`` high in that and the next two, and the section describes the model with AD.
     - ``make model``
     - model passes
   * - D9
     - high
     - An operation waits in HD's register while ``presetn`` is asserted, and the pipeline advances again so that HD issues it one cycle before the core first sees the request low (cycle w - 1). The taken flag is then high in cycle w itself, and a watch of the two cycles after the valid falls would miss it, so the core would drop an operation already in AD and acknowledge the next access with its response.
     - The withdrawal watch covers cycles w, w + 1 and w + 2, and a taken flag in the cycle in which the fall is seen counts as entry into the pipeline.
     - ``test=reset_apb+apb_withdraw`` (``presetn`` timed so that the core first sees the request low two cycles before to two after HD's issue, session and type writes, each followed by a read of another register with the port stopped or running), ``make model`` (the watch cut to one cycle must give its counterexample)
     - bench passes (60 trials: dropped at t - 2, applied from t - 1 on, every read its own data); fails on a copy that looks at the request before the taken flag; the model gives the counterexample
   * - D10
     - high
     - HD's operation register behind HD's stage gate keeps a withdrawn operation while ``advance`` is low, issues it later, and the core takes its taken flag for the next access, whose operation is lost and whose APB completion carries the old response.
     - The register and the taken flag are not held by ``advance``, so the register follows the core's valid while the pipeline is stopped and the flag is high for exactly one cycle.
     - ``test=reset_apb+apb_withdraw`` (a write withdrawn with ``m_axis_tready`` low through the watch and 100 cycles after, then the port runs and a read follows), ``test=control_race+apb_phase`` (abandoned writes), ``make model`` (the register reloading under the taken flag must give its counterexample)
     - bench passes (16 trials, never applied); fails on a copy whose register is held by ``advance`` (86 errors) and on one that ignores the mask (900 errors)
   * - D11
     - medium
     - The cycle table could be read with a beat one cycle later at HD than its ingress handshake, which would move the place of the operation among the beats by one.
     - The specification states that HD's item on the bypass path is the IN register, so a beat whose handshake begins cycle n is HD's item in cycle n.
     - ``test=control_race+apb_phase`` (TYPE_ENTRY and SESSION_CONTROL writes against a steady stream of their own type and session, the request edge over 10 phases of ``clk`` and the reference message completing in cycles -2 to 6)
     - bench passes (180 bypass trials); fails on the RTL that issued in cycle 2 (485 errors)
   * - D12
     - medium
     - A session operation waits at HD while the read rule holds it, and the last beat of that session's message needs no read. If the beat passed the operation, the message would be checked with the old enable, against the outcome table's row for a waiting operation.
     - The specification states that HD issues no beat while its register holds an operation.
     - ``test=reset_apb+apb_withdraw`` (an ENABLE write held by the read rule while the head beat is the last beat of that session's message)
     - bench passes (72 trials, 14 in the held case); fails on a copy that lets the beat pass, in exactly those 14
   * - D13
     - medium
     - A core reset falls after a write's acknowledge has reached the bridge. The specification completes such an access as usual, and the interface allowed that for reads only.
     - Both documents state one rule for reads and writes: an access whose acknowledge reached the APB side before the core's ready state fell there completes as usual.
     - ``test=reset_apb+apb_withdraw`` (``rst_n`` 0.1 to 1.85 ``pclk`` cycles before the end of a write and of a read, session and type), ``test=reset_crossing``
     - bench passes (32 trials, no error, read data right); fails on a copy whose bridge takes the error from the unsynchronized ready state
   * - D14
     - medium
     - The path from the operation valid to AD keeps its 488 ps of logic, but the change removed its length limit, and a register with a group and no region can stand far from AD as the core did.
     - The operation's write data stands with the ingress west of bank 0 and merges into the payload there, the register's control part stands beside HD's issue decision within the limit of its hop to AD, and the bus plan holds both new hops (core to the operation register, the operation register to AD) with limits derived on their worst paths.
     - ``make bus_plan`` (hops core to the operation register and the operation register to AD, with their limits derived on route 50's worst paths)
     - route 56: both hops pass their length limits (core to the operation register 254 um and its longest net 345 um against 590 um, the register to AD 106 um and 147 um against 240 um); across bank 0 the first hop takes 51 nets against the 46 planned, a listed miss of the bus plan
   * - D15
     - low
     - The floorplan table still placed the APB core freely between HD's select and AD.
     - The table places the core with the bridge under the APB pins and the operation register with HD's select.
     - ``make check_floorplan``, ``make bus_plan``
     - route 56: ``make check_floorplan`` passes, and the bus plan's bridge to core hop is 4 um (longest net 23 um)
   * - D16
     - low
     - The statement that the register adds one cycle to every access is wrong where backpressure or a stall would have held the operation anyway.
     - The specification states the delay as one ``clk`` cycle where HD could have issued in cycle 2 and none otherwise, at most one more wait state at the APB port.
     - ``test=reset_apb+apb_withdraw`` (wait states of a session write in an idle pipeline over the phases of ``pclk``)
     - bench passes (20 trials, 4 wait states each, none added at the bench's ``pclk`` of 10.002 ns, so the added state was not reached); fails on a copy that raises the acknowledge one cycle late
   * - D17
     - low
     - The interface puts the operation at HD in cycle 3 without conditions, which fails for an access raised while the core still finishes an abandoned operation, and "armed" was used without a definition.
     - The cycle-3 statement holds for a core that is idle and armed as the request rises, armed is defined, and the later acceptance is stated.
     - ``test=reset_apb+apb_withdraw`` (an access raised while an abandoned write is held in CS)
     - bench passes (10 trials, session writes only); fails on a copy that accepts while draining (34 errors)
