Placements 4 and 5: supply connections and the grid over the carry columns
==========================================================================

The check that now runs after global placement reported 32 cell supply pins without a net on the database
of placement 3::

    FAIL scan_out_buffer_scan_out_3/VSS has no supply
    FLOW CHECKS FAIL: 32 findings

Cause and fix
-------------

The scan outputs leave through buffers that the chain stitching adds after the power grid was connected.
The stitching now connects the supplies of the cells it adds (placement 4).

The grid leaves out M6 straps over the carry columns, where M6 is the only west to east signal layer. The
M7 straps lie over M5 straps of the same net, and pdngen joins no parallel straps, so over the columns M7
reaches M5 only through stacked vias kept at former M6 crossings. The first grid kept one stack at every
M6 crossing, each a pad of 0.29 um of M6 across five tracks. Placement 5 keeps one in every 20 um of an M7
strap (130 stacks a net over the four columns), and both nets still check as fully connected.

===================================  ===========  ===========
figure                               placement 3  placement 5
===================================  ===========  ===========
supply pins without a net            32           0
VDD and VSS shapes connected         yes          yes
M6 stacks a net over the columns     481          130
===================================  ===========  ===========

Not checked
-----------

Static IR drop and the M6 congestion over the columns (global routing) were not run.
