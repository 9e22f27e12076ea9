Route 84: scan chains by carry column and the clock port drivers
=================================================================

Route 84 is the layout of release 1.6.2.
It changes two things against route 82, the layout of release 1.6.1: both SDCs drive ``clk`` and ``pclk`` from BUFx2_ASAP7_75t_L like every other input, and the scan chains are stitched so that their order crosses each carry column once.
Synthesis reads the SDC, but it gave route 82's netlist byte for byte (51,912 cells, FLOW-047 keeping the same build), so the layout is new from global placement on.
The run was built at 8 threads from route 82's build folder, and ``make signoff`` in a clean checkout of the same flow rebuilt the same final DEF, ``4e734b515cbca6eb``.

Clock port drivers
------------------

The sign-off command's ``sdc`` check holds every input port to the driver of its port entry, the clocks too, and on route 82's record run it failed its driver item in both modes on ``clk`` and ``pclk`` alone:

::

    OPEN  sdc          19 of 21 items passed, 1099 s
            fail driver/func: clk, pclk: no set_driving_cell for both edges, min and max
            fail driver/shift: clk, pclk: no set_driving_cell for both edges, min and max

An undriven clock port is timed with an ideal edge at its pin, which is easier than any driver.
Both SDCs now set BUFx2_ASAP7_75t_L on ``[all_inputs]``, and the specification (section Timing budget) gives the clocks that driver too.
On route 84 the check passes every item, ``driver/func`` and ``driver/shift`` included:

::

    PASS  sdc          21 of 21 items passed, 1441 s

The timing views are written from ``func.sdc`` without its ``set_driving_cell`` line again, because a view would otherwise count the clock port's driver into every arc.
The project's own check of the port boundary repeated this item of the command and was taken out with its case.

With the driver at the clock port the tree builder gave the register tree 8 levels where route 82's had 6, and the registers' mean insertion at SS rose from 287.9 to 311.3 ps while the memories' own branch kept its 245 to 256 ps.
The memories therefore lead by 55.7 to 65.6 ps at SS and 39.3 to 47.1 ps at FF (route 82: 33.3 to 43.3 and 28.7 to 37.2), and the register skew fell from 26.6 to 21.9 ps in sign-off.
Why the builder chose the deeper tree was not traced beyond the changed driver at its root.

Scan chains across the carry columns
------------------------------------

Route 82 missed the bus plan on one item: 17 scan links across bank 1 against the allowance of 16.
Of the 17 nets, 11 were links between flip-flops (some through the repair's buffers) and 6 were nets of the scan ports (``scan_in[6]``, ``scan_in[7]`` and ``scan_out[4]`` to ``scan_out[7]``).
The stitch kept every clock gate's flip-flops together and ordered the gates west to east by their mean x, so a gate with flip-flops on both sides of a column snaked across it row by row.
The operation register's gate was one (``op_held_index[9]`` at x 49 um to ``op_held_kind[0]`` at x 169 um), and others were the gates of ``ingress.prefetch_count``, AD's read enables, ``apb_core.core_ready`` and the CF select.

The stitch now keys each flip-flop by its gate and by its stretch, the number of carry column middles west of it (the columns are found by query from the carry macros), and orders the pieces by stretch and then by mean x.
A gate on both sides of a column gives two pieces, so the order crosses each column once, and the chains are cut from it at equal counts as before.

.. list-table:: Scan links across each carry column
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - run
     - bank 0
     - bank 1
     - bank 2
     - bank 3
   * - route 82, final
     - 15
     - 17
     - 14
     - 6
   * - route 84, placement
     - 8
     - 7
     - 11
     - 5
   * - route 84, final
     - 8
     - 7
     - 12
     - 5
   * - allowance
     - 16
     - 16
     - 16
     - 16

What is left across bank 1 is the chains' ports: the scan A pins stand west of bank 1, and the chains cut from the centre (4 to 7) run to them and back.
``make bus_plan`` on route 84 passes all 124 of its items (``BUS PLAN PASS``).
HD's sideband to AD crosses bank 0 on 15 nets against 16 (route 82: 10).

Figures
-------

.. list-table:: Route 82 against route 84
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - route 82
     - route 84
   * - placement, WNS / TNS at SS
     - -102.7 / -28,957 ps
     - -154.4 / -100,424 ps
   * - global route, setup SS / hold SS / hold FF
     - +58.6 / +25.0 / +8.2 ps
     - +72.5 / +21.2 / +8.1 ps
   * - flow's final report, setup SS / hold SS / hold FF
     - +81.3 / +28.4 / +10.1 ps
     - +88.4 / +25.3 / +10.0 ps
   * - sign-off setup at SS / TT / FF
     - +89.2 / +232.4 / +280.3 ps
     - +101.9 / +214.9 / +268.0 ps
   * - sign-off hold at SS / TT / FF, both modes
     - +28.2 / +15.6 / +10.2 ps
     - +26.1 / +15.8 / +9.8 ps
   * - worst port path at SS
     - +113.8 ps
     - +113.0 ps (``s_axis_tkeep[1]`` to ``ingress.in_side[11]``)
   * - register skew, sign-off
     - 26.6 ps
     - 21.9 ps
   * - port registers from the mean, sign-off
     - 8.7 ps
     - 9.8 ps
   * - clock-pin slew at TT
     - 32.9 ps
     - 39.1 ps
   * - static drop ``VDD`` / ``VSS``
     - 1.621% / 1.491%
     - 1.621% / 1.491%
   * - power
     - 168.2 mW
     - 167.0 mW
   * - placed cells, SLVT share
     - 64,939, 10.5%
     - 64,659, 6.6%
   * - hold buffers in the final layout
     - 3,624
     - 3,635
   * - global route overflow, router violations
     - not read, 0
     - 12, 0

The sign-off command's record run on route 84 gave ``SIGNOFF PASS oed: 28 passed``.

Kept with this record
---------------------

``route_84_scan_stitch/`` holds route 84's pictures (``floorplan.png``, made by ``scripts/floorplan_picture.py`` from the final DEF, and ``layout.png``, the flow's routed picture), the clock report at three corners (``clock_report.txt``), the flow's worst setup endpoints at SS and hold endpoints at FF (``worst_endpoints.txt``), the bus-plan report (``bus_plan.txt``) and the sign-off command's check lines of the record run (``signoff.txt``).
