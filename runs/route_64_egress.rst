Route 64: the egress and the repeaters across the carry columns
===============================================================

Route 56 misses three items of the bus plan that come from cells that no group holds. Thirty nets of no
bus cross bank 3 from skid entries that global placement left west of it. The core to the operation
register crosses bank 0 on 51 nets against 46, and IN to the sideband store on 8 where none is planned.
Routes 57 and 58 held the egress in a region over the strip east of bank 3, but the flow adds the output
port buffers after the regions are made, and the region kept them out of the strip (route 57) or cost
105.6 ps of setup when a column was left open for them (route 58).

Causes
------

Five bits of the operation's write data (bits 0, 3, 5, 15 and 16) crossed bank 0 three times in route
56: from the synthesized inverter west of bank 0 to a repair buffer in channel A, back west to a buffer
that the resize step's repair added, and on to the register. The buffers in channel A already stand there
after global placement: the timing-driven placement keeps the buffers of its own repair, which join no
group, and the ingress region is closed to them. Fan-out trees of the sideband store's write select,
built the same way, stood in channel A with every load west of bank 0.

Runs at global route
--------------------

Each run went from route 56's build to global route (``make global_route THREADS=4``) with the tree stage
of route 56, and was read with ``check_bus_plan.py`` on the global-route DEF.

Run 1 buffered the output ports in the regions' hook, before the groups, so that each buffer joined its
port register's group, and held the egress in a region over the strip. The port buffers stood by their
pins, but the placer put HD's select east of bank 0 (x 86.8 um, route 56 50.4 um) and the operation's
control at the south edge, and setup fell to -128.0 ps. Run 2 left ``advance`` and ``advance_ahead`` out
of the region and fell to -205.5 ps on the operation register's loop, as route 58 did. With the egress in
regions the cells that no region holds fall from about 925 um2 to 165 um2, and the timing-driven
placement reads -400 to -540 ps where route 56 read -213 ps, so HD's free cells move. The early port
buffering was not kept.

Runs 3 and 5 keep route 56's global placement (the same final HPWL, 1,108,579.60 um) and move cells after
it, before the groups are dissolved. The skid entries, pointers, ``valid`` and the port gate that stand
west of the strip (153 cells) go east of bank 3 at the height of their loads. Every string or tree of
repair buffers, and every lone gate, of no group whose driver and loads all lie across a carry column from
it is set back between them (297 repeaters in 68 strings or trees and one gate in run 5; run 3 took
strings alone). The output port buffers stay the flow's own: with no region over the strip the placer puts
them by their pins, and all 593 outputs of ``m_axis_`` keep a buffer.

==============================  ===========  ===========  ===========  ===========  ===========
at global route                 route 56     run 1        run 2        run 3        run 5
==============================  ===========  ===========  ===========  ===========  ===========
setup WNS, SS (ps)              +55.6        -128.0       -205.5       +46.9        +46.5
hold SS / FF (ps)               25.0 / 8.5   16.1 / 4.1   8.6 / 2.1    26.1 / 8.0   26.4 / 8.4
overflow                        0            0            0            0            0
HD to AD, bank 0                279          256          not read     277          258
HD sideband, bank 0             19           21           not read     17           17
IN to the store, bank 0         8            3            not read     16           2
core to the operation register  51           32           not read     33           34
nets of no bus, bank 3          30           0            not read     largest 4    largest 3
==============================  ===========  ===========  ===========  ===========  ===========

Run 5 on the tree stage of route 56 left the register groups from 389.0 to 494.3 ps, the balance's fault
of route 53, and was not routed. Run 5's hook is route 64's, on the tree stage of routes 61 to 63
(route_61_clock_tree.rst), and route 65 is route 64 with the repair aimed 36 ps past setup.

Route 64 and 65
---------------

On route 64's final layout (``check_bus_plan.py`` with the plan of release 1.3), HD to AD crosses bank 0
on 258 nets against 256, the core to the operation register on 34 against 46, and no group of nets of no
bus crosses bank 3. The operation register to AD crosses bank 1 on 11 nets where none is planned. Route
63, with the same tree and route 56's placement, has 9 there, so these crossings come with the tree
stage's repair, not with the set-back: the operation's valid bit (``op_held``) reaches the centre through a
repair buffer chain that now runs over bank 1. Route 65's bus plan is in the release record.

Not run or open
---------------

Runs 1 to 5 stopped at global route. HD to AD and its sideband still miss the plan by a few nets, and the
bus-plan survey finds the aligner's placed mask to the window (8 nets up to 120 um) as a new group.
``advance`` and ``advance_ahead`` are not held by the east edge.
