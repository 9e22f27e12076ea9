Winterthur-OED bus plan
=======================

The eight carry macros stand in four columns across the block, so most of the wide buses of the pipeline must cross a column over its macros or through the spine between them.
Over a column M6 is the only west-east signal layer, with M4 added in the 30 um spine.
Every bus that runs over 100 um in the placed design is planned below with its width, its registers, its layers and route, and its timing budget at the 941 ps period.
The Winterthur-OED specification gives the floorplan and the pipeline stages that the bus names refer to.

The same table, with the netlist patterns that find each bus and the limits that a layout is held to, is kept in ``scripts/bus_plan.toml``.
``scripts/check_bus_plan.py`` reads a placed or routed DEF and checks it against that file (``make bus_plan`` on the final DEF, ``make bus_plan_placed`` on the placed DEF).
The two must be changed together.


Buses
-----

A bus is named for the stages at its ends.
Its width is counted at the receiving pins, except for select and control lines, which are counted at their source.
A station is a register stage along the bus, and a bus listed with several hops has a station between each two.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 16 28

   * - bus
     - width
     - from, to
     - stations
     - layers and route
   * - ingress
     - 273, 256, 17
     - west pins to the IN registers, IN to both buffer macros and the hold register, IN to the sideband store in channel A
     - IN
     - local to the ingress region and channel A, not planned
   * - ingress buffer
     - 256, 17, controls
     - buffer macros to the prefetch entries, sideband store to its read register, with the write select, address and read select
     - prefetch, read register
     - local, not planned
   * - payload
     - 256 + 16
     - HD (``in_data`` and the prefetch entries) to CF with the session and byte count, CF to CS, CS to AL
     - CF and CS, both in channel A
     - M4 and M6 over bank pair A or in its spine and channel
   * - context address and controls
     - 8 + 2
     - HD, the window and the sweep to the address, enable and write pins of the 12 bank macros
     - none
     - M4 and M6 in the spine, M5 into the channels
   * - carry read, pair A
     - 512
     - banks 0 and 1, through the first select stage in channel A, to the CF register ``fetched``
     - none
     - M6 over bank 1
   * - carry read, pair B
     - 512
     - banks 2 and 3, through the first select stage in channel B, to ``fetched``
     - none
     - M6 over bank 2
   * - parse-state read
     - 64
     - the parse-state column to ``fetched``
     - none
     - within the centre, not planned
   * - carry writeback, pair A
     - 512
     - the window entries and the sticky bits of VA, through the writeback select in the centre, to banks 0 and 1
     - none
     - M6 over bank 1
   * - carry writeback, pair B
     - 512
     - as pair A, to banks 2 and 3
     - none
     - M6 over bank 2
   * - parse-state writeback
     - 64
     - the window entries to the parse-state column
     - none
     - within the centre, not planned
   * - context select
     - 2, 576, 7, 7
     - the bank select from ``cf_session[1:0]`` to ``fetched``, CF to AL through the CS select, the window select to AL, the window write select from AL
     - none
     - within the centre, not planned
   * - context to VA
     - 760
     - AL in the centre to the VA head and payload registers in channel B
     - none
     - M6 over bank 2
   * - type table
     - 42, 32
     - AL to the table address, data and enables, the table to the VA entry register
     - none
     - within the centre, not planned
   * - message
     - 789, 592, 592, 592
     - VA to PK in channel B, PK to ST, ST to OUT, OUT to the east pins
     - PK, ST, OUT
     - M4 and M6 in the spine of bank pair B and in channel B
   * - APB
     - 52, 45, 32, 32, 32
     - south pins to the bridge, bridge to core, the read data of VA and the type table to the core, core to bridge, bridge to the south pins
     - bridge, core
     - within the centre, not planned

A bus without a planned route is checked for width, stations and length only.

The placement differs from the pipeline table of the specification in two places.
The CF and CS payload registers are placed in channel A, between banks 0 and 1, so the payload crosses bank 0 before CF and bank 1 after CS, and CF and CS become its stations.
The VA and PK registers are placed in channel B, so the 760-bit context to VA bus crosses bank 2 and the message leaves PK in channel B to cross bank 3 to ST.
The read data of each bank pair meets its first select stage in the channel facing it, as planned, so one 512-bit read bus per pair crosses to the centre.


Lengths and timing
------------------

The length of a bit is the half-perimeter of its receiving pins and the sources that reach them through combinational cells.
Standard cells are taken at their centre and macro pins at their own position.
A hop fails when its longest bit is over its limit.
The limits are the longest bits of the placed design below with a fifth added, rounded up to 10 um, and never under 100 um.
A routed design within them keeps the wire of the placement that was timed.

The budget of a register-to-register hop is the period less the setup uncertainty, 911 ps, for clock-to-output, logic, wire and setup.
A carry read starts 240 ps after the macro clock (the derated 218 ps), which the early SRAM branch moves 70 ps ahead of the registers, so 741 ps remain for the select stages, the wire and the CF register.
A macro input must arrive 50 ps before the macro clock, which arrives 70 ps early, so a writeback or address hop has 791 ps from the launching register.
The ingress pins leave 531 ps after their 380 ps input delay, and the egress pins 441 ps before their 470 ps output delay.
The clock crossings of the APB bridge are bounded at 941 ps, and its pins leave 5,970 ps of the 10 ns ``pclk`` period beside their 4 ns budgets.
A hop with receivers or sources of several kinds takes the smallest of these budgets, which the table gives.

The slacks below were read on the placed database with ideal clocks and placement parasitics at SS, as the worst path to the receiving pins of each hop (``find_timing_paths -to``).
With ideal clocks the macro clocks are not early, which credits each macro input with 70 ps that the clock tree will take away and each carry read with 70 ps less than it will get.

.. list-table:: Placed design (placed.def sha256 ``f53729bf23765cb0``, placed.odb ``d392545d6f4a08b9``)
   :header-rows: 1
   :widths: 28 9 11 11 10 11 12

   * - hop
     - width
     - median (um)
     - longest (um)
     - limit (um)
     - budget (ps)
     - slack (ps)
   * - pins to IN
     - 273
     - 15
     - 164
     - 200
     - 531
     - +134.5
   * - IN to buffer
     - 256
     - 107
     - 132
     - 160
     - 791
     - +266.4
   * - IN to sideband store
     - 17
     - 123
     - 231
     - 280
     - 911
     - +299.9
   * - buffer write select
     - 2
     - 102
     - 102
     - 130
     - 791
     - +266.4
   * - buffer address and controls
     - 8
     - 128
     - 128
     - 160
     - 791
     - +257.1
   * - buffer to prefetch
     - 256
     - 112
     - 153
     - 190
     - 741
     - +174.2
   * - prefetch write select
     - 3
     - 236
     - 236
     - 290
     - 911
     - +174.2
   * - sideband read
     - 17
     - 119
     - 129
     - 160
     - 911
     - +173.5
   * - sideband read select
     - 7
     - 24
     - 24
     - 100
     - 911
     - +173.5
   * - payload, HD to CF
     - 256
     - 125
     - 201
     - 250
     - 911
     - +157.7
   * - payload, HD sideband to CF
     - 16
     - 94
     - 177
     - 220
     - 911
     - +451.7
   * - payload, CF to CS
     - 256
     - 11
     - 79
     - 100
     - 911
     - +681.8
   * - payload, CS to AL
     - 256
     - 97
     - 148
     - 180
     - 911
     - +613.1
   * - context address and controls
     - 10
     - 328
     - 361
     - 440
     - 791
     - +103.8
   * - carry read, pair A
     - 512
     - 138
     - 241
     - 290
     - 741
     - +42.2
   * - carry read, pair B
     - 512
     - 94
     - 180
     - 220
     - 741
     - +42.2
   * - parse-state read
     - 64
     - 186
     - 202
     - 250
     - 741
     - +42.2
   * - carry writeback, pair A
     - 512
     - 121
     - 152
     - 190
     - 791
     - +84.7
   * - carry writeback, pair B
     - 512
     - 96
     - 146
     - 180
     - 791
     - +83.1
   * - parse-state writeback
     - 64
     - 158
     - 177
     - 220
     - 791
     - +131.7
   * - bank select to CF
     - 2
     - 307
     - 307
     - 370
     - 911
     - +42.2
   * - CF to AL
     - 576
     - 46
     - 112
     - 140
     - 911
     - +93.3
   * - window select to AL
     - 7
     - 173
     - 173
     - 210
     - 911
     - +93.3
   * - window write select
     - 7
     - 189
     - 189
     - 230
     - 911
     - +92.4
   * - context to VA
     - 760
     - 203
     - 218
     - 270
     - 911
     - +245.8
   * - AL to the type table
     - 42
     - 147
     - 189
     - 230
     - 791
     - +182.9
   * - type table to VA
     - 32
     - 82
     - 102
     - 130
     - 741
     - +605.6
   * - message, VA to PK
     - 789
     - 9
     - 191
     - 230
     - 741
     - +211.3
   * - message, PK to ST
     - 592
     - 162
     - 198
     - 240
     - 911
     - +151.4
   * - message, ST to OUT
     - 592
     - 25
     - 153
     - 190
     - 911
     - +272.3
   * - message, OUT to pins
     - 592
     - 22
     - 49
     - 100
     - 441
     - +253.5
   * - APB, pins to bridge
     - 52
     - 99
     - 152
     - 190
     - 5,970
     - +721.7
   * - APB, bridge to core
     - 45
     - 64
     - 97
     - 120
     - 941
     - +398.0
   * - APB, VA to core
     - 32
     - 185
     - 201
     - 250
     - 741
     - +412.2
   * - APB, core to bridge
     - 32
     - 2
     - 19
     - 100
     - 941
     - +748.9
   * - APB, bridge to pins
     - 32
     - 33
     - 55
     - 100
     - 5,970
     - +5791.4

Hops that share receiving pins share a slack (the three reads into ``fetched``, for example).
The carry read has the least margin, and the macro inputs lose 70 ps of theirs to the early branch, which leaves the writeback of either pair about 14 ps and the address about 34 ps once the tree is built.
Timing of the routed design is judged by sign-off, not by this check.


M6 tracks over a carry column
-----------------------------

A column is 33.25 um wide and the height of the core, and every west-east wire that crosses it runs on M6 over the macros or on M4 and M6 in the spine.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - quantity
     - derivation
   * - M6 tracks, 3,121
     - 199.8 um of carry macros and spine at the 0.064 um M6 pitch
   * - tracks under supply vias, 120
     - the M7 straps keep M5 to M7 stacks over the column at 20 heights, one in each 20 um of every strap, and each pad blocks 6 tracks across the column
   * - usable M6 tracks, 2,250
     - 3,001 tracks less a quarter kept for detours and pin access, the stock derating of the global router
   * - planned bus wires over bank 2, 1,784
     - carry read of pair B (512), writeback of pair B (512) and the context to VA bus (760)

Finding R5 of the Winterthur-OED design review counted 1,616 wires over one column (carry read, writeback and a message bus of 592) against about 1,560 tracks.
Without M6 straps over the columns the supply is 2,250 tracks.
The flow's global route derates M6 less than this, so the check is the stricter of the two.
In the placement the message bus crosses bank 3 instead, and the context to VA bus takes its place over bank 2.
The check counts every net with pins on both sides of a column and compares it with the usable tracks.

.. list-table:: Nets across each column, placed design as above
   :header-rows: 1
   :widths: 20 20 20 40

   * - column
     - x (um)
     - nets across
     - share of 2,250 tracks
   * - bank 0
     - 51.8
     - 406
     - 18%
   * - bank 1
     - 115.1
     - 1,373
     - 61%
   * - bank 2
     - 228.8
     - 2,182
     - 97%
   * - bank 3
     - 292.1
     - 574
     - 26%

Bank 2 needs 97% of its usable tracks, the least margin of the four, and a move of VA and PK into the centre, where the pipeline table of the specification places them, would relieve it.
On a routed DEF the check also reports the M6 wire over each column in tracks.


Checks
------

Each hop's receiving pins are found by their instance and pin names, and each one is traced back through combinational cells to the registers, macros or ports that drive it.
The check then judges the following.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - rule
   * - width
     - the number of distinct bits at the receiving pins (or of control sources) equals the planned width
   * - stations
     - every bit reaches the hop's sources with no register between, so a missing, moved or added register stage fails the bit
   * - length
     - the longest bit is within the limit
   * - layers
     - of the bus's west-east wire within the span of its route, the planned share lies on the planned layers (for the address bus, north-south wire on M5 counts too)
   * - route
     - of the bus's wire within that span, the planned share lies over the named macros or between them, inside their bounding box
   * - detour
     - the routed wire of the bus's nets is at most 1.5 times their half-perimeter
   * - columns
     - the nets across each carry column fit its usable M6 tracks
   * - survey
     - no group of 8 or more nets over 100 um between one pair of units lies outside the planned buses

A bus's nets are those on paths from its sources to its receivers.
On a placed DEF the layer, route and detour checks print NOT JUDGED and count as passed, because there are no wires, and with ``--routed`` the check fails on a DEF without wires.
In the placed design above every check passes, and 12 nets over 100 um lie outside the buses, in groups of at most 5 (the reset and test-mode fan-outs among them).


Routed results
--------------

The routed check was run on the final DEF of route 11 in the run table (sha256 ``134d7f5aa0a46005``), which comes from a later placement than the limits above.

.. list-table:: Routed buses, route 11
   :header-rows: 1
   :widths: 24 14 16 16 10 20

   * - bus
     - wire in span (um)
     - on planned layers
     - over or between
     - detour
     - result
   * - payload
     - 33,290
     - 88%
     - 100%
     - 1.03
     - pass
   * - context address and controls
     - 17,324
     - 56.9%
     - 97%
     - 1.07
     - layers under 60%
   * - carry read, pair A
     - 19,838
     - 77.1%
     - 69.9%
     - 1.04
     - layers under 80%, route under 70%
   * - carry read, pair B
     - 18,783
     - 87%
     - 83%
     - 1.02
     - pass
   * - carry writeback, pair A
     - 17,625
     - 100%
     - 98%
     - 1.02
     - pass
   * - carry writeback, pair B
     - 17,739
     - 100%
     - 100%
     - 1.02
     - pass
   * - context to VA
     - 22,478
     - 40.1%
     - 19.4%
     - 1.04
     - layers under 80%, route under 70%
   * - message
     - 60,890
     - 74.8%
     - 94%
     - 1.00
     - layers under 80%

Three hops exceed their length limits in this placement: CF to CS (109 um against 100), VA to PK (237 um against 230) and the APB bridge to its core side (146 um against 120).
Every width and station check passes, and the survey finds no unplanned bus.
The column check fails at bank 2, where 2,108 nets cross against 2,007 usable tracks: the denser supply stacks of route 11 take 444 tracks under their 74 rows, and the estimate keeps the 25% derate, while the router placed those nets with 1,704 tracks of M6 and no violation.

The context to VA bus runs mostly in the spine under bank 2, on M4 and M2, instead of on M6 over the bank, because the placer puts VA's registers in channel B beside PK.
A placement region that held VA in the centre emptied the centre of every other cell and overflowed global routing (route 10), so the miss stands.
The carry read of pair A puts part of its crossing in the spine of bank 1.
The address bus loses its layer share to M3 and M7 north-south and to M2, and the message bus to M2 among its registers in channel B.
The routed design therefore does not yet match the bus plan, and the misses are listed as open.


Not checked
-----------

The timing of each bus after the clock tree and routing is left to sign-off.
Routed length is judged for a bus as a whole against its half-perimeter, not bit by bit.
The limits hold a routed design to the placement above. They were not derived from the timing budgets, at which every hop of that placement had positive slack.
The nets across a column are counted from pin positions, which gives a lower bound on the wires, and the congestion of the global route over the columns is not read by this check.
Layer shares count every west-east piece of a bus, pin access on M2 included.
