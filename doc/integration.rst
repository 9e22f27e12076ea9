Winterthur-OED integration
==========================

Winterthur-OED is a hard block of the gateway chip, implemented flat in ASAP7 on metal layers M1 to M7.
It sits between the TCP receive engine, which abuts its west edge, and the order multiplexer, which lies across a channel from its east edge.
The chip connects to it on M4 and M5 at the edges and joins its supply from M8.
Ports, stream formats and registers are defined in the Winterthur-OED interface, and the budgets and limits quoted here are those of the Winterthur-OED specification.

These notes give what the chip needs beyond the views.
Every figure is taken from route 76, the layout of release 1.6, whose final DEF has the sha256 ``efa251446d1af494``, unless another run is named.
Route 76 keeps the RTL, the synthesis and the floorplan of release 1.5 and places 49 groups of spare cells between the IO placement and global placement (Winterthur-OED specification, section Spare cells), so its placement, clock tree, trim and repairs are its own.
After the setup recovery, a new stage routes again the carry bits whose wires climbed into a spine (run record Routes 71 to 76: spare cells).
The sign-off figures come from the sign-off command's record run on route 76, whose flow and sign-off configuration are those of commit ``85a5174`` and whose figures are recorded in ``runs/signoff.csv``.
The clean checkout's ``make signoff`` of the release commit ``bac0966``, which rebuilt the same final DEF, is recorded in the run record Release 1.6, and the project's own checks below come from it.
The clock and timing reports, the bus plan, the port registers and the pin list come from route 76's build (``make final``, ``make bus_plan``, ``make port_registers`` and ``make pin_list``), and the views, their read-back and the pin comparison from ``make views`` on its final database (run record Views of route 76, read back).
The project's own checks on the final netlist (the four-state check, the scan trace, the shift simulation and ``make gate_latency``) run within that ``make signoff``, and these notes give no figure of theirs for route 76.
The views and reports are rebuilt from whatever final layout the build holds, so a later layout needs the figures read again from its own reports.

The sign-off command passed 28 of its checks on route 76 in the record run and failed none (``SIGNOFF PASS``).
Six did not apply, among them ``record``, which in this run wrote the figures to the run list instead of comparing them.
The bus plan passes all of the 129 items that it lists on route 76.
Route 70 listed 134, because a crossing that no net makes is not listed (run record Routes 71 to 76: spare cells).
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
The groups, their regions and their order are fixed by the floorplan, and the pin placer sets the exact positions within them at the IO placement of every run, so they can move with any change of the netlist or the floorplan.
Route 76 places its spare cells after the IO placement, so that its pins keep the places of release 1.5.
The receive engine and the order multiplexer therefore take the heights from ``pin_order_west.txt`` and ``pin_order_east.txt`` among the views.
These list every pin of their edge from north to south with its layer and height, and then the span of each bus.
Both are written from the abstract, and the read-back of the views compares them with the abstract pin by pin.
The positions on the south edge are read from the abstract or from the final database by ``make pin_list``.

.. list-table:: Pin centres, route 76
   :header-rows: 1
   :widths: 30 35 35

   * - group
     - first pin
     - last pin
   * - west, y (um)
     - ``s_axis_tvalid`` 84.492
     - ``s_axis_tdata[255]`` 113.292
   * - east, y (um)
     - ``m_axis_tvalid`` 73.164
     - ``m_axis_tdata[511]`` 130.092
   * - test and scan A, x (um)
     - ``test_mode`` 104.652
     - ``scan_out[7]`` 106.284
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
     - ``scan_in[8]`` 286.860
     - ``scan_out[15]`` 288.300

``make pin_compare``, which ``make views`` runs, compares every pin of the abstract with the pin list of release 1.3 in ``tests/fixtures/pins_release_1.3.txt``.
That list was written by ``make pin_list`` from the database of route 56 after its IO placement, and it equals the abstract of release 1.3 on every pin.
The comparison reports, edge by edge, every pin whose edge, layer, position, size or order differs, and it writes them to ``checks/pin_compare.txt`` among the views.
For route 76 it found all 1,095 pins and straps equal (``PINS EQUAL``), and the pin list of route 76's final database differs from that of release 1.3 in its title line alone.
The abstract and both pin-order files are equal byte for byte to those of release 1.5, whose checksums are those of releases 1.3 and 1.4 (run records Views of route 68, of route 70 and of route 76, read back).

.. list-table:: Pins of route 76 against releases 1.3 and 1.1
   :header-rows: 1
   :widths: 30 10 20 40

   * - group
     - pins
     - against release 1.3
     - against release 1.1
   * - west
     - 301
     - equal
     - every pin 4.896 um further south
   * - east
     - 594
     - equal
     - every pin 1.440 um further north
   * - test and scan A
     - 18
     - equal
     - every pin 0.576 um further east
   * - APB control, core clock and reset, APB data
     - 96
     - equal
     - equal
   * - scan B
     - 16
     - equal
     - every pin 19.584 um further east
   * - ``VDD`` and ``VSS`` straps
     - 70
     - equal
     - equal

The column of release 1.1 comes from ``scripts/pin_compare.py`` run on ``tests/fixtures/pins_release_1.1.txt`` and the abstract of route 68, outside the build.
That list was written from the database of commit ``ab39a1b`` after its IO placement, and it equals the final DEF of route 41 on every pin (run record Pins of release 1.1).
The script was not run on the abstracts of routes 70 and 76.
Route 76's abstract equals route 70's byte for byte and route 70's has the checksum of route 68's, so the column holds for route 76.
No pin changed its edge, layer, size or order.
Release 1.2 moved the pin placer's region for the scan B group 23 um east, from 262 to 289 um to 285 to 312 um past the west edge of the core (286.84 to 313.84 um on the die), and releases 1.3 to 1.6 keep it there (the pin constraints of the IO placement, which release 1.6 does not change).
The regions of the other groups are as in release 1.1, so their moves are the pin placer's own.
Against route 47 every west pin lies 5.952 um further south, every east pin 0.288 um further south, the test and scan A pins 0.864 um and the scan B pins 1.728 um further west.
A chip that placed its wires on the pin-order files of release 1.3, 1.4 or 1.5 need not read them again, and one that used those of release 1.1 or 1.2 must read both of them again, as the section Changes from earlier releases lists.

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

The insertion delay below runs from the clock pin to the clock pins of the block's registers, taken midway between early and late arrival (``make clock_report``, whose reports of route 76 are ``clock_SS.rpt``, ``clock_TT.rpt`` and ``clock_FF.rpt`` among the final reports).
The 15,516 ``clk`` and 89 ``pclk`` registers are counted, among them the 98 spare flip-flops (97 of ``clk`` and 1 of ``pclk``).
The memories are left out of the mean, because their clock pins hang from their own branch.

.. list-table:: Insertion delay, route 76 (ps)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - ``clk`` mean
     - ``clk`` range
     - ``pclk`` mean
     - ``pclk`` range
   * - SS
     - 292.8
     - 283.2 to 304.8
     - 88.1
     - 86.1 to 90.4
   * - TT
     - 219.6
     - 212.1 to 231.0
     - 65.0
     - 62.9 to 67.5
   * - FF
     - 178.9
     - 169.3 to 190.2
     - 51.9
     - 49.5 to 54.9

The 15 memories take their clock ahead of the registers, as the same reports give it.
The carry_high macro of ``banks[0]`` is the earliest at SS and TT, with the two ingress buffers 0.3 to 0.4 ps after it, and the parse_state macro of ``banks[2]`` is the earliest at FF, 0.5 ps ahead of it.
The carry_high macro of ``banks[2]`` is the latest at every corner.
The specification asks for a lead of at least 23 ps at FF and at most 160 ps at SS, and the tree stage aims at 70 ps at SS on placement parasitics (Winterthur-OED specification, section Clocking).
Route 76 has 50.1 to 60.3 ps at SS and 39.1 to 47.3 ps at FF.

.. list-table:: Memory clock pins, route 76 (ps)
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - arrival
     - ahead of the ``clk`` mean
   * - SS
     - 232.5 to 242.8
     - 50.1 to 60.3
   * - TT
     - 168.0 to 176.4
     - 43.1 to 51.6
   * - FF
     - 131.6 to 139.9
     - 39.1 to 47.3

The worst slew at a register clock pin is 53.0, 37.8 and 34.5 ps at SS, TT and FF in the clock reports, and 39.6 ps at TT against a limit of 60 ps in sign-off.
At FF in the clock report and at TT in sign-off it is at the spare flip-flop ``spare_30_flop1``.

The sign-off command gives a mean ``clk`` arrival of 299.1, 225.6 and 185.0 ps and a mean ``pclk`` arrival of 87.5, 64.5 and 51.6 ps at SS, TT and FF for route 76 (``clock_arrival`` figures of its report).
Its ``clk`` means are 6.0 to 6.3 ps later than those of the clock report and its ``pclk`` means 0.3 to 0.6 ps earlier.
Routes 41 to 70 showed the same pattern (4.6 to 4.8 ps later on route 70, 6.1 to 6.7 ps on route 56), and the difference has not been traced.

The port budgets are counted from the mean arrival, so the chip's tree must clock the port registers of the receive engine and of the order multiplexer at the block's mean arrival at each corner.
That is, the branch to the block's ``clk`` pin must be shorter than the branches to those neighbours' registers by the mean insertion delay.
Any difference between the neighbours' clock and the block's mean arrival comes out of the outside budget for setup and adds to the hold requirement at the boundary.
The timing views carry the same insertion as the clock-tree path arcs of ``clk`` and ``pclk``, so a tree builder that reads those arcs can balance the block as a sink.

The register skew of route 76 is 26.4 ps in sign-off (figure ``clock_skew_ns``), which meets the specification's target of 30 ps, where route 70 had 27.7 ps, route 68 27.8 ps and route 56 34.6 ps.
The ``clk`` registers spread over 23.7, 24.9 and 26.4 ps at SS, TT and FF in the sign-off command's timing sessions (the clock arrivals of its ``sta.tsv``), and over 21.6, 18.9 and 20.9 ps in the clock reports.
In sign-off the latest register is the spare flip-flop ``spare_30_flop1`` at every corner, and the earliest is ``ingress.read_side[6]`` at SS and the spare flip-flop ``spare_40_flop0`` at TT and FF.
Without the 97 spare flip-flops of ``clk``, whose data inputs are constant, the same arrivals spread over 17.0, 15.4 and 20.5 ps.
Sign-off times the block with this skew and passes setup and hold at every corner.
The skew lies between the block's own registers, so it changes nothing that the chip's tree must do.


Port timing
-----------

Every budget applies in both directions and is counted from the mean clock arrival at the block's registers, less 30 ps of setup uncertainty on the inside.
The SDCs place each port's delay on a reference register, the one nearest that mean at the corner being timed (``at_mean_arrival``).
In route 76 at SS the sign-off command's effective SDC of mode ``func`` takes ``ingress.side_entry[100].value[12]`` for ``clk`` and ``apb_bridge.ready`` for ``pclk``.
The resolved SDCs among the views, which the layout timer writes, take ``context_path.window.entry[2].value[151]`` and ``apb_bridge.core_sync.first_stage[0]``.
Each timer takes the register nearest its own mean, and the two means differ by up to 6.3 ps (section Clocks).

The specification holds the registers at the ports within 47 ps (5% of the period) of the mean arrival.
The sign-off command judges this at every corner, with limits of 47.05 ps for ``clk`` and 500 ps for ``pclk``.
``make clock_report`` measures it too, with 47 ps for both clocks and over a different set of registers (1,050 of ``clk`` and 85 of ``pclk`` against 903 and 84 on route 76).
The clock report finds the farthest register of ``clk`` at ``context_path.head.cf_valid`` at SS and TT and at ``context_path.head.cf_payload[178]`` at FF.
The sign-off command finds it at ``context_path.validator.va_head[320]`` at SS and at ``egress.port[533]`` and ``egress.port[476]`` at TT and FF.

.. list-table:: Port registers from the mean arrival, route 76 (ps)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - ``clk``, sign-off
     - ``pclk``, sign-off
     - ``clk``, ``make clock_report``
     - ``pclk``, ``make clock_report``
   * - SS
     - 6.6
     - 2.2
     - 6.5
     - 2.3
   * - TT
     - 7.6
     - 2.5
     - 7.0
     - 2.6
   * - FF
     - 9.2
     - 3.0
     - 8.0
     - 3.0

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

Both SDCs and the sign-off configuration time the block with every input except ``clk`` and ``pclk`` driven by BUFx2_ASAP7_75t_L and 5 fF on every output, the boundary of the specification (section Timing budget).
The minimum delay is 0 at every port, so the block needs its inputs to change no earlier than its mean clock arrival and keeps its outputs until then.
The reset arcs from ``rst_n`` to ``s_axis_tready`` and ``m_axis_tvalid`` and from ``presetn`` to ``apb_pready`` are held to one period of the output's clock, of which the output delay takes the neighbour's share.

Every port is registered.
Each input reaches only flip-flops and clock-gate latches of its own clock, and each output comes from a flip-flop, the three handshake outputs through an AND with their domain's reset synchronizer.
The registers below come from ``make port_registers`` and carry the netlist's names, to which synthesis adds a suffix (for example ``ingress.in_data[5]$_DFF_P_``).
The distance is that of a register's centre from the centre of its port's pin, given from the nearest to the farthest register of the group.

.. list-table:: Port registers, route 76
   :header-rows: 1
   :widths: 24 50 26

   * - ports
     - registers
     - distance from the pin (um)
   * - ``s_axis_tdata``
     - ``ingress.in_data[*]``
     - 3.0 to 52.4
   * - ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tuser``
     - ``ingress.in_side[*]``, the keep through its byte count
     - 6.7 to 34.2
   * - ``s_axis_tvalid``
     - ``ingress.in_valid`` and the enable latches of ``ingress.in_gate``, its parts and their copies
     - 4.8, the latches 4.3 to 64.0
   * - ``s_axis_tready``
     - ``ingress.ready``, gated by ``core_reset_sync.stages[1]``
     - 48.4, the synchronizer 242.5
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``
     - ``egress.port[*]``
     - 2.9 to 26.8
   * - ``m_axis_tvalid``
     - ``egress.valid``, gated by ``core_reset_sync.stages[1]``
     - 27.7, the synchronizer 158.0
   * - ``m_axis_tready``
     - ``egress.valid``, ``egress.skid_count[*]``, ``egress.skid_read[*]``, ``egress.skid_write[*]`` and the enable latches of ``egress.port_gate``, its parts and their copies
     - 23.1 to 28.7, the latches 4.6 to 56.7
   * - ``apb_psel``, ``apb_pwrite``, ``apb_pstrb``, ``apb_paddr``
     - ``apb_bridge.state[*]``, ``ready``, ``request``, ``apb_pslverr``, ``hold_kind[*]``, ``hold_index[*]``, ``hold_write``, ``apb_prdata[*]`` (from ``apb_paddr`` and ``apb_pwrite``) and the enable latches of ``hold_gate`` and ``response_gate`` with their copies
     - 3.6 to 46.9, the latches 5.7 to 51.1
   * - ``apb_pwdata``
     - ``apb_bridge.hold_wdata[*]``
     - 4.6 to 19.2
   * - ``apb_prdata``, ``apb_pslverr``
     - ``apb_bridge.apb_prdata[*]``, ``apb_bridge.apb_pslverr``
     - 8.9 to 28.2
   * - ``apb_pready``
     - ``apb_bridge.ready``, gated by ``apb_reset_sync.stages[1]``
     - 12.8, the synchronizer 59.6
   * - ``apb_penable``, ``apb_pprot``
     - none, the bridge does not read them
     -

The parts of a gate split before the tree carry the prefix ``split_N_`` and the copies that the tree builder makes the prefix ``clone_N_`` (for example ``clone_2_split_7_ingress_in_gate_latch_gate``).
At the ports of route 76 these are 7 parts and 17 copies of ``ingress.in_gate``, 15 parts and 37 copies of ``egress.port_gate``, 7 copies of ``hold_gate`` and 2 of ``response_gate``.

Every data register of the two streams (``ingress.in_data``, ``ingress.in_side`` and ``egress.port``) and every APB data register lies within 52.4 um of its pin, so the IN and OUT registers stand beside their pins as the floorplan of the specification (section Floorplan) places them.
The egress valid register and the skid pointers that ``m_axis_tready`` reaches lie 23.1 to 28.7 um from their pins (61.0 to 64.3 um in route 56), because the skid entries and pointers are placed east of bank 3 at the height of their loads (run record of route 64).
Farther lie the ingress ready register (48.4 um) and the core reset synchronizer, which gates ``s_axis_tready`` and ``m_axis_tvalid`` from about x 230 um, y 8 um in the final DEF of route 76 (242.5 and 158.0 um).
On route 70 it stood at about x 113 um, y 88 um (113.4 and 260.7 um).
On route 76 the bus-plan check gives the hop from the west pins to IN as 28 um (longest 57 um), from OUT to the east pins as 12 um (longest 33 um), and from the APB pins to the bridge and back as 12 and 26 um (longest 26 and 35 um).

The paths meet the inside budgets.
On route 76 the worst setup path of the whole block at SS lies inside it, from ``context_path.aligner.al_state[550]`` to ``context_path.aligner.al_state[539]``, with a slack of +97.7 ps in sign-off.
The flow's own extracted report (``make final``) gives that endpoint +93.8 ps, and its worst path, from ``context_path.aligner.al_state[553]`` to ``context_path.validator.op_state[5]``, +90.5 ps.
The worst port path at SS in sign-off runs from ``m_axis_tready`` to the enable latch ``clone_1_split_15_egress_port_gate_latch_gate`` at +100.6 ps, followed by the keep bits into ``ingress.in_side``, from +109.3 ps (``s_axis_tkeep[3]`` to ``ingress.in_side[10]``), as the ``slack`` rows of the sign-off command's ``timing/func/SS/sta.tsv`` give them.
Route 70's worst port path, from ``m_axis_tready`` to ``egress.skid_count[1]``, has +126.9 ps on route 76, where route 70 had +105.1 ps.
The flow's report of the 40 worst endpoints of ``clk`` holds ``ingress.in_side[10]`` (+99.8 ps) and ``ingress.in_side[13]`` (+101.9 ps), whose worst paths in sign-off start at ``s_axis_tkeep[3]`` and ``s_axis_tkeep[30]``.
Route 68's worst path, from ``s_axis_tkeep[3]`` to ``ingress.in_side[11]`` at +58.0 ps in sign-off, has +120.1 ps on route 76 (+123.0 ps on route 70), because the setup recovery takes out hold buffers at the ends of these paths (run record of route 69).
On route 56 the same port path had +81.5 ps in sign-off, to ``ingress.in_side[10]``.
On route 76 the setup recovery took out two hold buffers, on the data inputs of ``ingress.in_side[10]`` and ``ingress.in_side[11]``.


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
Its bypass path takes 9 cycles for a message within one beat (the bench's test ``apb_phase`` measures it, 9 cycles in the sign-off command's record run on route 76), one more than in release 1.1, whose pipeline had no address stage (the release 1.1 notes gave 9 and 10 cycles, counting HD as a stage of its own), and a message takes one more cycle for every beat after its first.

``make gate_latency GATE_STAGE=final`` runs the same test on the final netlist, zero-delay, and ``make own_checks`` runs it among the project's own checks.
In the record run on route 76 the sign-off command's own bench gives a longest latency of 11 cycles on the RTL.
Its gate-level runs of test ``workload`` on route 76's final netlist, zero-delay from three random starts and from all ones, give the same 11 cycles in each run.
``make gate_latency`` in the clean checkout's ``make signoff`` of the release commit gave 11 cycles on the final netlist as well, against the bound of 14 (run record Release 1.6).

.. list-table:: Latency on the final netlist
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - messages timed
     - longest (cycles)
     - bound (cycles)
   * - route 56, ``make gate_latency GATE_STAGE=final`` within ``make own_checks``
     - 791
     - 11
     - 14
   * - route 68, ``make gate_latency GATE_STAGE=final`` within ``make own_checks``
     - not printed
     - 11
     - 14
   * - route 70, ``make gate_latency GATE_STAGE=final`` within ``make own_checks``
     - 791
     - 11
     - 14
   * - route 76, each of the sign-off command's four gate-level runs of ``workload`` in its record run
     - 840
     - 11
     - 14

Every run ended with ``BENCH PASS``, with 100% beat and message rates.
The longest latency equals that of routes 47 to 70, is one cycle more than route 41's 10 cycles and stays within the bound.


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
In route 76 its ir check gave 1.620% (11.3 mV) on ``VDD`` and 1.490% (10.4 mV) on ``VSS``, an estimate resting on the macros' Liberty power and the specification's macro estimates.
Against route 70 (1.622% and 1.492%) and route 56 (1.631% and 1.496%) both drops have fallen slightly.
Against route 41 (1.71% and 1.33%) the ``VSS`` drop has risen, so the chip's share of it is 1.1 mV smaller.

.. list-table:: Static drop and the chip's share, route 76
   :header-rows: 1
   :widths: 16 28 28 28

   * - rail
     - block, from the feed points
     - left to the chip
     - worst point in the block
   * - ``VDD``
     - 1.620% (11.3 mV)
     - 1.38% (9.7 mV at 0.7 V)
     - the macro of ``context_path.validator.type_table``
   * - ``VSS``
     - 1.490% (10.4 mV)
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
     - ``s_axis_tready`` stays low through the synchronizer and the 256-cycle sweep. In the RTL it is first high at the 259th rising edge of ``clk``, where the first beat is accepted, and the four-state check in the release commit's ``make signoff`` found the same 259 cycles on the RTL, on the RTL with strict gates and on route 76's final netlist.
     - not affected
   * - egress
     - ``m_axis_tvalid`` stays low until a message has passed the pipeline. By the 9-cycle bypass path the first message is handed over at the earliest 9 cycles after the first accepted beat (the 268th edge), which has not been simulated.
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
Releases 1.1 to 1.6 contain the fix of commit ``91b6a8b``, with which the register holds the read data through a core reset, and test ``reset_crossing`` covers the window.
Release 1.0 does not contain it, so with release 1.0 the chip must not rely on the read data of an access that completes within three ``pclk`` cycles after ``rst_n`` falls.


Scan
----

Every flip-flop but the two reset synchronizers is a scan flip-flop, and all but the 98 spare flip-flops are stitched by location into 16 chains of one clock each.
ASAP7's SDFH has only the output QN, so every link of a chain inverts.
The polarity below says whether ``scan_out[i]`` is the complement of the bit shifted into ``scan_in[i]`` as many shifts earlier as the chain is long.
It follows from the length and from the inverters on the chain, which the trace of the final netlist by ``make scan_shift GATE_STAGE=final`` counts.
For route 76 the trace (``tests/scan/scan_chains.py``) and the shift simulation ran within ``make own_checks`` in ``make signoff`` on the release commit (run record Release 1.6).
The lengths below are those that the stitch reported in the global placement log in route 76's build folder (run record Views of route 76, read back), and the chains hold 15,503 scan flip-flops, as in routes 56 to 70.
The trace of route 76's final netlist found 140 inverters, an even number on every chain (70 on chain 4), as route 70's found 130, so the polarity is that of route 70.
The 98 spare flip-flops are on no chain, and the trace fails if one is.

.. list-table:: Scan chains, route 76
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
It passed on all 16 chains of route 76 in the release commit's ``make signoff``.
Capture and shift with the clocks apart have not been simulated.


Views
-----

``make views`` builds every view into ``build/oed/views/`` from the final database and reads each one back.
``sources.txt`` records the commit and the checksums of the database, the parasitics, the GDS, the DEF and the constraints that they were made from.
It also compares the abstract's pins with those of release 1.3 and writes ``checks/pin_compare.txt`` (section Pins).
The views of route 76 and their read-back are recorded in the run record Views of route 76, read back, and what the read-back leaves unchecked is listed in Views of route 11, read back (section Not checked).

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
     - both modes as delivered and as written by the timer at SS with each reference register resolved, all read on ``oed.v`` with no name unmatched

The read-back of route 76 by ``make views`` gave the following figures for each corner (``checks/corners.log``), at commit ``9c7443d`` on the final database of route 76.
That commit differs from the release commit ``bac0966`` in the scan trace's handling of the spares and in documents, and ``make views`` in the clean checkout of the release commit gave the same views (run record Release 1.6).

.. list-table:: Corners of the timing views
   :header-rows: 1
   :widths: 16 14 14 56

   * - view
     - voltage
     - temperature
     - ``m_axis_tvalid`` clock-to-output and ``s_axis_tdata[0]`` setup, 4 fF (ps)
   * - ``oed_SS.lib``
     - 0.63 V
     - 100 C
     - 410.99 to 527.03, -9.25
   * - ``oed_TT.lib``
     - 0.70 V
     - 25 C
     - 306.45 to 395.52, -30.80
   * - ``oed_FF.lib``
     - 0.77 V
     - 0 C
     - 244.40 to 321.92, -36.72

Each timing view is written in a session that has only its own corner loaded, because a view written with several corners loaded takes the slow corner's clock-to-output at the fast one.
The views are written from ``func.sdc``, which puts no driver on ``clk`` or ``pclk``, so no arc contains the delay of a driver at a clock port. The model does not depend on the data inputs' driver, and the chip applies its own drivers.
The later clock-to-output of ``m_axis_tvalid`` is that of its reset gate, driven from the core synchronizer about 158 um from the pin (section Port timing).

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
A cell in a spine, a repeater of a long bus, lies up to 38.8 um from one on route 76.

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

The trial list ``eco/neutral_pair.txt`` puts an inverter pair of spare group 31 on the data input of ``packer.verdict[4]``, which changes no function, and it passed the three checks on the release layout (run record Release 1.6).


Changes from earlier releases
-----------------------------

The table compares routes 41, 47, 56, 68 and 70 with route 76 on the figures that the chip depends on.
Each figure of route 76 is taken from the report named in its section, each of routes 41 to 70 as the integration notes of releases 1.1 to 1.5 gave it from the same command, and the pins of route 41 from the pin list of release 1.1.
The register skew of route 47 is that of the run record Release 1.2.
The longest latency of route 76 comes from the sign-off command's gate-level runs, and its scan chains have not been traced (sections Latency and Scan).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - figure
     - route 41, release 1.1
     - route 47, release 1.2
     - route 56, release 1.3
     - route 68, release 1.4
     - route 70, release 1.5
     - route 76, release 1.6
   * - bypass path, one beat
     - 8 cycles
     - 9 cycles
     - 9 cycles
     - 9 cycles
     - 9 cycles
     - 9 cycles
   * - longest latency, final netlist
     - 10 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles
   * - session and type accesses
     - no operation register
     - no operation register
     - HD's operation register, up to one more ``clk`` cycle
     - as in release 1.3
     - as in release 1.3
     - as in release 1.3
   * - west pins, ``s_axis_tvalid`` to ``s_axis_tdata[255]``, y
     - 89.388 to 118.188 um
     - 90.444 to 119.244 um
     - 84.492 to 113.292 um
     - 84.492 to 113.292 um
     - 84.492 to 113.292 um
     - 84.492 to 113.292 um
   * - east pins, ``m_axis_tvalid`` to ``m_axis_tdata[511]``, y
     - 71.724 to 128.652 um
     - 73.452 to 130.380 um
     - 73.164 to 130.092 um
     - 73.164 to 130.092 um
     - 73.164 to 130.092 um
     - 73.164 to 130.092 um
   * - test and scan A pins, x
     - 104.076 to 105.708 um
     - 105.516 to 107.148 um
     - 104.652 to 106.284 um
     - 104.652 to 106.284 um
     - 104.652 to 106.284 um
     - 104.652 to 106.284 um
   * - scan B pin region past the core's west edge
     - 262 to 289 um
     - 285 to 312 um
     - 285 to 312 um
     - 285 to 312 um
     - 285 to 312 um
     - 285 to 312 um
   * - scan B pins, x
     - 267.276 to 268.716 um
     - 288.588 to 290.028 um
     - 286.860 to 288.300 um
     - 286.860 to 288.300 um
     - 286.860 to 288.300 um
     - 286.860 to 288.300 um
   * - mean ``clk`` insertion, SS / TT / FF
     - 282.9 / 215.3 / 177.2 ps
     - 332.7 / 249.1 / 202.7 ps
     - 336.2 / 257.7 / 213.5 ps
     - 302.7 / 230.1 / 189.6 ps
     - 302.6 / 230.1 / 189.6 ps
     - 292.8 / 219.6 / 178.9 ps
   * - mean ``pclk`` insertion, SS / TT / FF
     - 107.7 / 77.8 / 60.9 ps
     - 98.2 / 70.7 / 55.8 ps
     - 97.1 / 71.4 / 57.2 ps
     - 86.1 / 62.5 / 48.9 ps
     - 86.1 / 62.5 / 48.9 ps
     - 88.1 / 65.0 / 51.9 ps
   * - memory clock pins ahead of the ``clk`` mean, SS
     - not given
     - 57.8 to 74.2 ps
     - 60.9 to 95.3 ps
     - 47.7 to 60.2 ps
     - 47.7 to 60.2 ps
     - 50.1 to 60.3 ps
   * - register skew, sign-off
     - not given
     - 25.4 ps
     - 34.6 ps, over the target of 30 ps
     - 27.8 ps
     - 27.7 ps
     - 26.4 ps
   * - farthest ``clk`` port register from the mean, sign-off
     - 7.7 to 10.7 ps
     - 6.8 to 8.7 ps
     - 11.1 to 17.9 ps
     - 7.2 to 8.2 ps
     - 7.2 to 8.3 ps
     - 6.6 to 9.2 ps
   * - farthest ``pclk`` port register from the mean, sign-off
     - 4.2 to 7.4 ps
     - 2.6 to 4.3 ps
     - 1.7 to 2.2 ps
     - 1.2 to 2.3 ps
     - 1.2 to 2.3 ps
     - 2.2 to 3.0 ps
   * - static drop, ``VDD`` / ``VSS``
     - 1.71% / 1.33%
     - 1.676% / 1.532%
     - 1.631% / 1.496%
     - 1.622% / 1.492%
     - 1.622% / 1.492%
     - 1.620% / 1.490%
   * - farthest ingress sideband register from its pin
     - 161.0 um
     - 37.4 um
     - 32.6 um
     - 32.5 um
     - 32.5 um
     - 34.2 um
   * - reference registers of the resolved SDCs, ``clk`` and ``pclk``
     - ``context_path.aligner.al_state[384]``, ``apb_bridge.hold_wdata[17]``
     - ``ingress.side_entry[1].value[2]``, ``apb_bridge.apb_prdata[1]``
     - ``context_path.writeback.bus[1].data[274]``, ``apb_bridge.hold_wdata[20]``
     - ``context_path.window.entry[1].value[193]``, ``apb_bridge.apb_prdata[7]``
     - ``egress.skid_entry[0].value[533]``, ``apb_bridge.apb_prdata[7]``
     - ``context_path.window.entry[2].value[151]``, ``apb_bridge.core_sync.first_stage[0]``
   * - ``m_axis_tvalid`` clock-to-output and ``s_axis_tdata[0]`` setup, ``oed_SS.lib``
     - 368.62 to 558.42 ps, -20.44 ps
     - 460.26 to 576.56 ps, -126.62 ps
     - 478.21 to 599.38 ps, -61.21 ps
     - 426.09 to 552.09 ps, -37.89 ps
     - 427.26 to 557.17 ps, -37.83 ps
     - 410.99 to 527.03 ps, -9.25 ps
   * - longest scan chain
     - 887 flip-flops
     - 1025 flip-flops
     - 1028 flip-flops
     - 1028 flip-flops
     - 1028 flip-flops
     - 1028 flip-flops
   * - inverters on the scan chains
     - 102
     - 98
     - 130
     - 128
     - 130
     - not traced

Release 1.6 keeps the RTL, the pins, the delivered SDCs and the floorplan of release 1.5 and adds 49 groups of spare cells, 931 cells in all, for metal-only changes (section Metal-only changes).
The groups are placed between the IO placement and global placement, so every stage from global placement on is new, the clock tree among them.
The 98 spare flip-flops are loads of the clock trees, 97 of ``clk`` and 1 of ``pclk``, and stay off the scan chains.
After the setup recovery, a new stage routes again the carry bits whose wires climbed into a spine, and on route 76 it routed 11 nets again.
On route 76 the merge across the carry columns merged 30 copies onto 22 cells, and the setup recovery took out 2 hold buffers (run record Routes 71 to 76: spare cells).

Release 1.5 keeps the RTL, the pins, the delivered SDCs and the clock tree of release 1.4 and changes the layout after the clock trim.
After the trim, a new stage gives each signal one wire across each carry column where the timing repair had left several copies of it (Winterthur-OED specification, section Bus plan), and on route 70 it merged 32 copies onto 25 new cells and took out 17 repeaters.
A setup recovery then takes out hold buffers that the SS paths under 100 ps do not need, where every FF hold path through them keeps its margin (Winterthur-OED specification, section Hold margin), and on route 70 it took out 11, on the ingress port paths into ``ingress.in_side`` and on ``m_axis_tready`` into the skid count.

Release 1.4 keeps the RTL, the pins and the delivered SDCs of release 1.3 and changes the layout from the clock tree on (Winterthur-OED specification, section Clocking).
The memories hang on a clock branch of their own, the tree stage no longer balances the clock gates with delay buffers, and the trim after routing reads SS and FF together.
The egress skid entries and pointers are placed east of bank 3 at the height of their loads, and strings and trees of repair buffers that stood across a carry column from their driver and loads are set back between them.
Release 1.3 gave HD an operation register, from which its issue decision reads a session or type operation instead of from the APB core (Winterthur-OED interface, section Ordering).
The register delays an operation by one ``clk`` cycle where HD could have issued it in cycle 2, so such an access can take one more wait state at the APB port than in releases 1.1 and 1.2 (Winterthur-OED specification, section APB crossing).
The registers and their addresses are unchanged.

Against release 1.5 the block's mean ``clk`` insertion in the clock reports is 9.8, 10.5 and 10.7 ps smaller at SS, TT and FF, and its mean ``pclk`` insertion is 2.0, 2.5 and 3.0 ps larger.
The sign-off command's mean arrivals moved the same ways, by 8.1, 9.2 and 9.4 ps for ``clk`` and by 2.6, 2.8 and 3.2 ps for ``pclk``.
The chip's tree must therefore lengthen its branch to ``clk`` by 9.8, 10.5 and 10.7 ps and shorten its branch to ``pclk`` by 2.0, 2.5 and 3.0 ps at SS, TT and FF.
Against release 1.4 the same differences hold to within 0.1 ps.
Against release 1.3 the chip's tree must lengthen its branch to ``clk`` by 43.4 ps at SS, 38.1 ps at TT and 34.6 ps at FF, and its branch to ``pclk`` by 9.0, 6.4 and 5.3 ps, because the block's mean insertion is that much smaller.
Against release 1.1 the branch to ``clk`` must be shorter by 9.9, 4.3 and 1.7 ps and the branch to ``pclk`` longer by 19.6, 12.8 and 9.0 ps.
The chip's share of the ``VSS`` drop is 1.51%, as in releases 1.4 and 1.5, against 1.67% in release 1.1, 1.47% in release 1.2 and 1.50% in release 1.3.

A neighbour that built on the views of release 1.5 must take the new insertion into its clock tree, by the differences above, and read the timing views, the resolved SDCs, the netlist, the layout and the parasitics again.
The outline, the obstructions, the layers, positions and order of every pin, the supply straps and the delivered SDCs with their port budgets are unchanged.
The abstract, both pin-order files and the delivered SDCs are equal byte for byte to those of release 1.5, which carry the checksums of releases 1.3 and 1.4.
A neighbour that built on the views of release 1.3 or 1.4 must make the same changes, with the differences above for its release.
A neighbour that built on the views of release 1.1 or 1.2 must also read the pin-order files and the abstract again, because the west, east, test and scan A and scan B pins have moved since then, by the amounts that the section Pins gives.

.. list-table:: Views to read again
   :header-rows: 1
   :widths: 22 50 28

   * - neighbour
     - change
     - read from
   * - receive engine
     - No change against releases 1.3 to 1.5. Against release 1.1 every west pin lies 4.896 um further south.
     - ``pin_order_west.txt``, ``oed.lef``
   * - order multiplexer
     - No change against releases 1.3 to 1.5. Against release 1.1 every east pin lies 1.440 um further north.
     - ``pin_order_east.txt``, ``oed.lef``
   * - chip wiring at the south edge
     - No change against releases 1.3 to 1.5. Against release 1.1 the test and scan A pins lie 0.576 um and the scan B pins 19.584 um further east.
     - ``oed.lef``
   * - chip clock tree
     - Against release 1.5 the branch to ``clk`` lengthens by 9.8 to 10.7 ps and the branch to ``pclk`` shortens by 2.0 to 3.0 ps, by corner as above, and the clock-tree arcs of the timing views change too. Against earlier releases the branches change by the differences of the mean insertion above.
     - section Clocks, the clock-tree arcs of the timing views
   * - chip timing
     - The timing views are those of the new layout (for example the clock-to-output of ``m_axis_tvalid``, 16.27 to 30.14 ps earlier at SS than in release 1.5), and the resolved SDCs name new reference registers of ``clk`` and ``pclk``.
     - ``oed_SS.lib``, ``oed_TT.lib``, ``oed_FF.lib``, ``func_resolved.sdc``, ``shift_resolved.sdc``
   * - chip layout and netlist
     - The netlist, the layout and the parasitics are those of the new layout, which holds the spare cells. Their outputs are left open, so 833 more drivers of the netlist have no load than in release 1.5 (834 against 1).
     - ``oed.gds``, ``oed.v``, ``oed_physical.v``, ``oed.spef``
   * - chip power grid
     - The straps and feed points are unchanged, and the share of either drop left to the chip is that of release 1.5 to 0.01%, slightly larger than in release 1.3.
     - section Supply
   * - chip software
     - No change against releases 1.3 to 1.5. Against releases 1.1 and 1.2 a session or type access can take one more wait state.
     - Winterthur-OED specification, section APB crossing
