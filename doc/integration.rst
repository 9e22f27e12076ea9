Winterthur-OED integration
==========================

Winterthur-OED is a hard block of the gateway chip, implemented flat in ASAP7 on metal layers M1 to M7.
It sits between the TCP receive engine, which abuts its west edge, and the order multiplexer, which lies across a channel from its east edge.
The chip connects to it on M4 and M5 at the edges and joins its supply from M8.
Ports, stream formats and registers are defined in the Winterthur-OED interface, and the budgets and limits quoted here are those of the Winterthur-OED specification.

These notes give what the chip needs beyond the views.
Every figure is taken from route 84, the layout of release 1.6.2, whose final DEF has the sha256 ``4e734b515cbca6eb``, unless another run is named.
Route 84 keeps the RTL, the floorplan, the spare groups and the synthesized netlist of release 1.6.1, and its layout is new from global placement on, since the scan chains are stitched after global placement (run record Route 84: scan chains by carry column and the clock port drivers).
The sign-off figures come from the sign-off command's record run on route 84, whose figures are recorded in ``runs/signoff.csv``.
The project's own checks below come from ``make signoff`` in a clean checkout of the release commit, which rebuilt the same final DEF (run record Release 1.6.2).
The clock and timing reports, the bus plan, the port registers and the pin list come from route 84's build (``make final``, ``make bus_plan``, ``make clock_report`` and ``make port_registers``), and the views, their read-back and the pin comparison from ``make views`` on its final database (run record Views of route 84, read back).
The views and reports are rebuilt from whatever final layout the build holds, so a later layout needs the figures read again from its own reports.

The sign-off command passed 28 of its checks on route 84 in the record run and failed none (``SIGNOFF PASS``).
The clean checkout's ``make signoff`` of the release commit gave ``SIGNOFF PASS`` with 29 checks passed, ``record`` among them (26 of 26 figures), so the block is signed off.
Every own check of that ``make signoff`` passed, and the bus plan passes all 124 of its items on route 84 (``BUS PLAN PASS``).
The register skew meets the specification's target (section Clocks).

Outline and abstract
--------------------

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

The abstract has one obstruction box over the whole die on each of M1 to M7 and on the implant layers LVTN, LVTP, SLVTN and SLVTP.
It has no obstruction on the cut layers and none above M7, so the chip may route over the block on M8 and M9 only and may place nothing inside it.
The pin shapes lie inside the obstructions of their own layers, so the signal pins are reached from outside the die edge on their layer, and the supply pins from M8 through V7.
The GDS holds no shape above M7.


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
   * - south
     - 130
     - five groups from the west, listed below

.. list-table:: South edge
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

Each bus of the west and east edges runs in rising bit order from south to north, and each bus of the south edge in rising bit order from west to east.
The groups, their regions and their order are fixed by the floorplan, and the pin placer sets the exact positions within them at the IO placement of every run, so they move with any change of the netlist or the floorplan.
The scan B region runs from 285 to 312 um past the west edge of the core (286.84 to 313.84 um on the die).
The receive engine and the order multiplexer take the heights from ``pin_order_west.txt`` and ``pin_order_east.txt`` among the views.
These list every pin of their edge from north to south with its layer and height, and then the span of each bus.
Both are written from the abstract, and the read-back of the views compares them with the abstract pin by pin.
The positions on the south edge are read from the abstract or from the final database by ``make pin_list``.

.. list-table:: Pin centres, route 84
   :header-rows: 1
   :widths: 30 35 35

   * - group
     - first pin
     - last pin
   * - west, y (um)
     - ``s_axis_tvalid`` 90.924
     - ``s_axis_tdata[255]`` 119.724
   * - east, y (um)
     - ``m_axis_tvalid`` 74.892
     - ``m_axis_tdata[511]`` 131.820
   * - test and scan A, x (um)
     - ``test_mode`` 106.092
     - ``scan_out[7]`` 107.724
   * - APB control, x (um)
     - ``pclk`` 169.836
     - ``apb_paddr[15]`` 172.620
   * - core clock and reset, x (um)
     - ``rst_n`` 184.860
     - ``clk`` 186.828
   * - APB data, x (um)
     - ``apb_pwdata[0]`` 191.916
     - ``apb_prdata[31]`` 197.964
   * - scan B, x (um)
     - ``scan_in[8]`` 287.724
     - ``scan_out[15]`` 289.164

The centres are those of route 84's abstract (``oed.lef`` of ``make views``).
``make pin_compare``, which ``make views`` runs, compares every pin of the abstract with the pin list of release 1.3 in ``tests/fixtures/pins_release_1.3.txt``, which holds the pins of releases 1.3 to 1.6.
It reports, edge by edge, every pin whose edge, layer, position, size or order differs, and it writes them to ``checks/pin_compare.txt`` among the views.
For route 84 it found 166 of the 1,095 pins and straps equal and 929 moved (``PINS DIFFER``).
No pin changed its edge, layer, size or order.

.. list-table:: Pins of route 84 against releases 1.3 to 1.6
   :header-rows: 1
   :widths: 40 12 48

   * - group
     - pins
     - position
   * - west
     - 301
     - every pin 6.432 um further north
   * - east
     - 594
     - every pin 1.728 um further north
   * - test and scan A
     - 18
     - every pin 1.440 um further east
   * - APB control, core clock and reset, APB data
     - 96
     - equal
   * - scan B
     - 16
     - every pin 0.864 um further east
   * - ``VDD`` and ``VSS`` straps
     - 70
     - equal

The pin placer's regions are unchanged, and the moves come from the pin placer on the netlist of release 1.6.1, which route 84 keeps.
``scripts/pin_compare.py`` lists each moved pin with its old and new position.

Clocks
------

``clk`` enters at the middle of the south edge and ``pclk`` beside the APB pins.
The block contains its own clock trees from these pins.
``pclk`` is asynchronous to ``clk``, and every signal between the two domains passes a two-stage synchronizer or is held stable by the four-phase handshake of the APB crossing, so the chip need not balance ``pclk`` against ``clk``.

The trees are built in three steps (Winterthur-OED specification, section Clocking).
Every clock gate that drives more than 64 registers is split by location before the tree, and the tree stage adds no delay buffers to the register tree.
The memories hang on a clock branch of their own from the clock root, with a repeater every 70 um on its way to each column of memories and a buffer beside each memory's clock pin, so no net of the register tree carries a memory's load.
A trim after routing then reads SS and FF together, gives the earliest register groups a delay buffer each, moves late groups up the tree to the net ahead of their tree buffer, and changes the threshold voltage of the clock cells at both ends, each only where it widens the groups' spread at neither corner.
A repair at FF then gives delay buffers to the paths that the trim left under 8 ps of hold, and only the nets whose pins change are routed again.
The three stages that follow on the routed design merge copies of data signals across the carry columns, take hold buffers out of data paths and lead the carry bits that climbed into a spine back onto M6 over the macros, and each of them routes again only the nets that it changes.

The insertion delay below runs from the clock pin to the clock pins of the block's registers, taken midway between early and late arrival (``make clock_report`` on route 84's final database, whose reports are ``clock_SS.rpt``, ``clock_TT.rpt`` and ``clock_FF.rpt`` among the final reports).
The 15,516 ``clk`` and 89 ``pclk`` registers are counted, among them the 98 spare flip-flops (97 of ``clk`` and 1 of ``pclk``).
The memories are left out of the mean, because their clock pins hang from their own branch.

.. list-table:: Insertion delay, route 84 (ps)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - ``clk`` mean
     - ``clk`` range
     - ``pclk`` mean
     - ``pclk`` range
   * - SS
     - 311.3
     - 302.4 to 320.2
     - 108.7
     - 107.5 to 110.4
   * - TT
     - 234.4
     - 226.7 to 243.8
     - 79.1
     - 77.8 to 80.8
   * - FF
     - 190.7
     - 182.2 to 200.5
     - 62.3
     - 60.7 to 64.1

The 15 memories take their clock ahead of the registers, as the same reports give it.
The carry_high macro of ``banks[0]`` is the earliest at SS and TT, with the two ingress buffers 0.1 to 0.2 ps after it, and the parse_state macros of ``banks[1]`` and ``banks[2]`` are the earliest at FF, 0.2 and 0.4 ps ahead of it.
The two carry macros of ``banks[2]`` are the latest at every corner.
The specification asks for a lead of at least 23 ps at FF and at most 160 ps at SS, and the tree stage aims at 70 ps at SS on placement parasitics (Winterthur-OED specification, section Clocking).
Route 84 has 55.7 to 65.6 ps at SS and 39.3 to 47.1 ps at FF.

.. list-table:: Memory clock pins, route 84 (ps)
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - arrival
     - ahead of the ``clk`` mean
   * - SS
     - 245.7 to 255.5
     - 55.7 to 65.6
   * - TT
     - 180.5 to 188.6
     - 45.7 to 53.9
   * - FF
     - 143.6 to 151.3
     - 39.3 to 47.1

The worst slew at a register clock pin is 55.9, 40.5 and 33.0 ps at SS, TT and FF in the clock reports, and 39.1 ps at TT against a limit of 60 ps in the sign-off command's record run on route 84.
It is at ``context_path.window.entry[3].value[111]`` in all four.

The record run gives a mean ``clk`` arrival of 315.0, 238.0 and 194.3 ps and a mean ``pclk`` arrival of 110.4, 80.2 and 63.1 ps at SS, TT and FF (``clock_arrival`` figures of its report).
Its ``clk`` means are 3.6 to 3.7 ps later than those of the clock reports, and its ``pclk`` means 0.8 to 1.7 ps later.
The difference has not been traced.

The port budgets are counted from the mean arrival, so the chip's tree must clock the port registers of the receive engine and of the order multiplexer at the block's mean arrival at each corner.
That is, the branch to the block's ``clk`` pin must be shorter than the branches to those neighbours' registers by the mean insertion delay.
Any difference between the neighbours' clock and the block's mean arrival comes out of the outside budget for setup and adds to the hold requirement at the boundary.
The timing views also carry the insertion as clock-tree path arcs of ``clk`` and ``pclk``.
At SS and zero input slew the rising arcs of route 84's ``oed_SS.lib`` run from 224.26 (min) to 310.45 ps (max) for ``clk`` and from 81.11 to 89.06 ps for ``pclk``.
The arcs grow with the slew at the clock pin, which the views leave undriven and the clock reports and sign-off drive from BUFx2_ASAP7_75t_L.
At zero slew even their maxima lie below the mean insertion at SS (310.45 against 311.3 ps for ``clk``, 89.06 against 108.7 ps for ``pclk``), so the arcs neither give the mean insertion nor bracket it.
A tree builder that balances on these arcs must still clock the neighbours' port registers at the block's mean arrival.

The register skew of route 84 is 21.9 ps in sign-off (figure ``clock_skew_ns`` of the record run), which meets the specification's target of 30 ps.
The ``clk`` registers spread over 21.3, 21.0 and 21.9 ps at SS, TT and FF in the record run's timing sessions (the ``sink`` rows of its ``timing/func/*/sta.tsv``), and over 17.7, 17.1 and 18.3 ps in the clock reports.
In sign-off the earliest register is ``context_path.fetch.cs_payload[79]`` at SS and ``station.st_data[296]`` at TT and FF, and the latest is a spare flip-flop, ``spare_40_flop0`` at SS and TT and ``spare_42_flop1`` at FF.
Without the 97 spare flip-flops of ``clk``, whose data inputs are constant, the same arrivals spread over 19.6, 19.3 and 21.6 ps.
Sign-off times the block with this skew and passes setup and hold at every corner.
The skew lies between the block's own registers, so it changes nothing that the chip's tree must do.


Port timing
-----------

Every budget applies in both directions and is counted from the mean clock arrival at the block's registers, less 30 ps of setup uncertainty on the inside.
The SDCs place each port's delay on a reference register, the one nearest that mean at the corner being timed (``at_mean_arrival``).
In the sign-off command's record run on route 84, the effective SDC of mode ``func`` at SS takes ``context_path.aligner.al_state[281]`` for ``clk`` and ``apb_bridge.core_sync.q[0]`` for ``pclk``.
The resolved SDCs among the views, which the layout timer writes at SS, take ``context_path.writeback.bus[1].data[214]`` and ``apb_bridge.hold_index[3]``.
Each timer takes the register nearest its own mean arrival.

The specification holds the registers at the ports within 47 ps (5% of the period) of the mean arrival.
The sign-off command judges this at every corner, with limits of 47.05 ps for ``clk`` and 500 ps for ``pclk``.
``make clock_report`` measures it too, with 47 ps for both clocks and over a different set of registers (1,048 of ``clk`` and 85 of ``pclk`` against the sign-off command's 903 and 84).
The clock report finds the farthest register of ``clk`` at ``egress.port[374]`` at SS, ``station.st_valid`` at TT and ``ingress.in_data[160]`` at FF.
The sign-off command finds it at ``ingress.in_valid`` at SS and TT and at ``ingress.in_data[160]`` at FF.
The clock report finds the farthest register of ``pclk`` at ``apb_bridge.apb_prdata[26]`` at every corner, and the sign-off command at ``apb_bridge.apb_prdata[8]`` at SS and TT and at ``apb_bridge.apb_prdata[26]`` at FF.

.. list-table:: Port registers from the mean arrival, route 84 (ps)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - ``clk``, sign-off
     - ``pclk``, sign-off
     - ``clk``, ``make clock_report``
     - ``pclk``, ``make clock_report``
   * - SS
     - 7.4
     - 1.6
     - 8.6
     - 1.7
   * - TT
     - 7.9
     - 1.6
     - 7.8
     - 1.6
   * - FF
     - 9.8
     - 1.8
     - 9.1
     - 1.8

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 22 20 10 16 16 16

   * - interface
     - ports
     - clock
     - period (ps)
     - outside (ps)
     - inside (ps)
   * - west stream
     - ``s_axis_*``
     - ``clk``
     - 941
     - 380
     - 531
   * - east stream
     - ``m_axis_*``
     - ``clk``
     - 941
     - 470
     - 441
   * - APB
     - ``apb_*``
     - ``pclk``
     - 10,000
     - 4,000
     - 5,970
   * - scan, mode ``func``
     - ``scan_in``, ``scan_out``
     - ``clk``, bit 15 ``pclk``
     - as the clock
     - 100, nominal
     -
   * - every port, mode ``shift``
     - all
     - both at 10 ns
     - 10,000
     - 4,000
     - 5,970

Both SDCs and the sign-off configuration time the block with every input, ``clk`` and ``pclk`` included, driven by BUFx2_ASAP7_75t_L and 5 fF on every output, the boundary of the specification (section Timing budget).
The timing views are written from ``func.sdc`` without its ``set_driving_cell`` line, because a view would otherwise count the driver of the clock port into every arc.
The chip times the block's inputs with its own drivers.
The minimum delay is 0 at every port, so the block needs its inputs to change no earlier than its mean clock arrival and keeps its outputs until then.
The reset arcs from ``rst_n`` to ``s_axis_tready`` and ``m_axis_tvalid`` and from ``presetn`` to ``apb_pready`` are held to one period of the output's clock, of which the output delay takes the neighbour's share.

Every port is registered.
Each input reaches only flip-flops and clock-gate latches of its own clock, and each output comes from a flip-flop, the three handshake outputs through an AND with their domain's reset synchronizer.
The registers below come from ``make port_registers`` on route 84's final database and carry the netlist's names, to which synthesis adds a suffix (for example ``ingress.in_data[5]$_DFF_P_``).
The distance is that of a register's centre from the centre of its port's pin, given from the nearest to the farthest register of the group.

.. list-table:: Port registers, route 84
   :header-rows: 1
   :widths: 24 50 26

   * - ports
     - registers
     - distance from the pin (um)
   * - ``s_axis_tdata``
     - ``ingress.in_data[*]``
     - 2.9 to 52.4
   * - ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tuser``
     - ``ingress.in_side[*]``, the keep through its byte count
     - 3.2 to 39.4
   * - ``s_axis_tvalid``
     - ``ingress.in_valid`` and the enable latches of ``ingress.in_gate``, its parts and their copies
     - 5.9, the latches 4.1 to 57.0
   * - ``s_axis_tready``
     - ``ingress.ready``, gated by ``core_reset_sync.stages[1]``
     - 56.2, the synchronizer 159.1
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``
     - ``egress.port[*]``
     - 2.8 to 33.0
   * - ``m_axis_tvalid``
     - ``egress.valid``, gated by ``core_reset_sync.stages[1]``
     - 26.9, the synchronizer 214.9
   * - ``m_axis_tready``
     - ``egress.valid``, ``egress.skid_count[*]``, ``egress.skid_read[*]``, ``egress.skid_write[*]`` and the enable latches of ``egress.port_gate``, its parts and their copies
     - 24.4 to 28.4, the latches 4.6 to 57.1
   * - ``apb_psel``, ``apb_pwrite``, ``apb_pstrb``, ``apb_paddr``
     - ``apb_bridge.state[*]``, ``ready``, ``request``, ``apb_pslverr``, ``hold_kind[*]``, ``hold_index[*]``, ``hold_write``, ``apb_prdata[*]`` (from ``apb_paddr`` and ``apb_pwrite``) and the enable latches of ``hold_gate`` and ``response_gate`` with their copies
     - 4.7 to 55.1, the latches 6.9 to 55.8
   * - ``apb_pwdata``
     - ``apb_bridge.hold_wdata[*]``
     - 6.4 to 17.8
   * - ``apb_prdata``, ``apb_pslverr``
     - ``apb_bridge.apb_prdata[*]``, ``apb_bridge.apb_pslverr``
     - 10.0 to 31.9
   * - ``apb_pready``
     - ``apb_bridge.ready``, gated by ``apb_reset_sync.stages[1]``
     - 11.5, the synchronizer 60.9
   * - ``apb_penable``, ``apb_pprot``
     - none, the bridge does not read them
     -

The parts of a gate split before the tree carry the prefix ``split_N_`` and the copies that the tree builder makes the prefix ``clone_N_`` (for example ``clone_2_split_7_ingress_in_gate_latch_gate``).
At the ports of route 84 these are 7 parts and 12 copies of ``ingress.in_gate``, 15 parts and 26 copies of ``egress.port_gate``, 3 copies of ``hold_gate`` and 2 of ``response_gate``.

Every data register of the two streams (``ingress.in_data``, ``ingress.in_side`` and ``egress.port``) and every APB data register lies within 52.4 um of its pin, so the IN and OUT registers stand beside their pins as the floorplan of the specification (section Floorplan) places them.
The egress valid register and the skid pointers that ``m_axis_tready`` reaches lie 24.4 to 28.4 um from their pins, because the skid entries and pointers are placed east of bank 3 at the height of their loads.
Farther lie the ingress ready register (56.2 um) and the core reset synchronizer, which gates ``s_axis_tready`` and ``m_axis_tvalid`` from about x 158 um, y 88 um in the final DEF of route 84 (159.1 and 214.9 um).
The bus-plan check, run on route 84's final DEF with its routes, gives the hop from the west pins to IN as 26 um (longest 56 um), from OUT to the east pins as 13 um (longest 41 um), and from the APB pins to the bridge and back as 13 and 32 um (longest 22 and 38 um).

The paths meet the inside budgets.
In the sign-off command's record run on route 84 the worst setup path of the whole block at SS lies inside it, from ``context_path.aligner.al_state[550]`` to ``context_path.window.entry[0].value[533]``, at +101.9 ps.
The flow's own extracted report (``make final``) gives the same path +88.4 ps, and its 40 worst endpoints of ``clk`` at SS hold no port register.
The worst port paths at SS in sign-off run from ``s_axis_tkeep[1]`` to ``ingress.in_side[11]`` at +113.0 ps and from ``s_axis_tkeep[30]`` to ``ingress.in_side[14]`` at +113.9 ps, followed by ``m_axis_tready`` to ``egress.skid_count[1]`` at +120.0 ps, as the ``slack`` rows of the record run's ``timing/func/SS/sta.tsv`` give them.
At TT and FF the path from ``m_axis_tready`` to ``egress.skid_count[1]`` is the worst setup path of the block, at +214.9 and +268.0 ps.
The worst output path at SS runs from ``core_reset_sync.stages[1]`` to ``m_axis_tvalid`` at +169.4 ps.
The least hold slack at a port in sign-off is +17.8 ps at FF, from ``scan_in[14]`` to the scan input of ``egress.skid_entry[0].value[270]``, and the least at a data port is +19.8 ps at FF, from ``apb_pwdata[26]`` to ``apb_bridge.hold_wdata[26]``.


Latency
-------

The west-to-east latency is counted in ``clk`` cycles from the rising edge at which the ingress port accepts the beat that holds a message's first byte to the rising edge at which the egress port hands over that message's beat.
The bound of 14 cycles holds for a message that is complete within one segment, with ``m_axis_tready`` high throughout.

The testbench measures it in the line-rate phase of test ``workload``.
The sender fills 73.5% of the cycles with segments of 16 to 126 bytes, three quarters of them on sessions 0 to 15 and the rest on sessions 16 to 899, and leaves its idle cycles between segments only.
Two percent of the messages carry a wrong sequence number and two percent a type that fails its check.
A message is timed when the ingress beat that brought its first byte belongs to the same segment as the beat that completes it, and framing reports are not timed.
Both handshakes are counted on one counter of rising edges, and the longest interval of the phase is the figure.
This is the measure of the specification (section Latency).
The bypass path takes 9 cycles for a message within one beat (the bench's test ``apb_phase`` measures it, 9 cycles in the sign-off command's record run on route 84), and a message takes one more cycle for every beat after its first.

``make gate_latency GATE_STAGE=final`` runs the same test on the final netlist, zero-delay, and ``make own_checks`` runs it among the project's own checks.
In the clean checkout's ``make signoff`` it gave a longest latency of 11 cycles on route 84's final netlist, against the bound of 14 (run record Release 1.6.2).

.. list-table:: Latency in the sign-off command's record run on route 84
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - messages timed
     - longest (cycles)
     - bound (cycles)
   * - test ``workload`` on the RTL
     - 840
     - 11
     - 14
   * - each of the four zero-delay runs of ``workload`` on the synthesized netlist
     - 840
     - 11
     - 14
   * - each of the four zero-delay runs of ``workload`` on the final netlist
     - 840
     - 11
     - 14

The gate-level runs start from three random states and from all ones, and the record run's ``gatesim`` check passed all 24 of its items, every test of the bench on both netlists.
Every run of ``workload`` ended with ``BENCH PASS``, with 100% beat and message rates.


Supply
------

The block has one supply pair, ``VDD`` at the nominal voltage of the corner and ``VSS``.
Both are pins on M7, as vertical straps 0.16 um wide that run from y 2.151 to 201.969 um, and the pin comparison finds all 70 straps as in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 20 25

   * - pin
     - straps
     - first strap, x (um)
     - pitch (um)
     - last strap, x (um)
   * - ``VDD``
     - 35
     - 2.356 to 2.516
     - 10.8
     - 369.556 to 369.716
   * - ``VSS``
     - 35
     - 2.036 to 2.196
     - 10.8
     - 369.236 to 369.396

The chip must join these straps from M8, with vias at every crossing of an M8 strap of the same net.
The block's static drop is analysed with horizontal M8 straps of each net every 20 um, the first ``VDD`` strap 5 um and the first ``VSS`` strap 15 um above the lower die edge.
The analysis feeds each net at every crossing of such a strap with an M7 strap, 350 points a net (``make power_sources``).
The chip's M8 straps over the block must be at least this dense and cross every M7 strap, otherwise the block's drop rises above the figures below.

The specification's limit is 3% per rail (21 mV at 0.7 V) at the cells.
The drops of the chip's grid down to the M7 straps and of the block's grid below them add, so the limit is shared between the two levels.
The sign-off command measures the block's share from the feed points.
In its record run on route 84 the ir check gave 1.621% (11.3 mV) on ``VDD`` and 1.491% (10.4 mV) on ``VSS``, an estimate resting on the macros' Liberty power and the specification's macro estimates.

.. list-table:: Static drop and the chip's share, route 84
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - block, from the feed points
     - left to the chip
     - worst point in the block
   * - ``VDD``
     - 1.621% (11.3 mV)
     - 1.38% (9.7 mV at 0.7 V)
     - the macro of ``context_path.validator.type_table``
   * - ``VSS``
     - 1.491% (10.4 mV)
     - 1.51% (10.6 mV at 0.7 V)
     - the macro of ``context_path.validator.type_table``

The chip's share runs from its supply down to the block's M7 straps.


Resets
------

``rst_n`` resets the core and ``presetn`` the APB bridge.
Both are asynchronous and active low, may be asserted at any time and in any order, and are released inside the block by a two-stage synchronizer on their own clock.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_n`` alone
     - The pipeline, ingress buffer, window and egress are emptied, and beats accepted and messages not yet handed over are lost. ``s_axis_tready`` and ``m_axis_tvalid`` fall as the reset is asserted, without a clock edge. A pending session or type access completes with an error. The APB bridge, ID and STATUS are unaffected, and STATUS.READY reads 0 until the sweep ends. After the reset the sweep clears every session and type entry in 256 cycles, so software must load the type table and enable the sessions again, and the sender must resume every session at a message boundary.
   * - ``presetn`` alone
     - ``apb_pready`` falls as the reset is asserted. The bridge returns to idle, and a pending session or type access is abandoned and takes effect in full or not at all. Traffic is not affected.
   * - both
     - Both of the above, in either order of release. Core accesses complete with an error until the sweep has ended.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 20 20 40

   * - reset
     - ``clk`` cycles
     - ``pclk`` cycles
     - length
   * - ``rst_n``
     - 32
     - 3
     - 30 ns
   * - ``presetn``
     - 43
     - 4
     - 40 ns

Each length covers the synchronizer, the stage enable register and the clock-gate latch of its own domain, and the synchronizer on the other side that must see it (Winterthur-OED specification, section Resets).

.. list-table:: First transfers after a reset ends
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - after ``rst_n`` rises
     - after ``presetn`` rises
   * - ingress
     - ``s_axis_tready`` stays low through the synchronizer and the 256-cycle sweep. It rises at the 259th rising edge of ``clk``, and the first beat is accepted at the 260th. The four-state check in the clean checkout's ``make signoff`` measures the rise and found it at the 259th edge on the RTL, on the RTL with strict gates and on route 84's final netlist.
     - not affected
   * - egress
     - ``m_axis_tvalid`` stays low until a message has passed the pipeline. By the 9-cycle bypass path the first message is handed over at the earliest 9 cycles after the first accepted beat (the 269th edge), which has not been simulated.
     - not affected
   * - APB, ID and STATUS
     - not affected, STATUS.READY reads 0 until the sweep has ended and up to three ``pclk`` cycles later
     - ``apb_pready`` stays low until the bridge leaves reset two ``pclk`` cycles later. A setup phase held through the release then completes normally, in the RTL at the 4th rising edge of ``pclk`` at the earliest.
   * - APB, sessions and types
     - an error until the sweep ends, either outcome within three ``pclk`` cycles after it, normal afterwards, so software polls STATUS.READY
     - normal from the first access that the bridge takes

The bench checks these rules in every run and covers them in the following tests, all of which apply each reset for its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - test
     - cases
   * - ``reset_core``
     - ``rst_n`` in mid-traffic with the east port stopped, at six points within a cycle, and in each ``pclk`` cycle of a session access, with a beat, a type write and reads offered in the first cycle after the reset
   * - ``reset_apb``
     - ``presetn`` in each cycle of an access held by backpressure and of one with the pipeline free, and a setup phase held through the release
   * - ``reset_both``
     - both resets from a random start state, and both together in each ``pclk`` cycle of a core access, with an access in the first cycle after
   * - ``registers``
     - accesses during the sweep
   * - ``reset_crossing``
     - a session read with no traffic and ``rst_n`` falling 0.25 to 4 ``pclk`` cycles before the access ends, each read completing either with an error or normally with the data held before the reset
   * - every test
     - no ingress handshake within 256 cycles of the release of ``rst_n``, no transfer at an edge at which its domain's reset is low, and no unknown value on the APB outputs of a completed access

The four-state reset check (``make xcheck``) starts the RTL and the final netlist with every flip-flop unknown and applies both resets for their minimum lengths.

The edges of the ingress and APB rows were measured in a four-state simulation of the RTL, with tests ``reset_core`` and ``reset_apb`` and a monitor added to the testbench for the purpose.
That simulation found a fault in the RTL of release 1.0 (Winterthur-OED design review, row S4).
A read whose acknowledge had already crossed to the APB side when ``rst_n`` fell completed normally, without an error, but with data that the reset had overwritten (unknown in four states, zero in two).
The core's response register took the reset in its clock-gate enable and was loaded again during the reset.
Releases 1.1 to 1.6.2 contain the fix of commit ``91b6a8b``, with which the register holds the read data through a core reset, and test ``reset_crossing`` covers the window.
Release 1.0 does not contain it, so with release 1.0 the chip must not rely on the read data of an access that completes within three ``pclk`` cycles after ``rst_n`` falls.


Scan
----

Every flip-flop but the two reset synchronizers is a scan flip-flop, and all but the 98 spare flip-flops are stitched into 16 chains of one clock each.
The stitch runs after global placement.
It groups the flip-flops of a clock by clock gate and by stretch, the number of carry column middles west of the flip-flop, orders the groups by stretch and then by mean x, and cuts the chains from that order at equal counts.
A gate whose flip-flops stand on both sides of a carry column gives two groups, so the order crosses each carry column once.
On route 84 the scan links cross banks 0 to 3 on 8, 7, 12 and 5 nets, against the bus plan's allowance of 16 for each bank.
ASAP7's SDFH has only the output QN, so every link of a chain inverts.
The polarity below says whether ``scan_out[i]`` is the complement of the bit shifted into ``scan_in[i]`` as many shifts earlier as the chain is long.
It follows from the length and from the inverters on the chain, which the trace of the final netlist by ``make scan_shift GATE_STAGE=final`` counts.
For route 84 the trace (``tests/scan/scan_chains.py``) and the shift simulation ran within ``make own_checks`` in the clean checkout's ``make signoff`` (run record Release 1.6.2).
The trace found the lengths that the stitch reported, 15,503 scan flip-flops in all, and 72 inverters, an even number on every chain (22 on chain 5).
The 98 spare flip-flops are on no chain, and the trace fails if one is.

.. list-table:: Scan chains, route 84
   :header-rows: 1
   :widths: 25 15 20 40

   * - chains
     - clock
     - flip-flops
     - ``scan_out``
   * - 0, 5, 10
     - ``clk``
     - 1027
     - inverted
   * - 1 to 4, 6 to 9, 11 to 14
     - ``clk``
     - 1028
     - not inverted
   * - 15
     - ``pclk``
     - 86
     - not inverted

.. list-table:: Test controls
   :header-rows: 1
   :widths: 16 13 13 58

   * - phase
     - ``test_mode``
     - ``scan_en``
     - clocks and resets
   * - normal operation
     - 0
     - 0
     - ``clk`` 941 ps, ``pclk`` 10 ns
   * - shift
     - 1
     - 1
     - ``clk`` and ``pclk`` at 10 ns, with ``rst_n`` and ``presetn`` held high
   * - capture
     - 1
     - 0
     - ``func`` timing, ``clk`` at 941 ps

``scan_en`` opens every clock gate, and ``test_mode`` hands both resets to their ports, where they reach the flip-flops directly.
A load of the longest chain takes 1028 shifts, 10.28 us at 10 ns.
The shift simulation (``make scan_shift GATE_STAGE=final`` within ``make own_checks``) runs 1428 shifts of every chain with ``clk`` and ``pclk`` rising together.
It passed on all 16 chains of route 84 in the clean checkout's ``make signoff``.
Capture and shift with the clocks apart have not been simulated.


Views
-----

``make views`` builds every view into ``build/oed/views/`` from the final database and reads each one back.
``sources.txt`` records the commit and the checksums of the database, the parasitics, the GDS, the DEF and the constraints that they were made from.
It also compares the abstract's pins with those of release 1.3 and writes ``checks/pin_compare.txt`` (section Pins).
The views of route 84 and their read-back are recorded in the run record Views of route 84, read back, and what the read-back leaves unchecked is listed in Views of route 11, read back (section Not checked).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - files
     - contents and read-back
   * - layout
     - ``oed.gds``
     - the merged GDS of the final layout with the memories as empty cells, read by KLayout against the die, the DEF's components and the abstract's pins
   * - abstract
     - ``oed.lef``, ``pin_order_west.txt``, ``pin_order_east.txt``
     - class ``BLOCK``, read by OpenROAD, with both pin-order files compared pin by pin
   * - timing
     - ``oed_SS.lib``, ``oed_TT.lib``, ``oed_FF.lib``
     - one cell ``oed`` per corner in mode ``func``, read by OpenSTA, whose arc values must differ by corner
   * - netlist
     - ``oed.v``, ``oed_physical.v``
     - the final netlist without the cells that have no signal pin, and with every cell and the supply connections, both linked by OpenROAD
   * - parasitics
     - ``oed.spef``
     - the extraction of the final layout with the kit's single set of RC rules, annotated on ``oed.v``
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``func_resolved.sdc``, ``shift_resolved.sdc``
     - both modes as delivered (copies of the block's own constraints) and as written by the timer at SS with each reference register resolved, all read on ``oed.v`` with no name unmatched

The views of route 84 were built by ``make views`` at commit ``894f0b8`` on route 84's final database, as ``sources.txt`` records, and the read-back gave the following figures for each corner (``checks/corners.log``).
The clean checkout's ``make signoff`` builds no views, so there are none of its own to compare with these.

.. list-table:: Corners of the timing views
   :header-rows: 1
   :widths: 16 14 14 56

   * - view
     - voltage
     - temperature
     - ``m_axis_tvalid`` clock-to-output and ``s_axis_tdata[0]`` setup, 5 fF (ps)
   * - ``oed_SS.lib``
     - 0.63 V
     - 100 C
     - 445.30 to 561.10, -58.17
   * - ``oed_TT.lib``
     - 0.70 V
     - 25 C
     - 331.89 to 410.94, -64.34
   * - ``oed_FF.lib``
     - 0.77 V
     - 0 C
     - 267.24 to 327.00, -64.35

Each timing view is written in a session that has only its own corner loaded, because a view written with several corners loaded takes the slow corner's clock-to-output at the fast one.
No input of the views has a driver (section Port timing).
The later clock-to-output of ``m_axis_tvalid`` is that of its reset gate, driven from the core synchronizer about 215 um from the pin (section Port timing).

The timing views have the following limits:

* They model mode ``func``, with ``scan_en`` and ``test_mode`` low. Shift timing is not modelled.
* Path exceptions that name ``-through`` or ``-to`` points are not carried into the model, so a check at a port can come out tighter than the SDC's.
* The reset ports reach the three handshake outputs by combinational arcs, which the chip must bound as the block's SDC does.
* The SRAM macros have a typical view only, which serves every corner under the SDC's derates, so every figure that rests on a macro path is an estimate.

``func.sdc`` and ``shift.sdc`` source the sign-off command's SDC procedures in ``/opt/signoff/sdc.tcl``, which place each port budget at the mean clock arrival of the layout being timed.
The resolved files need none of them, but their reference registers hold only for this layout.


Metal-only changes
------------------

The layout carries 49 groups of spare cells (the Winterthur-OED specification, section Spare cells), so that a logic change found after the base layers are fixed can be made in the metal layers alone.
Every logic cell outside the spines lies within 28 um of a spare of each kind, which is what a change on the tightest likely path, the egress valid, can afford at SS.
On route 84 the farthest logic cell outside the spines lies 26.5 um from a spare of its kind, and a cell in a spine, a repeater of a long bus, lies up to 36.9 um from one (``make check_spares`` in the clean checkout's ``make signoff``).

A change is written as a change list in ``eco/``, one change a line.

.. list-table:: Change list
   :header-rows: 1
   :widths: 35 65

   * - line
     - meaning
   * - ``connect INSTANCE PIN NET``
     - takes the pin off its net (a spare's tie net, or a load's old net) and puts it on ``NET``, which is made when it does not exist; ``NET`` written as ``INSTANCE/PIN`` is the net on that pin before any change
   * - ``move INSTANCE X Y``, ``add INSTANCE CELL X Y``
     - move or add a cell, in um; either changes the base layers, so a list that holds one is no metal-only change, and a fixed cell, a spare among them, cannot be moved (the database refuses it)

``make metal_change METAL_CHANGE_LIST=eco/NAME.txt`` applies the list to the final database that ``make final`` rebuilds from the release commit, routes again only the nets whose pins changed, and writes the final database, DEF, netlist, parasitics and GDS of the changed layout to ``build/oed/metal/``.
It moves and adds no cell unless the list says so, and it removes only the fill under a cell that the list moves or adds.
``make metal_change_signoff`` then runs the sign-off command's ``frozen``, ``equiv`` and ``slack`` checks on it with ``signoff/oed_metal.toml``, whose frozen table holds the base layers (cells and fill in their places), the pins, the pin order, the outline and the logic to the release's final DEF.
No metal layer is held, because a spare's new connection needs a V1 cut on its M1 pin.
A change that passes those three is then signed off by a whole run of that configuration, and its views are written from ``build/oed/metal/`` with ``VIEWS_ODB``, ``VIEWS_SPEF``, ``VIEWS_GDS`` and ``VIEWS_DEF``.
A functional change also needs its RTL change as a patch in ``eco/``, and its configuration then names the netlist synthesized from the patched RTL as ``files.synth`` and leaves ``logic`` out of its frozen table, because the frozen logic admits only sizes, buffers, inverter pairs, cloned gates and swaps of like pins.

The trial list ``eco/neutral_pair.txt`` puts an inverter pair of spare group 31 on the data input of ``packer.verdict[4]``, which changes no function.
On route 84 it passed the three checks in the clean checkout's ``make signoff``: ``frozen`` found no change of the base layers, pins, pin order, outline or logic, and ``slack`` gave +101.9 ps of setup at SS and +9.8 ps of hold (run record Release 1.6.2).
It passed them on routes 82 and 76 as well (run records Release 1.6.1 and Release 1.6).


Changes from earlier releases
-----------------------------

The table compares route 82, the layout of release 1.6.1, with route 84 on the figures that the chip depends on.
Each figure of route 84 is taken from the report named in its section, and each of route 82 from the integration notes of release 1.6.1 (commit ``546d472``), which give the same reports of route 82.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - route 82, release 1.6.1
     - route 84, release 1.6.2
   * - port boundary of the SDCs
     - BUFx2_ASAP7_75t_L on every input except ``clk`` and ``pclk``, 5 fF on every output
     - BUFx2_ASAP7_75t_L on every input, the clocks included, 5 fF on every output
   * - pins, ``oed.lef``, ``pin_order_west.txt`` and ``pin_order_east.txt``
     - centres as in section Pins
     - equal to route 82's, byte for byte
   * - bypass path, one beat, and longest latency on the final netlist
     - 9 and 11 cycles
     - 9 and 11 cycles
   * - mean ``clk`` insertion, SS / TT / FF, clock reports
     - 287.9 / 219.5 / 180.9 ps
     - 311.3 / 234.4 / 190.7 ps
   * - mean ``pclk`` insertion, SS / TT / FF, clock reports
     - 111.4 / 83.7 / 68.0 ps
     - 108.7 / 79.1 / 62.3 ps
   * - mean ``clk`` and ``pclk`` arrival, SS / TT / FF, sign-off
     - 296.1 / 226.9 / 187.6 ps and 111.1 / 83.6 / 68.0 ps
     - 315.0 / 238.0 / 194.3 ps and 110.4 / 80.2 / 63.1 ps
   * - rising clock-tree arcs of ``clk`` and ``pclk`` at zero slew, ``oed_SS.lib``
     - 239.98 to 312.42 ps and 103.27 to 115.89 ps
     - 224.26 to 310.45 ps and 81.11 to 89.06 ps
   * - memory clock pins ahead of the ``clk`` mean, SS and FF
     - 33.3 to 43.3 ps and 28.7 to 37.2 ps
     - 55.7 to 65.6 ps and 39.3 to 47.1 ps
   * - register skew, sign-off
     - 26.6 ps
     - 21.9 ps
   * - farthest port register from the mean, sign-off, ``clk`` and ``pclk``
     - 6.5 to 8.7 ps and 4.8 to 5.7 ps
     - 7.4 to 9.8 ps and 1.6 to 1.8 ps
   * - static drop, ``VDD`` / ``VSS``
     - 1.621% / 1.491%
     - 1.621% / 1.491%
   * - farthest ingress sideband register from its pin
     - 39.0 um
     - 39.4 um
   * - reference registers of the resolved SDCs, ``clk`` and ``pclk``
     - ``egress.skid_entry[2].value[220]``, ``apb_bridge.hold_wdata[11]``
     - ``context_path.writeback.bus[1].data[214]``, ``apb_bridge.hold_index[3]``
   * - ``m_axis_tvalid`` clock-to-output and ``s_axis_tdata[0]`` setup and hold, ``oed_SS.lib``
     - 403.37 to 562.34 ps, -84.49 ps, 176.26 ps
     - 445.30 to 561.10 ps, -58.17 ps, 156.72 ps
   * - scan chains
     - 15 of 1,027 or 1,028 flip-flops on ``clk``, one of 86 on ``pclk``, 116 inverters
     - the same lengths and polarities, new contents and order, 72 inverters
   * - scan links across banks 0 to 3, bus plan (allowance 16 each)
     - 15, 17, 14 and 6
     - 8, 7, 12 and 5

Release 1.6.2 keeps the RTL, the floorplan, the spare groups, the register map and the synthesized netlist of release 1.6.1.
Both SDCs drive ``clk`` and ``pclk`` from BUFx2_ASAP7_75t_L like every other input (section Port timing), and the scan chains are stitched by clock gate and carry column (section Scan).
The layout is new from global placement on (run record Route 84: scan chains by carry column and the clock port drivers).
The outline, the obstructions, the supply straps and every pin are unchanged.

A neighbour that built on the views of release 1.6.1 need not read the pin-order files or the abstract again.
It must read the timing views, the SDCs, the netlist, the parasitics and the GDS again, take the new insertion into the chip's clock tree and take the new chain contents into the chip's test.

.. list-table:: Views to read again against release 1.6.1
   :header-rows: 1
   :widths: 22 50 28

   * - neighbour
     - change
     - read from
   * - receive engine
     - No pin moves. The ingress inputs are timed with BUFx2_ASAP7_75t_L as before, but their arcs are those of the new layout (the setup of ``s_axis_tdata[0]`` 26.32 ps later and its hold 19.54 ps earlier at SS).
     - ``oed_SS.lib``, ``oed_TT.lib``, ``oed_FF.lib``
   * - order multiplexer
     - No pin moves. The egress outputs are timed with 5 fF as before, but their arcs are those of the new layout (the earliest clock-to-output of ``m_axis_tvalid`` 41.93 ps later at SS).
     - ``oed_SS.lib``, ``oed_TT.lib``, ``oed_FF.lib``
   * - chip wiring at the south edge
     - No change.
     - none
   * - chip clock tree
     - The branch to ``clk`` shortens by 23.4, 14.9 and 9.8 ps at SS, TT and FF, and the branch to ``pclk`` lengthens by 2.7, 4.6 and 5.7 ps (the clock reports; the sign-off command's means move by +18.9, +11.1 and +6.7 ps for ``clk`` and by -0.7, -3.4 and -4.9 ps for ``pclk``). The clock-tree arcs of the timing views change too.
     - section Clocks, the clock-tree arcs of the timing views
   * - chip timing
     - The timing views are those of the new layout, the delivered SDCs drive ``clk`` and ``pclk`` from BUFx2_ASAP7_75t_L, and the resolved SDCs name new reference registers of ``clk`` and ``pclk``.
     - ``oed_SS.lib``, ``oed_TT.lib``, ``oed_FF.lib``, ``func.sdc``, ``shift.sdc``, ``func_resolved.sdc``, ``shift_resolved.sdc``
   * - chip layout and netlist
     - The netlist, the layout and the parasitics are those of the new layout. The spares' outputs are left open, and they are 833 of the 836 drivers of the netlist without a load.
     - ``oed.gds``, ``oed.v``, ``oed_physical.v``, ``oed.spef``
   * - chip power grid
     - The straps and feed points are unchanged, and the share of either drop left to the chip is that of release 1.6.1 to 0.001%.
     - section Supply
   * - chip test
     - The chains keep their ports, lengths and polarities, but the flip-flops on each chain and their order change, so the scan patterns must be generated again from the new netlist.
     - ``oed.v``, section Scan
   * - chip software
     - No change.
     - Winterthur-OED interface

A neighbour that built on the views of release 1.6 or earlier must also make the changes of release 1.6.1, which the integration notes of release 1.6.1 (commit ``546d472``) give.
Against release 1.6 the west pins lie 6.432 um and the east pins 1.728 um further north, the test and scan A pins 1.440 um and the scan B pins 0.864 um further east, and the inputs are timed with BUFx2_ASAP7_75t_L and the outputs with 5 fF in place of BUFx4_ASAP7_75t_L and 4 fF.
