Placement 43: the centre widened and the context held in it, judged at placement and global route
==================================================================================================

Route 41 misses 41 of the bus plan's 137 items after routing, and 23 of them already at placement
(``route_41_bus_plan_placed.rpt``, ``make bus_plan_placed`` on route 41's placed DEF, sha256
``ff02ece96e620605``, before any change). Part of CF and the window stood in channel B, so 126 nets of
pair A's carry read crossed bank 2, and PK's shift logic had joined ST's group, so PK to ST crossed bank 2
on 789 nets. The floorplan of this placement widens the centre to 103.5 um (the Winterthur-OED
specification, section Centre width), moves pair B 23 um east, places the type table at AL's north-east
corner and holds the units by placement regions during global placement. Every run went from the
floorplan to global route in the one build folder with ``THREADS=4``, and runs 3b to 5b also in a
second folder with fewer regions. Detailed routing was not run.

Causes and fixes
----------------

A region keeps every cell that is not in its group out of it. Run 1 held the ingress store, the IN
registers, the CF and CS payload, CF with the window and AL, APB, VA and PK, ST and the OUT registers,
with the group rule changed to keep a cell with the group whose registers drive it. Logic driven by two
groups then joined none, and was pushed out of both: the writeback select of pair B (window entries and
VA's sticky slot) went to channel B, and the select into the ingress macros (IN and the holding register)
into channel A. Runs 2 to 5 changed the rule until such logic found a group. In run 5 a cell whose every
input comes from some group joins the group that drives most of them, the port registers count with
their unit, repeaters that drive registers alone stay with their loads, and the rule that takes a cell
with the group of all its loads follows. Run 5 passes every carry and message crossing of bank 2::

    PASS bank 2: carry writeback, pair B: window to banks 2 and 3: nets across 512, planned 512
    PASS bank 2: message: PK to ST: nets across 592, planned 592

but it missed setup by 223 ps at global route, from ``apb_core.op_valid`` through HD's issue logic to
the read enables of the banks, because the ingress region held HD's issue registers west of bank 0 and
the APB region held the core at the south edge. Run 6 left both free, and the writeback select lost its
group again (1,162 nets across bank 2). Run 7 gives HD's issue logic and the APB core groups without a
region, so the logic between them and the held units is still assigned, and both stay where the
placer puts them.

The APB core inserts its operations at HD's select, which the plan places west of bank 0, so its 46
wires to CF cross bank 0 as well as bank 1. The plan now has that crossing (the Winterthur-OED bus
plan, section Placement 43, the floorplan revision), and route 41's placed report under the corrected
plan (``route_41_bus_plan_placed_corrected.rpt``, the same check run on a copy of route 41's placed DEF)
has 22 failures instead of 23.

Runs
----

=========  ===============================================================  ==============  ============  ===========  ===========  ============
run        change                                                           bus plan fails  GR overflow   WNS SS, GR   hold SS/FF   skew at CTS
                                                                            at placement    (adjusted)    ps           ps           ps
=========  ===============================================================  ==============  ============  ===========  ===========  ============
route 41   release 1.1, before the change                                   23 (22)         0 (2)         +31.6        +23.2/+8.1   25.9
run 1      centre 103.5 um, eight regions, a cell with the group of all     27              not run       not run      not run      not run
           its drivers
run 2      the group that drives most inputs, repeaters with their loads    33              not run       not run      not run      not run
run 3      repeaters driving registers alone left free                      26              not run       not run      not run      not run
run 3b     run 3 without the ingress region                                 39              not run       not run      not run      not run
run 4      a cell with the group of all its drivers again                   22              not run       not run      not run      not run
run 4b     run 4 without the ingress and payload regions                    24              not run       not run      not run      not run
run 5      most inputs, when groups drive all of them; ports count with     21 (20)         0 (9)         -223.1       +25.5/+8.2   32.6
           their unit
run 5b     run 5 without the payload region                                 21              not run       not run      not run      not run
run 6      HD's issue logic and the APB core out of their regions           (26)            0 (394)       -8.9         +22.5/+1.7   23.9
run 7      HD's issue logic and the APB core as groups without a region     (21)            0 (14)        -4.9         +24.1/+8.0   33.6
=========  ===============================================================  ==============  ============  ===========  ===========  ============

Failures in parentheses are counted under the corrected plan. Slacks are those of ``make timing_report``
at global route with its parasitics (``build/oed/reports/global_route``), the adjusted count is the edges
over the adjusted capacity that still had free tracks, and the skew is the flow's clock report after the
tree at SS. Run 7 is the floorplan chosen; its placed report is ``bus_plan_placed.rpt`` and its picture
``layout.png`` (placed cells, no wires).

.. image:: place_43_floorplan_revision/layout.png

Route 41 against run 7
----------------------

======================================================  =============================  =============================
item (placed)                                           route 41                       run 7
======================================================  =============================  =============================
pins to IN, longest bit (limit 80 um)                   162 um                         56 um
carry read of pair A across bank 2                      126 nets (none planned)        0
PK to ST across bank 2 (592 planned)                    789 nets                       592
writeback of pair B across bank 2 (512 planned)         590 nets                       509
CF to AL, window selects, AL to VA across bank 2        70, 37 and 24, 21 nets         0
APB bridge to core across banks 0 and 1                 30 and 4 nets                  0 and 42
buffer address and controls across bank 0               16 nets                        1
APB pins to bridge across bank 1                        30 nets                        0
CF to CS across banks 0 and 1                           18 and 38 nets                 0 and 1
window write select, longest bit (limit 160 um)         168 um                         161 um
VA to the window and AL, longest bit (limit 220 um)     196 um                         121 um
AL to the table, longest bit (limit 180 um)             176 um                         194 um
bank select to CF, longest bit (limit 160 um)           263 um                         242 um
HD to the banks, longest bit (limit 150 um)             236 um                         377 um
registers of CF, the window and AL in channel B         234                            0
logic cells other than repeaters in the spines          6, 57, 35, 0 (banks 0 to 3)    10, 0, 2, 0
======================================================  =============================  =============================

The spines were counted from the placed DEFs by the cells whose origin lies between the north and south
macros of each column (a count made for this record, not a check of the project). In run 7 the spine
of bank 0 holds 10 logic cells of the read and window address and that of bank 2 two registers of the
APB response, so the soft blockage is not honoured in full.

Items still missed
------------------

Run 7 fails 21 items at placement (``bus_plan_placed.rpt``): the read and window address and the
enables from OUT (HD to the banks 377 um, window to the banks 341 um, OUT to the read enables 317 um, and
their crossings of banks 0 and 1 and channel A), the bank select (242 um and 11 nets across bank 1),
the window write select (161 um), AL to the table (194 um), HD to CF (309 nets across bank 0 against 256)
and HD sideband to CF (27 against 16), IN to the sideband store (129 nets across bank 0) and IN to the
buffer (8), core to CF across bank 0 (68 against 46), CS to AL (258 against 256), the APB bridge to
core across bank 1 (42), and VA to core and core to bridge across bank 2 (14 and 19), VA's sticky
feedback across bank 1 (20), the scan enable fan-out across banks 0 and 2 (99 and 37 against 32), 374
nets from ``al_nbytes`` to AL's placed bytes across bank 1 (no bus), and the survey (two groups). At
global route the setup at SS misses by 4.9 ps on ``m_axis_tvalid``, whose AND with the core reset
synchronizer's output leaves from the south middle with three hold buffers, and the register skew after
the tree is 33.6 ps against 25.9 ps in route 41 (the trim after routing was not run).

Not run: detailed routing, the clock trim, ``make bus_plan`` on a routed design, the sign-off, the
equivalence check and the simulations of a new netlist. ``make check_floorplan`` passes on run 7's
placed DEF. Runs 1 to 4 were checked under the plan before its correction, and their placed DEFs were
overwritten, so they are not counted again. The register names of the bus plan will change with the new
RTL of the address stage, and the counts above are for the netlist of route 41.
