Placement 8: window depth set from the cell count
=================================================

The specification sets ``WINDOW_DEPTH`` within 3 to 6 to come nearest 50,000 cells at the first synthesis.
The same RTL was synthesized and placed at depths 4, 5 and 6 with the flow of placement 7, each from a clean
build folder.

.. image:: place_08_window_depth/layout.png

Size and timing
---------------

=====================================  ===========  ===========  ===========
figure                                 depth 4      depth 5      depth 6
=====================================  ===========  ===========  ===========
cells after synthesis                  46,890       49,095       51,572
flip-flops                             12,786       13,389       13,988
window unit cells                      6,200        8,978        10,274
worst setup slack, clk (ps)            +87.4        +79.7        +6.0
cells after placement                  52,460       55,145       not read
=====================================  ===========  ===========  ===========

Each window entry costs about 1,200 cells, of which 600 are flip-flops of its 576-bit context. Depth 5 lies
905 cells from 50,000 and depth 6 lies 1,572 cells above it, so the RTL now sets depth 5. At depth 6 the
wider window select took 74 ps of the slack, and the worst path ran from a window tag through the HD hit
compare into the carry writeback data.

Placement 8 is depth 5 at commit ``141137f``. The worst setup paths end at the write data of the carry
macros of bank 0 (+79.7 ps, ``carry_low.macro/wd_in[154]``), after the writeback select and the wire across
pair A, and at the ingress prefetch control (+87.7 ps). Hold with ideal clocks is -3.1 ps, which the tree
and hold repair will settle.

Density and legalization (review R7)
------------------------------------

===========  ============  ===========  ========  ==============  =================
region       cells (um2)   free (um2)   density   mean move (um)  largest move (um)
===========  ============  ===========  ========  ==============  =================
ingress      785           6,804        11.5%     0.74            18.5
pair A       1,848         8,144        22.7%     0.46            17.0
centre       4,563         12,390       36.8%     0.46            15.1
pair B       1,122         8,144        13.8%     0.61            24.7
egress       1,149         9,200        12.5%     0.55            2.1
core         9,466         44,682       21.2%     0.51            24.7
===========  ============  ===========  ========  ==============  =================

The centre holds 37% of its free area in cells, against 21% for the core, and legalization moved its cells
by 0.46 um on average, so the widened centre of the plan holds the window at depth 5. Utilization as cells
and macros over the core is 51.5% (``make check_floorplan``). SLVT is 7.8% of the 55,145 placed cells.

Not run: clock tree, hold repair, routing, extraction and the fast corner.
