Route 42, bus nets on their planned layers
==========================================

Route 42 keeps route 41's netlist, placement and clock tree (the build of commit ``34336a2``) and
changes only the routing hook. Route 41 missed the bus plan's layer shares because the global router
took the buses across the columns on M2 and through the strips outside the core, and the detailed
router kept to those guides. Route 42 gives the bus nets their layer ranges before global routing and
closes the strips by routing obstructions (doc/bus_plan.rst, section Routing). Every run was made with
``THREADS=4``.

Cause and fix
-------------

Of route 41's carry read over bank 1, about 13% of the west-east wire lay in the strips between the core edge
and the die edge (M2 6%, M4 5%, M6 2%), although the hook cut their capacity to nothing. Global routes
without timing on route 41's clock tree showed that the region adjustment of 1.0 leaves two gcell rows
of each strip open, the row at the die's edge and the row across the core's edge, and the tool gives no
message for it. Moving the region's edges by 0.3 um made no difference, and extending the region 0.6 um
into the core closed the row across the core's edge only.

The shares of the payload, the message, the APB hop and the addresses were lost to M2 in the spines and,
for the addresses, to M6 over the macros. The new hook finds the nets that reach into a column from
their pins and gives them layer ranges by the router's per-net layer control, which repair's new
buffers take over:

===================================================  ===========  =========================================
nets                                                 layers       what the range leaves west to east
===================================================  ===========  =========================================
carry read and writeback, found from the macro pins  M5 to M7     M6, over the macros or in the spine
addresses and enables of the banks                   M3 to M5     M4, in the spine only
every other signal net that reaches into a column    M3 to M7     M4 in the spine, M6 over the macros or in the spine
===================================================  ===========  =========================================

At route 42's global route the hook found 2,526, 2,657 and 109 nets in these groups, and the final
database holds ranges on 5,999 nets. The router's own report of range violations on it finds 373 nets with wire off
their range, 51 um in all and at most 1.06 um on one net, which is the length of a way into a pin. The
nets were not traced one by one.

Runs
----

Route 42a closed the strips by obstructions that ran the full width of each column. The detailed router
left 9 Metal Spacing violations, each between a macro's end pin (``rd_out[0]`` of the eight carry macros,
on M4, and one M6 wire at the same pin) and the obstruction, which the router cannot move. Route 42b stops
the obstructions 0.3 um short of each column's edges and routes clean.

===========================  ================  ================  =================
figure                       route 41          route 42a         route 42b
===========================  ================  ================  =================
global route overflow        0 (5 adj.)        0                 0 (1 adj.)
setup WNS at SS, global      +31.6 ps          +14.8 ps          +15.7 ps
route
router violations            0                 9                 0
setup WNS at SS, final       +39.0 ps          +25.9 ps          +27.9 ps
hold at SS / FF, final       +16.8 / +7.8 ps   +15.3 / +7.8 ps   +14.3 / +7.9 ps
register skew at SS, flow    25.4 ps (sign-    26.0 ps           26.9 ps
                             off)
bus-plan items passed        96 of 137         108 of 136        108 of 136
===========================  ================  ================  =================

Slacks are those of ``make timing_report`` in the mode ``func``, at global route with its parasitics and on
the extracted final design. Route 41's global-route slack is from its build before this change. Route
42b's final DEF has sha256 ``56696feb60e4732d``, and its ``make bus_plan`` report is kept as
``route_42_bus_layers/bus_plan_final.rpt``. ``scripts/guide_shares.py`` measures the planned shares on
the global route's guides by the check's rules, each guide taken as a wire along the middle of its
gcell row, and its report on route 42b's global route is
``route_42_bus_layers/guide_shares_grt.rpt``.

Route 42b against route 41, item by item
----------------------------------------

=============================================  ===========================  ============================
item                                           route 41                     route 42b
=============================================  ===========================  ============================
payload, HD to CF across bank 0                92.1% on its layers          100%, passes
payload, CS to AL across bank 1                96.4%                        100%, passes
address across bank 0                          98.3% in its areas           98.1%, fails (68 um in all)
address across bank 1                          73.1% and 72.5%              100%, passes
address across bank 2                          88.3% and 88.2%              100%, passes
address across bank 3                          98.5% in its areas           98.4%, fails (69 um in all)
carry read, pair A, over bank 1                86.7%                        100%, passes
carry read, pair B, over bank 2                91.3%                        100%, passes
carry writeback, pair A, over bank 1           96.2%                        97.1%, fails
carry writeback, pair B, over bank 2           83.4%                        86.7%, fails
PK to ST across bank 2                         89.2% on its layers          100%, passes
ST to OUT across bank 3                        95.9%                        100%, passes
APB core to CF across bank 1                   62.8%                        100%, passes
M2 in the spines of banks 0 to 3               3.2%, 5.2%, 20.0%, 3.7%      0.1%, 0.1%, 0.1%, 0.0%, pass
=============================================  ===========================  ============================

Thirteen items pass that failed, and none fails that passed. One item of route 41 is gone: no net of
OUT to the read enables has pins on both sides of channel B in route 42 (one did in route 41). The
widths, lengths and nets-across items are those of the placement and are unchanged.

What is left
------------

The writeback of pair B loses 13% of its wire over bank 2 to the spine. Most of it belongs to window
entries that the placer put in channel B at the spine's height, whose outputs run straight across the
spine to the centre's logic and to scan inputs there. The writeback of pair A loses 3% to repeaters that
placement put in bank 1's spine and to a gcell row that straddles the spine's edge. The addresses across
banks 0 and 3 miss by under 1 um each.

A global route without timing that also took M6 out of the spines (region adjustment 1.0 on M6) moved
the writeback of pair B to 96% and of pair A to 98% by the guides, but 384 gcell edges went over their
adjusted capacity, and the nets pushed out took M2 in bank 2's spine, about 8% of its free M2 by the
guides, against 0.6% without it. Adjustments of 0.5, 0.7 and 0.85 gave 86% to 91% for pair B. It was not
taken further, and no detailed route was made with it.

Not checked: sign-off, the hand-off views, the own checks other than ``make bus_plan``, and a second
seed. The trial global routes without timing were run in scratch sessions on route 41's clock-tree
database and are not kept.
