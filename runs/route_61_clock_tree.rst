Routes 61 to 65: a clock tree that holds at SS and FF
====================================================

Route 56, the layout of release 1.3, has 34.6 ps of register skew in sign-off against the specification's
30 ps. ``make clock_report`` gives 26.7 ps at SS, 27.5 ps at TT and 33.0 ps at FF, and three corners for
the clock trim (routes 56, 59 and 60) each left another corner over 30 ps. These runs found the cause in
the tree stage, changed the stage there, and made the trim read SS and FF together.

Cause
-----

The clock report now splits the path of every register group (the registers on one leaf net) into cell
and wire delay, with the levels and the distance from the root. On route 56's final database and SPEF
(``route_56_clock_SS.rpt`` and ``route_56_clock_FF.rpt`` in route_61_clock_tree/)::

    corner SS  x 186.8 to 233.6 um   479 groups   335.0 ps   6.9 levels  cells  243.4 ps  wires  91.6 ps   268.1 um
               x 327.0 to 373.7 um   236 groups   338.7 ps   8.0 levels  cells  279.3 ps  wires  59.3 ps   229.4 um
    corner FF  x 186.8 to 233.6 um   479 groups   217.5 ps   6.9 levels  cells  137.1 ps  wires  80.4 ps   268.1 um
               x 327.0 to 373.7 um   236 groups   200.1 ps   8.0 levels  cells  152.2 ps  wires  47.9 ps   229.4 um

The east column, where the egress skid entries stand, had a shorter way from the root, 36 ps more cell
delay and 32 ps less wire delay than the centre, and one more level. A cell's delay at FF is about 55% of
its delay at SS and a wire's about 85%, so the two columns agreed at SS and the east one came 17 ps early
at FF. The earliest group at FF had two weak BUFx4 buffers and two BUFx2 delay buffers on its path.

The extra cells came from the tree stage. A probe (a copy of the stage's hook that times the groups after
each step, with SS and FF loaded together, not kept in the project) read route 56's placed database:

=========================================  ==================  ==================
after                                      groups at SS (ps)   groups at FF (ps)
=========================================  ==================  ==================
the tree builder                           15.3                16.9
the memories hung on the register tree     44.1                41.5
the clock gate balance                     20.0                31.2
timing repair                              20.2                31.2
=========================================  ==================  ==================

The tree builder left the register groups within 15 ps at both corners, with 6 levels in every column of
the die. The stage then hung each memory's clock buffer on the net of the register tree that gave it the
right lead, which loaded those nets by different amounts and spread the groups to 44 ps, and the balance
evened them out at SS with 2,783 delay buffers. Those cells went mostly to the groups with short wires to
the root, which is what opened FF.

Change
------

The memories hang on a clock branch of their own. A BUFx12f beside the clock port feeds one BUFx6f for
each column of memories (columns split where neighbouring clock pins lie more than 50 um apart in x), and
each memory keeps its own buffer beside its clock pin. Delay buffers after the branch's root bring the
memories' mean about 70 ps ahead of the registers at SS, and up to two more per memory settle each one.
The branch loads the root net by one buffer input, which every register path shares. The probe on the
same placement with the branch: 15.3 ps at SS and 16.9 ps at FF after the memories, and the clock gate
balance then widened SS to 34.2 ps, so the balance is no longer run in the tree stage.

The stage stops with an error (FLW-0941) when the groups spread over 25 ps at SS or FF after the tree,
where the builder leaves 15 to 23 ps on the placements seen.

The trim after routing reads SS and FF in one session (the late arrival is SS's and the early one FF's)
and makes a move only when it widens the groups' spread at neither corner: a delay buffer may not make its
group the latest at either corner, a late group moves up the tree only when it stays no earlier than the
earliest at both, and a threshold-voltage change is kept only when it narrows the two spreads together
and widens neither. ``TRIM_CORNER`` and the trim's other settings are now part of its stage checksum, and
every setting given on make's command line is part of every stage's checksum. With the Makefile's
default changed to ``TRIM_CORNER ?= SS`` in a copy, ``make trim THREADS=4`` on route 67's build ran the
trim's three sessions and no other stage (its first command was the FF hold reading, and it ended with
exit status 0 and a register spread of 307.6 to 335.1 ps at SS). The same corner given on the command line
redoes every stage, because such a setting reaches the layout flow too. No test of the Makefile was
added, because the specification puts tests of the build scripts out of scope. With one corner the trim
reads the early arrival at that corner, while its messages still call it FF's.

The balanced tree leaves no skew that helps the worst paths, which route 56's tree had by chance, so the
repair aims further past setup (``SETUP_SLACK_MARGIN``), 36 ps in place of 10.

Runs
----

Every run started from route 56's placement (routes 61 to 63) or from global placement (routes 64 to
67, whose placement changed), at ``THREADS=4``. Route 61 kept the old trim, with its delay buffers for the
earliest groups at SS. Route 62 had the repair aimed 40 ps past setup and the trim's threshold-voltage
step alone at SS. Route 63 had the trim read at SS and FF together. Route 64 added the egress and the
repeaters set back after global placement (``route_64_egress.rst``).

===========================  ==================  ==================  ==================  ==================  ==================  ==================
figure (``make final``)      route 56            route 61            route 62            route 63            route 64            route 65
===========================  ==================  ==================  ==================  ==================  ==================  ==================
repair aim past setup (ps)   10                  10                  40                  28                  28                  36
groups after the tree, SS    20.0                15.3                15.3                15.3                15.4                15.4
groups after the tree, FF    31.2                16.9                16.9                16.9                16.3                16.3
trim delay buffers           58 (SS)             130 (SS)            none                0 (SS and FF)       43 (SS and FF)      90 (SS and FF)
skew SS / TT / FF (ps)       26.7 / 27.5 / 33.0  26.6 / 22.1 / 20.0  17.4 / 15.7 / 19.6  16.7 / 14.3 / 18.0  21.4 / 17.3 / 17.0  25.3 / 18.5 / 15.8
setup WNS, SS (ps)           +74.9               +41.9               +108.9              +72.9               +62.8               +80.5
hold WNS, FF (ps)            +9.8                +10.2               +9.9                +9.8                +10.3               +10.1
port registers, worst (ps)   18.5                10.6                8.2                 8.1                 10.5                11.5
SLVT share                   8.2%                6.5%                9.1%                6.5%                5.0%                9.6%
placed cells                 69,906              65,858              66,234              66,008              65,722              66,328
FF hold repair buffers       537                 not read            509                 488                 565                 +10.1BUF
router violations            0                   0                   0                   0                   0                   0
===========================  ==================  ==================  ==================  ==================  ==================  ==================

Routes 65 to 67 are route 64 with the repair aimed further past setup, 36 ps for route 65 and 33 ps for
route 66, and route 67 is route 65 with repeaters on the memory branch (below).

===========================  ==================  ==================  ==================
figure (``make final``)      route 65            route 66            route 67
===========================  ==================  ==================  ==================
repair aim past setup (ps)   36                  33                  36
groups after the tree, SS    15.4                15.4                15.4
groups after the tree, FF    16.3                16.3                16.3
trim delay buffers           90 (SS and FF)      63 (SS and FF)      53 (SS and FF)
skew SS / TT / FF (ps)       25.3 / 18.5 / 15.8  24.6 / 19.2 / 17.4  24.5 / 18.1 / 18.0
setup WNS, SS (ps)           +80.5               +72.5               +80.1
hold WNS, FF (ps)            +10.1               +10.3               +10.2
port registers, worst (ps)   11.5                11.7                10.6
SLVT share                   9.6%                10.1%               5.7%
placed cells                 66,328              66,182              65,790
FF hold repair buffers       558                 578                 507
memories ahead, SS (ps)      not kept            not kept            42.7 to 53.4
router violations            0                   0                   0
===========================  ==================  ==================  ==================

The SLVT share moved by several points between runs whose settings differed only slightly (routes 64 to
67), so it follows the repair's path rather than its aim.

Route 65 went through ``signoff run --only slack,clocks`` (its own ``--out``): both checks passed, setup
+82.0 ps at SS, and the register spread 27.0 ps at SS, 19.5 ps at TT and 18.9 ps at FF. Its hold at FF
was +4.9 ps, on the write data of bank 3's carry macro: the timing session clocked the macro at 171.9 ps
and its registers at 172.0 ps, so the branch had no lead at FF. The branch's way to the columns was one
bare net of about 300 um from the port, whose wire delay hardly shrinks at FF. Route 67 puts a BUFx12f
every 70 um along the way to each column, so that the branch is mostly cell delay like the register tree.
The probe on route 56's placement then clocked the memories 52 to 72 ps ahead at SS and 44 to 60 ps
ahead at FF, and route 67's final layout 42.7 to 53.4 ps ahead at SS and 39.5 ps or more at FF.

Route 68 is the clean build of route 67's inputs, by ``make signoff`` in a fresh clone with an empty build
folder. It gave another final DEF (sha256 ``7e904178a60a9c87``), the same at 4 and at 8 threads, than
route 67 (``143bc66e705cb90f``), whose stages had been redone one by one in a build folder carried over
from routes 61 to 66. Both have the same placed DEF. Their tree stages part at the slew repair after the
tree (122 buffers against 121), and the timing repair then goes its own way, so that route 68 ends with
+48.7 ps of setup at SS after ``make final`` where route 67 has +80.1 ps. A clean build is what a
checkout rebuilds, so route 68 is the layout of release 1.4 (``release_1.4.rst``).

===========================  ==================
figure (``make final``)      route 68
===========================  ==================
trim delay buffers           91 (SS and FF)
skew SS / TT / FF (ps)       25.1 / 20.5 / 18.2
setup WNS, SS (ps)           +48.7
hold WNS, FF (ps)            +10.3
port registers, worst (ps)   12.4
SLVT share                   5.1%
placed cells                 65,694
FF hold repair buffers       545
router violations            0
===========================  ==================

That the repair's result hangs on a single buffer shows how little the setup figure of one run says:
routes 65 to 68 differ by 32 ps of setup with the same aim.

Route 56's groups after the tree are the probe's figures above. Route 61's trim gave its 130 delay
buffers at SS alone and moved the groups from 300.6 to 319.0 ps to 293.6 to 337.4 ps at SS, which the
threshold-voltage step brought back to 293.6 to 324.4 ps; the skew stayed under 30 ps only because the
tree was balanced before it. Routes 63 to 65 have the two-corner trim::

    route 63  [INFO FLW-0942] register groups from 299.3 to 317.4 ps at SS and 154.1 to 172.1 ps at FF before the trim; trim buffer 27.0 ps at SS, 13.0 ps at FF
              [INFO FLW-0935] 0 clock delay buffers, 0 inputs moved up the tree; 1571 register groups from 299.2 to 317.3 ps, aim 307.3 ps
              [INFO FLW-0938] 7 clock cells changed threshold voltage; register groups from 299.5 to 315.9 ps at SS and 154.1 to 169.6 ps at FF
    route 67  [INFO FLW-0942] register groups from 309.1 to 343.6 ps at SS and 164.0 to 182.0 ps at FF before the trim; trim buffer 25.7 ps at SS, 12.5 ps at FF
              [INFO FLW-0935] 53 clock delay buffers, 0 inputs moved up the tree; 1558 register groups from 307.6 to 343.5 ps, aim 317.1 ps
              [INFO FLW-0938] 8 clock cells changed threshold voltage; register groups from 307.6 to 334.5 ps at SS and 163.6 to 179.6 ps at FF

On the placements of routes 64 to 67 routing left the ingress groups at the west end 25 to 30 ps after the
earliest at SS (late arrival), where the tree stage had them within 15 ps; no late group could move up the
tree without becoming the earliest at one corner, so the trim left them.

Route 62 went through ``signoff run --only slack,clocks`` (its own ``--out``): both checks passed, setup
+107.4 ps at SS and hold +9.6 ps at FF, and the register spread in the timing session of each corner
17.0 ps at SS, 18.2 ps at TT and 22.9 ps at FF, the earliest register at FF still in the egress skid
buffer and the latest in the ingress hold registers. Route 68's sign-off is that of the release.

Route 53's balance fault
------------------------

Route 53 (commit ``dce2f96``) was built again to the clock tree with its own flow and repeated the fault
to the figure (groups from 349.8 to 370.9 ps before the balance and from 343.6 to 477.0 ps after it, 793
inputs moved up the tree, 1,610 delay buffers). A copy of the balance that logs every pass showed the
cause. In the first pass three copies of the ingress input gate, 0.5 ps past the band around the aim,
skipped their leaf buffer (40.5 ps) and took their clock from the net ahead of it, ``clknet_4_1__f_clk``.
Their pins lay north of the net's other loads, and the three moves alone made the other leaf buffers on
that net 2.1 to 9.8 ps later, which put 44 groups past the band. Each pass then moved the groups that the
pass before had made late onto the same net:

=====  ==================  ==================  =====  ================  ================
pass   groups before (ps)  groups after (ps)   loads  capacitance (fF)  driver slew (ps)
=====  ==================  ==================  =====  ================  ================
1      349.8 to 370.9      335.5 to 387.8      11     54.6              42.5
2      335.5 to 387.8      344.2 to 414.7      53     168.1             109.6
3      344.2 to 414.7      344.1 to 477.0      118    341.7             212.5
=====  ==================  ==================  =====  ================  ================

The net had 8 loads, 43.3 fF and 38.6 ps of slew before the balance. A group moves only once, so the
three first gates, early after their move, could only take delay buffers, which on the slowed net added
69 and 72 ps: they ended as the latest groups at 477.0 ps. Of the 115 groups more than 20 ps past the
aim, 114 lie under that net. Most of the 1,610 delay buffers came from a second fault: a delay buffer
shifted its group by up to 30 ps, more than the band is wide, and the next pass moved it back.

The tree stage no longer runs the balance, so neither fault can arise there. On route 53's placement the
new stage left the groups within 13.7 ps at SS and 22.7 ps at FF (``route_53_inputs_tree_stage.log``;
13.5, 19.0 and 25.7 ps of register skew at SS, TT and FF after the stage,
``route_53_inputs_tree_stage_clock.rpt``). With the bound set to 10 ps on the same inputs
(``make cts THREADS=4 CLOCK_TREE_SPREAD_LIMIT=10``) the stage stopped and make exited with status 2::

    [INFO FLW-0939] register groups spread 13.7 ps at SS and 22.7 ps at FF, bound 10 ps
    [ERROR FLW-0941] register groups spread 13.7 ps at SS and 22.7 ps at FF, over the bound of 10 ps
    Error: cts.tcl, 90 FLW-0941

The trim still calls the balance for its delay buffers, with moves up the tree turned off and each buffer
checked at both corners, so the cascade through a net's load cannot start there. A version of the
balance that allows a move only when the skipped buffer is under twice the group's lateness and takes out
a delay buffer that leaves its group further from the aim ended route 53's stage at 21.7 ps; it was not
kept, because no stage runs those paths of the balance now.

Not run or open
---------------

Route 53 with the new tree stage was not routed. The FF spread after the tree was 22.7 ps on route 53's
placement and 16.3 to 16.9 ps on the others, so the 25 ps bound has little room on a placement like route
53's. The earliest registers at FF are still those of the egress skid buffer. The probe that timed the
tree stage step by step is not part of the project, and its figures rest on the placement estimate.
