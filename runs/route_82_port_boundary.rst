Routes 77 to 83: the specification's port boundary
===================================================

Routes 77 to 83 time the block against the boundary that the specification (section Timing budget) gives every port budget: BUFx2_ASAP7_75t_L on every input except ``clk`` and ``pclk``, and 5 fF on every output.
Release 1.6 (route 76) was built and signed off with BUFx4_ASAP7_75t_L on every input, the clocks included, and 4 fF, in both SDCs and in the sign-off configuration, so its constraint check compared the SDCs with themselves.
Synthesis reads the SDC, so every run starts from a new netlist.
Every run was built at 8 threads from a clean build folder or from the stage its change touched, and slacks are those of the flow's own reports at SS and FF in mode ``func`` at the stage named.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 40 13 18 21

   * - run
     - change
     - placement, WNS / TNS (ps)
     - global route, setup / hold SS / hold FF (ps)
     - reached
   * - route 77
     - the SDCs and the configuration restored; synthesis keeps its medium build (52,223 cells)
     - -423.3 / -325,095
     - -55.8 / +17.7 / +4.7
     - stopped in the merge stage at -101.7 ps
   * - route 78
     - synthesis from two seeds (51,912 cells); a buffer at the reset root for each handshake gate
     - -21.8 / -117
     - +82.4 / +25.3 / +8.1
     - GDS, +95.3 ps; two bus-plan misses
   * - route 79
     - a copy of the reset multiplexer for each handshake gate in place of the buffer
     - as route 78
     - +79.8 / +24.7 / +8.1
     - GDS, +65.6 ps; four bus-plan misses
   * - route 80
     - route 79 with cells across a column from their sources set back in the merge stage
     - as route 78
     - as route 79
     - GDS, +65.4 ps; the sign-off run stopped on a name
   * - route 81
     - route 80 with the copies' nets named apart from the copies
     - as route 78
     - as route 79
     - GDS, +65.4 ps
   * - route 82
     - route 81 with the operation register's session held west of bank 0
     - -102.7 / -28,957
     - +58.6 / +25.0 / +8.2
     - GDS, +81.3 ps, hold +28.4 / +10.1; the release layout
   * - route 83
     - route 82 with the operation register's kind and write flag held there too
     - -96.9 / -30,725
     - +48.8 / +26.5 / +8.4
     - stopped in the merge stage at 35.1 ps

Synthesis build
---------------

``synthesize -effort high`` builds at high and at medium effort and keeps the build that its estimate rates better.
Under the restored SDC the medium build stood by 0.1% (FLOW-047), and with release 1.6's SDC the high build had stood by 0.2%.
The estimate does not see the floorplan, and the medium build's HD issue loop placed at -423 ps against -22 ps for route 78's build.
Its worst path at global route ran from ``context_path.window.entry[2].session[1]`` in the centre down to y 40 um, up to the north edge at x 170 um, west along the north end of channel A to x 49 um and back before it reached ``ingress.read_ready`` at x 85 um, 100 um of detour on each leg.
Route 78 asks synthesis for two seeds (``-tries 2`` in ``tools/synth.tcl``), and the second seed's high build stands (effort 3 seed 1 rates 0.1% ahead of the medium build and 0.3% ahead of the first seed's).
A later change of the sources or the SDC can tip the choice again, which the FLOW-047 line of the synthesis log shows.

Handshake outputs
-----------------

``m_axis_tvalid`` leaves through an AND with the core reset synchronizer, whose output also resets every register and opens every clock gate.
On route 77 the egress valid's gate hung 13 inverters deep in that tree, 184 um from the synchronizer, and missed its output budget by 53.6 ps at global route; the merge stage then merged an inverter of that tree and left -101.7 ps, which its margin stopped.
A buffer at the tree's root for each handshake gate, tried in the clock tree stage alone on route 77's placement (6 threads), was taken back into the tree by the timing repair (-100.0 ps after the stage), and on route 78 two of the three buffers were gone.
From route 79 each of the three gates takes a copy of its reset multiplexer, placed on the original, and the repair buffers the copy's output alone: on route 82 the egress valid's gate is reached through one buffer and its reset arc has +180.0 ps at global route.
Route 79 gave the copies and their nets one name, which the final netlist cannot hold (a cell and a wire of one name), so the sign-off run on route 80 stopped in every netlist check and found three nets without parasitics; route 81 names the nets apart and is route 80 otherwise.

Bus plan
--------

Route 78 missed HD to AD across bank 0 (261 nets for 256 bits) and HD's sideband to AD (18 against 16).
Route 79 missed these, the address controls across bank 0 (98.5% in the spine) and the survey of nets outside the plan (eight enables of window-entry gates over 100 um).

- Five inverters of the placement's repair stood just east of bank 0 between cells of HD west of it, so each took two nets across the column. The merge stage now sets a cell back to the column's edge on its sources' side when that takes more nets off the column than it puts on and its output keeps 60 ps of setup (route 80: five cells, HD to AD on 256 nets).
- The address controls' wire across bank 0 was one net in the spine; the rest were stubs of bank 0's own read-enable pins at its east face, 0.5 um of 35, which the check now leaves out as pin access.
- The survey's enables are the sticky update's gate enables of the window entries, which the tree builder splits over the centre's height. The plan gives them a hop of the sticky feedback (43 sources, limit 370 um), and route 82's survey found AL's placed payload to the window (nine nets over 100 um), which the plan now gives a hop of the context select (512 bits, limit 780 um).
- HD's sideband crossed bank 0 on 20 nets on route 80 because the operation register's session (``op_held_index``), which had no region, stood in channel A, where the sideband select merged it with the prefetch entries' bits. Route 82 holds it with the operation's write data west of bank 0, and the sideband crosses on 10 nets.

Route 82 misses the plan only on the scan links across bank 1, 17 against the allowance of 16.
The session's registers share their clock gate, and so their segment of a chain, with the operation register's kind and write flag in the centre (the link from ``op_held_index[9]`` at x 49 um to ``op_held_kind[0]`` at x 169 um).
Route 83 held the kind and write flag west as well, and the merge stage's margin stopped it at 35.1 ps of setup (HD's issue decision reads the kind in the same cycle).
The miss is listed in ``signoff/pending``.

Constraint check
----------------

The sign-off command's ``sdc`` check, run alone on route 78's layout with release 1.6's SDCs against the restored configuration, failed both modes on the driver and the load:

::

    FAIL  sdc          17 of 21 items passed, 1026 s
            fail driver/func: apb_paddr[10], apb_paddr[11], apb_paddr[12] and 370 more: driven by BUFx4_ASAP7_75t_L, and the specification has BUFx2_ASAP7_75t_L
            fail load/func: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 641 more: 4 fF (above 0 and at least 5)
            fail driver/shift: apb_paddr[10], apb_paddr[11], apb_paddr[12] and 370 more: driven by BUFx4_ASAP7_75t_L, and the specification has BUFx2_ASAP7_75t_L
            fail load/shift: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 641 more: 4 fF (above 0 and at least 5)

On the restored SDCs (route 82's record run) the loads pass in both modes, and the driver item fails on the clocks alone:

::

    FAIL  sdc          19 of 21 items passed, 1078 s
            fail driver/func: clk, pclk: no set_driving_cell for both edges, min and max
            fail driver/shift: clk, pclk: no set_driving_cell for both edges, min and max

The command holds the clocks to the port driver as well, and no port entry of the configuration can leave them undriven, where the specification drives every input except the clocks.
The item is listed as a fault of the command, and ``make check_port_boundary`` stands in for it: it reads both SDCs on the final database and passes on route 82 (379 inputs on BUFx2_ASAP7_75t_L, ``clk`` and ``pclk`` on none, 644 outputs at 5 fF), and ``make check_port_boundary_case`` fails a copy that restores release 1.6's boundary on all 1,025 ports.
With no driver on a clock port, the timing views no longer need the step that left the SDC's ``set_driving_cell`` lines out: an SS view of route 78 written with and without the data inputs' driver was the same byte for byte.

Kept with this record
---------------------

``route_82_port_boundary/`` holds route 82's pictures (``floorplan.png``, made by ``scripts/floorplan_picture.py`` from the final DEF, and ``layout.png``, the flow's routed picture), the clock report at three corners (``clock_report.txt``), the flow's worst setup endpoints at SS and hold endpoints at FF (``worst_endpoints.txt``), the bus-plan report and the sign-off command's check lines of the clean checkout's ``make signoff`` of the release commit (``bus_plan.txt``, ``signoff.txt``).
