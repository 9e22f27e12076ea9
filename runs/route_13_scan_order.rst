Routes 13 to 16: scan chains by clock gate, and the hold margin
===============================================================

Route 11 placed 71,026 cells from a netlist of 49,095, and 14,320 of them were hold buffers (instances
named ``hold*`` in the final DEF). 12,373 of these sat on scan links. The stitch ordered each chain by
location alone, so 6,907 of the 13,369 links joined flip-flops behind two different clock gates. Such a
link takes the OCV derate on both branches below the point they share, and the 9,670 hold buffers on
these links averaged 1.4 a link. The repair also kept 15 ps of hold margin on top of the 10 ps of
uncertainty, and with it even links within one leaf of the tree took 1,754 buffers.

The stitch now keeps the flip-flops of one clock gate together (route 13). Once the tree is built, each
chain is ordered again by leaf between its own first and last flip-flop, because the tree builder copies
the gates and spreads a gate's flip-flops over several leaves (route 15). The hold margin is 8 ps, from
the comparison of the estimate at global route with sign-off (the specification, Timing budget, section
Hold margin), and input ports are timed another 14 ps early for hold, once the tree is built (route 16).
Every run was built by ``make final`` with 4 threads in the build folder of this branch, and each was
timed by ``signoff run signoff/oed.toml --only slack -j 4`` into a folder of its own, route 11 included.

==============================================  ===========  ===========  ===========  ===========  ===========
figure                                          route 11     route 13     route 14     route 15     route 16
==============================================  ===========  ===========  ===========  ===========  ===========
change against the run before                   (before)     gate order   margin 8,    leaf order   lead after
                                                                          input lead                the tree
commit                                          ``a40757b``  ``66c3795``  ``3073a44``  ``0e89c71``  ``70c3026``
hold buffers                                    14,320       8,443        3,572        2,954        3,050
placed cells (no fill, decap or taps)           71,026       65,866       60,685       60,378       59,814
hold buffers in the placed cells                20.2%        12.8%        5.9%         4.9%         5.1%
utilization, cells and macros over the core     53.5%        52.9%        52.4%        52.4%        52.3%
setup slack, func, SS (sign-off)                +60.4 ps     +77.5 ps     +64.1 ps     +50.0 ps     +62.5 ps
hold slack, func, FF (sign-off)                 +5.8 ps      +9.3 ps      +5.9 ps      +6.4 ps      +8.2 ps
hold slack, shift, FF (sign-off)                +5.8 ps      +9.3 ps      +5.9 ps      +6.4 ps      +8.2 ps
clock latency at the reference register, SS     256.5 ps     276.8 ps     350.6 ps     347.6 ps     277.7 ps
hold buffers on scan links                      12,373       5,386        503          154          167
==============================================  ===========  ===========  ===========  ===========  ===========

Route 11 is the copy of the build that this branch started from, whose input checksums match ``a40757b``. Route 13 was built from the
stitch of ``66c3795`` before a change of comment wording, and ``make final`` at that commit gave the same
DEF. The utilization is the design area of the final report over the core of 73,928 um2. The placed
cells are the final DEF's components other than fill, decap, taps and macros. Global route ended with no
overflow and the router with no violation in every run. The final DEF of route 16 has the sha256
``cd17fea38bcc95ce`` (first 16 hex digits).

Routes 14 and 15 carried the input lead from the first reading of the SDC. Before the tree the input
delays count from the ideal clock edge, and the tree builder answered the lead with about 60 ps more
insertion delay (340 to 350 ps at SS against 275 to 288), as the tree builder's report of route 15 and
the reference latencies of sign-off show. Both still met the slack check of sign-off, but the flow's
clock report of route 15 gave 45 ps of skew among the registers at SS. Route 16 sets the lead only once
the tree is built, and its tree has the insertion delay of route 13 again. Route 15 against route 14, both with the longer tree, decided the leaf order: it moved 3,267
links, took the hold buffers on scan links from 503 to 154 and the total from 3,572 to 2,954. Its setup
slack at SS fell from +64.1 to +50.0 ps on a path of the window into ``ingress.head_select[0]``. Route 16,
with the leaf order and the shorter tree, came back to +62.5 ps, and the cause of the drop in route 15 was
not isolated.

What limits the count
---------------------

Of the 3,050 hold buffers of route 16, 1,357 lie on paths from input ports, 167 on scan links and
1,526 on paths between registers. The input paths carry the port budget, whose minimum input delay is
0 from the mean clock arrival, and the 14 ps lead. The register paths run between pipeline stages behind
different clock gates, most of them a flip-flop and an inverter. Counted by endpoint, 674 of them run
from the fetch stage into ``context_path.aligner``, 536 from ``context_path.validator`` into ``packer``,
254 from the window into the aligner and 79 from the head stage into the fetch stage. At FF the capture
branch of these paths is 18 to 25 ps later than the launch branch, which no scan order can change. Of the
scan links, 154 join two clock gates, most of them two of the 128 side-entry gates of 17 flip-flops
each. The worst hold-buffered paths of each kind at FF, in the flow's extracted timing of route 16::

    side_entry[117].value[16]/QN to side_entry[45].value[16]/SI  hold14410              clock 143.1 / 171.9 ps  +12.2 ps
    aligner.al_placed[321]/QN to aligner.al_placed_mask[49]/D    hold15661              clock 160.3 / 185.4 ps  +21.0 ps
    head.cf_payload[7]/QN to fetch.cs_payload[7]/D               INVxp33, hold15626     clock 146.6 / 168.8 ps  +21.3 ps
    validator.va_payload[38]/QN to packer.payload[38]/D          INVxp33, hold13917     clock 158.3 / 176.1 ps  +24.2 ps
    s_axis_tuser[7] to ingress.in_side[7]/D                      input418, hold14318    clock 161.5 / 168.2 ps  +26.0 ps

Worst paths at sign-off, route 16
---------------------------------

Hold at FF is the same in both modes, and the worst paths are scan links without hold
buffers, between two side-entry gates or within one gate::

    hold/func/FF   0.008196 ns  ingress.side_entry[79].value[0]/QN to ingress.side_entry[55].value[11]/SI
    hold/shift/FF  0.008196 ns  ingress.side_entry[79].value[0]/QN to ingress.side_entry[55].value[11]/SI
                   0.008358 ns  ingress.side_entry[45].value[9]/QN to ingress.side_entry[77].value[6]/SI
                   0.008647 ns  ingress.prefetch_entry[2].side[0]/QN to ingress.prefetch_entry[2].side[1]/SI

Both gates of the first link hang from one clock buffer. The launch leaves ``side_entry[79].gate`` at
146.2 ps and the capture leaves ``side_entry[55].gate`` at 171.8 ps, and the link holds with 30.4 ps of
clock-to-output and 19.8 ps of reconvergence credit. Setup at SS in func is bound by the same input port as in route 11::

    setup/func/SS  0.06254 ns   s_axis_tkeep[3] to ingress.in_side[10]/D
        input403, INVx1, AO32x1, seven OA331x1, hold13876, hold13877, hold13878, hold15334

The path runs from the port through the chain of OA331 cells of the ingress side logic and carries four
hold buffers that FF asks for, about 90 ps at SS. Setup of that port is the first to pay for any further
hold lead at the inputs.

Checks
------

``make scan_shift GATE_STAGE=final`` passed through all 16 chains on routes 13, 15 and 16, and
``make scan_shift_case GATE_STAGE=final`` failed on chains 2, 5, 9 and 15 exactly as expected on routes
15 and 16. ``make check_floorplan`` passed on routes 13, 15 and 16. ``signoff run signoff/oed.toml --only
clocks,electrical -j 4`` passed on route 16 (29 items). Its figures give a clock skew of 33.0 ps among the
registers, over the target of 30 ps in the specification, section Clocking, where route 11 gave 29.5 ps. The tree
builder ran with the same settings, and no item of sign-off judges that figure, so the target is unmet
and open.

Not run on these layouts: the rest of the sign-off (drop, DRC, LVS, equivalence and the others), the
project's other own checks (reset simulation, gate-level latency, VT share, bus plan) and
``make equivalence``, which proves the netlist after global placement, now stitched by clock gate. The
leaf order is applied after that netlist and is checked by the scan shift alone. The comparison of the
estimate with sign-off went by the flow's own session at global route (both corners, the SDC of that
stage) and sign-off's endpoint slacks, read by scripts that were not kept. The input lead rests on the
largest port difference seen, 21.2 ps in route 13, on two placements only.
