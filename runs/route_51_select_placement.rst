Routes 51 to 56: placing HD's select
====================================

HD's item select chooses among IN, the three prefetch entries and the operation, and sends the payload
and its sideband to AD in channel A. The plan wants each bit to cross bank 0 once, so the select should
stand west of bank 0 by the data that it selects. The select's registers (``ingress.head_select`` and the
prefetch pointers), the operation register's control and the session compare are in the loop of HD's
issue decision, which sets their next state in the same cycle from the window's tags and sessions in the
centre. Routes 51 to 56 tried the ways to have both; every run used the RTL of route 50, the trim with
the hold repair at FF, and the writeback registers at their macros' rows.

Runs
----

Route 51 freed HD's select registers and the operation register's control (a group, no region), held only
the operation's write data in the ingress, and let HD's registers give no owner to the cells they drive.
The select then had no owner at all, because the decode of the select lines with the operation's valid
drives every select cell, and the placer put the whole select in channel A: HD to AD crossed bank 0 on
896 nets at global route.

Route 52 kept the repeaters of HD's select registers in HD's group and broke ties towards the context,
and held the skid buffer in a region east of bank 3. Setup came back (+79.3 ps at SS in sign-off's slack
check, register skew 20.9 ps at SS and 19.1 ps at FF in the flow's report), but the select stayed in
channel A (929 nets across bank 0), and the skid region filled the egress strip so that legalization put
the 592 output port buffers in channel B, west of bank 3 (OUT to pins across bank 3 on 810 nets).

Route 53 also kept the decode of the select lines in HD's group, so that the select cells joined the
ingress by their data inputs: HD to AD crossed bank 0 on 266 nets and the sideband on 17 at global route,
but setup there fell to +4.5 ps. Its clock tree stage failed besides: the tree balance moved 793 inputs up
the tree and left the register groups spread from 343.6 to 477.0 ps, where they had been within 21 ps
before it, and the final layout had 130 ps of skew and -170.1 ps of setup, with 4,299 hold buffers from
the repair. The run was not used; the balance's fault on that tree was not traced.

Route 54 went back to route 47's groups, with HD's select registers and the operation register's control
in one group and the ingress first in the order of ties. The session compare, which the item's session
and the window's tags drive equally, then joined the ingress, pulled HD's issue logic west of bank 0 and
missed setup by 255.8 ps at global route; the run was stopped in detailed routing. A run of route 53's
settings without the skid region was stopped as well.

Route 55 is route 52 without the skid region. It reached +82.5 ps at global route, but HD's select
stayed in channel A (834 nets across bank 0) and was stopped in detailed routing for route 56.

Route 56 is route 47's groups with the operation register's control in a group of its own after the
context, so that the compare joins the window's tags as it did when the APB core's registers fed it, and
the operation's write data in the ingress. The select then joins the ingress by its data, as in route
47, and the registers stand at the west edge of bank 0 (``ingress.head_select`` at x 50.8 um) beside it.
It is the release layout: setup +74.9 ps at SS and FF hold +9.8 ps in the flow's reports, and six misses
of the bus plan (HD to AD 279 nets across bank 0 against 256, its sideband 19 against 16, IN to the
sideband store 8 against none, the core to the operation register 51 against 46, 30 nets of no bus from
the skid buffer across bank 3, and the writeback choice's select in the survey).

Routes 57 and 58 held the egress (the skid buffer and its controls) east of bank 3. With the region over
the whole strip around the port registers, the output port buffers, which the flow adds after the
regions are made and which therefore join no group, were kept out of it and legalized in channel B (OUT to
pins across bank 3 on 670 nets at global route, route 57). With a column beside the port registers left
open for them (route 58) the placement missed setup by 105.6 ps at global route, on the operation
register to HD's row gate, and both runs were stopped in detailed routing.

=========  ==============  ===========  =============  =============  ===================  ===============
run        stage reached   WNS ps (SS)  hold ps SS/FF  skew ps SS/FF  HD to AD, bank 0     hold repair
=========  ==============  ===========  =============  =============  ===================  ===============
route 51   GDS             +29.9        +27.2/+9.8     24.7/33.0      896 (global route)   858 buffers
route 52   GDS             +74.6        +28.0/+10.3    20.9/19.1      929                  879 buffers
route 53   GDS             -170.1       -0.2/+10.6     129.7/122.8    266 (global route)   4,299 buffers
route 54   global route    -255.8       n.r.           n.r.           n.r.                 n.r.
route 55   global route    +82.5        n.r.           n.r.           834                  n.r.
route 56   GDS             +74.9        +31.4/+9.8     26.7/33.0      279                  537 buffers
route 57   global route    +44.8        n.r.           n.r.           259                  n.r.
route 58   global route    -105.6       n.r.           n.r.           258                  n.r.
=========  ==============  ===========  =============  =============  ===================  ===============

The slacks are the flow's own final reports at SS and FF (``make final``), or its report at global route
where the run stopped there, and the skew that of ``make clock_report``. The crossings of HD to AD are
those of ``check_bus_plan.py`` on the final DEF, or on the DEF at global route where marked or where the
run stopped there.
