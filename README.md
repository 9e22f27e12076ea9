# Winterthur-OED

Winterthur-OED is the order-entry decoder of an exchange gateway chip. It takes in-order TCP payload
segments of 1,024 sessions on a 256-bit AXI4-Stream at the west edge, cuts each session's byte stream
into messages of 32 to 64 bytes, checks every message against the session's context and a type table,
and sends one message per beat with its verdict on a 512-bit AXI4-Stream at the east edge. An APB4 port
on its own clock loads the type table and controls the sessions. The block is implemented flat in ASAP7
at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with 15 SRAM macros and 53,210 standard cells after
synthesis, on a core of 370 x 200 um.

![floorplan of route 47](runs/route_47_closing/floorplan.png)

The picture is the final layout of route 47 without wires: the SRAM columns of the four banks and the
parse-state column (green), the spines between their north and south macros, the ingress store, its port
registers and HD west of bank pair A (green), the AD, CF and CS payload registers in channel A (cyan),
the centre of 103.5 um with the window, CF, AL and the writeback registers (blue) and VA (red) and PK
(orange) at its east side, ST (yellow) in channel B, and the egress skid buffer and port registers at the
east edge (purple). The routed picture is runs/route_47_closing/layout.png.

The design is described in doc/spec.rst (the specification with its floorplan and clocking),
doc/interface.rst (ports, stream formats and registers), doc/bus_plan.rst (every bus over 100 um),
doc/integration.rst (what the chip needs beyond the views) and doc/design_review.rst (the review
findings and the test or run that covers each). The RTL was frozen at commit `141137f`. It changed at
commit `91b6a8b` for a fault found after release 1.0 (design review row S4), and at the merge `abfaf01`
for the bus plan: an address stage AD launches the context SRAMs' read address from registers, the
writeback of each bank pair is registered, bank select is registered per pair, and the read rule covers
three cycles (design review rows D1 to D8). Latency grew by one cycle.

**Release 1.2 is route 47, and the block is not signed off**, because the routed database misses the bus
plan on 7 of its 134 items (signoff/pending, key `bus_plan`). runs/release_1.2.rst names the release
commit and records `make signoff` from a clean checkout, the `--release` run, the extra drc draws and
the views. Release 1.1 (commit `ab39a1b`, route 41, runs/release_1.1.rst) missed the bus plan on 41 of
137 items and stays buildable from its commit. Release 1.0 (commit `aa71b41`, route 32) returns wrong
APB read data in a narrow window across a core reset (design review row S4).

## Targets and results

Every figure is from route 47 (final DEF sha256 `5c830a731cb5946a`), read by the sign-off command in
`make signoff` from a clean checkout of commit `5d3d825`, whose layout the release commit rebuilds
unchanged (runs/release_1.2.rst, runs/signoff.csv), unless named.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, in `make signoff` from a clean checkout of release commit `1f16910` and in the `--release` run | route 47; runs/release_1.2.rst | passed; own bus-plan check fails |
| core clock at SS, setup | 941 ps, 30 ps uncertainty, 5% OCV | +101.2 ps (TT +205.5, FF +257.2), extracted | route 47 | met |
| hold at SS, TT, FF | 10 ps uncertainty | +16.3, +8.8, +2.3 ps in `func` and in `shift` | route 47 | met, with 2.3 ps at FF on a scan link |
| scan shift | 100 MHz, 16 chains | setup +5,523 ps; 16 chains shift in simulation | route 47; `make scan_shift` in `make signoff` | met |
| beat rate | 100% | 100.0% in the full-rate phase; 60.0%, 80.0%, 100% and 100% at depths 3 to 6 for distinct sessions in single-beat segments, as specified | bench `test=workload`, `test=bank_rotation+depth_rate`; `make bench_depths` | met |
| message rate | 100% | 100.0% with back-to-back 32-byte messages | bench `test=workload` in sign-off | met |
| west-to-east latency | at most 14 cycles | 11 cycles on the RTL and on the final netlist | bench; `make gate_latency` in `make signoff` | met |
| I/O budgets | 380, 470 and 4,000 ps | met in both modes at every corner; port registers within 8.7 ps of the mean (limit 47.05) | route 47 | met |
| clock tree | skew under 30 ps, clock-pin slew under 60 ps at TT, memories about 70 ps early | 25.4 ps skew, 36.4 ps slew | route 47 | met |
| static IR drop | 3% per rail | 1.68% on the worse rail, estimate | route 47 | met |
| cells | about 50,000 | 53,210 after synthesis at `WINDOW_DEPTH` 5 (50,494 at 4, 54,955 at 6); 68,924 placed | route 47 | 6.4% over, from the address stage, the writeback registers and the third skid entry |
| hold buffers | a few percent of the cells | 2,129 at global route, 3.1% of the placed cells | route 47 | met |
| `WINDOW_DEPTH` | 3 to 6, planned 4 | 5, the least depth at full rate, from the 5-cycle reservation span of an entry | doc/spec.rst, section Window | set |
| outline | twice as wide as tall, from 50% utilization at RTL freeze | die 373.68 x 204.12 um (76,276 um2, the locked goal); 54.5% after routing | `141137f`, route 47 | frozen |
| SLVT share | at most 35% of cells | 7.4% of the standard cells | route 47; `make check_vt` | met |
| layers | M1 to M7 | signals M2 to M7, supply pins on M7 | route 47 | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | every run passes (12); 98.6% lines, 96.0% branches; 100% and 85% (17 of 20) | route 47 sign-off | met; three survivors listed below |
| bus plan | the routed database matches the plan, whose limits derive from the budgets | 127 of 134 items pass | route 47; `make bus_plan`; runs/route_47_closing/bus_plan_final.rpt | open |
| hand-off views | GDS, LEF with pin order, Liberty SS/TT/FF, netlist, SPEF, SDC | built and read back by `make views`, each read-back seen to fail on a broken view; against release 1.1 every west pin 1.056 um and every east pin 1.728 um further north, the scan pins of the south edge further east, no pin on another edge, layer or order | route 47; runs/release_1.2.rst, runs/views_route_47.rst | delivered |

The macro power that the static drop analysis uses is the macros' Liberty power plus the specification's
estimates (8, 5, 3 and 2 mW), 134 mW of the 172.2 mW in all, and the macros have typical views only, so
power, drop and every path through a macro are estimates.

## Open items and known weaknesses

- The bus plan (signoff/pending, key `bus_plan`), after the redesign of routes 43 to 47 (address stage,
  registered writeback, a centre widened to 103.5 um with pair B east, regions and groups by driver,
  per-net layer ranges): core to AD runs 117 um against 100, because the APB core's operation valid
  takes part in HD's issue decision and the core held by the bridge missed setup by 143.5 ps (route 44);
  the carry writebacks keep 90.0% and 94.6% of their wire over the macros against 99%, crossing on M6
  through the spines at the height of the window entries and writeback registers; HD to AD and its
  sideband cross bank 0 on 302 and 22 nets against 256 and 16, and 41 nets of IN to the sideband store
  cross it where none is planned; and the survey finds 68 repeated logic-to-logic nets outside the
  planned buses. The limits were derived again on route 43's worst paths at route 11's delay per um.
- Hold at FF is +2.3 ps on one scan link in the ingress (the next endpoint +8.1 ps): the clock trim
  moves late groups up the tree without weighing the hold of the paths that they launch.
- The register skew (25.4 ps) rests on the clock trim of the routed design, which moved 7 late groups
  up the tree in route 47 and 260 in route 46; the tree stage alone left 40.0 ps after routing in
  route 46 (runs/route_45_late_groups.rst).
- Three mutants survive the sign-off check (17 of 20 in control logic against a bar of 14), and
  runs/mutants_release_1.2.rst shows by hand that no test at the ports can kill them at depth 5. The
  reset term in the clock-gate enable of a sideband-store entry loads data that every read finds
  overwritten. The reset value of the APB core's `armed` flag is set again within the first 15 cycles
  of the 256-cycle sweep, because the bridge drops its request once it sees the core's ready state
  fall, with `pclk` running at its period. HD's window-slot term (`spare_found` in `slot_ready`)
  matters only below depth 5, and `make mutant_window_slot` in `make ci` kills it at depth 3, which the
  sign-off check, building depth 5 alone, cannot.
- Release 1.0 (route 32) returns wrong read data without an error on a session or type read whose
  acknowledge has crossed to the APB side when `rst_n` falls, 1.4 to 2.9 `pclk` cycles before the access
  ends (design review row S4). Commit `91b6a8b` fixes it from route 41 on, and test `reset_crossing`
  covers it.
- The ingress buffer's own assertions fail from a random start state with no reset edge; the bench drops
  both resets at 1 ps, so every run starts from a reset.
- Case S2 of the design review (reset skew in the APB holding registers) is met by structure, and no
  simulation has the skew that would show it.
- The drc check runs the deck on a sample of the die's 798 windows (160 a draw); three draws ran on
  route 32 (runs/release_1.0.rst), and runs/release_1.2.rst gives the draws on route 47. ASAP7 has no antenna rules and no LVS deck of devices, and the
  memories are black boxes in the GDS.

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
