Runs
====

Every run went from the synthesized netlist through scan swap, stitching and detailed placement on the
designed floorplan. Slacks are at SS with ideal clocks and placement parasitics. The RTL changed between
placements 1 to 5, and a netlist figure marked as not kept was overwritten before it was read.

===========  ==================  =============  ======  ======  ==============  ========  =======  ===========  ==================================
run          stage reached       netlist cells  WNS ps  TNS ps  hold ps, ideal  overflow  DRC      utilization  record
===========  ==================  =============  ======  ======  ==============  ========  =======  ===========  ==================================
placement 1  detailed placement  41,299         -34.5   -147.4  +7.8            not run   not run  49.9%        ``place_01_scan_enable.rst``
placement 2  detailed placement  not kept       +16.9   0       not read        not run   not run  not read     ``place_01_scan_enable.rst``
placement 3  detailed placement  46,427         +49.2   0       -11.8           not run   not run  not read     ``place_01_scan_enable.rst``
placement 4  detailed placement  not kept       +66.3   0       not read        not run   not run  50.8%        ``place_04_supplies_and_grid.rst``
placement 5  detailed placement  46,890         +60.2   0       -12.0           not run   not run  not read     ``place_04_supplies_and_grid.rst``
placement 6  detailed placement  46,890         +25.6   0       +8.7            not run   not run  50.8%        ``place_06_reset_pin.rst``
placement 7  detailed placement  46,890         +87.4   0       +7.7            not run   not run  50.8%        ``place_07_scan_sizing.rst``
placement 8  detailed placement  49,095         +79.7   0       -3.1            not run   not run  51.5%        ``place_08_window_depth.rst``
===========  ==================  =============  ======  ======  ==============  ========  =======  ===========  ==================================

Clock tree and routing
----------------------

These runs went on from placement with both corners loaded, through the clock tree and its repair, to
global and detailed routing. Slacks are those of ``make timing_report`` in the mode ``func``, one corner a
session: after the tree with placement parasitics for route 1, at global route with its parasitics for
routes 2 to 7, 10, 12, 20 and 23, and on the extracted routed design for routes 8, 9, 11, 13 to 16 and the routed runs of 21 to 32 (no run is numbered 30). Hold is given at SS and at FF.

========  ==============  ===========  ===========  ================  ========  =======  ===========  =================================
run       stage reached   WNS ps (SS)  TNS ps (SS)  hold ps, SS / FF  overflow  DRC      utilization  record
========  ==============  ===========  ===========  ================  ========  =======  ===========  =================================
route 1   global route    -71.1        -91.7        +14.9/+13.3       198       not run  53.3%        ``route_01_clock_tree.rst``
route 2   global route    -59.7        -84.4        +21.5/+2.4        6         not run  not read     ``route_04_ingress_gap.rst``
route 3   global route    -55.1        -71.9        +33.2/+11.9       5         not run  not read     ``route_04_ingress_gap.rst``
route 4   detailed route  -71.3        -96.1        +32.4/+14.9       0         17       53.7%        ``route_08_routed.rst``
route 5   global route    -121.7       -135.5       +10.7/+9.1        2         not run  not read     ``route_04_ingress_gap.rst``
route 6   detailed route  -115.9       -130.0       +10.9/+9.5        0         12       not read     ``route_08_routed.rst``
route 7   global route    -118.3       -132.6       +10.9/+10.0       1         not run  not read     ``route_04_ingress_gap.rst``
route 8   GDS             -66.7        -66.7        +15.9/+2.5        0         0        54%          ``route_08_routed.rst``
route 9   GDS             +51.5        0            +14.6/+6.5        0         0        53.8%        ``route_09_signoff.rst``
route 10  global route    -228.9       -139838      +11.0/n.r.        81        not run  not read     ``route_10_validator_region.rst``
route 11  GDS             +57.3        0            +9.4/+6.5         0         0        53.5%        ``route_11_signoff.rst``
route 12  global route    +21.2        0            +27.0/+12.4       3         not run  not read     ``route_12_validator_fence.rst``
route 13  GDS             +70.0        0            +17.0/+13.5       0         0        52.9%        ``route_13_scan_order.rst``
route 14  GDS             +55.4        0            +6.4/+3.3         0         0        52.4%        ``route_13_scan_order.rst``
route 15  GDS             +40.4        0            +18.1/+5.6        0         0        52.4%        ``route_13_scan_order.rst``
route 16  GDS             +44.8        0            +24.3/+8.8        0         0        52.3%        ``route_13_scan_order.rst``
route 20  global route    +240.4       0            +11.2/n.r.        2         not run  not read     ``route_20_station_regions.rst``
route 21  GDS             -29.5        -54.1        +24.9/+8.9        0         0        not read     ``route_20_station_regions.rst``
route 22  global route    n.r.         n.r.         n.r.              7,899     not run  not read     ``route_20_station_regions.rst``
route 23  global route    +47.7        0            +16.7/n.r.        2         not run  not read     ``route_20_station_regions.rst``
route 24  GDS             +21.6        0            +22.2/-5.3        1         0        not read     ``route_20_station_regions.rst``
route 25  GDS             +39.8        0            +30.4/+9.1        7 adj.    0        not read     ``route_20_station_regions.rst``
route 26  GDS             +6.6         0            +11.1/+9.4        1 adj.    0        not read     ``route_20_station_regions.rst``
route 27  detailed route  n.r.         n.r.         n.r.              6 adj.    1,113    not read     ``route_20_station_regions.rst``
route 28  GDS             +31.8        0            -11.8/-2.5        1 adj.    0        not read     ``route_20_station_regions.rst``
route 29  GDS             +41.4        0            +23.7/+10.8       6 adj.    0        not read     ``route_20_station_regions.rst``
route 31  GDS             +15.5        0            +24.1/+0.5        2 adj.    0        not read     ``route_20_station_regions.rst``
route 32  GDS             +7.0         0            +25.0/+8.1        0         0        52.6%        ``route_20_station_regions.rst``
route 33  tree            +13.7        0            +22.2/+8.0        n.r.      not run  not read     ``route_33_clock_skew.rst``
route 34  tree            -7.1         -7.1         +8.4/+8.0         n.r.      not run  not read     ``route_33_clock_skew.rst``
route 35  tree            +30.0        0            +21.4/+8.0        n.r.      not run  not read     ``route_33_clock_skew.rst``
route 36  GDS             +13.2        0            +20.3/+6.9        1 adj.    0        not read     ``route_33_clock_skew.rst``
route 37  GDS             +24.0        0            +20.3/+6.3        1 adj.    0        not read     ``route_33_clock_skew.rst``
route 38  GDS             +38.5        0            +23.3/+8.5        1 adj.    0        53.3%        ``route_33_clock_skew.rst``
route 39  GDS             +44.1        0            +17.6/+4.9        3 adj.    0        not read     ``route_33_clock_skew.rst``
route 40  GDS             +40.6        0            +20.5/+0.1        2 adj.    0        not read     ``route_33_clock_skew.rst``
route 41  GDS             +39.0        0            +16.8/+7.8        5 adj.    0        52.8%        ``route_41_apb_response.rst``
route 42  GDS             +27.9        0            +14.3/+7.9        1 adj.    0        not read     ``route_42_bus_layers.rst``
place 43  global route    -4.9         -4.9         +24.1/+8.0        14 adj.   not run  not read     ``place_43_floorplan_revision.rst``
route 43  GDS             +20.9        0            +25.2/+7.4        11 adj.   0        not read     ``route_43_pipeline_revision.rst``
route 44  global route    -143.5       -10087.5     +24.5/+8.2        n.r.      not run  not read     ``route_43_pipeline_revision.rst``
route 45  global route    not run      not run      not run           n.r.      not run  not read     ``route_45_late_groups.rst``
route 46  GDS             +45.9        0            +12.3/+3.1        n.r.      0        not read     ``route_45_late_groups.rst``
route 47  GDS             +94.8        0            +17.9/+2.6        15 adj.   0        not read     ``route_45_late_groups.rst``
route 48  GDS             +94.8        0            +17.9/+8.1        15 adj.   0        not read     ``route_48_trim_hold.rst``
place 49  global route    +49.0        0            +25.4/+8.3        38 adj.   not run  not read     ``route_50_operation_register.rst``
route 50  GDS             +28.0        0            +28.2/+10.2       9 adj.    0        not read     ``route_50_operation_register.rst``
route 51  GDS             +29.9        0            +27.2/+9.8        13 adj.   0        not read     ``route_51_select_placement.rst``
route 52  GDS             +74.6        0            +28.0/+10.3       10 adj.   0        not read     ``route_51_select_placement.rst``
route 53  GDS             -170.1       -685.9       -0.2/+10.6        12 adj.   0        not read     ``route_51_select_placement.rst``
route 54  global route    -255.8       -6780.6      +21.5/n.r.        1 adj.    not run  not read     ``route_51_select_placement.rst``
route 55  global route    +82.5        0            n.r.              n.r.      not run  not read     ``route_51_select_placement.rst``
route 56  GDS             +74.9        0            +31.4/+9.8        16 adj.   0        not read     ``route_51_select_placement.rst``
route 57  global route    +44.8        0            n.r.              n.r.      not run  not read     ``route_51_select_placement.rst``
route 58  global route    -105.6       -3788.7      n.r.              n.r.      not run  not read     ``route_51_select_placement.rst``
route 59  GDS             +87.1        0            +26.3/+9.8        16 adj.   0        not read     ``route_59_trim_corner.rst``
route 60  GDS             +80.2        0            +18.0/+9.8        16 adj.   0        not read     ``route_59_trim_corner.rst``
route 61  GDS             +41.9        0            +27.2/+10.2       16 adj.   0        not read     ``route_61_clock_tree.rst``
route 62  GDS             +108.9       0            +26.6/+9.9        33 adj.   0        not read     ``route_61_clock_tree.rst``
route 63  GDS             +72.9        0            +27.8/+9.8        19 adj.   0        not read     ``route_61_clock_tree.rst``
route 64  GDS             +62.8        0            +28.3/+10.3       15 adj.   0        not read     ``route_64_egress.rst``
route 65  GDS             +80.5        0            +27.4/+10.1       17 adj.   0        not read     ``route_61_clock_tree.rst``
route 66  GDS             +72.5        0            +28.9/+10.3       21 adj.   0        not read     ``route_61_clock_tree.rst``
route 67  GDS             +80.1        0            +27.7/+10.2       7 adj.    0        not read     ``route_61_clock_tree.rst``
route 68  GDS             +48.7        0            +27.7/+10.3       13 adj.   0        not read     ``release_1.4.rst``
route 69  GDS             +69.7        0            +27.7/+10.3       13 adj.   0        not read     ``route_69_setup_recovery.rst``
route 70  GDS             +69.7        0            +27.8/+10.3       13 adj.   0        not read     ``route_70_crossing_merge.rst``
route 71  detailed route  -79.2        -659.3       +24.9/n.r.        4 adj.    n.r.     not read     ``route_76_spare_cells.rst``
route 72  clock tree      n.r.         n.r.         n.r.              n.r.      n.r.     not read     ``route_76_spare_cells.rst``
route 73  global route    +48.0        0            +23.6/+8.1        10 adj.   n.r.     not read     ``route_76_spare_cells.rst``
route 74  global route    +74.4        0            +26.6/+8.1        16 adj.   n.r.     not read     ``route_76_spare_cells.rst``
route 75  GDS             +90.3        0            +26.9/+10.0       14 adj.   0        not read     ``route_76_spare_cells.rst``
route 76  GDS             +90.5        0            +26.9/+10.0       14 adj.   0        not read     ``route_76_spare_cells.rst``
route 77  merge           -55.8        -16,056      +17.7/+4.7        n.r.      n.r.     not read     ``route_82_port_boundary.rst``
route 78  GDS             +95.3        0            +26.8/+10.2       n.r.      0        not read     ``route_82_port_boundary.rst``
route 79  GDS             +65.6        0            n.r./+10.1        n.r.      0        not read     ``route_82_port_boundary.rst``
route 80  GDS             +65.4        0            +26.8/+10.1       n.r.      0        not read     ``route_82_port_boundary.rst``
route 81  GDS             +65.4        0            +26.8/+10.1       n.r.      0        not read     ``route_82_port_boundary.rst``
route 82  GDS             +81.3        0            +28.4/+10.1       n.r.      0        not read     ``route_82_port_boundary.rst``
route 83  merge           +48.8        0            +26.5/+8.4        n.r.      n.r.     not read     ``route_82_port_boundary.rst``
route 84  GDS             +88.4        0            +25.3/+10.0       12        0        53.9%        ``route_84_scan_stitch.rst``
========  ==============  ===========  ===========  ================  ========  =======  ===========  =================================

Every setup miss in routes 1 to 8 is the reset arc of a handshake output (route 1 explains it). Routes 77 to 83 time the ports against the specification's boundary; routes 77 and 83 were stopped by the merge stage's setup margin, and their figures are those of their global route. Routes 71 to 74 try the spare cells' insertion and were stopped at the stage given, route 71's figures being those of its global route; route 72 was stopped in the clock tree stage after a placement of -394.8 ps. Routes 10, 12, 20, 22, 23 and 44 and placement 43 (run 7 of the floorplan revision) were stopped at global route or soon after it; n.r. marks a figure not read, and "adj." an overflow of the adjusted capacity only, with free tracks. Route 84 drives the clock ports as the other inputs and stitches the scan chains by carry column (``route_84_scan_stitch.rst``).

The full sign-off runs are recorded in ``route_09_signoff.rst`` (SIGNOFF FAIL on the static drop) and
``route_11_signoff.rst`` (SIGNOFF PASS), ``route_20_station_regions.rst`` (route 32, SIGNOFF PASS) and
``route_33_clock_skew.rst`` (route 38, SIGNOFF PASS) and ``route_41_apb_response.rst`` (route 41, SIGNOFF PASS,
after the APB response fix), ``release_1.2.rst`` (route 47, the release 1.2 layout) and ``release_1.3.rst``
(route 56, the release 1.3 layout), ``release_1.4.rst`` (route 68, the release 1.4 layout),
``route_69_setup_recovery.rst`` (route 69, SIGNOFF PASS in its record run), ``release_1.5.rst``
(route 70, the release 1.5 layout) and ``release_1.6.rst`` (route 76, the release 1.6 layout, with the
trial of a metal-only change), ``release_1.6.1.rst`` (route 82, the release 1.6.1 layout, timed against the specification's port boundary) and ``release_1.6.2.rst`` (route 84, the release 1.6.2 layout, with the clock ports driven and the scan chains stitched by carry column), and ``signoff.csv`` holds the figures of the route 84 run.
Routes 43, 46 and 47 are the three routed layouts of the bus-plan redesign, each with its own placement; route 46's row gives its second trim, with the late groups moved (``route_45_late_groups.rst``).
Route 42 changed only the routing hook on route 41's placement and tree and was not run through sign-off;
its row is the second of its two runs, 42b (``route_42_bus_layers.rst``).
Routes 33 to 35 were stopped after the clock tree, whose figures are the flow's report at that stage.
Routes 13 to 16 were timed by the sign-off's slack check alone, and route 16 also by its clock and
electrical checks (``route_13_scan_order.rst``).
The hand-off views of route 11 and what reading them back gave are recorded in ``views_route_11.rst``.
Those of route 47, with the source of every figure of the integration notes, are recorded in
``views_route_47.rst``, and the pin list of release 1.1 that ``make pin_compare`` reads in
``pins_release_1.1.rst``.
Those of route 56, the layout of release 1.3, are recorded in ``views_route_56.rst``.
Those of route 68, the layout of release 1.4, with the sign-off command's record run on it, are recorded in ``views_route_68.rst``.
Those of route 70, the layout of release 1.5, are recorded in ``views_route_70.rst``, those of route 76, the layout of release 1.6, in ``views_route_76.rst``, those of route 82, the layout of release 1.6.1, in ``views_route_82.rst``, and those of route 84, the layout of release 1.6.2, in ``views_route_84.rst``.
The bus plan's delay per um, limits and writeback choice select were measured again on route 56 without a new layout (``route_56_bus_plan.rst``).
Route 67, whose placement the release 1.4 layout shares, was held against the bus plan with the aligner's placed mask added, without a new layout (``route_67_bus_plan.rst``).
