Winterthur-OED bus plan
=======================

The eight carry macros of Winterthur-OED stand in four columns across the block, two macros a column with a spine of 31.8 um between them, and the wide buses of the pipeline must cross them.
Over a column's macros M6 is the only west-east signal layer, and in the spine M4 and M6 carry the crossings while M2 serves the pins of the cells placed there.
This plan gives every bus over 100 um its stations, its width, the columns it crosses and the layers it may use there, and the length that its timing budget allows each hop.
The Winterthur-OED specification (sections Floorplan, Pipeline and Timing budget) gives the regions, stages and budgets that the names below refer to.

Each figure measured on a layout names its route in the run table.
The tracks and the fan-out allowances are measured on route 11, the final database of commit ``b20198a`` (final DEF sha256 ``134d7f5aa0a46005``, with its SPEF at SS), and the wire delay and the length limits on route 67, built from the inputs of release 1.4 stage by stage (final DEF sha256 ``143bc66e705cb90f``, with its SPEF at SS); release 1.4's own layout is route 68, the clean build of the same inputs.
The plan itself is kept in ``scripts/bus_plan.toml``, with the netlist patterns that find each bus.
``scripts/check_bus_plan.py`` holds a placed or routed DEF to it (``make bus_plan`` on the final DEF, ``make bus_plan_placed`` on the placed one), and ``make bus_timing`` measures the wire delay and the hop timing from which the length limits are derived.
A plan item changes only together with its derivation here.
The reports of both on route 11 are kept in ``runs/route_11_signoff/``, the check's as ``bus_plan_final.rpt`` and the timing's in ``bus_timing/`` (``limits.rpt``, ``chains.rpt``, ``hops.rpt`` and ``pin_access.rpt``), those of route 43 in ``runs/route_43_pipeline_revision/`` (``bus_plan_final.rpt`` and ``bus_timing_limits.rpt``), those of route 56 under the present plan in ``runs/route_56_bus_plan/`` (``bus_plan_final.rpt`` and ``bus_timing/``), and those of route 67 in ``runs/route_67_bus_plan/``.


Stations
--------

The stations follow the data flow, and each is placed so that a crossing of a carry column is a hop of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - registers
     - place
     - reason
   * - IN
     - west edge, west of the ingress macros
     - port registers next to their pins
   * - ingress store (buffer control, sideband store, prefetch)
     - ingress region, north and south of the ingress macros
     - The buffer address and controls run from the buffer control to the macro pins on the east face of the macros, so the control must stay west of bank 0.
   * - HD's select and operation register (``ingress.head_*``, ``context_path.head.op_held*``)
     - west of bank 0, in a strip between the ingress macros and bank 0 over the middle of the height
     - The select chooses among IN, the prefetch and the operation, so with it west of bank 0 every payload and sideband bit crosses bank 0 once, from the select to AD, and IN's sideband reaches the store without a detour through channel A (route 47 had parts of the select in channel A: 302 nets for 256 bits and 41 nets of IN to the store across bank 0). The operation register stands with the select, because the operation's data merges into the payload there and its valid must stay within the limit of its hop to AD.
   * - HD's issue logic
     - not held, between the select and AD
     - It takes the window's tags and the egress controls in one cycle and drives AD. Held in the ingress region it missed setup on the read enables by 223 ps at global route (placement 43, run 5).
   * - AD, CF and CS payload (``ad_payload``, ``cf_payload``, ``cs_payload``, with session and byte count, and AD's valid, operation, slot and hit)
     - channel A
     - The payload must cross banks 0 and 1 to reach AL in the centre, and it waits three stages for the context anyway. With AD, CF and CS in channel A each crossing is a hop with wire only, HD to AD over bank 0 and CS to AL over bank 1.
   * - AD read rows and enables (``ad_read_row[0..1]``, ``ad_read_enable[0..3]``)
     - not held, by the macro pins they drive
     - The row of pair A and the enables of banks 0 and 1 drive only pair A's carry macros in channel A and its parse-state macros in the centre, and those of pair B only pair B's, so each register crosses one column (bank 1 or bank 2) and none spans the centre.
   * - writeback registers (``context_path.writeback.bus[p].data``)
     - the centre's edge facing the pair, each carry bit at the rows of the macro that it is written to: ring bytes 0 to 31 north of the spine, 32 to 63 south of it
     - A register of pair A drives only pair A's macros and one of pair B only pair B's, so the 512 carry bits of a pair cross the column next to the centre on the hop to the macros. A bit at the rows of its own macro crosses over that macro on M6; placed at the spine's height, route 47's bits crossed on M6 through the spine (90.0% and 94.6% of the wire over the macros). The parse-state bits, row, bank and write valid are not held.
   * - CF bank select (``context_path.fetch.select_bank[0..1]``, ``select_pair``)
     - not held, each beside the multiplexer it drives
     - ``select_bank[0]`` drives pair A's multiplexer of the carry bits in channel A and of the parse-state bits in the centre, ``select_bank[1]`` that of pair B, and ``select_pair`` the choice between the pairs at ``fetched``, so no select register spans the centre.
   * - CF data (``fetched``), the window entries and AL
     - centre, between the parse-state column and VA
     - They end both carry reads and start both writebacks, so the read of pair A must not reach east of bank 1 and the read of pair B not west of bank 2.
   * - APB bridge and core
     - south edge of the centre, under the APB pins
     - The bridge's holding registers stay by the pins, and its pin hops cross no column. The core stands with the bridge, because HD takes the operation from its own register and no path from the core enters HD's issue decision, so the hop from the core to that register carries wire only.
   * - VA
     - centre, east of AL
     - VA reads the type table, which stands at the north-east corner of AL, and ORs the type and length errors back into CS, AL and the window in the same cycle, so it stays beside AL.
   * - PK
     - east of AL with VA, in the spine band
     - VA to PK is the widest bus (789 bits), so it stays short. PK's output (592 bits) is the narrowest bus that must leave the centre to the east, so bank 2 is crossed by PK to ST rather than by AL to VA (760) or VA to PK (789).
   * - ST
     - channel B, in the spine band
     - ST splits the 592-bit message so that each hop crosses one column, PK to ST over bank 2 and ST to OUT over bank 3.
   * - OUT
     - east edge
     - Port registers next to their pins, with the skid buffer and the registers of ``advance`` and ``advance_ahead`` beside them.

The carry read of each pair meets its first select stage in the channel that the pair faces, so one 512-bit read bus per pair crosses the column next to the centre (bank 1 or bank 2), and the writeback of each pair crosses the same column the other way.

Buses
-----

A bus is named for the stages at its ends, and its hops for the registers between which they run.
A hop's width is counted at its receiving pins, except for select and control lines, which are counted at their sources.
Buses that cross no column run within one region and are held to their widths, stations and lengths only, and the writeback choice also to its layers.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 40

   * - bus
     - hops and widths
     - stations
     - crossings, wires and layers
   * - ingress
     - pins to IN 273, IN to buffer 256, IN to sideband store 17
     - IN
     - none
   * - ingress buffer
     - buffer write select 2, buffer address and controls 8, buffer to prefetch 256, prefetch write select 3, sideband store write select 12, sideband read 17, sideband read select 7
     - prefetch, read register
     - none
   * - payload
     - HD to AD 256, HD sideband to AD 16, AD to CF 256, AD sideband to CF 16, CF to CS 256, CS to AL 256, CS sideband to AL 16
     - AD, CF, CS
     - bank 0 (HD to AD 256, sideband 16) and bank 1 (CS to AL 256, sideband 16), M6 over the macros or M4 and M6 in the spine
   * - context address and controls
     - AD to the banks 9, writeback register to the banks 10, OUT to the AD read enables 4
     - AD's read registers, writeback registers
     - in the spines on M4 and M6, with 7 wires over bank 0, 5 over channel A, 33 over bank 1, 23 over bank 2, 3 over channel B and bank 3
   * - carry read, pair A and pair B
     - banks 0 and 1 to CF 512, banks 2 and 3 to CF 512
     - none
     - bank 1 (pair A) and bank 2 (pair B), 512 each, M6 over the macros
   * - carry writeback, pair A and pair B
     - window to writeback register A 512, writeback register A to banks 0 and 1 512, and the same for B and banks 2 and 3
     - writeback register
     - bank 1 (pair A) and bank 2 (pair B), 512 each on either hop, M6 over the macros
   * - parse-state writeback
     - window to the parse-state writeback registers 64, writeback registers to the parse-state column 64
     - writeback registers
     - none
   * - writeback choice
     - window state to the writeback registers 111
     - none
     - none, a fan-out over the centre's height on M2 to M7 (section Writeback choice select)
   * - parse-state read
     - parse-state column to CF 64
     - none
     - none
   * - window state to HD
     - window tags to the issue decision 110, window sessions to the issue 60, item session to the compare and the read row 50
     - none
     - bank 1, channel A and bank 0, 110 each, M6 over the macros or M4 and M6 in the spine (section Item session)
   * - context select
     - bank select to CF 3, CF session to the select 10, CF to AL 576, window select to AL 7, window write select 7, placed mask to the window 64, placed payload to the window 512
     - none
     - bank 1 (bank select to CF 2, CF session to the select 10), M4 and M6 in the spine
   * - context to VA
     - AL to VA 760
     - none
     - none
   * - sticky feedback
     - VA to the window and AL 12, VA to the window's entry gates 43
     - none
     - none
   * - type table
     - AL to the table 42, table to VA 32
     - none
     - none
   * - message
     - VA to PK 789, PK to ST 592, ST to OUT 592, OUT to pins 592
     - PK, ST, OUT
     - bank 2 (PK to ST) and bank 3 (ST to OUT), 592 each, M4 and M6 in the spine and M6 over the macros where the spine is full
   * - APB
     - pins to bridge 52, bridge to core 45, core to the operation register 46, operation register to AD 46, VA to core 32, core to bridge 32, bridge to pins 32
     - bridge, core, HD's operation register
     - banks 0 and 1 (core to the operation register 46 each), M6 over the macros or M4 and M6 in the spine
   * - clock tree
     - nets from ``clk``, ``pclk`` and the clock gates
     - none
     - 32 over every column and channel
   * - reset
     - nets from ``rst_n``, ``presetn``, ``test_mode`` and the reset synchronizers
     - none
     - 16 over every column and channel
   * - scan enable
     - nets from ``scan_en``
     - none
     - 32 over every column and channel
   * - scan links
     - nets that reach only scan inputs
     - none
     - 16 over every column and channel

The address wires follow from the RTL of AD, the writeback and the bank wrapper.
The carry macros of a pair take their address and enables at the channel that the pair faces, and its parse-state macros in the centre, so every address net of a pair runs between that channel and the centre.
The count follows each signal from where it is formed to the pins that it reaches, which is the least that any place of its register between them gives.

- AD's read row of pair A (8) and the read enables of banks 0 and 1 (2) run from AD in channel A to the centre, across bank 1.
- The row and enables of pair B (10) run from AD in channel A to the centre and channel B, across bank 1 and bank 2. The row is the item's session (bits 9 to 2), which HD forms for the sideband as well.
- The writeback row, write valid and bank of each pair (10) run from the choice in the centre to the pair's channel, across bank 1 for pair A and bank 2 for pair B. Each bank decodes its write enable at its pins.
- The egress forms ``advance_far`` beside the ``advance_ahead`` register that it loads and sends it with ``advance`` and ``advance_ahead`` (3) from the east edge to HD's issue logic, which decodes AD's read enables. With that logic by AD, they cross bank 3, channel B, bank 2 and bank 1.

By the RTL the bus therefore has 33 wires over bank 1, 23 over bank 2, 3 over channel B and bank 3, and none over bank 0 and channel A.
If HD's issue logic stands by HD's select west of bank 0 instead, the controls and the four enables add 7 wires over bank 0 and 5 over channel A.
A register placed apart from both its input and part of its loads, such as a writeback register of pair A in channel A, crosses the column a second time.
The placer puts HD's issue logic west of bank 0 (routes 43 and 46), so the plan takes the second count: 7 wires over bank 0, 5 over channel A, 33 over bank 1, 23 over bank 2, and 3 over channel B and bank 3.

The bank select is counted the same way.
It is formed from AD's session bits 0 and 1 in channel A, ``select_bank[0]`` drives pair A's multiplexer in channel A and its parse-state bits in the centre, ``select_bank[1]`` those of pair B in channel B and the centre, and ``select_pair`` the choice between the pairs at ``fetched``.
It therefore crosses bank 1 three times and bank 2 once, on the inputs of its registers or on their outputs.
The plan gives the hop from the select registers 2 wires over bank 1 and none over bank 2, where one wire is within the 7 that a bus may have across a column without a planned crossing.
An input that shares its net with AD sideband to CF is counted with that hop, which has no crossing of bank 1.

The four fan-out buses are made by the flow's tree builders and repair, not by the RTL, so their wires are allowances.
Each is twice the most nets that route 11 has across any column or channel, rounded up to a multiple of 16 (clock 16, scan enable 15, scan links 8, reset 5).


Item session
------------

HD's issue decision compares the item's session, which HD selects among IN, the prefetch and the operation register, with the session tag of every window entry (``hit_vector`` in ``oed_head``).
The compare stands beside the tags in the centre, as the station groups place it (section Stations), and AD's read row and read enable registers stand by the parse-state column, so the item's session runs from HD to the centre and the compare's slot and hit return to AD in channel A.
Either way the window and the issue decision exchange their state across bank 0, channel A and bank 1, and the plan gives that exchange one crossing of 110 wires for its three hops, the tags' width.
On route 68 the exchange uses 70 of them over bank 1 (39 tag nets, 18 session nets of the window and 13 of the item's session).

The item's session has a hop of its own, counted at its 50 source registers (the session bits of IN, of the three prefetch entries and of the operation register).
Up to release 1.4 the plan gave it 16 wires over bank 1 as part of HD's sideband to AD, whose receivers are AD's session and length in channel A, so the check counted the nets that reach the compare and the read row with the operation register to AD instead, because that hop's receivers include AD's slot and hit.
That was route 68's listed miss of 10 nets across bank 1 (section Route 68 against the present plan).
Its limit of 360 um is derived by the method of section Length limits on route 69's worst path of the hop, at route 69's M4 figure, which is route 67's 0.74 ps/um, and its row in the table of limits gives route 69's figures.
The synthesized select drives the compare with both polarities of a bit, and the placer puts part of the select beside the compare, so 13 nets carry the 10 bits over bank 1 on route 68, some bits twice.

Window entry gates
------------------

A sticky update of VA is written into every window entry of its session, so the entries' clock-gate enables depend on VA's session, length and check registers and on the type table's output.
The tree builder splits and copies each entry's gate over the rows of the entry's registers, which spread over the centre's height, so these enables reach up to about 230 um.
The sticky feedback has a second hop for them, counted at its sources: 43 registers and table outputs reach the gates on route 80, and the survey of nets outside the plan had found eight of the enables over 100 um there.
Its limit of 370 um is derived by the method of section Length limits on route 80's worst path of the hop at SS, from the type table's ``rd_out[1]`` to a split gate of entry 2: 617 ps from the table's output to the gate's setup, less 342 ps of logic, at 0.74 ps/um.

AL's placed payload (``al_placed``, 512 bits) is chosen byte by byte against the ring by the placed mask and written into every window entry, so each bit reaches the same bit of all five entries over the centre's height, as the mask does.
It is the context select's hop placed payload to the window, 512 bits counted at the entries' bits, and the survey had found nine of its nets over 100 um on route 82.
Its limit of 780 um is derived on route 82's worst path of the hop at SS, from ``al_placed[18]`` to ``al_state[18]``: 911 ps less 118 ps of clock-to-output, 22 ps of setup, 124 ps of logic and 66 ps of inverters, at 0.74 ps/um.

Wire delay
----------

The delay per um of a repeated wire is measured on the routed long wires of route 67, timed at SS with the SPEF and the sign-off derates.
A chain starts at a buffer or inverter that no single-fanout repeater drives and follows single-sink nets through further buffers and inverters to the first other cell.
Chains that span at least 80 um from the first repeater's input to the far pin and keep at least 70% of their routed wire on one layer are measured, and no other nets.
The delay of a chain is the worse of its rising and falling arrivals from the first repeater's input to the far pin, so the repeaters' own delay is counted in.
It is divided by the Manhattan distance of those two pins, which is also how a bit's length is measured.

.. list-table:: Repeated wire at SS
   :header-rows: 1
   :widths: 10 10 10 18 16 18 18

   * - layer
     - route
     - chains
     - repeater spacing, median (um)
     - ps/um, median
     - ps/um, upper quartile
     - ps/um, range
   * - M4
     - 67
     - 4
     - 92
     - 0.68
     - 0.74
     - 0.50 to 0.81
   * - M4
     - 56
     - 3
     - 101
     - 0.74
     - 1.01
     - 0.45 to 1.01
   * - M4
     - 11
     - 18
     - 83
     - 1.17
     - 1.25
     - 0.70 to 1.42
   * - M6
     - 67
     - 10
     - 92
     - 0.50
     - 0.59
     - 0.38 to 0.85
   * - M6
     - 56
     - 19
     - 57
     - 0.40
     - 0.49
     - 0.34 to 0.79
   * - M6
     - 11
     - 74
     - 87
     - 0.90
     - 1.05
     - 0.34 to 1.49

The limits use the upper quartile of route 67, 0.74 ps/um on M4 and 0.59 ps/um on M6, because the repeaters that repair places are sized for slew and load rather than for delay.
Up to release 1.4 they used route 56's, 1.01 and 0.49 ps/um, and up to release 1.3 route 11's, 1.25 and 1.05 ps/um.
The quartile is taken on as many chains as a layout has, with no lower count, and route 56's M4 figure was already the third of three chains.
Route 67 has four chains on M4, as few as the layouts routed with the layer ranges of section Routing have had (one on route 43, three on routes 50 and 56), so its M4 figure is the third of four.
Its M6 figure rests on 10 chains against route 56's 19, and route 50 gave 0.90 ps/um on 25.
A hop is charged at the slower of the layers that its crossings allow, and a hop that crosses no column at the M4 figure, since it may run on any layer.


Length limits
-------------

The length of a bit is the longest Manhattan distance from one of its sources to one of its receivers, with standard cells taken at their centre and macro pins at their own position.
A hop's limit is its budget less the clock-to-output of its launching register, the setup of its capturing register, the logic on its worst path and the buffering of that path, divided by the delay per um of its layers and rounded down to 10 um.

The budget of a register-to-register hop is the period less the setup uncertainty, 911 ps.
A carry read starts 240 ps after the macro clock (the derated 218 ps), which the early SRAM branch moves 70 ps ahead of the registers, so 741 ps remain after the macro's clock-to-output.
A macro input must arrive 50 ps before the macro clock, which arrives 70 ps early, so a hop into a macro has 791 ps from its launching register.
The ingress pins leave 531 ps after their input delay and the egress pins 441 ps before their output delay.
The clock crossings of the APB bridge are bounded at 941 ps, and the APB pins leave 5,970 ps of the ``pclk`` period.
A hop whose sources include a macro takes the budget of the source on its worst path.

The worst path of each hop is found on route 67 from the hop's own sources to its own receivers (``find_timing_paths -from -to`` at SS with the SPEF), and every limit is derived on it at route 67's delay per um.
Its logic is the delay of every cell on it that is not a buffer or inverter.
Its buffering is the delay of its buffers, inverters and wire beyond the wire rate times the path's own distance, which is fan-out or hold buffering that a shorter wire would not remove.
The clock-to-output and setup are those of the path's own registers, and a macro's clock-to-output or setup is already in its budget.
The previous limit was derived at route 56's delay per um on route 56's worst paths, and the placed mask's on route 67's worst path.
The last column gives the longest bit of the hop on route 67.

.. list-table:: Length limits, worst paths of route 67 at SS, delay per um of route 67
   :header-rows: 1
   :widths: 24 7 7 7 7 8 6 7 8 8

   * - hop
     - budget (ps)
     - launch (ps)
     - setup (ps)
     - logic (ps)
     - buffering (ps)
     - ps/um
     - limit (um)
     - previous limit (um)
     - route 67 (um)
   * - pins to IN
     - 531
     - 0.0
     - 16.7
     - 293.9
     - 69.0
     - 0.74
     - 200
     - 170
     - 58
   * - IN to buffer
     - 791
     - 119.5
     - 0.0
     - 90.5
     - 278.7
     - 0.74
     - 400
     - 340
     - 168
   * - IN to sideband store
     - 911
     - 104.1
     - 23.5
     - 45.9
     - 417.4
     - 0.74
     - 430
     - 420
     - 217
   * - buffer write select
     - 791
     - 46.3
     - 0.0
     - 114.8
     - 337.4
     - 0.74
     - 390
     - 250
     - 36
   * - buffer address and controls
     - 791
     - 86.7
     - 0.0
     - 310.3
     - 136.4
     - 0.74
     - 340
     - 250
     - 64
   * - buffer to prefetch
     - 741
     - 0.0
     - 17.9
     - 97.7
     - 0.0
     - 0.74
     - 840
     - 600
     - 153
   * - prefetch write select
     - 911
     - 108.7
     - 23.9
     - 86.5
     - 347.9
     - 0.74
     - 460
     - 310
     - 115
   * - sideband store write select
     - 911
     - 46.3
     - 95.6
     - 247.5
     - 237.9
     - 0.74
     - 380
     - 340
     - 178
   * - sideband read
     - 911
     - 99.8
     - 17.5
     - 266.3
     - 90.7
     - 0.74
     - 580
     - 460
     - 182
   * - sideband read select
     - 911
     - 57.8
     - 15.8
     - 335.6
     - 271.2
     - 0.74
     - 310
     - 200
     - 78
   * - HD to AD
     - 911
     - 116.8
     - 35.5
     - 84.7
     - 202.6
     - 0.74
     - 630
     - 480
     - 192
   * - HD sideband to AD
     - 911
     - 90.6
     - 33.7
     - 77.2
     - 266.6
     - 0.74
     - 590
     - 480
     - 151
   * - AD to CF
     - 911
     - 84.5
     - 22.2
     - 0.0
     - 29.9
     - 0.74
     - 1,040
     - 680
     - 26
   * - AD sideband to CF
     - 911
     - 72.9
     - 31.1
     - 0.0
     - 69.7
     - 0.74
     - 990
     - 760
     - 23
   * - CF to CS
     - 911
     - 84.5
     - 22.0
     - 0.0
     - 75.1
     - 0.74
     - 980
     - 690
     - 51
   * - CS to AL
     - 911
     - 123.6
     - 40.9
     - 0.0
     - 26.2
     - 0.74
     - 970
     - 720
     - 118
   * - CS sideband to AL
     - 911
     - 123.6
     - 36.5
     - 0.0
     - 21.4
     - 0.74
     - 980
     - 780
     - 126
   * - AD to the banks
     - 791
     - 94.3
     - 0.0
     - 71.9
     - 64.8
     - 0.74
     - 750
     - 590
     - 188
   * - writeback register to the banks
     - 791
     - 89.2
     - 0.0
     - 137.2
     - 156.7
     - 0.74
     - 550
     - 450
     - 184
   * - OUT to the AD read enables
     - 911
     - 125.1
     - 23.1
     - 439.3
     - 0.0
     - 0.74
     - 430
     - 390
     - 206
   * - window tags to the issue decision
     - 911
     - 73.0
     - 17.7
     - 445.8
     - 138.9
     - 0.74
     - 310
     - 260
     - 94
   * - window sessions to the issue
     - 911
     - 88.3
     - 15.9
     - 520.5
     - 59.8
     - 0.74
     - 300
     - 280
     - 90
   * - item session to the compare and the read row
     - 911
     - 59.0
     - 22.9
     - 495.2
     - 60.9
     - 0.74
     - 360
     - none
     - 212
   * - banks 0 and 1 to CF
     - 741
     - 0.0
     - 32.3
     - 131.6
     - 11.3
     - 0.59
     - 950
     - 1,130
     - 158
   * - banks 2 and 3 to CF
     - 741
     - 0.0
     - 24.3
     - 122.9
     - 0.0
     - 0.59
     - 1,000
     - 1,170
     - 154
   * - window to writeback register A
     - 911
     - 87.2
     - 32.8
     - 158.8
     - 67.1
     - 0.59
     - 950
     - 1,170
     - 54
   * - writeback register A to banks 0 and 1
     - 791
     - 117.7
     - 0.0
     - 0.0
     - 63.5
     - 0.59
     - 1,030
     - 1,180
     - 134
   * - window to writeback register B
     - 911
     - 113.6
     - 22.6
     - 125.0
     - 7.9
     - 0.59
     - 1,080
     - 1,320
     - 68
   * - writeback register B to banks 2 and 3
     - 791
     - 109.3
     - 0.0
     - 0.0
     - 62.5
     - 0.59
     - 1,040
     - 1,220
     - 140
   * - window to the parse-state writeback registers
     - 911
     - 83.5
     - 34.3
     - 238.3
     - 29.5
     - 0.74
     - 700
     - 590
     - 133
   * - writeback registers to the parse-state column
     - 791
     - 99.1
     - 0.0
     - 162.4
     - 0.0
     - 0.74
     - 710
     - 500
     - 228
   * - window state to the writeback registers
     - 911
     - 88.3
     - 37.5
     - 481.5
     - 61.4
     - 0.74
     - 320
     - 120
     - 164
   * - parse-state column to CF
     - 741
     - 0.0
     - 28.8
     - 83.1
     - 31.2
     - 0.74
     - 800
     - 590
     - 183
   * - bank select to CF
     - 911
     - 115.2
     - 26.4
     - 243.5
     - 262.6
     - 0.74
     - 350
     - 250
     - 168
   * - CF session to the select
     - 911
     - 116.3
     - 13.4
     - 247.3
     - 20.4
     - 0.74
     - 690
     - 520
     - 83
   * - CF to AL
     - 911
     - 88.8
     - 34.1
     - 102.6
     - 128.0
     - 0.74
     - 750
     - 580
     - 69
   * - window select to AL
     - 911
     - 73.4
     - 23.4
     - 109.4
     - 423.6
     - 0.74
     - 370
     - 240
     - 143
   * - window write select
     - 911
     - 63.0
     - 13.3
     - 165.1
     - 372.9
     - 0.74
     - 400
     - 300
     - 142
   * - placed mask to the window
     - 911
     - 138.7
     - 23.7
     - 191.3
     - 132.4
     - 0.74
     - 570
     - 450
     - 141
   * - AL to VA
     - 911
     - 54.8
     - 27.0
     - 218.5
     - 206.3
     - 0.74
     - 540
     - 470
     - 188
   * - VA to the window and AL
     - 741
     - 0.0
     - 15.0
     - 443.2
     - 0.0
     - 0.74
     - 380
     - 310
     - 166
   * - AL to the table
     - 791
     - 65.4
     - 0.0
     - 420.0
     - 72.8
     - 0.74
     - 310
     - 230
     - 190
   * - table to VA
     - 741
     - 0.0
     - 27.7
     - 0.0
     - 2.6
     - 0.74
     - 950
     - 710
     - 155
   * - VA to PK
     - 741
     - 0.0
     - 32.1
     - 267.3
     - 90.2
     - 0.74
     - 470
     - 420
     - 137
   * - PK to ST
     - 911
     - 114.4
     - 27.6
     - 505.1
     - 0.0
     - 0.74
     - 350
     - 220
     - 137
   * - ST to OUT
     - 911
     - 72.4
     - 21.8
     - 91.4
     - 165.9
     - 0.74
     - 750
     - 620
     - 114
   * - OUT to pins
     - 441
     - 136.2
     - 0.0
     - 0.0
     - 71.4
     - 0.74
     - 310
     - 200
     - 34
   * - pins to bridge
     - 5,970
     - 0.0
     - 26.1
     - 318.5
     - 89.5
     - 0.74
     - 7,470
     - 5,500
     - 16
   * - bridge to core
     - 941
     - 83.0
     - 24.5
     - 0.0
     - 18.7
     - 0.74
     - 1,090
     - 810
     - 23
   * - core to the operation register
     - 911
     - 82.3
     - 37.5
     - 0.0
     - 268.2
     - 0.74
     - 700
     - 680
     - 345
   * - operation register to AD
     - 911
     - 53.2
     - 25.5
     - 167.8
     - 414.6
     - 0.74
     - 330
     - 240
     - 149
   * - VA to core
     - 741
     - 0.0
     - 29.1
     - 107.8
     - 0.0
     - 0.74
     - 810
     - 590
     - 237
   * - core to bridge
     - 941
     - 83.1
     - 29.8
     - 75.3
     - 17.5
     - 0.74
     - 990
     - 680
     - 4
   * - bridge to pins
     - 5,970
     - 70.7
     - 0.0
     - 0.0
     - 42.3
     - 0.74
     - 7,900
     - 5,770
     - 39


Every limit moved.
The 47 hops that are charged at the M4 figure rose with its fall from 1.01 to 0.74 ps/um, by between 10 um (IN to the sideband store, 420 to 430 um) and 2,130 um (the APB bridge to its pins).
Among them the writeback choice's select rose from 120 to 320 um, also because route 67's worst path of the select carries 61.4 ps of buffering where route 56's carried 265.2 (section Writeback choice select).
The six carry reads and writebacks, which are charged at the M6 figure, fell with its rise from 0.49 to 0.59 ps/um, to 950 to 1,080 um from 1,130 to 1,320 um.
Route 67's longest bit stays within the new limit on every hop, and so does route 56's.

The limits are written into ``scripts/bus_plan.toml`` as ``length_max``.
``make bus_timing`` prints such a table from the delay per um that it measures on the layout, and marks every limit that the plan does not match, and on route 67 it marks none (``limits.rpt``).
It also lists each hop's worst path cell by cell, with the arrival at every pin (``paths.rpt``).
A limit over the core's half-perimeter (570 um) cannot bind, which is now the case for every carry read and writeback.
The limit assumes that every bit of a hop carries the logic of its worst path, so it is conservative for a hop whose bits differ in depth.

Stations needed
~~~~~~~~~~~~~~~

The distance that each long bus must travel at its planned places, against the limit of its hops, gives the stations that its length needs.
The address pins of the carry macros lie at the spine end of their channel edge, so the address runs west to east along the spine band.

.. list-table::
   :header-rows: 1
   :widths: 24 30 10 10 26

   * - bus
     - distance at the planned places (um)
     - limit (um)
     - stations needed
     - RTL
   * - payload, HD to AL
     - up to about 290 (190 west to east)
     - 630 (HD to AD)
     - none
     - AD, CF and CS, which the context read needs anyway
   * - carry read and writeback
     - channel pins to the centre, up to about 140 and the height of a macro
     - 950 to 1,080
     - none
     - the writeback registers
   * - message, VA to the east pins
     - about 190, and about 200 from PK to OUT without ST
     - 350 (PK to ST)
     - one
     - PK, ST and OUT, so ST leaves PK to ST and ST to OUT inside their limits
   * - address, AD and the writeback registers to the banks
     - about 140 from the channel's spine end to the far parse-state pins of the pair (191 and 258 on route 43)
     - 750 and 550
     - none
     - AD's read registers and the writeback registers
   * - address, OUT to the AD read enables
     - about 270 west to east from the east edge to AD in channel A
     - 430
     - none if the egress controls are placed towards the middle of the height
     - none
   * - bank select to CF
     - up to about 140 from a pair's select register to ``fetched`` and the height of the centre
     - 350
     - none
     - the per-pair select registers
   * - APB, the core to AD
     - up to about 350 from the core under the APB pins to HD's operation register west of bank 0, and about 150 on to AD in channel A (345 and 147 on route 56)
     - 700 and 330
     - one
     - HD's operation register

The address stage gives the read address the station that the previous plan found missing, and the writeback registers and the per-pair bank select take the logic off their hops.
AD to the banks therefore has 750 um and the writeback registers to the banks 550 um, where HD to the banks had 150 um and the window to the banks 180 um before the address stage, and the bank select has 350 um where it had 160 um.
HD's operation register takes the core's operation, so the core's hop carries wire alone, and the register's hop to AD carries HD's issue decision.
At route 67's delay per um the message from PK to OUT would fit PK to ST's limit without ST, by about 150 um.
ST stays, because the RTL is frozen and that margin rests on the M4 figure of four chains.

Writeback choice select
~~~~~~~~~~~~~~~~~~~~~~~

The writeback choice picks one of the five window entries for each bank pair in the cycle in which the writeback is chosen, from the entries' sessions, tags and dirty bits, AL's slot and HD's read claim (the Winterthur-OED specification, section Writeback).
Its select is formed beside the window's tags at the middle of the centre's height.
It drives the multiplexer of every bit of both writeback registers and the enables of their clock gates, and the carry bits stand at the rows of their macros from the south edge of the core to the north edge.
The select is therefore a fan-out that spans the centre's height, and it has no register of its own.
In route 56's netlist it leaves the choice as one line for each entry and a write valid for each pair, some of them split into two buffer trees, and 11 of the trees span more than 100 um (up to 271 um by the half-perimeter of the survey).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - plan
   * - width
     - 111 registers at its sources, counted as a select is counted: the entries' sessions (50), their tags (50), the dirty bits (5) and AL's slot, valid and operation (6). It reaches 1,268 pins, the 1,172 bits of the two writeback registers (data, row and bank of each pair and the two write valids) and 96 clock-gate enables.
   * - stations
     - none
   * - layers
     - M2 to M7, as every net of the centre that reaches into no column (section Routing), with its north-south run on M3, M5 and M7. It crosses no column.
   * - length
     - 320 um

HD's read claim reaches the choice from HD's issue logic in channel A and is not a source of the item.

The limit comes from the select's worst path on route 67 by the method above (``hops.rpt``, and ``paths.rpt`` cell by cell), from ``context_path.window.entry[2].session[3]`` to ``context_path.writeback.bus[1].data[534]``, 128 um apart, with 102.6 ps of slack.

.. list-table:: Worst path of the select, route 67 at SS
   :header-rows: 1
   :widths: 30 20 50

   * - part
     - ps
     - cells
   * - launch
     - 88.3
     - the entry's session register
   * - logic
     - 481.5
     - about 369 in the choice, from an XOR2 of the session compare to an AOI21, and 117 in the AO332 and AO221 of the bit's multiplexer
   * - repeaters and wire
     - 156.1
     - 124.0 in the select's tree (a BUFx6f, four inverters and a BUFx10) and 32.1 of wire
   * - buffering
     - 61.4
     - repeaters and wire less 0.74 ps/um times the 128 um
   * - setup
     - 37.5
     - the writeback register

The limit is (911 - 88.3 - 37.5 - 481.5 - 61.4) / 0.74 = 327 um, or 320 um rounded down.
The same path gives 270 um at route 56's delay per um.

Route 56's worst path of the select ran 18 um, from ``context_path.window.tag_session[17]`` to ``context_path.writeback.bus[0].data[202]``, with 69.4 ps of launch, 424.9 ps of logic, three hold buffers before the register (67 ps) among 265.2 ps of buffering, and 100.8 ps of slack.
It gave the previous plan's 120 um at route 56's delay per um.
The limit therefore depends on the hold buffers that the flow puts on the select's paths, and route 67's path has none.

The select must reach from the window's registers at mid-height to the bits at both ends of the rows, which lie 191 um apart on route 56, and across the window from pair A's register column to pair B's, about 45 um.
With all 111 sources at one point at mid-height, halfway between the two register columns, the farthest carry bits would lie about 95 um north or south and 23 um east or west, about 120 um.
Route 67's longest bit is 164 um, as was route 56's, which ran from ``context_path.window.tag_session[30]`` at the south end of the tags to ``context_path.writeback.bus[1].data[23]`` at the north end of pair B's rows, so route 67 meets the limit with 156 um to spare.
The select therefore needs no station under the present plan.

Under the previous limit of 120 um no placement could meet it, and a station was estimated from route 56's worst path at route 56's delay per um.

.. list-table:: Changes against the previous limit of 120 um, estimated from the select's worst path on route 56
   :header-rows: 1
   :widths: 24 52 24

   * - change
     - effect
     - meets 120 um
   * - placement alone
     - at best about 120 um against 120 um, as above
     - no
   * - a station, the select registered for each pair (one line for each entry and the write valid, 12 bits at ``WINDOW_DEPTH`` 5)
     - The choice to the register keeps the choice's logic and repeaters, about (911 - 69 - 22 - 336 - 55) / 1.01 = 420 um. The register to the writeback registers keeps the tree, the multiplexer and the hold buffers, about (911 - 69 - 22 - 89 - 265) / 1.01 = 460 um. Both are over the 164 um of route 56.
     - yes
   * - a copy of the station's register at the north and the south rows of each bank pair
     - Each copy drives about 300 pins at its rows, so each tree is shorter, but the single register already meets the limit.
     - yes, with the station

A station makes the SRAMs take a write two cycles after its choice rather than one, while AD reads one cycle after HD's claim.
The choice would then have to keep off the bank of the next cycle's claim, and an entry counts as written a cycle before its data is taken, so the writeback rule of the specification (section Writeback) would have to be worked out again, a change of the architecture that needs the design review and the pipeline model again.


Placed mask to the window
~~~~~~~~~~~~~~~~~~~~~~~~~

The aligner appends a beat to the session's carry ring byte by byte, and ``al_placed_mask`` picks for each of the 64 ring bytes either the placed payload or the carried ring.
AL's result is written into the window entry that the window write select names and returns to AL's own state, so each mask register reaches eight bits of each of the five entries, and the entries spread over the centre's height.
On route 67 eight of the mask's nets span more than 100 um (up to 119 um by the half-perimeter of the survey).
The mask runs from AL's registers to the window like the window write select and crosses no column, so the plan holds it as a hop of the context select bus beside that select.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - plan
   * - width
     - 64 registers at its sources, counted as a select is counted. It reaches bits 0 to 511 of every window entry.
   * - stations
     - none
   * - layers
     - M2 to M7, as the writeback choice, since it reaches into no column
   * - length
     - 570 um

The limit comes from the hop's worst path on route 67 by the method above, from ``context_path.aligner.al_placed_mask[36]`` to ``context_path.window.entry[0].value[288]``, 123 um apart, with 300.1 ps of slack (``runs/route_67_bus_plan/bus_timing/``, ``hops.rpt`` and ``paths.rpt``).

.. list-table:: Worst path of the placed mask, route 67 at SS
   :header-rows: 1
   :widths: 30 20 50

   * - part
     - ps
     - cells
   * - launch
     - 138.7
     - the mask register
   * - logic
     - 191.3
     - a NOR2 (78.6), an OAI22 (72.1) and an AO32 (40.7), the ring append and the entry's input multiplexer
   * - repeaters and wire
     - 223.7
     - two inverters of the mask's fan-out (100.6 and 99.1) and 24.0 of wire
   * - buffering
     - 132.4
     - repeaters and wire less 0.74 ps/um times the 123 um
   * - setup
     - 23.7
     - the window entry

The limit is (911 - 138.7 - 23.7 - 191.3 - 132.4) / 0.74 = 574 um, or 570 um rounded down.
The previous plan gave the hop 450 um on the same path at route 56's delay per um.
Route 67's longest bit is 141 um, from a mask register to the farthest bit that it reaches.


Tracks
------

The capacity of a column or channel is counted in tracks that run free across the whole of it.
A track of a west-east layer is free when no supply shape on that layer, with the spacing that its width needs, comes near it anywhere between the region's west and east edges, and, over the macros, when the macro has no obstruction on the layer.
The carry macros obstruct M1 to M4, so over them only M6 is counted.
The global router uses 85% of the free tracks on M2 and M4 and all of them on M6, by the layer adjustments that the flow sets before global routing (0.15 on every layer and 0.0 on M6), and that share is the usable capacity.
M2 is kept for the pins of the cells in the spine and is not counted for buses.

.. list-table:: West-east tracks, route 11 final DEF
   :header-rows: 1
   :widths: 24 12 12 12 12 28

   * - region
     - layer
     - tracks
     - free
     - usable
     - blocked by
   * - each column, over the macros
     - M6
     - 2,625
     - 2,215
     - 2,215
     - the M6 pads of the stacks that join M5 to M7 under the M7 straps
   * - each column, spine
     - M4
     - 663
     - 451
     - 383
     - the M4 pads of the stacks from the M2 rails to the M5 straps
   * - each column, spine
     - M6
     - 497
     - 417
     - 417
     - the M5 to M7 stacks
   * - each column, spine
     - M2
     - 825
     - 714
     - pin access
     - the M2 rails
   * - each channel
     - M4 and M6
     - 4,163 and 3,122
     - 2,749 and 2,632
     - 2,336 and 2,632
     - the rail stacks and the M6 straps

A column thus has 3,015 usable tracks for buses, 2,215 over its macros and 800 in its spine, and a channel 4,968.
The count is stricter than the router's, which judges each gcell edge on its own, while a track blocked anywhere across the column is not counted here.

.. list-table:: Planned wires against usable tracks
   :header-rows: 1
   :widths: 14 14 14 14 12 14 18

   * - region
     - over the macros only
     - spine only
     - either
     - total
     - usable
     - nets across on route 43
   * - bank 0
     - 0
     - 14
     - 414
     - 428
     - 3,015
     - 511
   * - bank 1
     - 1,024
     - 26
     - 459
     - 1,509
     - 3,015
     - 1,968
   * - bank 2
     - 1,024
     - 22
     - 688
     - 1,734
     - 3,015
     - 1,656
   * - bank 3
     - 0
     - 2
     - 688
     - 690
     - 3,015
     - 577
   * - channel A
     - 
     - 110
     - 
     - 110
     - 4,968
     - 12
   * - channel B
     - 
     - 98
     - 
     - 98
     - 4,968
     - 2

The nets across are those of the check on route 43 (``bus_plan_final.rpt``), whose plan did not yet have the bridge to core crossing of bank 1, so it counted 1,464 planned wires there.
The carry read and writeback of a pair take 1,024 of the 2,215 tracks over the column next to the centre.
At bank 2 the message, the address and the fan-out allowances need 710 tracks if all of them stay in the spine, 89% of its 800, and the message may take M6 over the macros where the spine is full.
The 25% derate of the previous plan and its count of M6 alone over the column gave 2,007 tracks at bank 2, and the router's own rule with M4 in the spine gives 3,015.

Pin access in the spines
~~~~~~~~~~~~~~~~~~~~~~~~

The flow will hold the buses off M2 in the spines by global-route region adjustments and must leave M2 for the pins of the repeaters placed there.
On route 11 a repeater in a spine has M2 wire within 1 um of its cell of 0.56 to 1.12 um in the upper quartile of each spine (``pin_access.rpt``).
With repeaters every 83 um (the median spacing of route 11's M4 chains) and 1.12 um of M2 each, a crossing bit needs 1.12 / 83 of an M2 track across the spine.
At bank 2, 710 bits cross the spine at most, which needs 1.3% of its 714 free M2 tracks.
The flow therefore keeps 3% of M2 over each spine for pin access, about twice that need (a region adjustment of 0.97 on M2), and the check fails a spine whose M2 wire exceeds 3% of the length of its free M2 tracks.
M3 runs north to south, and the crossings use it only in their via stacks, so it needs no adjustment.


Shares
------

Within the x span of a crossing, the check measures the bus's west-east wire and its share in the allowed areas (route share) and in those areas on their allowed layers (layer share).
A bit that crosses a column has 33.25 um of west-east wire in the span.

A crossing allowed only over the macros has no cells in its span, and the only other wire is the stub of a macro's own M4 pin.
On route 11 the writeback of pair B shows 100% on M6 over bank 2, so the stubs are under 0.5%.
Both shares must be at least 99%, which leaves five bits of 512 for detours.

A crossing allowed in the spine has repeaters in its span, and each takes M2 for its pins.
By the figures above that is 1.12 / 83, or 1.3% of a bit's wire in the span.
Its layer share must be at least 97%, the same 1% for detours and the pin access, rounded down.
Its route share must be at least 99%, because the areas cover the whole height of the core and only the strips between the core and the die edge lie outside them.

The detour of a bus with crossings, its routed wire against the half-perimeter of its nets, must stay within 1.5.


Checks
------

Each hop's receiving pins are found by their instance and pin names, and each one is traced back through combinational cells to the registers, macros or ports that drive it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - rule
   * - width
     - the distinct bits at the receiving pins (or the control sources) are exactly the planned width
   * - stations
     - every bit reaches the hop's sources with no register between
   * - length
     - the longest bit is within ``length_max``
   * - route and layer shares
     - each crossing's wire in the span of its region is in its allowed areas and on their layers by the shares above
   * - hop layers
     - all the routed wire of a hop that the plan gives layers of its own lies on them
   * - detour
     - the routed wire of the bus is at most 1.5 times the half-perimeter of its nets
   * - usable tracks
     - the region has free tracks, and supply shapes are found over it
   * - planned wires
     - the wires planned only over the macros, only in the spine, and in all, fit the usable tracks of their areas
   * - nets across, by bus
     - no bus has more nets across a region than its planned wires, and a bus with no crossing planned there has fewer than 8
   * - nets of no bus
     - no group of 8 or more nets across a region between one pair of units lies outside the buses
   * - nets across
     - the nets across a region fit its usable tracks
   * - routed tracks
     - M2 in each spine stays within the 3% kept for pin access
   * - survey
     - no group of 8 or more nets over 100 um between one pair of units lies outside the planned buses, and every such net is named at both ends

A net is across a region when it has pins both west and east of it, and a macro pin within 1 um of the region counts as inside it, since the pins lie just inside the banks' edges.
A net belongs to a bus when it lies on a path from the hop's sources to its receivers, and to a fan-out bus when every register or port behind it (or, for the scan links, every one it reaches) matches the bus's pattern.

The survey follows the net of every driver that is not a buffer or inverter through its repeaters to the far pins, and it takes each chain that spans 100 um or more, holds no net of a hop and reaches more than scan and clock pins.
Synthesis keeps the hierarchy only in the names of registers, clock gates and macros and names its logic flat, as repair and the tree builder name their repeaters, resized gates and cloned clock gates.
An end without a hierarchical name is therefore followed through logic to the registers, macros and ports behind the driver and beyond the loads, and a cloned clock gate to the registers that it clocks.
A unit is a top-level instance, or an instance inside the context path (such as ``context_path.window``), which holds no cells of its own, and every port is a unit.
A net is counted between the unit that holds most of the pins behind its driver and the unit that holds most of its loads.
The report gives each failing group's register patterns with the number of its nets that reach each, and a pattern reached through a cloned clock gate ends in ``/CLK``.
A net whose driver or loads lead to no register, macro or port cannot be named, and it fails the survey whatever the size of its group.

On a placed DEF the shares, hop layers, detour and routed tracks print NOT JUDGED, and with ``--routed`` the check fails on a DEF without wires.
The bad-input case (``make bus_plan_case``) breaks one bus in every one of these ways, once routed and once without its wires, and passes only when the check reports exactly the expected failures.
A third run of the case raises the survey's group size to 8, so that the long net from a tie cell, which cannot be named, fails the survey alone.


Routing
-------

The bus nets keep to their planned layers by per-net layer ranges, set before global routing, and by routing obstructions over the strips outside the core.
The detailed router stays within the layers of the global route's guides, so the layers must be decided by the global route.

The router offers these controls, as read in the help of its commands.
The flow's own documentation covers the variables of the routing stages (``PRE_GLOBAL_ROUTE_TCL``, ``FASTROUTE_TCL``, ``ROUTING_LAYER_ADJUSTMENT``, ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``), and no guide to the global or detailed router itself was found in the installed flow.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - control
     - what it does
   * - ``set_routing_layers -signal`` and ``-clock``
     - one layer range for every signal net and one for the clock nets
   * - ``set_global_routing_layer_adjustment``
     - cuts the capacity of a layer everywhere, for every net
   * - ``set_global_routing_region_adjustment``
     - cuts the capacity of one layer in a box, for every net
   * - ``detailed_route -bottom_routing_layer`` and ``-top_routing_layer``
     - one layer range for the whole detailed route
   * - ``create_ndr`` and ``assign_ndr``
     - width, spacing and vias of single nets, with no layers
   * - ``write_guides``, ``read_guides`` and the guides of the database
     - the global route's guides can be rewritten net by net between the two routers, and the global route does not see the change
   * - routing obstructions in the database
     - a box on one layer that no net may enter, in both routers
   * - the router's per-net layer range
     - a layer range for each named net, which both routers and repair keep to as far as they can, and whose new buffers take it over; ways into pins may leave it

Only the last sets layers net by net before global routing, so the global route counts the capacity of the layers that each bus may use.
It is the router's own command and is applied by a hook kept with the tools.
With a router that lacks it the buses route on every signal layer, and rewriting the guides after global routing would be the fallback.

The hook finds the nets from the netlist, so a new placement or netlist needs no list.
A net counts when its pins reach more than 2 um into a carry column from one of its edges, and only these nets get a range.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - nets
     - layers
     - reason
   * - carry reads, from a carry macro's ``rd_out`` through logic to the next registers, and writebacks, from the writeback registers through logic to ``wd_in`` and from the window entries and sticky slots to the writeback registers' carry bits
     - M5 to M7
     - M6 is then the only west-east layer, which is the only one over the macros
   * - addresses and enables of every bank, from ``addr_in``, ``ce_in`` and ``we_in`` back through logic to the registers, and the egress controls of AD's read enables
     - M3 to M5
     - M4 is then the only west-east layer, and the macros obstruct it, so the wires stay in the spine
   * - every other signal net
     - M3 to M7
     - M2 stays with the pins of the cells in the spine, and M4 and M6 carry the crossing
   * - clock nets
     - M4 to M7
     - the flow's clock range, unchanged

A net on both a carry and an address path takes the address range.
The 3% of M2 kept in each spine for pin access (section Pin access in the spines) stays as a region adjustment.

The strips between the core's edge and the die's edge over each column are closed by obstructions on M2, M3, M4 and M6.
A region adjustment of 1.0 there left the gcell row at the die's edge and the row across the core's edge open, without a message (route 42).
The obstructions stop 0.3 um short of a column's edges, because a macro's end pins lie too close to the core's edge for an obstruction's spacing there (route 42a, nine violations).
No pin of the block lies on the north or south edge over a column, and the abstract obstructs the whole die on M1 to M7 in any case.

Nothing holds a carry net out of the spine's M6, and a carry net whose cells lie at the spine's height crosses there.
Taking M6 out of the spines for every net moved the carry nets over the macros but pushed other nets onto M2 in bank 2's spine (route 42), so it is not used.


Route 11, the starting point
----------------------------

Route 11 was placed before the bus plan, and the check of that time fails it on 36 items (``bus_plan_final.rpt``).
The placer put VA's and PK's registers in channel B, ST at the east edge, and 155 of the 576 ``fetched`` bits in channel B.

.. list-table:: Nets across bank 2 on route 11, 2,108 in all
   :header-rows: 1
   :widths: 40 14 14 32

   * - bus and hop
     - nets
     - planned
     - cause
   * - context to VA
     - 618
     - 0
     - VA in channel B
   * - carry writeback, pair B
     - 516
     - 512
     - four bits split before the column
   * - carry read, pair B
     - 357
     - 512
     - the rest reach ``fetched`` bits in channel B
   * - carry read, pair A
     - 272
     - 0
     - ``fetched`` bits in channel B
   * - CF to AL
     - 157
     - 0
     - the same ``fetched`` bits back to AL
   * - VA to PK
     - 103
     - 0
     - part of VA in the centre
   * - PK to ST
     - 22
     - 592
     - PK in channel B, so the message crosses bank 3 instead (539 nets)
   * - fan-out buses
     - 33
     - 96
     - scan enable 15, clock 10, scan links 7, reset 1
   * - bank select to CF
     - 12
     - 0
     - the select tree reaches channel B
   * - sticky feedback, address, type table, ST to OUT
     - 15
     - 22
     - 7, 6, 1 and 1
   * - no bus
     - 3
     - 
     - three nets in groups of one

The previous plan counted 1,784 wires over bank 2 (both pair B buses and the context to VA), and the buses that it lacked there are the ``fetched`` bits and VA's output in channel B, and the fan-out nets.
All 2,108 fit the 3,015 usable tracks, and the router used 1,486 M6 tracks over the macros and 726 in the spine at the column's middle (M2 152, M4 349, M6 225).

.. list-table:: Route 11 against the plan of that time
   :header-rows: 1
   :widths: 30 70

   * - check
     - failures
   * - length
     - pins to IN 176 um (80), HD to the banks 226 (150), window to the banks 261 (180), bank select to CF 230 (160)
   * - shares
     - carry read of pair A 69.2% over bank 1 and of pair B 83.0% over bank 2 (99%), writeback of pair A 98.2% (99%), payload 92.1% and 93.2% on its layers (97%), PK to ST 77.2% and ST to OUT 93.9% (97%), core to CF 86.0% (97%), address over banks 1 to 3 61% to 96% (99%)
   * - nets across, by bus
     - 18 items, among them context to VA 618 over bank 2, PK to ST 539 over bank 3, carry read of pair A 272 and CF to AL 157 over bank 2, and the ingress buffer, CF to CS and the APB bridge across banks 0 and 1
   * - routed tracks
     - M2 in the spines of banks 0 to 3 at 3.4%, 5.9%, 21.4% and 14.3% (3%)

The carry reads do not lose their shares to the spine, as the previous plan read it, but to the strips between the core edge and the die edge.
Of the read of pair A over bank 1, 31% runs there on M2, M4 and M6, and of pair B over bank 2, 17%.
The context to VA has 81% of its wire over bank 2 in the spine, 41% on M4, 21% on M6 and 19% on M2.
Every width, station and detour check passes, and so does the survey.
That plan held CF to CS to 590 um, where route 11 had 109 um, and the APB bridge to its core to 660 um, where it had 146 um.


Route 32, the layout of release 1.0
-----------------------------------

For route 32 the flow placed VA, PK and ST by placement regions during global placement (``flow/station_regions.tcl``), and kept 3% of M2 in each spine and no capacity in the strips outside the core over the columns (``flow/fastroute.tcl``).
Route 32 (commit ``aa71b41``, final DEF sha256 ``f876df98c13f5d8d``) passes 91 of the check's 133 items (``runs/route_32_closing/bus_plan_final.rpt``).
Routes 20 to 31 and the attempts that were rejected are recorded in the run record of route 20.

.. list-table:: Nets across bank 2, route 11 against route 32
   :header-rows: 1
   :widths: 40 15 15 15

   * - bus and hop
     - planned
     - route 11
     - route 32
   * - context to VA
     - 0
     - 618
     - 26
   * - PK to ST
     - 592
     - 22
     - 791
   * - carry read, pair B
     - 512
     - 357
     - 389
   * - carry writeback, pair B
     - 512
     - 516
     - 487
   * - carry read, pair A
     - 0
     - 272
     - 376
   * - carry writeback, pair A
     - 0
     - not counted
     - 142
   * - CF to AL
     - 0
     - 157
     - 96

.. list-table:: Route 32 against the plan of that time
   :header-rows: 1
   :widths: 30 70

   * - check
     - failures
   * - length
     - pins to IN 187 um (80), HD to the banks 230 (150), window to the banks 201 (180), bank select to CF 207 (160), OUT to the read enables 223, and the type table and APB hops
   * - shares
     - carry read of pair A 86% over bank 1 and of pair B 91% over bank 2 (99%), writeback 92% and 86% (99%), payload 94% and 95% on its layers (97%), PK to ST 91% and ST to OUT 95% (97%), the address over banks 0 to 3
   * - nets across, by bus
     - 20 items, among them the carry read and writeback of pair A, CF to AL and the window selects over bank 2, and the ingress buffer, CF to CS and the APB bridge across banks 0 and 1
   * - routed tracks
     - M2 in the spines of banks 1 to 3 at 6.8%, 19.5% and 4.8% (3%)

PK to ST carries 791 nets over bank 2 against 592 planned; the 199 beyond the plan were not traced to their cells.
The CF register and some window entries still reach channel B, which a region could hold only by emptying the centre (route 22).
The detailed router takes buses across the spine on M2 where the global route had them on M6, and a routing obstruction on M2 there broke the pins of the repeaters in the spine (route 27).
The strips were the main loss of the carry crossings in route 11 and are closed to buses in route 32, which moved the shares of the carry reads from 69% and 83% to 86% and 91%.


Route 42, layers by net
-----------------------

Route 42 keeps route 41's placement and clock tree and routes with the layer ranges and obstructions of section Routing (final DEF sha256 ``56696feb60e4732d``).
It passes 108 of the check's 136 items against route 41's 96 of 137 (``runs/route_42_bus_layers/bus_plan_final.rpt``), routes with no violation, and times at +27.9 ps of setup slack at SS on the extracted design in the flow's report.
Its runs are recorded in the run record of route 42.

.. list-table:: Shares and M2 in the spines, route 41 against route 42
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - route 41
     - route 42
   * - carry read, pair A and pair B
     - 86.7% and 91.3%
     - 100% and 100%
   * - carry writeback, pair A and pair B
     - 96.2% and 83.4%
     - 97.1% and 86.7%
   * - payload across banks 0 and 1, on its layers
     - 92.1% and 96.4%
     - 100% and 100%
   * - message across banks 2 and 3, on its layers
     - 89.2% and 95.9%
     - 100% and 100%
   * - core to CF across bank 1, on its layers
     - 62.8%
     - 100%
   * - address across banks 0 to 3, in the spine
     - 98.3%, 73.1%, 88.3%, 98.5%
     - 98.1%, 100%, 100%, 98.4%
   * - M2 in the spines of banks 0 to 3
     - 3.2%, 5.2%, 20.0%, 3.7%
     - 0.1%, 0.1%, 0.1%, 0.0%

The writeback of pair B still loses 13% over bank 2 to the spine, mostly to window entries that the placer put in channel B at the spine's height, and the writeback of pair A 3% to repeaters in bank 1's spine.
The addresses across banks 0 and 3 miss their route share by under 1 um of wire each.

Placement 43, the floorplan revision
------------------------------------

Placement 43 was made on route 41's netlist, before the RTL of AD. Its centre is 103.5 um wide (the Winterthur-OED specification, section Centre width), so pair B stands 23 um further east, and regions hold CF, the window and AL between the parse-state column and VA, the ingress store west of bank 0, the IN registers west of the ingress macros, the CF and CS payload in channel A and the APB bridge under its pins.
The type table stands at the north-east corner of AL's region, and the region of VA and PK begins beside it, so neither is placed against bank 2.
The runs are recorded in the run record of placement 43.

Corrected items
~~~~~~~~~~~~~~~

The APB core inserts its operations at HD's select, which also chooses between IN and the prefetch, and the plan places that select west of bank 0 so that HD to CF crosses bank 0 as 256 wires.
The core's 46 wires to CF therefore cross bank 0 as well as bank 1, and the plan now has a crossing of bank 0 for core to CF with the same 46 wires.
The earlier plan counted the crossing of bank 1 alone, as if the operation entered at CF.
With the core at the south of the centre, the distance to HD's select west of bank 0 was about 230 um against the limit of 210 um of that time.
The hop is now core to AD, the core is left free beside HD (section Stations), and the bridge to core hop crosses bank 1 instead.

Length limits at the new places
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits of AL to the table, VA to the window and AL, and AL to VA were those derived on route 43, 220, 270 and 370 um, and route 56's worst paths give 230, 310 and 470 um (section Length limits).
What the floorplan changes is the distance at the planned places, which is derived here from the regions and not taken from a run.

.. list-table::
   :header-rows: 1
   :widths: 24 46 10 20

   * - hop
     - distance at the planned places (um)
     - limit (um)
     - holds when
   * - AL to the table
     - AL's region is 59 um wide and reaches from 10 um above the south edge to the north edge, and the table's pins lie on its west face from 160 to 202 um up. The far corner of the region lies 60 um west and 148 um south of the lowest pin, about 208 um.
     - 220
     - always, with 12 um to spare
   * - VA to the window and AL
     - VA's region is 20 um wide and spans 110 um about the middle of the height, east of AL's region. From its west edge to the far corner of AL's region is 60 um west and 100 um north or south, about 160 um, and to its east edge 180 um.
     - 270
     - always
   * - AL to VA
     - the same regions, up to about 180 um
     - 370
     - always

The table no longer stands against bank 2, so the 23 um that the centre gained do not lengthen either hop, and VA takes the table's data across the 1.5 um gap.

Items still missed at placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On route 41's netlist and under the plan of that time, placement 43 (run 7) fails 21 items of the check against 22 for route 41's placement.
The carry and message crossings of bank 2 now match the plan, and pins to IN, the buffer address, the APB pins, CF to CS and the window write select no longer cross a column that the plan does not give them. The APB core, which is not held, crosses bank 1 from the bridge on 42 nets.
The items that remain are listed in the run record, among them the read and window addresses (HD to the banks 377 um, window to the banks 341 um), the bank select (242 um), AL to the table (194 um), the scan enable fan-out across banks 0 and 2, and 374 nets from ``al_nbytes`` to AL's placed bytes across bank 1.


Route 43, the new pipeline
--------------------------

Route 43 is the first routed layout of the RTL with AD, the writeback registers and the per-pair bank select, on the floorplan of placement 43 with the layer ranges of route 42 (the run record of routes 43 and 44).
Under the plan of its time it passes 104 of the check's 122 items (``runs/route_43_pipeline_revision/bus_plan_final.rpt``), among them the carry read of pair B, PK to ST with 590 nets across bank 2, ST to OUT across bank 3, the payload's crossings on their layers and M2 in every spine (at most 0.2%).
Three changes followed it, and no layout with them has been routed in detail: the limits were derived again on its worst paths, the bridge to core hop was given its crossing of bank 1, and the layer hook ranges the window's hop into the writeback registers and the egress controls of AD's read enables.

.. list-table:: Items that route 43 misses
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - route 43
     - plan
   * - bank select to CF, window write select, AL to the table, longest bit
     - 162, 206 and 184 um
     - 160, 160 and 180 um then, 270, 300 and 220 um on route 43's worst paths
   * - carry read of pair A over bank 1
     - 97.4%
     - 99%
   * - carry writeback of pair A and pair B over the macros
     - 83.4% and 90.0%
     - 99%
   * - address in the spines of banks 1, 2 and 3
     - 87.5%, 87.0% and 0.1%
     - 99%
   * - nets across bank 0, by bus
     - HD to AD 315, HD sideband to AD 20, core to AD 49, IN to sideband store 10
     - 256, 16, 46 and none
   * - nets across bank 1, by bus
     - bridge to core 45, scan links 19, sticky feedback 12
     - none then and 45 now, 16, none
   * - nets of no bus
     - 90 across bank 0 in 11 groups (the largest 41 from the window's sessions to ``apb_core.op_valid``), 530 across bank 1 in 37 groups (the largest 358 from ``al_nbytes`` to AL's placed bytes)
     - none in groups of 8 or more
   * - survey
     - 4 groups, the largest 112 nets from logic to logic up to 524 um
     - none

Read against the limits derived on route 43's worst paths, route 43's longest bits stay within every limit but that of core to AD (121 um against 100 um).
The check has not been run on route 43 under the present plan.


Route 56, the operation register
--------------------------------

Route 56 is the layout of release 1.3 (the run records of routes 50 and 51 to 58).
HD takes the APB operation from a register of its own, so the core stands with the bridge under the APB pins and its hop to that register carries wire alone, and each pair's writeback register stands at the centre's edge facing the pair, its carry bits at the rows of their macros.
Under release 1.3's plan it passes 120 of the check's 126 items (``runs/route_56_closing/bus_plan_final.rpt``): the core's hops are within their limits (the core to the operation register 345 um of 590, the register to AD within 240), both carry writebacks keep 99% or more of their wire over the macros, and IN to the sideband store, which route 47 missed on 41 nets, crosses bank 0 on 8.

.. list-table:: Items that route 56 misses
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - route 56
     - plan
   * - nets across bank 0: HD to AD, its sideband, IN to the sideband store
     - 279, 19 and 8
     - 256, 16 and none
   * - nets across bank 0: the core to the operation register
     - 51
     - 46
   * - nets of no bus across bank 3
     - 30 from the skid entries to the OUT registers
     - none in groups of 8 or more
   * - survey
     - 11 nets of the writeback choice's select, up to 271 um
     - none

HD's select lies in the loop of HD's issue decision, which sets the select's next state in the same cycle from the window's tags in the centre.
Held west of bank 0 with its registers (route 50) or by the data that it selects (route 53), it put two crossings of bank 0 into that loop and cost 60 to 70 ps of setup, so route 56 leaves the select to its group, and some of its last stages stand east of bank 0.
The writeback choice selects one of five window entries for each pair in the cycle in which the writeback is chosen, from the window's state and HD's read claim, and its select reaches the 576 bits of a register that spans the centre's height.
Release 1.3's plan left it out, and the plan now holds it as a fan-out of its own (section Writeback choice select).
A region for the egress east of bank 3 keeps the output port buffers, which the flow adds after the regions are made, out of the strip (routes 52, 57 and 58), so the skid entries are not held and some stand west of bank 3.


Route 56 against the present plan
---------------------------------

The present plan adds the writeback choice's select and the limits of route 56's delay per um and worst paths to release 1.3's plan.
Against it route 56 passes 124 of the check's 130 items (``runs/route_56_bus_plan/bus_plan_final.rpt``).
The four new items are the select's width, stations and length, its layers (all 57,441 um of its wire on M2 to M7) and its nets across bank 1 (3) and channel A (1), which stay under the 8 that a bus may have across a region without a planned crossing.
The survey passes, since the select's 11 long trees now belong to a bus, and no hop exceeds its new limit.

.. list-table:: Items that route 56 misses under the present plan
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - route 56
     - plan
   * - writeback choice select, longest bit
     - 164 um
     - 120 um
   * - nets across bank 0: HD to AD, its sideband, IN to the sideband store
     - 279, 19 and 8
     - 256, 16 and none
   * - nets across bank 0: the core to the operation register
     - 51
     - 46
   * - nets of no bus across bank 3
     - 30 from the skid entries to the OUT registers
     - none in groups of 8 or more

The five crossing misses are those of release 1.3's plan, with the causes given above.
The select's miss needs the station of section Writeback choice select.
The placed mask's hop came later, and the check has not been run on route 56 with it.
These figures are against the previous limits, from route 56's worst paths and delay per um.
Route 56's longest bit is within route 67's limit on every hop (section Length limits), and the check has not been run on route 56 with those limits.


Route 67 against the present plan
---------------------------------

Route 67 has route 56's floorplan and RTL, the clock tree of the run record of route 61 and the placement of the run record of route 64.
Its inputs are those of release 1.4, whose layout is route 68, the clean build of the same inputs (run record Release 1.4).
Against the present plan, whose limits come from route 67's own worst paths and delay per um, it passes all 134 of the check's items (``runs/route_67_bus_plan/bus_plan_final.rpt``).
Every width, station, length, share, layer and detour item passes, and so do every crossing of banks 0 to 3 and channels A and B, the nets of no bus and the survey.
The writeback choice's select spans 164 um against its limit of 320 um.
Under the previous plan, with route 56's limits, route 67 passed 133 of 134 and missed only the select's length, at 164 um against 120 um.
Before the placed mask's hop was added it passed 131 of 133, and the survey failed on 8 nets from ``al_placed_mask`` to the window entries, up to 119 um.
The hop's own items pass, its 64 bits within 570 um (longest 141 um) and all 13,426 um of its wire on M2 to M7.

.. list-table:: Route 67 under the previous plan and under the present plan
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - previous plan
     - present plan
   * - delay per um, M4 and M6
     - 1.01 and 0.49 (route 56)
     - 0.74 and 0.59 (route 67)
   * - check items passed
     - 133 of 134
     - 134 of 134
   * - writeback choice select, longest bit against the limit
     - 164 um against 120 um
     - 164 um against 320 um

.. list-table:: Crossings of bank 0 and bank 3, route 56 against route 67
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - plan
     - route 56
     - route 67
   * - HD to AD across bank 0
     - 256
     - 279
     - 256
   * - HD sideband to AD across bank 0
     - 16
     - 19
     - 13
   * - IN to the sideband store across bank 0
     - none (fewer than 8)
     - 8
     - 2
   * - core to the operation register across bank 0
     - 46
     - 51
     - 34
   * - nets of no bus across bank 3, largest group
     - fewer than 8
     - 30, from the skid entries to the OUT registers
     - 3

The crossings fell because of two moves that the placement makes after global placement.
Repeaters and lone gates of no group that stand across a carry column from their driver and every load are set back between them, which takes the operation's write data and the fan-out trees of the sideband store's write select out of channel A.
The skid entries and pointers that global placement leaves west of bank 3 are moved into the egress strip at the height of their loads (the run record of route 64).
The operation register to AD crosses bank 1 on 5 nets (7 on route 56), which is within the 8 that a hop may have across a column without a planned crossing.

The limits of route 67's worst paths at route 56's delay per um are kept as ``bus_timing/limits_route_56_rate.rpt``, and route 67's longest bit stays within every one of them.
By them 21 of the previous limits would fall, by up to 90 um (IN to the sideband store, 420 to 330 um), and the select's would be 270 um.
The present plan takes route 67's own delay per um as well, and with it no limit falls but those of the six carry reads and writebacks, which are charged at the M6 figure (section Length limits).



Route 68 against the present plan
---------------------------------

Route 68, the layout of release 1.4, has route 67's placed design, and its clock tree stage's repair and everything after it differ (run record of routes 61 to 68).
``make bus_plan`` within ``make signoff`` on the release commit passes 132 of its 134 items on it.
HD's sideband to AD crosses bank 0 on 18 nets against 16 (13 on route 67), and the operation register to AD crossed bank 1 on 10 nets where none was planned (5 to 11 nets on routes 63 to 66, 5 on route 67).
Those 10 nets carry the item's session and its controls from HD's select to the session compare and the read row in the centre, which the plan meant to count with HD's sideband (section Item session).
HD to AD crosses bank 0 on 256 nets, as planned, and the writeback choice's select, the placed mask, the skid buffer's nets across bank 3 and the survey pass.

Route 69 against the present plan
---------------------------------

Route 69 is route 68 with the setup recovery stage after the hold repair, which took out 11 hold buffers on the ingress port paths and the skid count and moved no other cell.
Under the plan with the item session's hop, ``make bus_plan`` passes every item on it but one.
The item's session crosses bank 1 on 13 nets, within the window state's 110, and the operation register to AD crosses it on 4, below the 8 that a hop may have without a planned crossing.
HD's sideband to AD crosses bank 0 on 18 nets against 16.

Route 70 against the present plan
---------------------------------

Of route 69's 18 nets of HD's sideband across bank 0, 12 carried the item's session, three of them bit 0 and two bit 3.
The timing repair had split each of those bits into copies, buffer and inverter chains of one signal that it placed by HD's select west of the column, and each copy crossed the column to loads of its own in channel A and the centre.
Route 70 adds a stage after the clock trim that gives every signal one wire across each carry column: the far loads of the further copies move to one buffer, or an inverter for the other polarity, at the column's far edge, fed from the copy nearest the signal's source (the specification, section Bus plan).
On route 70 it merged 32 copies over the four columns, 13 of them at bank 0, with setup at SS unchanged.
``make bus_timing`` on route 70 derives limits from its own worst paths that differ from the present plan's by -100 to +60 um, and the longest bit of every hop stays at least 100 um under both, so the limits of route 67's paths are kept.
``make bus_plan`` passes every item of the plan on route 70, 134 items where route 69 had 135, because the scan enable no longer crosses channel B, whose crossing the check then does not list.

.. list-table:: Nets across the carry columns, route 69 against route 70
   :header-rows: 1
   :widths: 52 16 16 16

   * - item
     - plan
     - route 69
     - route 70
   * - HD sideband to AD across bank 0
     - 16
     - 18
     - 15
   * - item session to the compare and the read row, across bank 0 and bank 1
     - 110 each
     - 12 and 13
     - 9 and 11
   * - scan enable fan-out across banks 0 to 3
     - 32 each
     - 7, 6, 5 and 5
     - 2, 2, 3 and 1
   * - all nets across banks 0 to 3
     - 3,015 tracks each
     - 457, 1,479, 1,653 and 530
     - 444, 1,472, 1,649 and 522
   * - check items passed
     - 
     - 134 of 135
     - 134 of 134

Route 76 against the present plan
---------------------------------

Route 76 adds 49 groups of spare cells, fixed before global placement outside the band at the spines' height (the specification, section Spare cells).
The spares carry no bus and connect only to their own tie cells and to the clocks.
On route 75, the same layout before its last stage, the carry read of pair B kept 98.9% of its wire across bank 2 on M6 over the macros, against 99%, because 37 of its bits had found M6 over the south macro full in one gcell and crossed in the spine.
Route 76 adds a stage after the setup recovery that routes again, with the spines closed on M6, every carry net whose M6 route crosses a whole spine, and it routed 11 nets so.
``make bus_plan`` passes every item on route 76, and the carry read of pair B keeps 100% of its wire over bank 2.
The check lists 129 items where route 70 listed 134, because a crossing that no net makes is not listed.

.. list-table:: Route 70 against route 76
   :header-rows: 1
   :widths: 52 16 16 16

   * - item
     - plan
     - route 70
     - route 76
   * - HD sideband to AD across bank 0
     - 16
     - 15
     - 14
   * - carry read of pair B over the macros across bank 2
     - 99%
     - 99.2%
     - 99.8%
   * - item session to the compare and the read row, across bank 0 and bank 1
     - 110 each
     - 9 and 11
     - 12 and 11
   * - check items passed
     -
     - 134 of 134
     - 129 of 129

Route 82 against the present plan
---------------------------------

Route 82 times the ports against the specification's boundary, so its netlist, placement and routing are new (run record Routes 77 to 83: the specification's port boundary).
The operation register's session is held with its write data west of bank 0, so HD's sideband is selected there and crosses bank 0 once a bit, and the merge stage sets back three inverters that the repair had left just east of bank 0 between cells west of it.
The plan gains two hops, the window entries' gate enables of the sticky feedback and the placed payload to the window (sections Window entry gates and Length limits), and the check leaves the stubs of a column's own macro pins out of the wire across it.
``make bus_plan`` on route 82 passes 127 of its 128 items and misses one: the scan links cross bank 1 on 17 nets against the allowance of 16, because the operation register's session shares its clock gate, and so its segment of a chain, with the register's kind and write flag in the centre.

.. list-table:: Route 76 against route 82
   :header-rows: 1
   :widths: 52 16 16 16

   * - item
     - plan
     - route 76
     - route 82
   * - HD to AD across bank 0
     - 256
     - 256
     - 256
   * - HD sideband to AD across bank 0
     - 16
     - 14
     - 10
   * - carry read of pair B over the macros across bank 2
     - 99%
     - 99.8%
     - 100%
   * - scan links across bank 1
     - 16
     - 14
     - 17
   * - check items passed
     -
     - 129 of 129
     - 127 of 128

Route 84 against the present plan
---------------------------------

Route 84 keeps route 82's netlist, floorplan and regions, and its chains are stitched by clock gate and by stretch between carry column middles, so the chains' order crosses each carry column once (Winterthur-OED specification, section Scan).
On route 82 a clock gate whose flip-flops stood on both sides of bank 1 took its segment of a chain across the column and back, the operation register's session west of bank 0 with its kind and write flag in the centre among them.
``make bus_plan`` on route 84 passes every one of its 124 items.

.. list-table:: Route 82 against route 84
   :header-rows: 1
   :widths: 52 16 16 16

   * - item
     - plan
     - route 82
     - route 84
   * - scan links across banks 0, 1, 2 and 3
     - 16 each
     - 15, 17, 14, 6
     - 8, 7, 12, 5
   * - HD to AD across bank 0
     - 256
     - 256
     - 256
   * - HD sideband to AD across bank 0
     - 16
     - 10
     - 15
   * - carry read of pair B over the macros across bank 2
     - 99%
     - 100%
     - 100%
   * - check items passed
     -
     - 127 of 128
     - 124 of 124

Open items
----------

- The writeback choice's select meets its limit of 320 um on route 67 (164 um) only because route 67's worst path of the select has no hold buffers. Route 56's path, with three, gave 120 um, which no placement meets without a station and a new writeback rule (section Writeback choice select), so a layout whose hold repair buffers the select again can miss it.
- The inputs of the bank select registers are on no hop, so their length is not held and they are counted with the sideband hops or as nets of no bus.
- The item's session crosses bank 1 on 11 nets for its 10 bits on route 70 (13 on route 68). Its select was not held in channel A, because the compare takes both polarities of every bit, so a select there would send two nets a bit across bank 1.
- HD's sideband to AD crosses bank 0 on 15 nets against the allowance of 16 on route 84 (route 82: 10), with the operation register's session held west of bank 0, and HD to AD crosses once a bit because the merge stage sets back repeaters that the repair left across bank 0. Route 80, with the session free, crossed on 20 nets.
- The carry read of pair B keeps 99% of its wire over bank 2 only because of the stage that routes carry bits out of the spines (route 75 without it: 98.9%).
- The fan-out allowances rest on route 11 alone, and the limits on route 67's delay per um, whose M4 figure comes from four chains and its M6 figure from 10.


Not checked
-----------

The timing of each bus after the clock tree and routing is left to sign-off, and the limits only keep a layout within the wire that the budgets allow.
The limits rest on the worst path of each hop on route 67 at route 67's delay per um, and a new placement will change that logic, and on repeaters that repair placed for slew rather than delay.
The repeated-wire figure is from 4 chains on M4 and 10 on M6 of route 67, and no chain was measured on M2, M3, M5 or M7.
The share thresholds and the pin access rest on route 11's pin stubs and repeaters.
The crossing counts come from pin positions, and the routed count of tracks is read at the middle of each column only.
Routed length is judged for a bus as a whole against its half-perimeter, not bit by bit.
HD's read claim into the writeback choice is on no hop, so its length is not held.
The select's limit is charged at the M4 figure, and no chain on its north-south layers (M3, M5 and M7) was measured.
The placed mask also reaches AL's own state through the select of AL's result, and that path is on no hop, so its length is not held.
