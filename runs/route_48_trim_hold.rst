Route 48: clock trim weighed against hold
=========================================

Route 47 ended with hold at FF of +2.3 ps in sign-off, on the scan link from ``ingress.hold_data[64]`` to
``ingress.hold_data[130]``, while every other endpoint kept about 8 ps.
The clock trim had moved the gate of the launching register group (``clone_1_split_2_ingress_hold_gate``)
up the tree to bring its late arrival towards the median, which made every path that the group launches
earlier by the skipped buffer's delay, and the trim did not look at hold.

Fix
---

``make trim`` now starts with a session at FF (``flow/trim_hold.tcl``) on the routed database.
It reads every FF hold path with less than 38 ps of slack (the repair's hold margin of 8 ps and a window of
30 ps, more than any single step of the trim), keeps the worst slack between each pair of register groups,
and measures the FF delay of the buffers above each group and of the tree stage's delay buffers.
The trim at SS then moves a late group up the tree only while every path that the group launches keeps 8 ps
of FF hold after the move, counting the moves already made at both ends of each path, and while the paths
that it captures keep the 10 ps setup margin at SS.
An early group gets a delay buffer only while the paths that it captures keep 8 ps of FF hold.
Both margins are read from the flow's own settings (``HOLD_SLACK_MARGIN``, ``SETUP_SLACK_MARGIN``).

Route 48 is the new trim on route 47's routed database, which a rebuild from the same inputs gave again
unchanged, followed by ``make final`` and ``signoff run --only slack,clocks``.

Result
------

::

    [INFO FLW-0946] 35741 FF hold paths under 38.0 ps read, 3940 pairs of groups between which they run; delay buffer 19.6 ps at FF
    [INFO FLW-0935] 3 clock delay buffers, 0 inputs moved up the tree; 1739 register groups from 344.3 to 382.0 ps, aim 350.2 ps
    [INFO FLW-0940] round 1: 4 late groups moved up the tree, 4 kept for hold or setup; register groups from 344.3 to 375.5 ps
    [INFO FLW-0940] round 2: 1 late groups moved up the tree, 4 kept for hold or setup; register groups from 344.3 to 375.5 ps
    [INFO FLW-0938] 19 clock cells changed threshold voltage; register groups from 348.4 to 371.5 ps

    late clone_1_split_2_ingress_hold_gate_latch_gate kept: FF hold -1.0 ps, SS setup 615.0 ps after the move
    early split_12_context_path_writeback_bus_0_gate_latch_gate kept: FF hold 0.2 ps after a delay buffer

The group of the route 47 miss is kept where it was, and so are two more late groups and two early ones.
The spread of the group means after the trim is the same within 0.1 ps.

=========================  ==============  ==============
figure                     route 47        route 48
=========================  ==============  ==============
delay buffers, moves       5, 7            3, 5
setup, SS (sign-off)       +101.2 ps       +101.2 ps
hold, SS / TT / FF         +16.3 / +8.8 /  +15.6 / +14.9 /
(sign-off, func)           +2.3 ps         +7.8 ps
skew, SS (flow report)     23.8 ps         23.7 ps
router violations          0               0
=========================  ==============  ==============

The shift mode gives the same hold figures as ``func``.
Route 48 was not run through the rest of sign-off, because the next layout changes the RTL and the
placement; its final DEF has the sha256 ``f354ca80170bfea2``.
The flow's own final report reads FF hold as +2.6 ps on route 47 and +8.1 ps on route 48, within 0.5 ps of
sign-off, so the FF session's extraction serves the trim's decision; a path whose two readings differed by
more than the window would not be weighed correctly.
