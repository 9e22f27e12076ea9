Routes 33 to 40: register skew
==============================

Route 32 gave 58.6 ps of skew among the ``clk`` registers at SS in sign-off (52.9 ps in the flow's own
clock report), against the specification's 30 ps. Every run here starts from the placement of route 32
(the same global and detailed placement, which no change below touches) and rebuilds the tree, routing
and final database with 4 threads. Skew figures are those of ``make clock_report`` at SS (midway between
early and late arrival) unless sign-off is named.

Cause
-----

The registers fell into two populations about 30 ps apart. The late one was the window entries, the
aligner, the CF data register and ST, behind the window, aligner and fetch gates (576 to 1,432 registers
each, spread from channel A to channel B) and the station gate. Each of these gates drove a subtree some
90 ps deep, which the tree builder's model put up to 40 ps short of the timer, so the builder placed the
gates early by too little. From route 32's final database::

    gate                            registers  gate output  registers    span of registers
    window.entry[4].entry_gate      586        198.8 ps     285.9-296.3  x 162 to 266 um
    aligner.stage_gate              1,432      190.3 ps     277.0-283.8  x 170 to 267 um
    ingress.side_entry[18].gate     9          246.7 ps     246.8-247.0  x 91 um

Changes
-------

Clock gate split (``flow/clock_gate_split.tcl``, before the tree).
    A gate over 64 registers is copied for each cluster of nearby registers, found by halving the
    registers across the longer side of their box. 20 gates became 280.

Clock gate balance (``flow/clock_gate_balance.tcl``, after the tree).
    Registers are grouped by the gate or leaf buffer that drives them. A group whose mean arrival lies
    more than 6 ps before the 90th percentile of the group means gets a delay buffer
    (BUFx2_ASAP7_75t_SL) at its driver's clock input, and a later one takes its clock from the net ahead
    of its tree buffer, in up to four passes timed on the placement estimate.

Memory lead after the balance (``flow/cts_repair.tcl``).
    The memory buffers load the tree nets they hang on, which made every register about 40 ps later in
    the flow's estimate, so the balance runs after them. The balance then moved the register mean, so the
    memories add delay buffers once more to keep their lead of about 70 ps.

Clock trim (``flow/clock_trim.tcl``, ``make trim``, between routing and the final database).
    On extracted parasitics, each group within 2 ps of either end of the spread changes one clock cell
    above it between LVT and SLVT, among the cells whose groups all lie within 6 ps of that end. The two
    flavours share one footprint, so no wire changes. A pass that widens the spread is taken back.

Runs
----

========  =============================================  =========  ==========  ==========  ==========
run       change                                         stage      skew SS ps  setup SS    hold FF
========  =============================================  =========  ==========  ==========  ==========
route 32  (before)                                       GDS        52.9        +7.0        +8.1
route 33  gate split                                     tree       28.5        +13.7       +8.0
route 34  and balance before the memories join           tree       74.0        -7.1        +8.0
route 35  balance after the memories, aim 97th pct       tree       29.5        +30.0       +8.0
route 36  aim 90th percentile, late groups tap higher    GDS        28.9        +13.2       +6.9
route 37  and the clock trim                             GDS        23.2        +24.0       +6.3
route 38  and the memory lead after the balance          GDS        26.0        +38.5       +8.5
route 39  route 38 with a balance tolerance of 4 ps      GDS        48.4        +44.1       +4.9
route 40  route 36 with clock routing on M5 to M7        GDS        51.8        +40.6       +0.1
========  =============================================  =========  ==========  ==========  ==========

Setup and hold are the flow's extracted report (``make timing_report``) at the stage named. Route 34
balanced on the late arrival in a session that holds both corners, before the memory buffers were
added, and the memory buffers then moved every group. Route 35 left the latest 3% of the groups, those of
the fetch, head and aligner gates, 20 ps above the rest. Route 39 shows that a finer tolerance made the
balance's taps and delays undo each other. Route 40 was rebuilt from synthesis while the balance script
was being edited, so it is not a clean comparison, and its skew and hold were both worse, so clock
routing stays on M4 to M7.

An ECO that added delay buffers on the routed design of route 36 and routed their nets again was also
tried (not kept): the rerouted tree nets moved every group on them, and the spread of the group means in
the late arrival grew from 32 to 62 ps. The threshold-voltage trim replaced it.

Route 38, the closing layout
----------------------------

``signoff run signoff/oed.toml --record -j 12`` on route 38 gave ``SIGNOFF PASS oed: 28 passed`` (the
record check not applicable, as it wrote ``runs/signoff.csv``)::

    PASS  slack        42 of 42 items passed, 237 s
    PASS  clocks       16 of 16 items passed, 1188 s
    PASS  ir           2 of 2 items passed, 861 s
    figures: ... cell_area_um2=10523 ... power_mw=168.27 ... setup_slack_ns=0.044544 hold_slack_ns=0.007967 ...
    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==========================  ==========================
figure (sign-off report)            route 32                    route 38
==================================  ==========================  ==========================
register skew at SS                 58.6 ps                     29.5 ps
port registers from the mean        35.3 ps                     16.8 ps (limit 47.05)
mean clock arrival at SS            271.6 ps                    307.8 ps
clock-pin slew at TT                36.0 ps                     36.5 ps
setup slack, func, SS / TT / FF     +38.5 / +158.2 / +221.6 ps  +44.5 / +196.1 / +252.4 ps
hold slack, func, SS / TT / FF      +24.9 / +13.4 / +8.0 ps     +22.9 / +13.9 / +8.0 ps
hold slack, shift, FF               +8.0 ps                     +8.0 ps
static drop, worse rail             1.71%                       1.74%
power                               162.85 mW                   168.27 mW
cell area                           9,956 um2                   10,523 um2
placed standard cells               62,297                      66,065
clock delay buffers                 0                           1,064
memories ahead of the registers     62 to 80 ps                 64 to 83 ps (flow report)
==================================  ==========================  ==========================

The skew passes by 0.5 ps, so the margin is thin, and it rests on the flow's run being repeated exactly
at 4 threads. Sign-off reads about 13% more skew than the flow's clock report on this layout (29.5
against 26.0 ps), as it did on route 32 (58.6 against 52.9 ps); the two were not reconciled.

What it cost
------------

The balance raised the mean insertion delay at SS from 264 to 301 ps (flow report) and added 1,252
delay buffers, 1,064 of which remain after repair, about 5% more cell area and 3% more power. The
bus-plan check on route 38 fails 45 items against route 32's 42. The three new misses come from the
split gates: ``scan_en`` now reaches 280 more gate copies and crosses bank 2 on 42 nets against the 32
planned, the scan links crossing bank 1 rose from 16 to 17, and M2 takes 22.9% of the bank-2 spine
against 19.5%.

Not checked: the sign-off of routes 33 to 37 and 39 to 40, which were judged by the flow's reports alone,
and a second draw of the balance's settings other than the tolerance.
