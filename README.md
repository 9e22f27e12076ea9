# Winterthur-OED

Winterthur-OED is the order-entry decoder of an exchange gateway chip. It takes in-order TCP payload
segments of 1,024 sessions on a 256-bit AXI4-Stream at the west edge, cuts each session's byte stream
into messages of 32 to 64 bytes, checks every message against the session's context and a type table,
and sends one message per beat with its verdict on a 512-bit AXI4-Stream at the east edge. An APB4 port
on its own clock loads the type table and controls the sessions. The block is implemented flat in ASAP7
at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with 15 SRAM macros and 52,753 standard cells after
synthesis, on a core of 370 x 200 um.

![floorplan of route 76](runs/route_76_spare_cells/floorplan.png)

The picture is the final layout of route 76, the layout of release 1.6, without wires: the SRAM columns
of the four banks and the parse-state column (green), the spines between their north and south macros,
the ingress store, its port registers and HD west of bank pair A (green), the AD, CF and CS payload
registers in channel A (cyan), the centre of 103.5 um with the window, CF, AL and the writeback
registers (blue) and VA (red) and PK (orange) at its east side, ST (yellow) in channel B, the egress
skid buffer and port registers east of bank 3 (purple), and the 49 groups of spare cells (magenta). The
routed picture is runs/route_76_spare_cells/layout.png.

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

**Release 1.6 is route 76, the clean build of its commit.** runs/release_1.6.rst names the release
commit `bac0966` and records `make signoff` from a clean checkout, the `--release` run, the drc draws,
the views and the trial of a metal-only change. **The block is signed off**: one `make signoff` from a
clean checkout of the release commit gives SIGNOFF PASS, every own check of the project passes, the
spares are placed as the specification plans them, and the trial change in metal alone passes the
sign-off command's `frozen`, `equiv` and `slack` checks, where a change list that adds a cell fails
`frozen`. Against release 1.5 the layout carries 49 groups of 19
spare cells (931 cells, 1.4% of the logic cells), placed and fixed between the IO placement and global
placement so that every logic cell outside the spines lies within 28 um of a spare of each kind, with
their flip-flops on the clocks and off the scan chains (doc/spec.rst, section Spare cells). A stage
after the setup recovery routes again the carry bits that crossed a column through its spine. `make
metal_change` makes a change in metal alone on the rebuilt final database from a change list in eco/,
and `make metal_change_signoff` holds it to that database with the sign-off command's `frozen` check;
doc/integration.rst says how. Release 1.5 (commit `3dd443a`, route 70, runs/release_1.5.rst), release
1.4 (commit `8c3fa10`, route 68) and release 1.3 (commit `f52bd2d`, route 56) keep their commits, and
none was rebuilt for release 1.6. Release 1.4 missed the bus plan on 2 of 134 items, release 1.3 on 6
of 126 items and the register skew target (34.6 ps), release 1.2 (commit `1f16910`, route 47) the bus
plan on 7 of 134 items, and release 1.1 (commit `ab39a1b`, route 41) on 41 of 137. Release 1.0 (commit
`aa71b41`, route 32) returns wrong APB read data in a narrow window across a core reset (design review
row S4).

## Targets and results

Every figure is from route 76 (final DEF sha256 `efa251446d1af494`), read by the sign-off command in the
`--record` run on route 76's build, whose flow is that of commit `85a5174` and which the release commit
`bac0966` rebuilds (runs/route_76_spare_cells.rst, runs/release_1.6.rst, runs/signoff.csv), unless
named. The state column compares with route 70, the layout of release 1.5, where a figure moved.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, in `make signoff` from a clean checkout of release commit `bac0966`, and in the `--release` run | route 76; runs/release_1.6.rst | passed, and every own check passed |
| core clock at SS, setup | 941 ps, 30 ps uncertainty, 5% OCV | +97.7 ps (TT +202.9, FF +255.3), extracted | route 76 | met; route 70 had +84.6 ps |
| hold at SS, TT, FF | 10 ps uncertainty | +26.5, +16.1, +9.7 ps in `func` and in `shift` | route 76 | met; route 70 had +10.1 ps at FF |
| scan shift | 100 MHz, 16 chains | setup +5,515 ps; 16 chains, the spare flip-flops off them | route 76; `make scan_shift`, `make check_floorplan` | met |
| beat rate | 100% | 100.0% in the full-rate phase; 60.0%, 80.0%, 100% and 100% at depths 3 to 6 for distinct sessions in single-beat segments, as specified | bench `test=workload`, `test=bank_rotation+depth_rate`; `make bench_depths` | met |
| message rate | 100% | 100.0% with back-to-back 32-byte messages | bench `test=workload` in sign-off | met |
| west-to-east latency | at most 14 cycles | 11 cycles on the RTL; 11 cycles on the final netlist | bench; `make gate_latency` | met |
| I/O budgets | 380, 470 and 4,000 ps | met in both modes at every corner; port registers within 9.2 ps of the mean (limit 47.05) | route 76 | met; route 70 had 8.3 ps |
| clock tree | skew under 30 ps, clock-pin slew under 60 ps at TT | 26.4 ps skew in sign-off (23.7, 24.9 and 26.4 ps at SS, TT and FF; 17.0, 15.4 and 20.5 ps without the spare flip-flops), 39.6 ps slew | route 76 | met; route 70 had 27.7 ps |
| memory lead | what the SRAM paths need: at least 23 ps at FF, at most 160 ps at SS | 50.1 to 60.3 ps at SS, 39.1 to 47.3 ps at FF; no hold buffer on a macro input | route 76; doc/spec.rst, section Clocking | met |
| static IR drop | 3% per rail | 1.62% (11.34 mV), estimate | route 76 | met |
| cells | about 50,000 | 52,753 after synthesis at `WINDOW_DEPTH` 5; 66,056 placed, 931 of them spares | route 76; `make check_vt` | 5.5% over, from the address stage, the writeback registers and the third skid entry |
| spare cells | a group of each kind within reach of every logic cell, about 1 to 2% of the cells | 49 groups of 19 cells, 1.43% of the logic cells; every logic cell outside the spines within 25.7 um of each kind (reach 28 um); spine cells up to 38.8 um | route 76; `make check_spares` | met outside the spines |
| metal-only change | passes `frozen`, then `equiv` and `slack`; a bad list fails `frozen` | the trial inverter pair: `frozen` 5 of 5, `equiv` and `slack` passed, 0 cells added, moved or removed, 4 nets routed again; a list that adds an inverter failed `frozen` on the base layers | route 76; `make metal_change_signoff`; runs/release_1.6.rst | passed |
| hold buffers | a few percent of the cells | 1,424 at global route (2.2% of the placed cells), 4,069 hold cells in all in the final layout against route 70's 4,453, 2 taken out by the setup recovery | route 76 | met |
| `WINDOW_DEPTH` | 3 to 6, planned 4 | 5, the least depth at full rate, from the 5-cycle reservation span of an entry | doc/spec.rst, section Window | set |
| outline | twice as wide as tall, from 50% utilization at RTL freeze | die 373.68 x 204.12 um (76,276 um2, the locked goal) | `141137f` | frozen |
| SLVT share | at most 35% of cells | 4.5% of the standard cells (2,981 of 66,056) | route 76; `make check_vt` | met; route 70 had 5.1% |
| layers | M1 to M7 | signals M2 to M7, supply pins on M7 | route 76 | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | every run passes (16 items); 99.5% lines, 98.1% branches; 100% and 90% (18 of 20) | route 76 sign-off | met; two survivors listed below |
| bus plan | the routed database matches the plan, whose limits derive from the budgets | every item passes (129 listed; a crossing that no net makes is not listed); carry read of pair B 100% over bank 2 after the stage that routes carry bits out of the spines | route 76; `make bus_plan` | met |
| hand-off views | GDS, LEF with pin order, Liberty SS/TT/FF, netlist, SPEF, SDC | built and read back by `make views` on the release layout; every pin equal to releases 1.3 to 1.5 | route 76; runs/views_route_76.rst, runs/release_1.6.rst | delivered |

The macro power that the static drop analysis uses is the macros' Liberty power plus the specification's
estimates (8, 5, 3 and 2 mW), 133.9 mW of the 167.9 mW in all, and the macros have typical views only, so
power, drop and every path through a macro are estimates.

## Open items and known weaknesses

- Every logic cell outside the spines lies within the spares' reach of 28 um, but the cells in the spines,
  repeaters of the long buses, lie up to 38.8 um from a spare on route 76. The spines' band takes no
  group, because groups there drew HD's issue loop away from the spine in global placement and cost 128
  ps of setup at global route (routes 71 and 72). A change to a bus in a spine takes the spare buffers at
  the spine's end and is held to the bus plan's hop limits instead.
- The reach of 28 um rests on one path, the egress valid (100.6 ps of setup at SS on route 70), and on an
  unbuffered wire of 1.4 ps/um; a change on a path with less slack needs a spare nearer than that.
- A spare flip-flop used by a later change has no scan access until the same change stitches it into a
  chain.
- The trial of the metal-only change is an inverter pair that changes no function. No functional change
  has been made on the spares, and the stage applies a change list only by its pins; the logic of a
  change must be written out by hand.
- The bus plan's HD sideband to AD crosses bank 0 on 14 nets against 16 on route 76 only because of the
  stage after the clock trim that gives each signal one wire across a column, and the carry read of pair
  B keeps its 99% over bank 2 only because of the stage that routes carry bits out of the spines (37
  bits crossed in the spine of bank 2 before it on route 75, 98.9%). The limits come from route 67's
  delay per um and worst paths. The writeback choice's select meets its limit of 320 um only because its
  worst path on route 67 has no hold buffers (route 56's had three and gave 120 um), and the station that
  would free it from that is an RTL change that was not made.
- Two sign-off figures fell against route 70, both inside their limits: hold at FF is +9.7 ps against
  +10.1 (margin 8 ps), and the port registers' spread at FF is 9.2 ps against 8.3 (limit 47 ps), where
  the east column's clock groups come 6.4 ps before the west column's because their route from the root
  has less wire and more cells (runs/route_76_spare_cells.rst). No change was tried for either.
- The register skew meets its target with 3.6 ps to spare (26.4 ps at FF), and the spare flip-flops set
  it: in sign-off a spare is the latest register at every corner and another the earliest at TT and FF,
  and without the 97 spares of `clk` the registers spread over 17.0, 15.4 and 20.5 ps at SS, TT and FF.
  No change was tried to bring the spares' leaves into line. Setup at SS (+97.7 ps) rests on a placement
  that put HD's issue loop along the spine, which routes 71 and 72 lost when the spares stood in its way.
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
  seeds 2 to 11 on route 76 ran on 476 of them and passed, and 322 windows have not run the deck
  (runs/release_1.6.rst; release 1.5's 17 draws covered 552 of route 70). ASAP7 has no antenna rules and
  no LVS deck of devices, and the memories are black boxes in the GDS.
- Fixed in this release: a setting on make's command line other than the thread counts and the build
  folder redid every stage, because the names of the settings that leave the layout alone were matched by
  make patterns with two %, which match nothing; the flow messages FLW-0949 and 0950 (and 0934, 0941,
  0942) were used by two stages each; the clock trim's messages named SS and FF whatever corners it read;
  the memory lead of about 70 ps at SS is now stated as what the SRAM paths need and is met.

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
