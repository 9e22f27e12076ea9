Route 8: routed database, netlist and GDS
=========================================

Route 8 is the first routed design without a router fault. It was built by ``make final`` from the
floorplan on, with the ingress stack of route 4, the clock-tree scripts of route 1 and the fixes below (see
the records of routes 1 and 4). Its DEF, GDS, netlist and parasitics are ``build/oed/final/oed.def``, ``oed.gds``,
``oed.v`` and ``oed.spef``.

.. image:: route_08_routed/layout.png

Router faults
-------------

The detailed route of route 4 left 17 faults, and that of route 6 left 12. None came from congestion:

===========================================  ========  ========  ========================================
fault                                        route 4   route 6   cause and fix
===========================================  ========  ========  ========================================
M6 spacing, VSS, west edge of bank 2         10        8         A stack from M5 to M7 on the column edge
                                                                 kept only part of its M6 plate under the
                                                                 cut strap. The strap is now cut beyond a
                                                                 stack that lies on or across the edge.
M5 off track, ``clk`` and ``rst_n``          3         0         The pins now sit on an M5 track.
M5 width table and minimum area, same pins   4         4         The pins were 48 nm wide, which M5's width
                                                                 table does not allow, and reached below
                                                                 the die. They are now 24 nm wide and lie
                                                                 inside the die.
===========================================  ========  ========  ========================================

The router reports for route 8::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 970619 um.
    Total number of vias = 817499.

The technology LEF of ASAP7 holds no antenna rules, so ``check_antennas`` found nothing, and nothing could
be found. Filler and decap cells fill every row after the detailed route (150,990 instances). The platform
has no metal fill rules, so no metal fill was added. The flow's GDS step streamed the DEF from its own
folder with the platform's layer map, and the merged GDS holds 400,830 shapes on V2 and 26,688 on V6, so the
router's vias survived. The memories are empty cells in the GDS, as the platform allows for the fakeram
macros.

Timing
------

``make timing_report`` reads the SDC of the mode ``func`` in one session for each corner, with the
parasitics extracted by the flow.

===================================  ==================  ==================  ===================
figure                               global route, SS    routed, SS          routed, FF
===================================  ==================  ==================  ===================
worst setup slack (ps)               -119.4              -66.7               +140.7
setup TNS (ps)                       -133.3              -66.7               0
worst hold slack (ps)                +10.9               +15.9               +2.5
===================================  ==================  ==================  ===================

At global route the FF corner read +99.4 ps of setup and +10.6 ps of hold. The one setup miss left is the
reset arc of ``m_axis_tvalid`` that route 1 describes. At global route ``s_axis_tready`` missed as well.
The worst hold at FF is an APB input (``apb_bridge.hold_wdata[1]``), and the worst of ``clk`` is +9.1 ps on
a scan link.

Sign-off ran ``--only slack,electrical,clocks`` on this DEF and GDS, with its own extraction and one corner
a session::

    PASS  electrical   13 of 13 items passed, 221 s
    FAIL  slack        41 of 42 items passed, 222 s
            fail output_setup/func/SS: -0.081564 ns (at least 0), rst_n to m_axis_tvalid; 1 of 644 endpoints miss
    PASS  clocks       16 of 16 items passed, 1013 s
    figures: period_ns=0.941 setup_slack_ns=-0.081564 hold_slack_ns=0.008591

==============================  ============  ============  ============
sign-off worst slack (ps)       SS            TT            FF
==============================  ============  ============  ============
setup, ``func``                 -81.6         +54.1         +127.9
hold, ``func``                  +25.1         +16.3         +8.6
setup, ``shift``                +5424.8       +5566.8       +5644.0
hold, ``shift``                 +25.1         +16.3         +8.6
==============================  ============  ============  ============

After the reset arcs (``s_axis_tready`` at +16.8 ps), the worst setup of ``clk`` at SS is +18.1 ps on the
ingress port ``s_axis_tkeep[3]`` and +41.2 ps between registers, from the aligner's state to a window entry.
Sign-off's reset arc reads 15 ps worse than the flow's, and its hold at FF 6 ps better. Its clock figures
are 318.7 ps of latency at SS, 26.9 ps of skew, 12.1 ps of port-register skew and 36.7 ps of clock-pin slew.

Clock tree after routing
------------------------

=============================================  ==============  ==============  ==============
figure (``make clock_report``, extracted)      SS              TT              FF
=============================================  ==============  ==============  ==============
register insertion, ``clk`` (ps)               297 to 327      221 to 245      175 to 201
register skew, ``clk`` (ps)                    29.4            24.1            26.0
memories ahead of the register mean (ps)       72 to 88        55 to 66        43 to 54
port registers from the mean, ``clk`` (ps)     14.8            12.3            12.4
register skew, ``pclk`` (ps)                   7.2             6.5             8.4
port registers from the mean, ``pclk`` (ps)    3.7             4.4             4.9
worst clock-pin slew (ps)                      51.3            38.0            32.7
=============================================  ==============  ==============  ==============

Seventeen cells make the memory branch, two of them added delay. The port registers stay well inside
47 ps, and the clock-pin slew at TT well under 60 ps.

Size
----

The routed design holds 74,397 cells without fillers, decaps and taps, 10.2% of them SLVT, against 55,922
after placement. Hold repair added 13,319 buffers after the tree and 4,037 at global route, most of them on
scan links. Cells and macros cover 54% of the core.

Not checked
-----------

The flow's own reports cover the mode ``func`` only, so ``shift`` was read from sign-off alone. The filler
and decap cells came after the detailed route, and the router's checker was not run again on them.
Sign-off's routing, antenna, grid, IR-drop, DRC and LVS checks were not run. The hold buffers on the scan
links were not reduced, and the reset arc still misses.
