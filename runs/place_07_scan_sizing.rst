Placement 7: scan flip-flops free for repair
============================================

Placement 7 is the current placed design: the netlist of placement 6 (46,890 cells, 12,786 registers) with
the cell restrictions of the flow taking effect.

.. image:: place_07_scan_sizing/layout.png

Cause and fix
-------------

The platform's settings assign the list of barred cells after the design's settings do, so the flow had run
with the platform's list. That list bars every scan flip-flop from repair, and leaves the plain flip-flops
allowed. After the scan swap every functional flip-flop is an SDFH, so repair could not upsize the drivers
of the long selects. The design's list now overrides the platform's: SDFH is free for repair, and the plain
flip-flops and latches stay barred. Repair then chose 276 scan flip-flops above x1, 87 of them x4.

=====================================  ===========  ===========
figure                                 placement 6  placement 7
=====================================  ===========  ===========
worst setup slack, clk (ps)            +25.6        +87.4
worst hold slack, ideal clocks (ps)    +8.7         +7.7
cells after placement                  52,577       52,460
SLVT share of the cells                8.9%         8.1%
=====================================  ===========  ===========

Timing
------

Setup at SS, 0.63 V and 100 C with scan flip-flops, the clock gates, 5% derates (10% on the memories), 30 ps
of uncertainty, ideal clocks and placement parasitics. No endpoint fails, and these limit the clock:

===============================================  ==================================================  =========
from                                             to                                                  slack ps
===============================================  ==================================================  =========
``context_path.window.tag_session[6]``           ``ingress.prefetch_open``                           +87.4
``context_path.window.tag_session[6]``           carry macro of bank 0, ``wd_in[179]``               +88.3
``context_path.window.tag_session[6]``           carry macro of bank 3, ``addr_in[3]``               +89.0
``context_path.aligner.al_state`` (state loop)   ``context_path.aligner.al_state[518]``              +94.1
``context_path.head.cf_session``                 ``context_path.fetch.fetched[279]``                 +110.6
``rst_n`` (reset gate)                           ``m_axis_tvalid``                                   +115.0
===============================================  ==================================================  =========

The session of a window entry starts the three worst paths. One ends at the ingress prefetch control after
26 cells and 800 ps with mostly short wires, so it is logic depth. The other two end at the writeback data
and address pins of carry macros in pair A and pair B, after the wire across the carry field. The aligner's
one-cycle state update follows.
The bank select of the carry read, worst in placement 6, now has 110 ps of slack.

Density and legalization
------------------------

===========  ============  ===========  ========  ==============  =================
region       cells (um2)   free (um2)   density   mean move (um)  largest move (um)
===========  ============  ===========  ========  ==============  =================
ingress      787           6,804        11.6%     0.86            18.2
pair A       1,778         8,144        21.8%     0.45            17.3
centre       4,087         12,390       33.0%     0.45            3.6
pair B       1,132         8,144        13.9%     0.54            8.3
egress       1,150         9,200        12.5%     0.54            1.8
core         8,934         44,682       20.0%     0.51            18.2
===========  ============  ===========  ========  ==============  =================

Free area is the core less the macros and hard blockages, and a move is measured between global and
detailed placement. The centre holds a third of its free area, its densest 10 um bins hold up to 69% cells at
the placement density of 0.60, and no cell in it moved more than 3.6 um. The largest moves are cells that
global placement left over a macro edge in the ingress and pair A. The detailed placer reports an average
displacement of 0.2 um and a largest of 28.8 um over all cells.

Utilization is 50.8% (cells 8,934 um2 and macros 28,616 um2 over a core of 73,928 um2). The 16 chains hold
86 flip-flops (``pclk``) and 846 or 847 (``clk``), 12,782 in all, and every floorplan and scan target of the
project's check passes.

Not checked
-----------

No clock tree, hold repair, global or detailed route, parasitic extraction or fast corner was run, so the
slacks are estimates before the tree. M6 use over the carry columns is not yet measured.
