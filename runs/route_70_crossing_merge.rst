Route 70: one wire a signal across each carry column
====================================================

Route 70 is route 69 with one stage added after the clock trim (``flow/crossing_merge.tcl``, ``make
merge``). Every stage up to the trim is route 69's: the build folder was a copy of route 69's clean build
of ``6bf8a07``, and make redid the new stage, the setup recovery and the final stage, at the Makefile's
default of 8 threads. ``make signoff`` on a clean checkout of the release commit rebuilt it (release 1.5).

HD's sideband across bank 0
---------------------------

Route 69 passed 134 of the bus plan's 135 items. The one miss was HD's sideband to AD across bank 0,
18 nets against the 16 planned for the item's session and length. The check's own functions, run on
route 69's DEF, named the 18: six carry the length bits, one net each, and 12 carry the item's session,
three of them bit 0 and two bit 3 (bit 1 crosses within the window state's crossing). Bank 0 spans x =
51.8 to 85.1 um. Bit 0 leaves HD's select in one gate and is copied by the timing repair's chain of
inverters, all placed by the select::

    remap16642 OA21x2 -> rebuffer1694 INVx3 -> rebuffer9996 INVx6   net9996 to rebuffer9997 at x = 101.4
                      -> rebuffer6843 INVx2 -> rebuffer6846 INVx2
                      -> load_slew8516 BUFx3                        net8516 to remap17160 at x = 85.5
                      -> rebuffer9998 INVx2                         net9998 to ad_session[0] at x = 91.8

Each copy crosses the column to loads of its own. On route 69's trimmed database the stage below found
32 such copies over the four columns, 13 of them at bank 0, five of those in the scan enable's buffer tree.

The stage
---------

The new stage reads SS and FF in one session on extracted parasitics. It follows every net whose driver
lies beside a carry column and whose loads lie beyond it back through buffers and inverters to the
signal that it copies, with its polarity. Where one signal crosses one column from one side on more
than one net, the far loads of each further copy move to a BUFx4 (same polarity) or an INVx3 (other
polarity) placed 2 um beyond the column's far edge and fed from the copy nearest the signal's source,
and the repeaters left without loads are taken out. A far load that leads back to that copy stays,
because moving it would close a loop, and a signal that crosses several columns is taken at the
farthest first. The new cells are legalized with every other cell locked, and only the nets whose pins
changed are routed again. The stage stops with FLW-0955 when setup at SS ends under the repair's 36 ps
margin below where it began, and with FLW-0956 for hold at FF under 8 ps.

The first version fed the moved loads from the copy with the most far loads. On route 69's trimmed
database it took bit 0's far load of ``net9996``, the copy two stages from the select that reaches the
session compare, behind ``net8516``, five stages down, and stopped::

    [INFO FLW-0954] 32 copies merged onto 25 cells, setup at SS from 48.7 to -23.2 ps, hold at FF from 10.3 to 10.3 ps
    [ERROR FLW-0955] setup at SS fell under the margin of 36.0 ps

That version did not report the failing path. With the copy nearest the source as the feed, the stage
merged the same 32 copies and left setup where it was::

    [INFO FLW-0954] 32 copies merged onto 25 cells, setup at SS from 48.7 to 48.8 ps, hold at FF from 10.3 to 10.3 ps
    32 copies merged, 70 far loads moved, 25 cells added, 17 repeaters without loads removed

    column 0 west: _022202_ onto net9996 by a buffer, 1 far loads of net8516
    column 0 west: _022202_ onto net9996 by a inverter, 1 far loads of net9998
    column 0 west: _022489_ onto net10003 by a buffer, 1 far loads of net10006

The worst SS path through a new cell has 107.2 ps (``crossing_inverter_11`` to the read row's clock
gate enable). The detailed router left no violation. The setup recovery after it took out the same 11
hold buffers as on route 69 (``setup at SS from 48.7 to 70.7 ps``). The same stage at 4 threads gave the
same final DEF (sha256 ``70d094ce8e5057ea``).

Results
-------

``make bus_plan`` on route 70 passes every item (134, the scan enable no longer crossing channel B)::

    PASS bank 0: payload: HD sideband to AD: nets across 15, planned 16
    PASS bank 0: window state to HD: item session to the compare and the read row: nets across 9, planned 110
    PASS bank 1: window state to HD: item session to the compare and the read row: nets across 11, planned 110
    BUS PLAN PASS

The nets across banks 0 to 3 fell from 457, 1,479, 1,653 and 530 to 444, 1,472, 1,649 and 522, and the
scan enable's from 7, 6, 5 and 5 to 2, 2, 3 and 1 (the Winterthur-OED bus plan, section Route 70 against
the present plan).

``signoff run signoff/oed.toml --record -j 12`` ran on route 69 (clean build of ``6bf8a07``, stopped
after the layout) and on route 70, each in its own checkout, and both gave SIGNOFF PASS with 28 passed
(the record check does not apply to a record run):

==============================  ======================  ======================
figure, sign-off                route 69                route 70
==============================  ======================  ======================
setup SS / TT / FF (ps)         +84.6 / +206.7 / +262.1 +84.6 / +207.3 / +263.3
hold SS / TT / FF (ps)          +27.4 / +15.1 / +10.1   +27.4 / +15.1 / +10.1
register skew                   27.8 ps                 27.7 ps
port registers from the mean    8.2 ps                  8.3 ps
clock-pin slew                  36.6 ps                 36.6 ps
static drop                     1.62%, estimate         1.62%, estimate
power                           167.5 mW                167.5 mW
placed cells                    65,683                  65,691
wire length                     1,301,785 um            1,300,883 um
router and DRC violations       0 and 0                 0 and 0
bus plan                        134 of 135 items        134 of 134 items
==============================  ======================  ======================

Both modes gave the same hold. The worst SS path is the aligner's state update into the window on both
(``context_path.aligner.al_state[555]`` to ``context_path.window.entry[3].value[552]``, +84.6 ps).

The stage also merged copies of ``_018520_``, the output of an OA222 gate at x 114, y 88 um beside the
core reset synchronizer, across banks 1 and 2, and one scan link of chain 12, whose flip-flop now takes
its scan input through one of the new inverters, so that chain 12 holds two inverters where it held
none. The chain still shifts in simulation on the final netlist (release 1.5). In the SS timing view the
late end of ``m_axis_tvalid``'s clock-to-output is 5.1 ps later than route 68's (run record Views of
route 70, read back), and whether one of the merged signals lies on that path was not traced.

Bus timing
----------

``make THREADS=4 SIDE_THREADS=4 bus_timing`` ran on route 70 in the clean clone of the release commit,
after its ``make signoff``. It measured 0.74 ps/um on M4 (2 chains) and 0.59 ps/um on M6 (13 chains) in
the upper quartile, route 67's figures, and derived each hop's limit from route 70's own worst path.
Those limits differ from the plan's, which stay route 67's, by -100 um (the writeback register to the
banks) to +60 um (the placed mask to the window). The longest bit of every hop on route 70 stays at least
100 um under both its plan limit and route 70's own, the closest being AL to the type table (190 um
against 290 and 310 um) and the item's session to the compare and the read row (212 um against 370 and
360 um)::

    type table|AL to the table | 791 | 56.0 | 0.0 | 403.5 | 114.8 | 0.74 M4 | 290 | 310  (plan differs) | ...
    window state to HD|item session to the compare and the read row | 911 | 107.4 | 22.8 | 430.0 | 73.9 | 0.74 M4/M6 | 370 | 360  (plan differs) | ...

The plan's limits were not changed.
