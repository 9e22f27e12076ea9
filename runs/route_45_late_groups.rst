Routes 45 to 47: the register skew of the new placement, and the bus plan's last misses
=======================================================================================

Routes 45 to 47 start from the new pipeline and floorplan of route 43. They took in the changes that
route 43's misses called for (the payload's byte rotation kept with AL, the writeback's window hop and
the egress controls given layer ranges, the APB core left free by HD, the limits derived again) and
met a register skew that routing, not the tree stage, set. Every run was built with 4 threads.

Route 45: a balance on the global route, stopped
------------------------------------------------

The tree stage balances the register groups on placement estimates, and route 43's groups moved by up to
13 ps against each other in routing. Route 45 balanced them once more on a first global route. It
stopped there (ODB-0373, a dont_touch delay net), and its global route had already shown that the idea
was wrong: on global-route parasitics the groups spread from 422.1 to 486.9 ps, against 384.8 to
417.7 ps on route 43's extracted design. That estimate misjudges the clock more than the placement one
does, so the balance was taken out again.

Route 46: the west end of the tree is late after routing
--------------------------------------------------------

Route 46 (commit ``a4fd45e`` with the balance switched off) passed 113 of the plan's 125 items and timed
at +44.6 ps of setup at SS and +8.6 ps of hold at FF, but its skew rose to 40.0 ps. The tree stage had
left 22.2 ps. The trim's report of the routed design::

    [INFO FLW-0936] 1764 register groups from 375.0 to 423.5 ps before the balance

The groups above 406 ps were the ingress: its port registers, prefetch, hold and store gates, at the
west end of the tree. The trim gave delay buffers to the earliest groups and changed threshold voltages
at both ends, which cannot move a tail of some 150 groups by 20 ps.

The trim now also moves a group later than the median up the tree, so that it takes its clock from the
net ahead of its tree buffer, when that buffer's own delay on the extracted design brings the group
nearer the median without making it the earliest. It runs in up to two rounds, and only the changed
nets are routed again. On route 46 the first round moved 236 groups (379.2 to 412.4 ps) and the second
24 (to 410.8 ps), and the threshold-voltage step ended at 379.9 to 408.1 ps. The clock report then read
27.0 ps of skew, with hold at FF down from +8.6 to +3.1 ps, because a group moved earlier shortens the
hold of the paths that it launches into groups that did not move.

Route 47: the release layout
----------------------------

Route 47 is commit ``13725f2``: route 46 with the payload station taking only the repeaters in front of
its registers in the backward group pass, and the two-round trim. Its new placement gave a shorter
tree (mean insertion 332.7 ps against 368.9) that the trim had little to do for::

    [INFO FLW-0940] round 1: 7 late groups moved up the tree; register groups from 346.2 to 375.5 ps
    [INFO FLW-0938] 16 clock cells changed threshold voltage; register groups from 348.4 to 371.4 ps

==========================================  ==========  ===========  ===========
figure (flow's final reports)               route 43    route 46     route 47
==========================================  ==========  ===========  ===========
setup WNS, SS                               +20.9 ps    +45.9 ps     +94.8 ps
hold WNS, SS / FF                           +25.2/+7.4  +12.3/+3.1   +17.9/+2.6
register skew, SS                           32.1 ps     27.0 ps      23.8 ps
port registers from the mean                14.4 ps     12.5 ps      11.1 ps
hold buffers at global route                4,170       not read     2,129
router violations                           0           0            0
bus-plan items passed (plan of 5d3d825)     not run     not run      127 of 134
==========================================  ==========  ===========  ===========

Route 47's worst hold at FF is a scan link in the ingress, from a register whose group moved up the
tree to one whose group did not (launch 184.5 ps, capture 220.1 ps)::

    ingress.hold_data[130]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  214.5  217.0    2.6 (MET)

The next endpoint has +8.1 ps. The trim does not weigh hold when it moves a group, and sign-off's own
hold figure decides whether that needs an ECO.

The bus plan's seven misses on route 47 (``route_47_closing/bus_plan_final.rpt``) are listed with their
causes in signoff/pending. The layouts routed for the redesign were routes 43, 46 and 47, each with a
placement of its own, and route 44 (the APB core beside the bridge) and route 45 (the balance on the
global route) were stopped.
