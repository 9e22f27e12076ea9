# Winterthur-OED

Winterthur-OED is the order-entry decoder of an exchange gateway chip. It takes in-order TCP payload
segments of 1,024 sessions on a 256-bit AXI4-Stream at the west edge, cuts each session's byte stream
into messages of 32 to 64 bytes, checks every message against the session's context and a type table,
and sends one message per beat with its verdict on a 512-bit AXI4-Stream at the east edge. An APB4 port
on its own clock loads the type table and controls the sessions. The block is implemented flat in ASAP7
at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with 15 SRAM macros and 49,351 standard cells after
synthesis, on a core of 370 x 200 um.

![floorplan of route 41](runs/route_41_closing/floorplan.png)

The picture is the final layout of route 41 without wires: the SRAM columns of the four banks and the
parse-state column (green), the spines between their north and south macros, the ingress store and HD
west of bank pair A (green), the CF and CS payload registers in channel A (cyan), the centre with the
window, CF and AL (blue) and VA (red) and PK (orange) at its east side, ST (yellow) in channel B, and the
egress skid buffer and port registers at the east edge (purple). The routed picture is
runs/route_41_closing/layout.png.

The design is described in doc/spec.rst (the specification with its floorplan and clocking),
doc/interface.rst (ports, stream formats and registers), doc/bus_plan.rst (every bus over 100 um),
doc/integration.rst (what the chip needs beyond the views) and doc/design_review.rst (the review
findings and the test or run that covers each). The RTL was frozen at commit `141137f`; one fault
found after release 1.0 changed it at commit `91b6a8b` (design review row S4).

**Release 1.1 is commit `ab39a1b`, and the block is not signed off**, because the routed database does
not match the bus plan (signoff/pending, key `bus_plan`). `make signoff` from a clean checkout of that
commit rebuilt route 41 and gave SIGNOFF PASS (29 passed, with the record check), and every check of
the project's own passed but the bus plan; the release run and the views are recorded in runs/release_1.1.rst and
runs/views_route_41.rst, and doc/integration.rst gives route 41's figures.

Release 1.0 (commit `aa71b41`, route 32, runs/release_1.0.rst) returns wrong APB read data in a narrow
window across a core reset (design review row S4) and misses the register skew target. Route 38 closed
the skew on route 32's placement (runs/route_33_clock_skew.rst), and route 41 took in the fix of the APB
read data, with a new placement, tree and trim (runs/route_41_apb_response.rst).

## Targets and results

Every figure is from route 41 (final DEF sha256 `8304a17af21b8121`, commit `ab39a1b`, the sign-off
report of `signoff run --record`, runs/signoff.csv) unless named.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed in `make signoff` from a clean checkout; SIGNOFF PASS, 29 passed, in the `--release` run | route 41; runs/release_1.1.rst | passed |
| core clock at SS, setup | 941 ps, 30 ps uncertainty, 5% OCV | +49.9 ps (TT +184.8, FF +245.3), extracted | route 41 | met |
| hold at SS, TT, FF | 10 ps uncertainty | +17.1, +13.0, +7.9 ps in `func`; +7.9 ps at FF in `shift` | route 41 | met |
| scan shift | 100 MHz, 16 chains | setup +5,490 ps; 16 chains shift in simulation | route 41; `make scan_shift` in `make signoff` | met |
| beat rate | 100% | 100.0% in the full-rate phase | bench `test=workload` in sign-off | met |
| message rate | 100% | 100.0% with back-to-back 32-byte messages | bench `test=workload` in sign-off | met |
| west-to-east latency | at most 14 cycles | 10 cycles on the RTL and on the final netlist | bench; `make gate_latency` in `make signoff` | met |
| I/O budgets | 380, 470 and 4,000 ps | met in both modes at every corner; port registers within 10.7 ps of the mean (limit 47.05) | route 41 | met |
| clock tree | skew under 30 ps, clock-pin slew under 60 ps at TT, memories about 70 ps early | 25.4 ps skew at SS, 35.9 ps slew, memories 58 to 72 ps early (flow report) | route 41; `make clock_report` | met |
| static IR drop | 3% per rail | 1.71% on the worse rail, estimate | route 41 | met |
| cells | about 50,000 | 49,351 after synthesis; 62,768 placed, of them 3,622 hold buffers | route 41 | met |
| hold buffers | a few percent of the cells | 3,622, 5.8% of the placed cells (14,320 in route 11) | route 41; runs/route_13_scan_order.rst | met |
| `WINDOW_DEPTH` | 3 to 6, planned 4 | 5, the depth nearest 50,000 cells | placement 8, `141137f` | set |
| outline | twice as wide as tall, from 50% utilization at RTL freeze | die 373.68 x 204.12 um (76,276 um2, the locked goal); 52.8% after routing | `141137f`, route 41 | frozen |
| SLVT share | at most 35% of cells | 8.9% of the standard cells | route 41; `make check_vt` | met |
| layers | M1 to M7 | signals M2 to M7, supply pins on M7 | route 41 | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | every run passes (12, with `reset_crossing`); 98.5% lines, 95.8% branches; 100% and 85% (17 of 20) | route 41 sign-off | met; three survivors listed below |
| bus plan | the routed database matches the plan, whose limits derive from the budgets | 96 of 137 items pass; VA, PK and ST stand as planned | route 41; `make bus_plan` | open |
| hand-off views | GDS, LEF with pin order, Liberty SS/TT/FF, netlist, SPEF, SDC | built and read back by `make views`, each read-back seen to fail on a broken view | route 41 (release 1.1); runs/views_route_41.rst | delivered |

The macro power that the static drop analysis uses is the macros' Liberty power plus the specification's
estimates (8, 5, 3 and 2 mW), 133 mW in all, and the macros have typical views only, so power, drop and
every path through a macro are estimates.

## Open items and known weaknesses

- The bus plan (signoff/pending, key `bus_plan`): VA and PK stand in the centre and ST in channel B as
  the plan places them. In route 41, 126 carry-read and 13 writeback nets of pair A still cross bank 2
  because part of the CF register and some window entries are placed in channel B, and pair B's
  writeback crosses it on 584 nets against 512; the carry crossings keep 83 to 96% of their wire over
  the macros against 99%; M2 takes 20.0% of the bank-2 spine against 3%, because the detailed router
  leaves the global route's guides there; and the read address, bank select and window address hops
  exceed their derived limits and would need stations that the RTL does not have. Thirteen runs
  (routes 20 to 32) tried regions for the stations and for the whole centre, routing adjustments in the
  spines and the strips, an M2 obstruction, and regions for the port registers.
- The register skew passes with 25.4 ps in route 41 and 29.5 ps in route 38, after the large gates were
  split, the gates balanced against the timer and the routed tree trimmed. The balance is sensitive to
  its settings (a tolerance of 4 ps instead of 6 gave 48.4 ps in route 39), so a new netlist needs the
  skew read again.
- Three mutants survive (17 of 20 in control logic against a bar of 14). The reset term in a
  sideband-store clock-gate enable loads data that nothing reads before a beat overwrites it; the reset
  value of the APB core's `armed` flag is set again before any access can be accepted, since the bridge
  drops its request during the 256-cycle sweep; and a window-slot term matters only when CF, CS and AL
  hold more items than the window has free entries, which needs a depth below 4. None of them changes
  what is seen at the ports at `WINDOW_DEPTH` 5.
- Release 1.0 (route 32) returns wrong read data without an error on a session or type read whose
  acknowledge has crossed to the APB side when `rst_n` falls, 1.4 to 2.9 `pclk` cycles before the access
  ends (design review row S4). Commit `91b6a8b` fixes it from route 41 on, and test `reset_crossing`
  covers it.
- The ingress buffer's own assertions fail from a random start state with no reset edge; the bench drops
  both resets at 1 ps, so every run starts from a reset.
- Case S2 of the design review (reset skew in the APB holding registers) is met by structure, and no
  simulation has the skew that would show it.
- The drc check runs the deck on a sample of the die's 798 windows (160 a draw); three draws ran on
  route 32 (runs/release_1.0.rst) and the sign-off draws alone on route 41. ASAP7 has no antenna rules and no LVS deck of devices, and the
  memories are black boxes in the GDS.

## Building

| command | result |
|---|---|
| `make synth` | synthesized netlist in build/oed/synth/, with the cell count by unit |
| `make floorplan`, `global_place`, `place`, `cts`, `global_route`, `route`, `final` | the layout database after each stage; `final` gives the DEF, GDS, netlist and parasitics in build/oed/final/ |
| `make views` | the hand-off views in build/oed/views/: GDS, LEF and pin order, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes and each of them read back; `make views_check_case` passes only when every read-back fails on a broken copy of its view |
| `make clock_report`, `port_registers` | insertion delay and skew at SS, TT and FF, and the registers at every port, in build/oed/reports/final/ |
| `make bench` | every run of the self-checking testbench in the simulator |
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
