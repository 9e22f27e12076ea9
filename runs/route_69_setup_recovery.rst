Route 69: setup recovery after the hold repair, and the item's session in the bus plan
=====================================================================================

Route 69 is route 68, the layout of release 1.4, with one stage added after the hold repair on the
trimmed design. Every stage up to the trim is route 68's: the build folder was a copy of release 1.4's
clean build, and make redid only the trim (its hold repair's report line changed), the new stage and
the final stage. ``make signoff`` on a clean checkout rebuilt it (section Clean build and record run).

Setup at SS
-----------

Route 68 read +58.0 ps of setup at SS in sign-off against route 56's +81.5. Its worst path ran from
``s_axis_tkeep[3]`` through the length sum of the keep bits into ``ingress.in_side[11]``, and ended in
three BUFx2 hold buffers (``hold15176``, ``hold15177`` and ``hold17825``) that took 63 ps at SS::

    0.3800    0.7119 ^ input external delay
    0.0469    1.0529 v _080059_/Y (AO332x1_ASAP7_75t_L)
    0.0244    1.0773 v hold15176/Y (BUFx2_ASAP7_75t_L)
    0.0211    1.0985 v hold15177/Y (BUFx2_ASAP7_75t_L)
    0.0211    1.1196 v hold17825/Y (BUFx2_ASAP7_75t_L)
    0.0580   slack (MET)

The same endpoint had +49.4 ps of hold at FF in sign-off. The hold repair at global route put those
buffers in, because it times every data input 14 ps early and reads the wires from their estimate
(specification, section Hold margin); on the extracted design they are not needed. Route 56 had the
same worst path with fewer of them, and route 67, built from route 68's inputs stage by stage, reached
+80.1 ps in the flow's report.

The new stage (``flow/setup_recovery.tcl``, ``make recover``) reads SS and FF in one session on
extracted parasitics, with ``scan_en`` free so that the shift paths are timed too. On each SS path under
100 ps it takes out the hold buffers from the endpoint back while the path is under 100 ps, and only when
every FF hold path through the buffer keeps the 8 ps margin of the repair and a 3 ps guard for the
changed wire, counted with the removals already chosen. The touched nets alone are routed again. On
route 68's database it took out 11 buffers and moved no other cell::

    [INFO FLW-0949] setup at SS from 48.7 to 70.8 ps, hold at FF from 10.3 to 10.3 ps, 11 hold buffers removed

    hold17825 removed on ingress.in_side[11]$_DFF_P_/D: SS setup 48.7 ps, 21.2 ps gained, FF hold 45.0 ps or more after removal
    hold15177 removed on ingress.in_side[11]$_DFF_P_/D: SS setup 48.7 ps, 21.2 ps gained, FF hold 35.5 ps or more after removal
    hold15176 removed on ingress.in_side[11]$_DFF_P_/D: SS setup 48.7 ps, 24.9 ps gained, FF hold 25.7 ps or more after removal
    hold17608 removed on egress.skid_count[1]$_DFF_P_/D: SS setup 75.2 ps, 30.2 ps gained, FF hold 48.8 ps or more after removal

Eight of them stood on the paths into ``in_side[10]``, ``[11]`` and ``[13]``, one on those into
``in_side[14]`` and two on ``m_axis_tready`` into the skid count. The detailed router left no violation.
``signoff run signoff/oed.toml --only slack,electrical`` with its own ``--out`` on the result:

==========================  ===============  ===============
figure, sign-off            route 68         route 69
==========================  ===============  ===============
setup SS / TT / FF          +58.0 / +190.7   +84.6 / +206.7
                            / +251.0         / +262.1
hold SS / TT / FF           +27.4 / +15.1    +27.4 / +15.1
                            / +10.1          / +10.1
FF hold into in_side[11]    +49.4            +20.3
worst SS path               s_axis_tkeep[3]  al_state[555] to
                            to in_side[11]   window entry 3
==========================  ===============  ===============

Both modes gave the same hold. The worst SS path is now the aligner's state update into the window
(``context_path.aligner.al_state[555]`` to ``context_path.window.entry[3].value[552]``), the binding loop
of the specification's timing budget, which has no hold buffer. The port paths now read +104.8 ps
(``m_axis_tready`` to ``egress.skid_count[1]``) and +118.9 to +140.9 ps (the keep bits into
``in_side``). The flow's extraction read the FF hold after removal 5 to 7 ps higher than sign-off
(25.7 and 27.1 ps against 20.3 and 19.9 ps into ``in_side[11]`` and ``[10]``), within the 8 ps margin
but above the 3 ps guard.

The stage stops with FLW-0952 when hold at FF ends under the margin and below where it began. A run on
route 68's trimmed database with a guard of -40 ps and a target of 250 ps, a bad input, took out 702
buffers and stopped::

    [INFO FLW-0949] setup at SS from 48.7 to 69.7 ps, hold at FF from 10.3 to -0.1 ps, 702 hold buffers removed
    [ERROR FLW-0952] hold at FF fell under the margin of 8.0 ps

The operation register in the bus plan
--------------------------------------

Release 1.4 listed 10 nets of the operation register to AD across bank 1, where the plan has none,
and put them down to buffer chains of the repair after the tree. Each of the 10 was traced on route 68's
DEF with the check's own functions: every one carries the item's session, or a control of the item,
from HD's select to the session compare beside the window's tags in the centre, or to AD's read row and
read enable registers by the parse-state column. For example ``net11689``, bit 6 of the session from an
INVx4 at x = 51 um to the compare's AO22 and XNOR2 at x = 172 um, and ``net6721``, bit 1 back from the
centre to a cell by the operation register. Seven more nets of the same kind were counted with HD's
sideband to AD, whose bank 1 crossing of 16 wires the plan gave for this purpose, but whose receivers,
AD's session and length, stand in channel A. The operation register's hop counted the rest because its
receivers include AD's slot and hit, which the compare drives.

The plan now has a hop for the item's session to the compare and the read row in the window state's
exchange with the issue decision (doc/bus_plan.rst, section Item session), and HD's sideband keeps no
bank 1 crossing. The exchange uses 70 of its 110 wires over bank 1 (39 tag nets, 18 window session
nets and 13 nets of the item's session for its 10 bits, some bits twice). The hop's limit, derived by
``make bus_timing`` on route 69, is 360 um, and its longest bit is 212 um::

    window state to HD|item session to the compare and the read row | 911 | 59.0 | 22.9 | 495.2 | 60.9 | 0.74 M4/M6 | 360 | 330  (plan differs) | ingress.prefetch_entry[0].side[1]$_DFF_P_/QN to context_path.head.ad_read_enable[2]$_DFF_P_/D, 106 um, slack 157.4

``make bus_plan`` on route 69 under the present plan passes 134 of its 135 items::

    PASS bank 1: window state to HD: item session to the compare and the read row: nets across 13, planned 110
    PASS bank 1: APB: operation register to AD: nets across 4, planned 0
    FAIL bank 0: payload: HD sideband to AD: nets across 18, planned 16

HD's sideband across bank 0 (18 against 16) stays listed. No layout change was made for the item's
session: the compare takes both polarities of each bit, so a select held in channel A would send two
nets a bit across bank 1, more than route 68's 13 for 10 bits.

Clean build and record run
--------------------------

``make signoff`` in a fresh clone of ``6bf8a07`` with the lock beside it and an empty build folder, at
the Makefile's default of 8 threads, rebuilt route 69 in 17 minutes to the same final DEF (sha256
``a0f497e4d78a53b7``), and was stopped when it reached the sign-off run, whose record check would have
compared route 68's figures. ``signoff run signoff/oed.toml --record -j 12`` on that build gave SIGNOFF
PASS with 28 passed in 28 minutes: setup +84.6, +206.7 and +262.1 ps at SS, TT and FF, hold +27.4, +15.1
and +10.1 ps in both modes, register skew 27.8 ps, port registers 8.2 ps from the mean, 65,683 placed
cells, static drop 1.62%. Its figures were not committed, because route 70 followed.

Not run
-------

The bus timing's other limits were not taken from route 69: they stay those of route 67. Route 69's
own worst paths move them by -100 to +60 um (the writeback register to the banks 450 um against 550), and
the longest bit of every hop on route 69 stays at least 20 um under the limit of route 69's paths. The project's own checks
and the views were not run on route 69. Release 1.5 is route 70 (run record of route 70).
