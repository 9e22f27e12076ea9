# Winterthur-OED

Winterthur-OED is the order-entry decoder of an exchange gateway chip. It takes in-order TCP payload
segments of 1,024 sessions on a 256-bit AXI4-Stream at the west edge, cuts each session's byte stream
into messages of 32 to 64 bytes, checks every message against the session's context and a type table,
and sends one message per beat with its verdict on a 512-bit AXI4-Stream at the east edge. An APB4 port
on its own clock loads the type table and controls the sessions. The block is implemented flat in ASAP7
at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with 15 SRAM macros and 52,753 standard cells after
synthesis, on a core of 370 x 200 um.

![floorplan of route 56](runs/route_56_closing/floorplan.png)

The picture is the final layout of route 56 without wires: the SRAM columns of the four banks and the
parse-state column (green), the spines between their north and south macros, the ingress store, its port
registers and HD west of bank pair A (green), the AD, CF and CS payload registers in channel A (cyan),
the centre of 103.5 um with the window, CF, AL and the writeback registers (blue) and VA (red) and PK
(orange) at its east side, ST (yellow) in channel B, and the egress skid buffer and port registers at the
east edge (purple). The routed picture is runs/route_56_closing/layout.png.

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

**Release 1.3 is route 56, and the block is not signed off.** The sign-off command passes, but the routed
database misses the bus plan on 6 of its 130 items and the register skew is 34.6 ps against the
specification's 30 ps (signoff/pending, keys `bus_plan` and `clock_skew`). runs/release_1.3.rst names the
release commit `f52bd2d` and records `make signoff` from a clean checkout, the `--release` run, the drc
draws and the views. Release 1.2 (commit `1f16910`, route 47, runs/release_1.2.rst) missed the bus plan on
7 of 134 items, and release 1.1 (commit `ab39a1b`, route 41) on 41 of 137; both keep their commits, and
neither was rebuilt for release 1.3. Release 1.0 (commit `aa71b41`, route 32) returns wrong APB read data in a narrow window across a
core reset (design review row S4).

## Targets and results

Every figure is from route 56 (final DEF sha256 `e06efda71e1d9164`), read by the sign-off command in the
`--record` run on the build of commit `a88dd82`, whose layout the release commit `f52bd2d` rebuilds
unchanged (runs/release_1.3.rst, runs/signoff.csv), unless named. The state column also compares with route 47,
the layout of release 1.2, where a figure moved.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, in `make signoff` from a clean checkout of release commit `f52bd2d` and in the `--release` run | route 56; runs/release_1.3.rst | passed; the bus-plan check fails and the register skew misses its target |
| core clock at SS, setup | 941 ps, 30 ps uncertainty, 5% OCV | +81.5 ps (TT +208.2, FF +252.1), extracted, on the port path `s_axis_tkeep[3]` to `ingress.in_side[10]`, which carries three hold buffers | route 56 | met; 19.7 ps less than route 47 |
| hold at SS, TT, FF | 10 ps uncertainty | +29.4, +16.4, +9.8 ps in `func` and in `shift` | route 56 | met; FF 7.5 ps better than route 47 |
| scan shift | 100 MHz, 16 chains | setup +5,516 ps; 16 chains shift in simulation | route 56; `make scan_shift` | met |
| beat rate | 100% | 100.0% in the full-rate phase; 60.0%, 80.0%, 100% and 100% at depths 3 to 6 for distinct sessions in single-beat segments, as specified | bench `test=workload`, `test=bank_rotation+depth_rate`; `make bench_depths` | met |
| message rate | 100% | 100.0% with back-to-back 32-byte messages | bench `test=workload` in sign-off | met |
| west-to-east latency | at most 14 cycles | 11 cycles on the RTL and on the final netlist | bench; `make gate_latency` | met |
| I/O budgets | 380, 470 and 4,000 ps | met in both modes at every corner; port registers within 17.9 ps of the mean at FF (limit 47.05) | route 56 | met; route 47 had 8.7 ps |
| clock tree | skew under 30 ps, clock-pin slew under 60 ps at TT, memories about 70 ps early | 34.6 ps skew (`make clock_report`: 26.7, 27.5 and 33.0 ps at SS, TT and FF), 36.7 ps slew | route 56; routes 59 and 60 (runs/route_59_trim_corner.rst) | skew missed (route 47 25.4 ps); slew met |
| static IR drop | 3% per rail | 1.63% on `VDD`, 1.50% on `VSS`, estimate | route 56 | met |
| cells | about 50,000 | 52,753 after synthesis at `WINDOW_DEPTH` 5; 69,906 placed | route 56 | 5.5% over, from the address stage, the writeback registers and the third skid entry |
| hold buffers | a few percent of the cells | 2,543 at global route (3.6% of the placed cells), and 537 after the clock trim | route 56 | met; route 47 had 2,129 |
| `WINDOW_DEPTH` | 3 to 6, planned 4 | 5, the least depth at full rate, from the 5-cycle reservation span of an entry | doc/spec.rst, section Window | set |
| outline | twice as wide as tall, from 50% utilization at RTL freeze | die 373.68 x 204.12 um (76,276 um2, the locked goal); 54.5% after routing | `141137f`, route 56 | frozen |
| SLVT share | at most 35% of cells | 8.2% of the standard cells | route 56; `make check_vt` | met; route 47 had 7.4% |
| layers | M1 to M7 | signals M2 to M7, supply pins on M7 | route 56 | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | every run passes (12); 99.5% lines, 98.1% branches; 100% and 90% (18 of 20) | route 56 sign-off | met; two survivors listed below |
| bus plan | the routed database matches the plan, whose limits derive from the budgets | 124 of 130 items pass | route 56; `make bus_plan`; runs/route_56_bus_plan/bus_plan_final.rpt | open |
| hand-off views | GDS, LEF with pin order, Liberty SS/TT/FF, netlist, SPEF, SDC | built and read back by `make views`; against release 1.1 every west pin 4.896 um further south and every east pin 1.440 um further north, against release 1.2 every west pin 5.952 um and every east pin 0.288 um further south, the scan pins of the south edge moved along it, no pin on another edge, layer or order, so both neighbours must read the pin order again | route 56; runs/views_route_56.rst, runs/release_1.3.rst | delivered |

The macro power that the static drop analysis uses is the macros' Liberty power plus the specification's
estimates (8, 5, 3 and 2 mW), 133.9 mW of the 171.8 mW in all, and the macros have typical views only, so
power, drop and every path through a macro are estimates.

## Open items and known weaknesses

- The bus plan (signoff/pending, key `bus_plan`): after HD's operation register, the writeback registers
  at their macros' rows and the placements of HD's select and of the egress tried in routes 50 to 58,
  route 56 misses 6 of 130 items. HD to AD crosses bank 0 on 279 nets against 256 and its sideband on 19
  against 16, and 8 nets of IN to the sideband store cross it where none is planned, because HD's select
  lies in the loop of HD's issue decision, and holding it west of bank 0 cost 60 to 70 ps of setup
  (routes 50 and 53). The core to the operation register crosses bank 0 on 51 nets against 46, and 30
  nets from skid entries placed west of bank 3 cross it outside any bus. The writeback choice's select,
  which the plan now holds as a fan-out over the centre's height, spans 164 um against its limit of
  120 um, which no placement meets, and it needs a station that changes the writeback rule, an RTL
  change (runs/route_56_bus_plan.rst). The limits use route 56's delay per um, whose M4 figure rests on
  three chains.
- The register skew (signoff/pending, key `clock_skew`) is 34.6 ps against 30. The clock trim balances the
  groups at SS, and at FF the egress skid entries by the east edge arrive 22 ps before the median and the
  ingress registers at the west end 13 ps after it. Read at FF (route 59) the trim gave 22.0 ps there and
  57.1 ps at SS, and read at TT (route 60) 35.9 ps at SS and 25.6 ps at FF. The next change belongs in
  the clock tree stage, read at both corners.
- Against route 47, setup at SS is 19.7 ps lower, the port registers lie 17.9 ps from the mean against
  8.7, the SLVT share is 8.2% against 7.4%, and there are 2,543 hold buffers at global route against 2,129,
  plus 537 from the repair after the trim. Each stays within its target.
- The clock tree stage's balance of the clock gates failed once, on route 53 (groups from 343.6 to 477 ps),
  and the cause was not traced.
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
- The drc check runs the deck on a sample of the die's 798 windows (160 a draw); 23 draws on route 56
  ran on 589 of them and passed, and 209 windows, most of them over the carry macros, have not run the deck
  (runs/release_1.3.rst). ASAP7 has no antenna rules and no LVS deck
  of devices, and the memories are black boxes in the GDS.

## Building

| command | result |
|---|---|
| `make synth` | synthesized netlist in build/oed/synth/, with the cell count by unit |
| `make floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `final` | the layout database after each stage; `final` gives the DEF, GDS, netlist and parasitics in build/oed/final/ |
| `make views` | the hand-off views in build/oed/views/: GDS, LEF and pin order, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes and each of them read back; `make views_check_case` passes only when every read-back fails on a broken copy of its view |
| `make clock_report`, `port_registers` | insertion delay and skew at SS, TT and FF, and the registers at every port with their distances from the pins, in build/oed/reports/final/ |
| `make pin_list`, `pin_compare` | the pins of a layout database by edge and in order (build/oed/reports/pins.txt), and the views' pins compared pin by pin with those of release 1.1 (tests/fixtures/pins_release_1.1.txt), which `make views` runs; `make pin_compare_case` passes only when two exchanged pins are found |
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
