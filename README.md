# Winterthur-OED

Winterthur-OED is the order-entry decoder of an exchange gateway chip. It takes in-order TCP payload
segments of 1,024 sessions on a 256-bit AXI4-Stream at the west edge, cuts each session's byte stream
into messages of 32 to 64 bytes, checks every message against the session's context and a type table,
and sends one message per beat with its verdict on a 512-bit AXI4-Stream at the east edge. An APB4 port
on its own clock loads the type table and controls the sessions. The block is implemented flat in ASAP7
at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with 15 SRAM macros and 52,753 standard cells after
synthesis, on a core of 370 x 200 um.

![floorplan of route 70](runs/route_70_crossing_merge/floorplan.png)

The picture is the final layout of route 70, the layout of release 1.5, without wires: the SRAM columns
of the four banks and the parse-state column (green), the spines between their north and south macros,
the ingress store, its port registers and HD west of bank pair A (green), the AD, CF and CS payload
registers in channel A (cyan), the centre of 103.5 um with the window, CF, AL and the writeback
registers (blue) and VA (red) and PK (orange) at its east side, ST (yellow) in channel B, and the egress
skid buffer and port registers east of bank 3 (purple). The routed picture is
runs/route_70_crossing_merge/layout.png.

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

**Release 1.5 is route 70, the clean build of its commit.** runs/release_1.5.rst names the release
commit `3dd443a` and records `make signoff` from a clean checkout, the `--release` run, the drc draws
and the views. **The block is signed off**: one `make signoff` from a clean checkout of the release commit gives SIGNOFF PASS, and every own check of the project passes, the bus plan included. Against release 1.4 two stages follow the clock trim on the routed
database: one takes out the hold buffers that the extracted design does not need on the SS paths under
100 ps (route 69), and one gives each signal a single wire across each carry column where the timing
repair had split it into copies (route 70). The bus plan counts the item's session to the window compare
and the read row as a hop of its own. Release 1.4 (commit `8c3fa10`, route 68, runs/release_1.4.rst)
missed the bus plan on 2 of 134 items, release 1.3 (commit `f52bd2d`, route 56, runs/release_1.3.rst) on
6 of 126 items and the register skew target (34.6 ps), release 1.2 (commit `1f16910`, route 47,
runs/release_1.2.rst) the bus plan on 7 of 134 items, and release 1.1 (commit `ab39a1b`, route 41) on 41
of 137; all keep their commits, and none was rebuilt for release 1.5. Release 1.0 (commit `aa71b41`,
route 32) returns wrong APB read data in a narrow window across a core reset (design review row S4).

## Targets and results

Every figure is from route 70 (final DEF sha256 `70d094ce8e5057ea`), read by the sign-off command in the
`--record` run on the build of commit `562e7e1`, whose layout the release commit `3dd443a` rebuilds
(runs/route_70_crossing_merge.rst, runs/release_1.5.rst, runs/signoff.csv), unless named. The state
column compares with route 68, the layout of release 1.4, where a figure moved.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, in `make signoff` from a clean checkout of release commit `3dd443a`, and in the `--release` run | route 70; runs/release_1.5.rst | passed, and every own check passed |
| core clock at SS, setup | 941 ps, 30 ps uncertainty, 5% OCV | +84.6 ps (TT +207.3, FF +263.3), extracted | route 70 | met; route 68 had +58.0 ps |
| hold at SS, TT, FF | 10 ps uncertainty | +27.4, +15.1, +10.1 ps in `func` and in `shift` | route 70 | met |
| scan shift | 100 MHz, 16 chains | setup +5,514 ps; 16 chains shift in simulation on the final netlist | route 70; `make scan_shift` | met |
| beat rate | 100% | 100.0% in the full-rate phase; 60.0%, 80.0%, 100% and 100% at depths 3 to 6 for distinct sessions in single-beat segments, as specified | bench `test=workload`, `test=bank_rotation+depth_rate`; `make bench_depths` | met |
| message rate | 100% | 100.0% with back-to-back 32-byte messages | bench `test=workload` in sign-off | met |
| west-to-east latency | at most 14 cycles | 11 cycles on the RTL; 11 cycles on the final netlist | bench; `make gate_latency` | met |
| I/O budgets | 380, 470 and 4,000 ps | met in both modes at every corner; port registers within 8.3 ps of the mean (limit 47.05) | route 70 | met |
| clock tree | skew under 30 ps, clock-pin slew under 60 ps at TT, memories about 70 ps early | 27.7 ps skew in sign-off (22.9 ps at TT and 20.4 ps at FF in its timing sessions), 36.6 ps slew; memories 47.7 to 60.2 ps early at SS (`make clock_report`) | route 70; runs/route_61_clock_tree.rst | skew and slew met; memory lead short of 70 ps |
| static IR drop | 3% per rail | 1.62% on `VDD`, 1.49% on `VSS`, estimate | route 70 | met |
| cells | about 50,000 | 52,753 after synthesis at `WINDOW_DEPTH` 5; 65,691 placed | route 70 | 5.5% over, from the address stage, the writeback registers and the third skid entry |
| hold buffers | a few percent of the cells | 1,655 at global route (2.5% of the placed cells), 545 after the clock trim, 11 taken out again | route 70 | met |
| `WINDOW_DEPTH` | 3 to 6, planned 4 | 5, the least depth at full rate, from the 5-cycle reservation span of an entry | doc/spec.rst, section Window | set |
| outline | twice as wide as tall, from 50% utilization at RTL freeze | die 373.68 x 204.12 um (76,276 um2, the locked goal) | `141137f` | frozen |
| SLVT share | at most 35% of cells | 5.1% of the standard cells (3,375 of 65,691) | route 70; `make check_vt` | met |
| layers | M1 to M7 | signals M2 to M7, supply pins on M7 | route 70 | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | every run passes (12); 99.5% lines, 98.1% branches; 100% and 90% (18 of 20) | route 70 sign-off | met; two survivors listed below |
| bus plan | the routed database matches the plan, whose limits derive from the budgets | 134 of 134 items pass; HD sideband to AD across bank 0 on 15 nets against 16 | route 70; `make bus_plan` | met; route 68 missed 2 items |
| hand-off views | GDS, LEF with pin order, Liberty SS/TT/FF, netlist, SPEF, SDC | built and read back by `make views` on the release layout; every pin equal to releases 1.3 and 1.4 | route 70; runs/views_route_70.rst, runs/release_1.5.rst | delivered |

The macro power that the static drop analysis uses is the macros' Liberty power plus the specification's
estimates (8, 5, 3 and 2 mW), 133.9 mW of the 167.5 mW in all, and the macros have typical views only, so
power, drop and every path through a macro are estimates.

## Open items and known weaknesses

- The bus plan's HD sideband to AD crosses bank 0 on 15 nets against 16 on route 70 only because of the
  stage after the clock trim that gives each signal one wire across a column. The placement and the
  timing repair before it still split the item's session into copies by HD's select, and route 69
  without that stage crossed on 18. HD's select stays west of bank 0 by the placement alone, because it
  lies in the loop of HD's issue decision, and holding it there by a region cost 60 to 70 ps of setup
  (routes 50 and 53). The limits come from route 67's delay per um and worst paths and rest on 4 chains
  on M4 and 10 on M6. Derived from route 70's own worst paths by `make bus_timing`, they would move by
  -100 to +60 um, and every hop's longest bit on route 70 stays at least 100 um under both figures. The writeback choice's select meets its limit of 320 um only because its worst
  path on route 67 has no hold buffers (route 56's had three and gave 120 um), and the station that would
  free it from that is an RTL change that was not made.
- Setup at SS (+84.6 ps) rests on the setup recovery, which took out 11 hold buffers that the hold repair
  at global route had put on the ingress port paths and the skid count (route 69). Before it, route 68
  reached +48.7 ps in the flow's report where route 67, built from the same inputs stage by stage,
  reached +80.1 ps, and the two builds part at a single buffer of the slew repair in the clock tree stage
  (runs/route_61_clock_tree.rst), so the figure rests on the timing repair's path more than on its aim.
- The register skew meets its target with 2.3 ps to spare at SS (27.7 ps). Routing leaves the ingress
  groups at the west end 25 to 30 ps after the earliest at SS where the tree stage has them within 15 ps,
  and no late group can move up the tree without becoming the earliest at one corner. The memories lead
  the registers by 47.7 to 60.2 ps at SS on route 70, short of the specification's 70 ps.
- With one corner given (`TRIM_CORNER=SS`) the trim's messages still call the early arrival FF's, and a
  setting given on make's command line, other than the thread counts and the build folder, redoes every
  stage, not only those that read it (`make pin_list` takes `PIN_ODB` from the environment for that
  reason). The setup recovery's messages FLW-0949 and FLW-0950 share their numbers with the placement's
  set-back of repeaters, so a search of the logs must name the stage's own log.
- Two mutants survive the sign-off check (18 of 20 in control logic against a bar of 14), and
  runs/mutants_release_1.2.rst shows by hand that no test at the ports can kill them at depth 5. The
  reset term in the clock-gate enable of a sideband-store entry loads data that every read finds
  overwritten. HD's window-slot term (`spare_found` in `slot_ready`) matters only below depth 5, and
  `make mutant_window_slot` in `make ci` kills it at depth 3, which the sign-off check, building depth 5
  alone, cannot. The reset value of the APB core's `armed` flag, a survivor of release 1.2, is killed
  since the operation register.
- The added APB wait state of design review row D16 is not reached at the bench's `pclk` of 10.002 ns.
- Release 1.0 (route 32) returns wrong read data without an error on a session or type read whose
  acknowledge has crossed to the APB side when `rst_n` falls, 1.4 to 2.9 `pclk` cycles before the access
  ends (design review row S4). Commit `91b6a8b` fixes it from route 41 on, and test `reset_crossing`
  covers it.
- The ingress buffer's own assertions fail from a random start state with no reset edge; the bench drops
  both resets at 1 ps, so every run starts from a reset.
- Case S2 of the design review (reset skew in the APB holding registers) is met by structure, and no
  simulation has the skew that would show it.
- The drc check runs the deck on a sample of the die's 798 windows (160 a draw); 17 draws on route 70
  ran on 552 of them and passed, and 246 windows have not run the deck (runs/release_1.5.rst; release
  1.3's 23 draws on route 56 covered 589). ASAP7 has no antenna rules and no LVS deck of devices, and
  the memories are black boxes in the GDS.

## Building

| command | result |
|---|---|
| `make synth` | synthesized netlist in build/oed/synth/, with the cell count by unit |
| `make floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `trim`, `merge`, `recover`, `final` | the layout database after each stage; `trim` evens the clock groups and repairs hold on the routed design, `merge` gives each signal one wire across a carry column, `recover` takes out hold buffers that the SS paths under 100 ps do not need, and `final` gives the DEF, GDS, netlist and parasitics in build/oed/final/ |
| `make views` | the hand-off views in build/oed/views/: GDS, LEF and pin order, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes and each of them read back; `make views_check_case` passes only when every read-back fails on a broken copy of its view |
| `make clock_report`, `port_registers` | insertion delay and skew at SS, TT and FF, and the registers at every port with their distances from the pins, in build/oed/reports/final/ |
| `make pin_list`, `pin_compare` | the pins of a layout database by edge and in order (build/oed/reports/pins.txt), and the views' pins compared pin by pin with those of release 1.3 (tests/fixtures/pins_release_1.3.txt), which `make views` runs; `make pin_compare_case` passes only when two exchanged pins are found |
| `make bench` | every run of the self-checking testbench in the simulator |
| `make mutant_window_slot` | HD's window-slot mutant on a copy of the RTL at `WINDOW_DEPTH` 3, which must fail the bench while the RTL passes it; `mutant_window_slot_case` passes only when the target fails at depth 5 |
| `make model` | the Murphi models of the session protocol and the context pipeline (needs the Debian package rumur) |
| `make signoff` | the layout to GDS, the full sign-off run and the project's own checks |
| `make ci` | what CI runs (`.ci/run` calls it) |

A stage is redone only when the content of its inputs changes. The build folder is `build/`, which may be
a link to a cache folder.

The project's own checks are the four-state reset simulation (`make xcheck`), the scan shift through
every chain (`make scan_shift`), the west-to-east latency on the gate-level netlist (`make gate_latency`),
the floorplan and scan targets (`make check_floorplan`), the SLVT share (`make check_vt`), the bus plan
(`make bus_plan`) and the equivalence of the CI netlist with the RTL (`make equivalence`). Each of them
but the four-state simulation has a `_case` target that passes only when the check fails on a bad input;
the four-state simulation takes the patches in tests/cases/ (`tools/xcheck.sh DIR --patch FILE`), as
tests/xcheck/README.rst describes.

The tools needed are the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, KLayout, Verilator, Python 3 with pytest, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst, which also gives their versions and which of
them runs each step.

The test command is `make ci`.
