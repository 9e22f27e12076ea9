Routes 59 and 60: the clock trim read at FF and at TT
=====================================================

Route 56 has a register skew of 34.6 ps in sign-off (``clock_skew_ns``) against the specification's 30 ps,
where route 47 had 25.4 ps. ``make clock_report`` gives the spread at each corner::

    corner SS  clk   registers  15419  insertion  320.8 to  347.6 ps, mean  336.2 ps, skew  26.7 ps
    corner TT  clk   registers  15419  insertion  242.3 to  269.8 ps, mean  257.7 ps, skew  27.5 ps
    corner FF  clk   registers  15419  insertion  193.7 to  226.7 ps, mean  213.5 ps, skew  33.0 ps

The clock trim (``make trim``) balances the register groups at SS alone. The arrival of every ``clk``
register was read at SS and at FF on route 56's final database and parasitics, one corner a session, by a
short probe script that the project does not keep, and the group means were compared. The earliest groups
at FF are the egress skid entries by the east edge, 22 ps before the median of the 1,571 groups there and
within 4 ps of it at SS. The latest at FF are the ingress hold and prefetch registers at the west end,
window entry 4 and a validator stage, 10 to 13 ps after the median there and within 6 ps of the latest
group at SS. The two ends of the die move apart at FF, which the trim at SS does not see. The likely cause
is a larger share of wire delay, which does not scale with the corner, in these groups' clock paths, but
the paths were not split into wire and cell delay.

Neither move of the trim serves both corners. A delay buffer on an egress group would put it above the
latest group at SS, because the buffer is slower there than its 19.2 ps at FF. Moving the late groups up
the tree, the trim's other move, was tried on the same arrivals with a greedy choice that kept both
corners' spreads from growing: with a buffer delay of 15 to 25 ps at SS and two thirds of it at FF it
stopped after 12 groups at 33.5 ps at FF (register spread by that reading, 35.5 ps before), and with 30 ps
it did no better. This is an estimate on the read arrivals, not a routed run.

Route 59
--------

Route 59 is route 56's routed database with the trim's session read at FF instead of SS
(``make final THREADS=4 TRIM_CORNER=FF`` on a copy of route 56's build without its trim), followed by the FF
hold repair and ``make final``::

    [INFO FLW-0935] 58 clock delay buffers, 0 inputs moved up the tree; 1571 register groups from 212.7 to 242.6 ps, aim 215.4 ps
    [INFO FLW-0940] round 1: 170 late groups moved up the tree, 0 kept for setup or a buffer not read at FF; register groups from 212.7 to 238.0 ps
    [INFO FLW-0940] round 2: 34 late groups moved up the tree, 0 kept for setup or a buffer not read at FF; register groups from 212.7 to 240.2 ps
    [INFO FLW-0938] 6 clock cells changed threshold voltage; register groups from 213.2 to 236.7 ps
    [INFO FLW-0948] hold at FF from -0.4 to 11.8 ps with 591 buffers on 1151 nets, margin 8.0 ps

The trim moved 204 late groups at FF, and SS opened to 57.1 ps.

Route 60
--------

Route 60 is the same trim read at TT (``make final THREADS=4 TRIM_CORNER=TT`` on another copy of route
56's build without its trim), between the two::

    [INFO FLW-0935] 47 clock delay buffers, 0 inputs moved up the tree; 1571 register groups from 265.4 to 289.2 ps, aim 269.3 ps
    [INFO FLW-0940] round 1: 129 late groups moved up the tree, 0 kept for setup or a buffer not read at FF; register groups from 265.4 to 286.5 ps
    [INFO FLW-0938] 6 clock cells changed threshold voltage; register groups from 265.6 to 283.2 ps
    [INFO FLW-0948] hold at FF from -0.4 to 11.8 ps with 573 buffers on 1127 nets, margin 8.0 ps

It balanced TT to 17.6 ps, and SS and FF opened on either side of it, so its worst corner is worse than
route 56's.

=========================  ==================  ==================  ==================
figure (``make final``)    route 56, SS trim   route 59, FF trim   route 60, TT trim
=========================  ==================  ==================  ==================
skew SS / TT / FF          26.7 / 27.5 / 33.0  57.1 / 30.0 / 22.0  35.9 / 17.6 / 25.6
port registers, worst      18.5 ps (FF)        21.5 ps (SS)        20.4 ps (SS)
setup WNS, SS              +74.9 ps            +87.1 ps            +80.2 ps
hold WNS, SS / FF          +31.4 / +9.8 ps     +26.3 / +9.8 ps     +18.0 / +9.8 ps
FF hold repair buffers     537                 591                 573
router violations          0                   0                   0
=========================  ==================  ==================  ==================

Routes 59 and 60 were not run through sign-off, because the worst corner of each is worse than route 56's
FF skew. Route 56 stays the release layout, and the skew stands in ``signoff/pending`` (key
``clock_skew``). Whichever corner the trim balances, the others open, so the gradient comes from the tree
itself, and the next change belongs in the clock tree stage (the egress skid entries' leaf nets and the
west end's trunk), read at both corners, and not in the trim.
