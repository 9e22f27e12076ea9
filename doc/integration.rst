Winterthur-OED integration
==========================

Winterthur-OED is a hard block of the gateway chip, implemented flat in ASAP7 on metal layers M1 to M7.
It sits between the TCP receive engine, which abuts its west edge, and the order multiplexer, which lies across a channel from its east edge.
The chip connects to it on M4 and M5 at the edges and joins its supply from M8.
Ports, stream formats and registers are defined in the Winterthur-OED interface, and the port budgets in the Winterthur-OED specification (section Timing budget).


Outline
-------

The block is a rectangle with its origin at the lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - box
     - x (um)
     - y (um)
     - size (um)
   * - die, the LEF ``SIZE``
     - 0 to 373.68
     - 0 to 204.12
     - 373.68 x 204.12
   * - core, the rows
     - 1.836 to 371.844
     - 2.16 to 201.96
     - 370.008 x 199.8

The abstract obstructs M1 to M7 over the whole die, so the chip routes over the block on M8 and M9 only.
It also obstructs the implant layers (LVTN, LVTP, SLVTN, SLVTP) over the die.


Pins
----

Every signal pin is a rectangle inside the die that touches its edge.
Pins of the west and east edges are on M4, 0.084 um deep and 0.024 um tall, at a pitch of 0.096 um, packed near the middle of their edge.
Pins of the south edge are on M5, 0.024 um wide and 0.084 um deep, except ``clk`` and ``rst_n``, which are 0.4 um deep.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - edge
     - pins
     - order
   * - west
     - 301
     - from the south end: ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser[0:9]``, ``s_axis_tkeep[0:31]``, ``s_axis_tdata[0:255]``
   * - east
     - 594
     - from the south end: ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tuser[0:15]``, ``m_axis_tkeep[0:63]``, ``m_axis_tdata[0:511]``

The south edge holds 130 pins in five groups, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - group
     - pins, from the west
   * - test and scan A
     - ``test_mode``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``
   * - APB control
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``apb_pprot``, ``apb_pstrb``, ``apb_paddr``
   * - core clock and reset
     - ``rst_n``, ``clk``, at the middle of the die
   * - APB data
     - ``apb_pwdata``, ``apb_prdata``
   * - scan B
     - ``scan_in[8:15]``, ``scan_out[8:15]``

Each bus of the west and east edges therefore runs in rising bit order from south to north, with its highest bit at the north end, and each bus of the south edge in rising bit order from west to east.
The pin placer sets the exact heights in every run, so the receive engine and the order multiplexer take them from ``pin_order_west.txt`` and ``pin_order_east.txt`` among the views.
These list every pin of their edge from north to south with its layer and height, and then the span of each bus.
Both are written from the abstract LEF, so they hold for the database that the LEF was written from.


Supply
------

The block has one supply pair, ``VDD`` at the nominal voltage of the corner and ``VSS``.
Both are pins on M7, as vertical straps 0.16 um wide that run from y 2.151 to 201.969 um.

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 20 25

   * - pin
     - straps
     - first strap, x (um)
     - pitch (um)
     - layer
   * - ``VDD``
     - 35
     - 2.356
     - 10.8
     - M7
   * - ``VSS``
     - 35
     - 2.036
     - 10.8
     - M7

The chip must join these straps from M8, with vias at every crossing of an M8 strap of the same net.
The block's static drop is analysed with horizontal M8 straps of each net every 20 um, the first ``VDD`` strap 5 um and the first ``VSS`` strap 15 um above the lower die edge, each fed from the chip's grid at every crossing with an M7 strap.
The chip's M8 straps over the block must be at least this dense, and the drop above M7 belongs to the chip's share of the limit.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - port
     - pin
     - period or kind
     - at the boundary
   * - ``clk``
     - M5, south
     - 941 ps
     - core clock, driven from the chip's tree to the middle of the south edge
   * - ``pclk``
     - M5, south
     - 10 ns
     - APB clock, asynchronous to ``clk``
   * - ``rst_n``
     - M5, south
     - asynchronous, active low
     - core reset, synchronized inside the block
   * - ``presetn``
     - M5, south
     - asynchronous, active low
     - APB reset, synchronized inside the block

The block contains its own clock trees from these pins.
Their insertion delay at each corner stands in the timing views as the clock-tree path arcs of ``clk`` and ``pclk``, and the chip's tree must balance its other leaves against it.
Both resets may be asserted at any time and must stay asserted for the minimum lengths given in the Winterthur-OED specification (section Resets).
``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` fall as soon as their reset is asserted, without a clock edge.
``test_mode`` and ``scan_en`` must be held low in normal operation.


Port timing
-----------

Every port is registered next to its pin, and every budget is counted from the mean arrival of the block's clock at its port registers.
The chip's share of each path is the outside budget of the specification (section Timing budget): 380 ps for the west stream, 470 ps for the east stream and 4 ns for APB, in both directions.
The SDCs hold the block to the rest of the period, with every input driven by BUFx4_ASAP7_75t_L and 4 fF on every output.
The reset arcs to ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are bounded by one period of the output's clock.
In mode ``func`` the scan ports carry a nominal 100 ps outside, and in mode ``shift`` both clocks run at 10 ns with 4 ns outside at every port.


Views
-----

``make views`` builds every view into ``build/oed/views/`` from the final routed database, and then reads each one back with the open tools (``checks/summary.txt``).
``sources.txt`` records the commit and the checksums of the database, the parasitics, the GDS and the constraints that they were made from.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - files
     - contents
   * - layout
     - ``oed.gds``
     - the merged GDS of the final layout, cells and macros included, as the flow streamed it
   * - abstract
     - ``oed.lef``, ``pin_order_west.txt``, ``pin_order_east.txt``
     - class ``BLOCK``, signal pins on M4 and M5, supply pins on M7, obstructions on M1 to M7
   * - timing
     - ``oed_SS.lib``, ``oed_TT.lib``, ``oed_FF.lib``
     - one cell ``oed`` per corner, in mode ``func``, with the extracted parasitics of the final layout
   * - netlist
     - ``oed.v``, ``oed_physical.v``
     - the final Verilog netlist without the cells that have no signal pin (taps, fillers, decaps), and with every cell and the supply connections
   * - parasitics
     - ``oed.spef``
     - the extraction of the final layout with the kit's single set of RC rules
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``func_resolved.sdc``, ``shift_resolved.sdc``
     - both modes as delivered, and both as written by the timer at SS on the final layout, with each port's reference pin resolved to a register

.. list-table:: Corners of the timing views
   :header-rows: 1
   :widths: 20 20 20 40

   * - view
     - voltage
     - temperature
     - use
   * - ``oed_SS.lib``
     - 0.63 V
     - 100 C
     - setup and hold
   * - ``oed_TT.lib``
     - 0.70 V
     - 25 C
     - typical
   * - ``oed_FF.lib``
     - 0.77 V
     - 0 C
     - hold

Each timing view is written in a session that has only its own corner loaded, because a view written with several corners loaded takes the slow corner's clock-to-output at the fast one.
The views are written from ``func.sdc`` without its ``set_driving_cell`` lines, which the build strips from a copy, so no arc contains the delay of a driver at the clock port.
The chip applies its own drivers to the block's inputs.

The timing views have the following limits:

* They model mode ``func``, with ``scan_en`` and ``test_mode`` low. Shift timing is not modelled.
* Path exceptions that name ``-through`` or ``-to`` points are not carried into the model, so a check at a port can come out tighter than the SDC's.
* The reset ports reach the three handshake outputs by combinational arcs, which the chip must bound as the block's SDC does.
* The SRAM macros have a typical view only, which serves every corner under the SDC's derates, so every figure that rests on a macro path is an estimate.

``func.sdc`` and ``shift.sdc`` source the sign-off command's SDC procedures in ``/opt/signoff/sdc.tcl``, which place each port budget at the mean clock arrival of the layout being timed.
The resolved files need none of them, but their reference pins hold only for this layout.
