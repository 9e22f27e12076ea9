Routes 1 to 8: global-route overflow
====================================

Global routing is judged before any detailed route, and ``make global_route`` fails unless the last
global route of the stage leaves no overflow. Every overflow below was against the derated capacity only,
and the router reported free tracks on every one of those edges (GRT-9010).

Stock derate (route 1)
----------------------

With the stock derate of 0.25 on every layer the router left 198 tracks of overflow, 177 of them on M6::

    M6             1265916        481108           38.00%             2 /  0 / 177
    Total          8528046       1720899           20.18%             4 /  3 / 198

The overflowing cells lay in three places: the west edge of bank 2's column next to the dense centre, the
gap between the ingress stack and bank 0, and channel B. Over the carry columns M6 is the only west to
east layer and carries no straps, so its derate was lowered to 0.1 (route 2, 6 tracks left) and then the
derates were set just before global routing, 0.2 on all layers and 0.05 on M6, so that placement keeps the
stock ones (route 3, 5 tracks left).

The ingress pin gap (route 4)
-----------------------------

In routes 2 and 3 most overflowing cells lay in the 6.7 um gap between the ingress stack, whose pins face
east, and the back of bank 0. Every ingress wire climbs there from M4 to M5 and M6 to cross the carry field,
and 1,244 cells of the ingress read path share the gap. Blocking the gap would have pushed those cells away
from the pins, so the stack was moved 4 um west instead, which leaves 4.2 um for the port registers west of
it and a gap of 10.7 um. ``make check_floorplan`` still passed.

Single cells (routes 5 to 8)
----------------------------

The fixes of the router's faults (see route 8) changed the placement again, and each later placement left
one or two overflowing cells at a column corner, the last at the north-east corner of bank 2 (capacity 1,
use 2). The detailed route of route 4, at a derate of 0.2, had left no fault from congestion, so the derate
went to 0.15 (route 6, no overflow) and M6 lost its derate (route 8, no overflow).

=======  ==============================================  ========  ===========  ===========  =========
route    change                                          overflow  M6 share,    M6 share,    SS setup
                                                                   bank 1 (%)   bank 2 (%)   WNS (ps)
=======  ==============================================  ========  ===========  ===========  =========
1        stock derate 0.25                               198       42.1         56.0         -61.3
2        M6 at 0.1 in the floorplan's settings           6         not read     not read     -59.7
3        0.2 and M6 at 0.05, before global routing       5         not read     not read     -55.1
4        ingress stack 4 um west                         0         43.3         59.1         -71.3
5        router fixes of route 4                         2         not read     not read     -121.7
6        derate 0.15                                     0         not read     not read     -115.9
7        router fixes of route 6                         1         not read     not read     -118.3
8        no derate on M6                                 0         40.8         61.4         -119.4
=======  ==============================================  ========  ===========  ===========  =========

The M6 shares are the nets crossing the middle of the south macro of each column over its M6 tracks
(``scripts/carry_columns.py``, from the global-route guides). Route 1's slack is the flow's own report over
both corners, the others are ``make timing_report`` at SS on the global-route parasitics, and every one of
them is the reset arc of ``m_axis_tvalid`` (see route 1).

Carry columns after routing
---------------------------

In route 8's routed wires, M6 over the carry columns carries:

=============  =========  ======  ====  =====
column x (um)  region     tracks  used  share
=============  =========  ======  ====  =====
51.84          south      1312    129   9.8%
51.84          spine      497     84    16.9%
51.84          north      1313    55    4.2%
115.09         south      1312    539   41.1%
115.09         spine      497     128   25.8%
115.09         north      1313    465   35.4%
228.84         south      1312    803   61.2%
228.84         spine      497     253   50.9%
228.84         north      1313    755   57.5%
292.09         south      1312    31    2.4%
292.09         spine      497     133   26.8%
292.09         north      1313    84    6.4%
=============  =========  ======  ====  =====

Banks 1 and 2, which the bus plan gives the carry read, writeback and message buses, use at most 61% of
their M6 tracks, so the design review's case R5 holds with room.

Not checked
-----------

The guide count takes a guide as one track, and the cut line lies at the middle of each column only. The
buses were not told apart from other nets that cross there, and the M6 share at routes 2, 3, 5, 6 and 7
was not read.
