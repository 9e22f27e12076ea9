Placement 6: core reset pin and the placed design
=================================================

Placement 6 is the first placement of the whole RTL that meets every floorplan and scan target and has no
failing endpoint. The netlist has 46,890 cells and 12,786 registers (synthesized netlist sha256
``0662e484853c``), and 52,577 cells once scan, port buffers, repair and the scan-enable tree are in.

.. image:: place_06_reset_pin/layout.png

Cause and fix
-------------

In placement 5 the worst path ran from ``rst_n`` through the core reset synchronizer and the reset gate to
``m_axis_tvalid`` (+60.2 ps), because ``rst_n`` had been placed with the scan pins under channel A, about
280 um from the east edge. The floorplan puts the core clock and reset together at the middle of the south
edge, and the pin script now does.

=====================================  ===========  ===========
figure                                 placement 5  placement 6
=====================================  ===========  ===========
rst_n to m_axis_tvalid (ps)            +60.2        +123.1
rst_n to s_axis_tready (ps)            not read     +163.3
worst setup slack, clk (ps)            +73.9        +25.6
worst hold slack, ideal clocks (ps)    -12.0        +8.7
=====================================  ===========  ===========

Both placements used the same netlist. The core paths moved because global placement changed with the pin,
not because of it.

Timing
------

Setup at SS, 0.63 V and 100 C with scan flip-flops, the clock gates, 5% derates (10% on the memories), 30 ps
of uncertainty, ideal clocks and placement parasitics (``build/oed/reports/place``). No endpoint fails, and
these limit the clock:

=========================================================  =========================================  =========
from                                                       to                                         slack ps
=========================================================  =========================================  =========
``context_path.head.cf_session[0]``                        ``context_path.fetch.fetched[196]``        +25.6
``ingress.in_side[1]``                                     carry macro of bank 0, ``wd_in[180]``      +39.0
``ingress.in_side[1]``                                     carry macro of bank 1, ``wd_in[180]``      +45.3
``context_path.window.entry[2].session[1]``                carry macro of bank 0, ``wd_in[196]``      +56.9
``context_path.aligner.al_state`` (state loop)             ``context_path.aligner.al_state[518]``     +81.6
=========================================================  =========================================  =========

The first path is the bank select of the carry read. One session bit fans out to the 512-bit select through
14 buffers and inverters that placement repair built across the centre (843 ps of arrival). The next ones
are carry writeback data that reach the macro pins of banks 0 and 1 with slews near 200 ps after the wire
across pair A. The aligner's one-cycle state update follows at about +80 ps. The clock tree will move all of
them: the memories' early branch gives the carry read time back and takes it from the writeback.

Density and legalization
------------------------

===========  ==================  ================  ========  ====================  ===================
region       cells (um2)         free (um2)        density   mean move (um)        largest move (um)
===========  ==================  ================  ========  ====================  ===================
ingress      791                 6,804             11.6%     0.73                  19.0
pair A       1,775               8,144             21.8%     0.46                  27.1
centre       4,078               12,390            32.9%     0.44                  19.4
pair B       1,135               8,144             13.9%     0.54                  8.4
egress       1,152               9,200             12.5%     0.54                  2.0
core         8,931               44,682            20.0%     0.49                  27.1
===========  ==================  ================  ========  ====================  ===================

Free area is the core less the macros and hard blockages, and a move is measured between global and detailed
placement. The centre holds a third of its free area, and its densest 10 um bins hold 50 to 69% cells, at the
placement density of 0.60. The largest moves are cells that global placement had left over a macro edge.
The detailed placer itself reports an average displacement of 0.2 um and a largest of 28.6 um.

Utilization is 50.8% (cells 8,931 um2 and macros 28,616 um2 over a core of 73,928 um2), and SLVT makes up
8.9% of the cells. The 16 chains hold 86 flip-flops (``pclk``) and 846 or 847 (``clk``), 12,782 in all, and ``scan_en``
reaches 12,292 scan-enable pins through 614 buffers.

Not checked
-----------

No clock tree, hold repair, global or detailed route, parasitic extraction or fast corner was run, so the
slacks above are estimates before the tree. M6 use over the carry columns is not yet measured.
