Routes 20 to 32: the stations of the bus plan, and the closing layout
=====================================================================

The derived bus plan (the Winterthur-OED bus plan, section Stations) places VA and PK in the east of the
centre, so that the 592-bit message from PK rather than the 760-bit context to VA crosses bank 2, and ST in
channel B, so that each message hop crosses one column. Route 11 had VA and PK in channel B. These runs
tried to make the layout follow the plan and the routes of its crossings. Every run went from the
floorplan to the stage named, in a build folder of its own, with 8 threads up to route 29 and 4 threads for
routes 31 and 32. Figures are those of ``make timing_report`` on the extracted final design unless a stage
is named, and the bus plan was checked with ``scripts/check_bus_plan.py --routed`` on the final DEF.

Approaches
----------

Placement regions for the stations.
    A region holds a unit's registers and the logic whose every load lies in that unit (found back from the
    registers' inputs, ``flow/station_regions.tcl``), during global placement only. The placer keeps every
    other cell out of a region, so a region sized for the centre as a whole emptied the rest (route 10 of
    the earlier records) and one for the window, AL and CF together overflowed global routing (route 22).
    Regions sized for VA and PK (20 x 110 um beside bank 2) and for ST (in the middle of channel B) placed
    these units where the plan puts them.

Routing constraints in the spines and the strips.
    A global-route region adjustment keeps 3% of M2 in each carry column's spine, and the strips between the
    core's and the die's edges over the columns get no capacity. The strips took up to a third of the carry
    reads in route 11. An M2 routing obstruction in the middle of each spine (route 27) left 1,113 router
    violations on the repeaters placed there and was taken out.

Clock tree.
    With VA and PK in the centre, a gated window branch that spanned the centre and channel B came out
    50 ps late behind one clock gate (register skew 73.6 ps in route 21). Letting the tree copy clock gates
    brought it to 38.5 ps at the tree stage (route 24), and evening the register tree against the timer
    before the memories join it (``tools/clock_balance.tcl``) kept the port registers inside their limit when
    more regions were added (route 29 against route 26); no run is numbered 30.

Port registers.
    Regions for the IN registers west of the ingress buffer and the OUT registers along the east edge
    (routes 25, 28 to 30) shortened the port hops, but with the scan order and hold margin of route 16 hold
    failed after routing by 11.8 ps at SS (route 28), so they are not used.

Runs
----

========  ====================================  ==============  ==========  ===========  =========  ========  =========
run       change                                stage reached   WNS SS ps   hold SS/FF   skew SS    GR        bus plan
                                                                                          ps         overflow  passes
========  ====================================  ==============  ==========  ===========  =========  ========  =========
route 20  VA/PK region 28 um wide               global route    +240.4 GR   +11.2/n.r.   n.r.       2         n.r.
route 21  region 20 um, spine M2 kept 20%       GDS             -29.5       +24.9/+8.9   73.6       0         n.r.
route 22  and a region for window, AL, CF       global route    n.r.        n.r.         n.r.       7,899     n.r.
route 23  VA/PK region 8 um from bank 2         global route    +47.7 GR    +16.7/n.r.   36.4 CTS   2         n.r.
route 24  route 21 with copied clock gates      GDS             +21.6       +22.2/-5.3   40.1       1         n.r.
route 25  strips, port regions, M2 3%           GDS             +39.8       +30.4/+9.1   38.5       7 adj.    99 of 137
route 26  and ST region                         GDS             +6.6        +11.1/+9.4   82.6       1 adj.    93 of 131
route 27  and M2 obstruction in the spines      detailed route  n.r.        n.r.         n.r.       6 adj.    1,113 DRC
route 29  route 26 with the tree evened         GDS             +41.4       +23.7/+10.8  53.7       6 adj.    n.r.
route 28  route 29 with scan order of route 16  GDS             +31.8       -11.8/-2.5   46.7       1 adj.    n.r.
route 31  VA/PK region only, route 16 hold      GDS             +15.5       +24.1/+0.5   49.0       2 adj.    88 of 131
route 32  VA/PK and ST regions, route 16 hold   GDS             +7.0        +25.0/+8.1   52.9       0         91 of 133
========  ====================================  ==============  ==========  ===========  =========  ========  =========

"adj." counts edges over the adjusted capacity that still had free tracks, which the flow reports and no
longer fails (the detailed router left no violation in each of those runs). n.r. marks a figure not read.
Routes 20 to 24 were checked against the earlier plan and their bus-plan counts are not comparable. Route 26
put the port registers 52.4 ps from the mean arrival, over the limit of 47 ps, which the tree balance of
route 29 cured.

Route 32, the closing layout
----------------------------

Route 32 was first built at commit ``98cec5a``. ``make signoff THREADS=4`` from a clean checkout rebuilt it
(final DEF sha256 ``f876df98c13f5d8d``, identical to the run of the build folder), and its sign-off run
failed only the record check, because ``runs/signoff.csv`` still held route 11. ``signoff run --record -j
8`` then gave ``SIGNOFF PASS oed: 28 passed``, and ``make signoff`` from a clean checkout of ``aa71b41``
gave ``SIGNOFF PASS oed: 29 passed`` with every own check passing but the bus plan (``release_1.0.rst``). The pictures are
``route_32_closing/floorplan.png`` (cells coloured by unit, no wires) and ``route_32_closing/layout.png``
(routed), and ``route_32_closing/bus_plan_final.rpt`` is the report of ``make bus_plan`` on it.

.. image:: route_32_closing/floorplan.png

=====================================  ==========================  ==========================
figure (sign-off report)               route 11                    route 32
=====================================  ==========================  ==========================
setup slack, func, SS / TT / FF        +60.4 / +204.4 / +264.6 ps  +38.5 / +158.2 / +221.6 ps
hold slack, func, SS / TT / FF         +10.2 / +8.0 / +5.8 ps      +24.9 / +13.4 / +8.0 ps
hold slack, shift, FF                  +5.8 ps                     +8.0 ps
register skew at SS                    29.5 ps                     58.6 ps
port registers from the mean           16.5 ps                     35.3 ps (limit 47.05)
clock-pin slew at TT                   36.4 ps                     36.0 ps
static drop                            1.64%                       1.71% (VDD), 1.33% (VSS)
placed cells                           71,026                      62,297
hold buffers                           14,320                      3,740
utilization                            53.5%                       52.6%
SLVT share                             2.9%                        7.9%
nets across bank 2, context to VA      618                         26
nets across bank 2, PK to ST           22                          791 (592 planned)
bus-plan items passed                  98 of 134                   91 of 133
=====================================  ==========================  ==========================

Worst setup path at SS in ``func``, an egress input through the skid count (flow's extracted report)::

    clock network delay (propagated)   314.3   reference register of the port budget
    input external delay               470.0   784.3 v m_axis_tready
    hold19573/Y, hold20351/Y (BUFx2)    44.5   912.4   hold buffers of the input lead
    _086717_/CON, _086720_/SN (FAx1)   100.0  1070.8
    clock network delay, capture       264.8  egress.skid_count[1]/CLK
    slack (MET)                          7.0   (sign-off: +38.5 ps)

The capture register's clock arrives 50 ps before the reference register nearest the mean, and four hold
buffers of the 14 ps input lead sit on the path: both come from the register skew, which the large gated
branches of the centre set.

Worst hold paths at FF, the same in ``func`` and ``shift`` (sign-off)::

    hold/func/FF   +7.98 ps  ingress.hold_data[154]/QN to ingress.hold_data[134]/SI
    hold/shift/FF  +7.98 ps  ingress.hold_data[154]/QN to ingress.hold_data[134]/SI

Both are unbuffered scan links between two leaves of one gate, launched 27 ps before capture.

Diagnosis and what stays open
-----------------------------

VA, PK and ST follow the plan, and the context to VA no longer crosses bank 2. The crossings still miss:
376 carry-read and 142 writeback nets of pair A cross bank 2 because part of the CF register and some
window entries are placed in channel B, which no region could hold without emptying the centre (route
22); the carry crossings keep 86 to 93% of their wire over the macros against the plan's 99%; M2 takes
19.5% of the bank-2 spine because the detailed router leaves the global route's M6 guides for M2 there,
and an obstruction broke the repeaters' pins (route 27); and the read address, bank select and window
address hops exceed their derived limits and need stations that the frozen RTL does not have. The
register skew of 58.6 ps misses the specification's 30 ps. Both are listed in ``signoff/pending``.

Not checked: the bus-plan counts of routes 20 to 24 against the present plan, and the sign-off of any run
other than route 32.
