Route 1: clock tree, early memory branch and repair
===================================================

Route 1 was the first clock tree on placement 8's flow, built by ``make cts`` with the settings of
``flow/clock_tree.mk``. Both corners (SS and FF, each with the memories' typical view) were loaded from then
on, which also changed the placement that the tree starts from.

Clock tree
----------

The memories' clock pins are taken off ``clk`` before the tree is built and hung on it afterwards, because
the tree builder is known to give memories a tree of their own. A tree with the memories left on was not
tried. Each memory gets its own buffer beside its clock pin, fed from
the net of the register tree that brings it nearest 70 ps ahead of the mean register arrival at SS. The
choice is first estimated from the arrival at each branch point and the wire to it, then measured point by
point. A memory still more than 12 ps early gets one or two more buffers in front. The tree's skew and the
slew at the register pins are bounded in the builder, and the clock wires are estimated on M5.

=============================================  ==============  ==============  ==============
figure (``make clock_report``, placement RC)   SS              TT              FF
=============================================  ==============  ==============  ==============
register insertion, ``clk`` (ps)               277 to 305      208 to 230      169 to 187
register skew, ``clk`` (ps)                    28.1            21.2            17.6
memories ahead of the register mean (ps)       65 to 82        46 to 64        36 to 54
port registers from the mean, ``clk`` (ps)     12.9            8.3             7.6
register skew, ``pclk`` (ps)                   2.7             5.1             8.3
worst clock-pin slew (ps)                      50.2            40.2            36.7
=============================================  ==============  ==============  ==============

The memories' early margin shrinks from SS to FF, as the specification expects. The spread of the memories comes from the discrete
branch points, since the arrivals of neighbouring nets of the tree differ by 10 to 20 ps.

Repair after the tree
---------------------

The SDC is read again after the tree is built, so every port delay counts from the register nearest the
mean arrival, and repair then works at both corners with 10 ps of setup and 15 ps of hold margin. In a
trial of the tree ahead of route 1, the tree builder's copies of the clock gates left the reset-gated enable
net of the stage gates driven by an INVxp33 with a slew of about 1,000 ps, so slew and capacitance are now
repaired first.

===============================================  ===========  ===========
figure (``make timing_report``, mode ``func``)   SS           FF
===============================================  ===========  ===========
worst setup slack (ps)                           -71.1        +126.2
setup TNS (ps)                                   -91.7        0
worst hold slack (ps)                            +14.9        +13.3
===============================================  ===========  ===========

Hold repair added 11,738 buffers, against 13,389 flip-flops. Most of them sit on the scan links from one
flip-flop's QN to the next one's SI, which the flow's SDC times because ``scan_en`` is left free there.

The reset arcs
--------------

Only two endpoints miss setup, and both are the reset gate of a handshake output, which
``set_max_delay 941 -ignore_clock_latency`` bounds from ``rst_n``::

    0.0  310.0 v input external delay
    0.0  310.0 v rst_n (in)
   ...
   10.1  542.1 v m_axis_tvalid (out)
         941.0   max_delay
        -470.0   output external delay
                 -71.1   slack (VIOLATED)

After the tree the input delay of ``rst_n`` counts from the reference register, so it carries the tree's
latency (310 ps at SS), while the output side of the same arc does not. That leaves 161 ps for a path from
the pin at the south middle to the east edge, about 190 um away, against 471 ps before the tree. The same
holds for ``s_axis_tready`` at the west edge. The RTL and the layout are not at fault here. The constraint of
the reset arc must be settled in the SDC (for example, the input delay of ``rst_n`` taken against the clock
without the reference register), so this miss was left standing and every later run shows it.

Not checked
-----------

The tree was judged with placement parasitics. Clock-gate enables were not read separately from the
registers, and the hold buffers on the scan links were not reduced.
