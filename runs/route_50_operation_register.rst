Route 50: HD's operation register and the placement of HD's select
===================================================================

Route 50 is the first layout of the RTL with HD's operation register (merge ``73d7a08``), with the APB
core held beside the bridge, HD's select registers and the operation register held in a strip west of
bank 0 (the ``head`` region, 43.1 to 50.3 um in x over the middle 90 um of the height), and each pair's
writeback register held at the centre's edge facing the pair, its carry bits at the rows of their macros.
It went through the whole flow twice: first with the clock trim that holds back every move that would
leave an FF hold path under 8 ps (route 48's trim), then with a trim that makes those moves and a hold
repair at FF after it.

Placement 49, before the RTL change
-----------------------------------

The writeback regions and a region for HD's select were first placed and globally routed on release
1.2's netlist (placement 49). By the global route's guides pair A's writeback kept 99% of its wire over
bank 1 and pair B's 99% over bank 2 (route 47's guides: 89.8% and 94.7%), with no overflow (38 edges over
the adjusted capacity with free tracks) and setup +49.0 ps at SS (route 47: +75.9 ps at the same stage).
The select's region took only its 138 registers, because the last stage of the payload select merged the
APB core's write data, which still came from the core.

Placement, global route and the first trim
------------------------------------------

::

    [INFO FLW-0942] region head: 239 cells, 39 um2 of cells in 652 um2 (6%)
    [INFO FLW-0942] region apb: 430 cells, 84 um2 of cells in 472 um2 (18%)
    [INFO FLW-0942] region writeback_a_north: 256 cells, 93 um2 of cells in 825 um2 (11%)
    global route overflow 0, edges over the adjusted capacity with free tracks 9
    setup WNS -13.8 ps, TNS -283.9 ps            (global route, SS)
    [INFO FLW-0940] round 1: 68 late groups moved up the tree, 73 kept for hold or setup
    clk   registers  15419  insertion  350.7 to  393.5 ps, mean  366.0 ps, skew  42.8 ps   (SS, after the trim)

The worst path at global route ran from ``ingress.head_select[1]`` through HD's item select, the window's
compare and the allocation to ``context_path.window.tag_valid[4]``: with the select west of bank 0 the
path crosses bank 0 and channel A before the compare, and it starts 83.6 ps late on the tree.
The trim held back 76 late groups, most of them the ingress store's and HD's gates, because moving them
would have left FF hold paths between 7.3 and -10.6 ps, and the skew stayed at 42.8 ps.

Second trim with hold repair
----------------------------

The trim then made every move that the skew needs and a session at FF gave the paths left under the
margin delay buffers (``flow/hold_repair.tcl``):

::

    [INFO FLW-0940] round 1: 134 late groups moved up the tree, 0 kept for setup or a buffer not read at FF
    [INFO FLW-0940] round 2: 18 late groups moved up the tree, 0 kept for setup or a buffer not read at FF
    [INFO FLW-0938] 7 clock cells changed threshold voltage; register groups from 377.6 to 401.0 ps
    [INFO FLW-0948] hold at FF from -0.3 to 10.2 ps with 666 buffers on 1316 nets, margin 8.0 ps

==================================  ==================  ==================  ==================
figure (flow reports, final)        route 47            route 50, trim 1    route 50, trim 2
==================================  ==================  ==================  ==================
setup, SS                           +94.8 ps            +15.9 ps            +28.0 ps
hold, FF                            +2.6 ps             +1.6 ps             +10.2 ps
register skew, SS / TT / FF         23.8 / 21.5 / 22.9  42.8 / 41.7 / 50.9  26.1 / 32.7 / 43.9
==================================  ==================  ==================  ==================

The skews are in ps.

The worst path at the end, +28.0 ps, runs from ``context_path.window.entry[0].session[8]`` in the
centre through HD's issue decision in channel A back to ``ingress.head_select[1]`` west of bank 0, whose
clock now arrives 47 ps before the launching register's.
HD's select registers are in the loop of HD's issue decision, which decides their next state in the same
cycle, so holding them west of bank 0 puts two crossings of bank 0 into that loop.

Bus plan
--------

``check_bus_plan.py --routed`` on the first trim's final DEF (sha256 ``2bf98bc737944dc7``) passed IN to
the sideband store, HD's sideband across bank 0 and the writeback of pair B for the first time.
HD to AD crossed bank 0 on 258 nets (route 47: 302), and pair A's writeback kept 97.5% of its wire over
the macros (route 47: 90.0%), the rest on inverters that the placer put between the register and the
macro pins at the spine's height.
The new hops of the APB core had no derived limits yet, and HD's sideband crossed bank 1 on 14 to 16
nets, to the window's compare beside the tags, where the plan gives none.

Route 51 therefore frees HD's select registers and the control part of the operation register again,
holds only the operation's write data in the ingress, makes HD's registers give no owner so that the
select itself joins the data west of bank 0, and keeps the writeback registers' output inverters in
their groups.
Route 50 was not run through sign-off.

The limits of the operation register's hops and of the sideband store's write select were derived on
route 50's worst paths (second trim, final DEF sha256 ``8e230055c46da255``) by the steps of
``make bus_timing``, whose report is kept as ``route_50_operation_register/bus_timing_limits.rpt``; its
own limits use the delay per um that it measures on route 50, where the plan keeps route 11's (the
Winterthur-OED bus plan, section Length limits).
