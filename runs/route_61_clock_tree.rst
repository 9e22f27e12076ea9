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
and widens neither. ``TRIM_CORNER`` and the trim's other settings are now part of its stage checksum, as
is every setting given on make's command line for every stage. ``make -n trim TRIM_CORNER=SS`` on route
65's build lists the trim's three sessions and no earlier stage (below). No test of the Makefile was
added, because the specification puts tests of the build scripts out of scope.

The balanced tree leaves no skew that helps the worst paths, which route 56's tree had by chance, so the
repair aims further past setup (``SETUP_SLACK_MARGIN``), 36 ps in place of 10.

Runs
----

Every run started from route 56's placement (routes 61 to 63) or from global placement (routes 64 and
65, whose placement changed), at ``THREADS=4``. Route 61 kept the old trim, with its delay buffers for the
earliest groups at SS. Route 62 had the repair aimed 40 ps past setup and the trim's threshold-voltage
step alone at SS. Route 63 had the trim read at SS and FF together. Route 64 added the egress and the
repeaters set back after global placement (run record of route 64's bus plan in ``route_64_bus_plan.rst``),
and route 65 the repair aim of 36 ps.

===========================  ==================  ==================  ==================  ==================  ==================  ==================
figure (``make final``)      route 56            route 61            route 62            route 63            route 64            route 65
===========================  ==================  ==================  ==================  ==================  ==================  ==================
repair aim past setup (ps)   10                  10                  40                  28                  28                  36
groups after the tree, SS    20.0                15.3                15.3                15.3                15.4                R65_TREE_SS
groups after the tree, FF    31.2                16.9                16.9                16.9                16.3                R65_TREE_FF
trim delay buffers           58 (SS)             130 (SS)            none                0 (SS and FF)       43 (SS and FF)      R65_TRIM_BUF
skew SS / TT / FF (ps)       26.7 / 27.5 / 33.0  26.6 / 22.1 / 20.0  17.4 / 15.7 / 19.6  16.7 / 14.3 / 18.0  21.4 / 17.3 / 17.0  R65_SKEW
setup WNS, SS (ps)           +74.9               +41.9               +108.9              +72.9               +62.8               R65_SETUP
hold WNS, FF (ps)            +9.8                +10.2               +9.9                +9.8                +10.3               R65_HOLD
port registers, worst (ps)   18.5                10.6                8.2                 8.1                 10.5                R65_PORTS
SLVT share                   8.2%                6.5%                9.1%                6.5%                5.0%                R65_SLVT
placed cells                 69,906              65,858              66,234              66,008              65,722              R65_CELLS
FF hold repair buffers       537                 not read            509                 488                 565                 R65_HOLDBUF
router violations            0                   0                   0                   0                   0                   R65_DRV
===========================  ==================  ==================  ==================  ==================  ==================  ==================

Route 56's groups after the tree are the probe's figures above. Route 61's trim gave its 130 delay
buffers at SS alone and moved the groups from 300.6 to 319.0 ps to 293.6 to 337.4 ps at SS, which the
threshold-voltage step brought back to 293.6 to 324.4 ps; the skew stayed under 30 ps only because the
tree was balanced before it. Routes 63 to 65 have the two-corner trim::

    R65_TRIM_LINES

Route 62 went through ``signoff run --only slack,clocks`` (its own ``--out``): both checks passed, setup
+107.4 ps at SS and hold +9.6 ps at FF, and the register spread in the timing session of each corner
17.0 ps at SS, 18.2 ps at TT and 22.9 ps at FF, the earliest register at FF still in the egress skid
buffer and the latest in the ingress hold registers. Route 65's sign-off is in the release record.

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
