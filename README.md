# Winterthur-OED

Winterthur-OED is the order-entry decoder of an exchange gateway chip. It takes in-order TCP payload
segments of 1,024 sessions on a 256-bit AXI4-Stream at the west edge, cuts each session's byte stream
into messages of 32 to 64 bytes, checks every message against the session's context and a type table,
and sends one message per beat with its verdict on a 512-bit AXI4-Stream at the east edge. An APB4 port
on its own clock loads the type table and controls the sessions. The block is implemented flat in ASAP7
at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with 15 SRAM macros and 51,912 standard cells after
synthesis, on a core of 370 x 200 um.

![floorplan of route 84](runs/route_84_scan_stitch/floorplan.png)

The picture is the final layout of route 84, the layout of release 1.6.2, without wires: the SRAM columns
of the four banks and the parse-state column (green), the spines between their north and south macros,
the ingress store, its port registers and HD west of bank pair A (green), the AD, CF and CS payload
registers in channel A (cyan), the centre of 103.5 um with the window, CF, AL and the writeback
registers (blue) and VA (red) and PK (orange) at its east side, ST (yellow) in channel B, the egress
skid buffer and port registers east of bank 3 (purple), and the 49 groups of spare cells (magenta). The
routed picture is runs/route_84_scan_stitch/layout.png.

The design is described in doc/spec.rst (the specification with its floorplan and clocking),
doc/interface.rst (ports, stream formats and registers), doc/bus_plan.rst (every bus over 100 um),
doc/integration.rst (what the chip needs beyond the views) and doc/design_review.rst (the review
findings and the test or run that covers each). The RTL was frozen at commit `141137f`. It changed at
commit `91b6a8b` for a fault found after release 1.0 (design review row S4), at the merge `abfaf01`
for the bus plan (an address stage AD, a registered writeback per bank pair, bank select registered per
pair and a read rule over three cycles, design review rows D1 to D8), and at commit `43d7fe0` for the
bus plan's hop from the APB core to AD: HD takes the core's operation from a register of its own, so that
the core stands by the APB bridge (design review rows D9 to D17). An APB access to the type table or a
session then takes effect one `clk` cycle later where HD could have issued it at once, as the interface
states.

**Release 1.6.2 is route 84, the clean build of its commit, and the block is signed off.**
runs/release_1.6.2.rst names the release commit `112fdfc` and records `make signoff` from a clean checkout,
the drc draws, the views and the trial of a metal-only change. Every input, `clk` and `pclk` included, is
driven from BUFx2_ASAP7_75t_L and every output drives 5 fF in both modes' SDCs, the boundary of the
specification (section Timing budget), and the timing views are written without the drivers, so that no
arc counts the clock port's driver. The scan chains are stitched by clock gate and by stretch between
carry column middles, so that their order crosses each carry column once (runs/route_84_scan_stitch.rst).
Route 84 has release 1.6.1's netlist and pins, so a neighbour on release 1.6.1 keeps the pin order, reads
the timing views, SDCs, netlist, parasitics and GDS again, and the chip's test takes the new chain
contents (doc/integration.rst, section Changes from earlier releases). Every stage and change list of
release 1.6.1 still acts on route 84, so none was set aside.

Earlier releases keep their commits, and none was rebuilt for release 1.6.2: release 1.6.1 (commit
`c24bb11`, route 82) was not signed off (clocks undriven, 17 scan links across bank 1 against 16), release
1.6 (commit `bac0966`, route 76) was signed off against BUFx4_ASAP7_75t_L and 4 fF at every port, release
1.5 (commit `3dd443a`, route 70) was signed off, release 1.4 (commit `8c3fa10`, route 68) missed the bus
plan on 2 of 134 items, release 1.3 (commit `f52bd2d`, route 56) on 6 of 126 items and the register skew
target (34.6 ps), release 1.2 (commit `1f16910`, route 47) the bus plan on 7 of 134 items, and release 1.1
(commit `ab39a1b`, route 41) on 41 of 137. Release 1.0 (commit `aa71b41`, route 32) returns wrong APB read
data in a narrow window across a core reset (design review row S4).

## Targets and results

Every figure is from route 84 (final DEF sha256 `4e734b515cbca6eb`), read by the sign-off command in the
`--record` run on route 84's build, whose flow is that of the release commit `112fdfc`
(runs/route_84_scan_stitch.rst, runs/release_1.6.2.rst, runs/signoff.csv), unless named. The state column
compares with route 82, the layout of release 1.6.1, where a figure moved.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (record 26 of 26), in `make signoff` from a clean checkout of release commit `112fdfc`, with every own check passing | route 84; runs/release_1.6.2.rst | met |
| port boundary | BUFx2_ASAP7_75t_L on every input, the clocks included, 5 fF on every output | both SDCs and the sign-off configuration; the `sdc` check passes all 21 items, its driver and load items in both modes among them | route 84 | met; route 82 left `clk` and `pclk` undriven |
| core clock at SS, setup | 941 ps, 30 ps uncertainty, 5% OCV | +101.9 ps (TT +214.9, FF +268.0), extracted | route 84 | met; route 82 had +89.2 ps |
| hold at SS, TT, FF | 10 ps uncertainty | +26.1, +15.8, +9.8 ps in `func` and in `shift` | route 84 | met; route 82 had +10.2 ps at FF |
| scan shift | 100 MHz, 16 chains | setup +5,527.0 ps at SS; 16 chains, 15 of `clk` with 1,027 or 1,028 flip-flops and one of `pclk` with 86, the spare flip-flops off them | route 84; `make scan_shift`, `make check_floorplan` | met |
| beat rate | 100% | 100.0% in the full-rate phase; 60.0%, 80.0%, 100% and 100% at depths 3 to 6 for distinct sessions in single-beat segments, as specified | bench `test=workload`, `test=bank_rotation+depth_rate`; `make bench_depths` | met |
| message rate | 100% | 100.0% with back-to-back 32-byte messages | bench `test=workload` in sign-off | met |
| west-to-east latency | at most 14 cycles | 11 cycles on the RTL; 11 cycles on the final netlist | bench; sign-off's gate-level runs; `make gate_latency` | met |
| I/O budgets | 380, 470 and 4,000 ps | met in both modes at every corner, worst port path +113.0 ps at SS (`s_axis_tkeep[1]` to `ingress.in_side[11]`); port registers within 9.8 ps of the mean (limit 47.05) | route 84 | met; route 82 had +113.8 ps and 8.7 ps |
| clock tree | skew under 30 ps, clock-pin slew under 60 ps at TT | 21.9 ps skew in sign-off (21.3, 21.0 and 21.9 ps at SS, TT and FF; 19.6, 19.3 and 21.6 ps without the spare flip-flops), 39.1 ps slew | route 84 | met; route 82 had 26.6 ps and 32.9 ps |
| memory lead | what the SRAM paths need: at least 23 ps at FF, at most 160 ps at SS | 55.7 to 65.6 ps at SS, 39.3 to 47.1 ps at FF | route 84; `make clock_report`; doc/spec.rst, section Clocking | met; route 82 had 33.3 to 43.3 and 28.7 to 37.2 ps |
| static IR drop | 3% per rail, shared with the chip's grid | 1.62% (11.3 mV) on `VDD`, 1.49% on `VSS`, estimate | route 84 | met |
| cells | about 50,000 | 51,912 after synthesis at `WINDOW_DEPTH` 5; 64,659 placed, 931 of them spares | route 84; `make check_vt` | 3.8% over, from the address stage, the writeback registers and the third skid entry |
| spare cells | a group of each kind within reach of every logic cell, about 1 to 2% of the cells | 49 groups of 19 cells, 1.46% of the logic cells; every logic cell outside the spines within 26.5 um of each kind (reach 28 um); spine cells up to 36.9 um | route 84; `make check_spares` | met outside the spines |
| metal-only change | passes `frozen`, then `equiv` and `slack`; a bad list fails `frozen` | the trial inverter pair on route 84: `frozen` 5 of 5, `equiv` and `slack` passed | route 84; `make metal_change_signoff`; runs/release_1.6.2.rst | passed |
| hold buffers | a few percent of the cells | 3,635 in the final layout (5.6% of the placed cells) | route 84 | met |
| `WINDOW_DEPTH` | 3 to 6, planned 4 | 5, the least depth at full rate, from the 5-cycle reservation span of an entry | doc/spec.rst, section Window | set |
| outline | twice as wide as tall, from 50% utilization at RTL freeze | die 373.68 x 204.12 um (76,276 um2, the locked goal) | `141137f` | frozen |
| SLVT share | at most 35% of cells | 6.6% of the standard cells (4,250 of 64,659) | route 84; `make check_vt` | met; route 82 had 10.5% |
| layers | M1 to M7 | signals M2 to M7, supply pins on M7 | route 84 | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | every run passes (16 items); 99.5% lines, 98.1% branches; 100% and 90% (18 of 20) | route 84 sign-off | met; two survivors listed below |
| bus plan | the routed database matches the plan, whose limits derive from the budgets | all 124 items pass; scan links across banks 0 to 3 on 8, 7, 12 and 5 nets against 16 each | route 84; `make bus_plan` | met; route 82 had 17 across bank 1 |
| hand-off views | GDS, LEF with pin order, Liberty SS/TT/FF, netlist, SPEF, SDC | built and read back by `make views` on route 84; the LEF and pin-order files equal release 1.6.1's | route 84; runs/views_route_84.rst | delivered; neighbours read the views again, the pin order only from release 1.6 or earlier |

The macro power that the static drop analysis uses is the macros' Liberty power plus the specification's
estimates (8, 5, 3 and 2 mW), 133.9 mW of the 167.0 mW in all, and the macros have typical views only, so
power, drop and every path through a macro are estimates.

## Open items and known weaknesses

- The scan chains' order crosses each carry column once, but the chains cut from the centre run to the
  scan A pins west of bank 1 and back, so the scan links across bank 2 (12 of 16 on route 84) and bank 1
  (7) are set by where the chains are cut and where their pins stand. HD's sideband to AD crosses bank 0
  on 15 nets against 16 on route 84 (route 82: 10), with no change made for it.
- Why the tree builder gave route 84's register tree 8 levels where route 82's had 6 was not traced
  beyond the driver now at the clock port. The tree moved the registers' mean insertion at SS from 287.9
  to 311.3 ps, which raised the memories' lead and lowered the register skew.
- The timing views are written without the clock port's driver, and their clock-tree arcs of `clk` at SS
  and zero slew (224.3 to 310.5 ps) lie below the mean insertion of 311.3 ps that the clock reports give
  with BUFx2_ASAP7_75t_L at the port. A chip tree balanced on the arcs must still clock the neighbours'
  port registers at the block's mean arrival (doc/integration.rst, section Clocks).
- Synthesis keeps, of its builds, the one that its estimate rates best, and the estimate does not see the
  floorplan. Under the restored SDC the medium build stood by 0.1% and placed HD's issue loop at -423 ps
  (route 77), so `tools/synth.tcl` asks for two seeds, and the second seed's high build stands. A later
  change of the sources or the SDC can tip the choice again; the FLOW-047 line of the synthesis log says
  which build stood.
- The pins of the west and east edges and of both scan groups moved along their edges against releases
  1.3 to 1.6 (west 6.432 um and east 1.728 um north, scan groups 1.440 and 0.864 um east), because the pin
  placer sets the positions within the groups' regions from the placement of a netlist that changed.
  Route 84 kept route 82's pins because its netlist is route 82's, but the pins are not held to a fixed
  list, and the next change of the netlist can move them again.
- Every logic cell outside the spines lies within the spares' reach of 28 um (26.5 um at the farthest),
  but the cells in the spines, repeaters of the long buses, lie up to 36.9 um from a spare on route 84.
  The spines' band takes no group, because groups there drew HD's issue loop away from the spine in
  global placement and cost 128 ps of setup at global route (routes 71 and 72). A change to a bus in a
  spine takes the spare buffers at the spine's end and is held to the bus plan's hop limits instead.
- The reach of 28 um rests on one path, the egress valid (100.6 ps of setup at SS on route 70), and on an
  unbuffered wire of 1.4 ps/um; a change on a path with less slack needs a spare nearer than that.
- A spare flip-flop used by a later change has no scan access until the same change stitches it into a
  chain.
- The trial of the metal-only change is an inverter pair that changes no function. No functional change
  has been made on the spares, and the stage applies a change list only by its pins; the logic of a
  change must be written out by hand.
- HD to AD crosses bank 0 once a bit only because the merge stage sets back the repair's cells that
  stand east of bank 0 between cells west of it (one cell on route 84), and the carry read of pair B keeps its
  99% over bank 2 only because of the stage that routes carry bits out of the spines. The limits come from
  route 67's delay per um and worst paths, and those of the two hops added for route 82 from route 80's and
  route 82's worst paths. The writeback choice's select meets its limit of 320 um only because its worst
  path on route 67 has no hold buffers (route 56's had three and gave 120 um), and the station that would
  free it from that is an RTL change that was not made.
- A spare flip-flop is the latest register of `clk` at every corner of route 84, and sets the register
  skew (21.9 ps at FF with the spares, 21.6 ps without them).
- Two mutants survive the sign-off check (18 of 20 in control logic against a bar of 14), and
  runs/mutants_release_1.2.rst shows by hand that no test at the ports can kill them at depth 5. The
  reset term in the clock-gate enable of a sideband-store entry loads data that every read finds
  overwritten. HD's window-slot term (`spare_found` in `slot_ready`) matters only below depth 5, and
  `make mutant_window_slot` in `make ci` kills it at depth 3, which the sign-off check, building depth 5
  alone, cannot.
- The added APB wait state of design review row D16 is not reached at the bench's `pclk` of 10.002 ns.
- Release 1.0 (route 32) returns wrong read data without an error on a session or type read whose
  acknowledge has crossed to the APB side when `rst_n` falls, 1.4 to 2.9 `pclk` cycles before the access
  ends (design review row S4). Commit `91b6a8b` fixes it from route 41 on, and test `reset_crossing`
  covers it.
- The ingress buffer's own assertions fail from a random start state with no reset edge; the bench drops
  both resets at 1 ps, so every run starts from a reset.
- Case S2 of the design review (reset skew in the APB holding registers) is met by structure, and no
  simulation has the skew that would show it.
- The drc check runs the deck on a sample of the die's 798 windows (160 a draw); the default draw and
  seeds 2 to 12 on route 84 passed and cover 486 windows, and 312 are not known to have run the deck
  (runs/release_1.6.2.rst). ASAP7 has no antenna rules and no LVS deck of devices, and the memories are
  black boxes in the GDS.
- The exceptions' coverage fell from 7,801 endpoints on route 82 to 5,965 on route 84 in the sign-off
  record, because the bound on the reset ports (`set_max_delay` from `rst_n` and `presetn`) covers 1,413
  endpoints in `func` where it covered 1,872. The synchronized reset reaches the enable of every copy of
  a clock gate, and the tree builder made fewer copies on route 84 (1,290 clock gates in the final layout
  against 1,835), but the two counts were not matched endpoint by endpoint. A clean checkout's `make
  signoff` of the flow commit `894f0b8`, which still held route 82's record, failed the `record` check on
  this figure alone.

## Building

| command | result |
|---|---|
| `make synth` | synthesized netlist in build/oed/synth/, with the cell count by unit |
| `make floorplan`, `spares`, `global_place`, `place`, `cts`, `global_route`, `route`, `trim`, `merge`, `recover`, `reroute`, `final` | the layout database after each stage; `spares` places the spare groups after the IO placement, `trim` evens the clock groups and repairs hold on the routed design, `merge` gives each signal one wire across a carry column, `recover` takes out hold buffers that the SS paths under 100 ps do not need, `reroute` routes carry bits out of the spines, and `final` gives the DEF, GDS, netlist and parasitics in build/oed/final/ |
| `make metal_change`, `metal_change_signoff` | a metal-only change from the change list `METAL_CHANGE_LIST` (default eco/neutral_pair.txt) on the final database, written to build/oed/metal/, and the sign-off command's `frozen`, `equiv` and `slack` checks on it |
| `make views` | the hand-off views in build/oed/views/: GDS, LEF and pin order, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes and each of them read back; `make views_check_case` passes only when every read-back fails on a broken copy of its view |
| `make clock_report`, `port_registers` | insertion delay and skew at SS, TT and FF, and the registers at every port with their distances from the pins, in build/oed/reports/final/ |
| `make pin_list`, `pin_compare` | the pins of a layout database by edge and in order (build/oed/reports/pins.txt), and the views' pins compared pin by pin with those of release 1.3 (tests/fixtures/pins_release_1.3.txt), which `make views` runs; `make pin_compare_case` passes only when two exchanged pins are found |
| `make bench` | every run of the self-checking testbench in the simulator |
| `make mutant_window_slot` | HD's window-slot mutant on a copy of the RTL at `WINDOW_DEPTH` 3, which must fail the bench while the RTL passes it; `mutant_window_slot_case` passes only when the target fails at depth 5 |
| `make model` | the Murphi models of the session protocol and the context pipeline (needs the Debian package rumur) |
| `make signoff` | the layout to GDS, the full sign-off run, the project's own checks and the metal-only change with its checks |
| `make ci` | what CI runs (`.ci/run` calls it) |

A stage is redone only when the content of its inputs changes. The build folder is `build/`, which may be
a link to a cache folder.

The project's own checks are the four-state reset simulation (`make xcheck`), the scan shift through
every chain (`make scan_shift`), the west-to-east latency on the gate-level netlist (`make gate_latency`),
the floorplan and scan targets (`make check_floorplan`), the SLVT share (`make check_vt`), the spare
groups and their reach (`make check_spares`), the bus plan (`make bus_plan`) and the equivalence of the
CI netlist with the RTL (`make equivalence`). Each of them
but the four-state simulation has a `_case` target that passes only when the check fails on a bad input;
the four-state simulation takes the patches in tests/cases/ (`tools/xcheck.sh DIR --patch FILE`), as
tests/xcheck/README.rst describes.

The tools needed are the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, KLayout, Verilator, Python 3 with pytest, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst, which also gives their versions and which of
them runs each step.

The test command is `make ci`.
