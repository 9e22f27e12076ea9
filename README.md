# Winterthur-OED

Winterthur-OED is the order-entry decoder of an exchange gateway chip. It takes in-order TCP payload
segments of 1,024 sessions on a 256-bit AXI4-Stream at the west edge, cuts each session's byte stream
into messages of 32 to 64 bytes, checks every message against the session's context and a type table,
and sends one message per beat with its verdict on a 512-bit AXI4-Stream at the east edge. An APB4 port
on its own clock loads the type table and controls the sessions. The block is implemented flat in ASAP7
at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with 15 SRAM macros and 49,095 standard cells after
synthesis, on a core of 370 x 200 um.

![routed layout](runs/route_11_signoff/layout.png)

The design is described in doc/spec.rst (the specification with its floorplan and clocking),
doc/interface.rst (ports, stream formats and registers), doc/bus_plan.rst (every bus over 100 um),
doc/integration.rst (what the chip needs beyond the views, such as the port budgets and registers, the
clock insertion, supply, resets, scan and the pin order for both neighbours) and
doc/design_review.rst (the review findings and the test or run that covers each). The RTL is frozen at
commit `141137f`.

**The block is not signed off.** The last full run of the sign-off command, on route 11 at commit `b20198a`, gave
SIGNOFF PASS, but the project's own bus-plan check fails on the routed design, and signoff/pending holds
that miss and a misstated limit.

## Targets and results

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS; 29 checks passed with the record check in `make signoff` from a fresh clone | route 11, `b20198a`; `make signoff` at `191fc16` | passed; the bus-plan check still fails, so not signed off |
| core clock at SS, setup | 941 ps, 30 ps uncertainty, 5% OCV | +60.4 ps (TT +204.4, FF +264.6), extracted | route 11, `b20198a` | met |
| hold at SS, TT, FF | 10 ps uncertainty | +10.2, +8.0, +5.8 ps | route 11, `b20198a` | met |
| scan shift | 100 MHz, 16 chains | setup +5,406 ps, hold +5.8 ps; all 16 chains shift in simulation | route 11, `b20198a`; `make scan_shift` | met |
| beat rate | 100% | 100.0% in the full-rate phase | bench `test=workload`, `177052c` | met |
| message rate | 100% | 100.0% with back-to-back 32-byte messages | bench `test=workload`, `177052c` | met |
| west-to-east latency | at most 14 cycles | 10 cycles on RTL and on the final netlist | bench `test=workload`; `make gate_latency` on route 11 | met |
| I/O budgets | 380, 470 and 4,000 ps | met in both modes at every corner; port registers within 16.5 ps of the mean | route 11, `b20198a` | met |
| clock tree | skew under 30 ps, clock-pin slew under 60 ps at TT, memories about 70 ps early | 29.5 ps skew, 36.4 ps slew, memories 66 to 80 ps early at SS | route 11, `b20198a`; `make clock_report` | met |
| static IR drop | 3% per rail | 1.64% (11.5 mV), estimate | route 11, `b20198a` | met |
| cells | about 50,000 | 49,095 after synthesis; 71,026 placed after the tree and repair, most of the growth hold buffers | placement 8, route 11 | met |
| `WINDOW_DEPTH` | 3 to 6, planned 4 | 5, the depth nearest 50,000 cells | placement 8, `141137f` | set |
| outline | twice as wide as tall, from 50% utilization at RTL freeze | core 370.0 x 199.8 um (49.8% from the synthesized cells with scan twins); 53.5% after routing | `141137f`, route 11 | frozen |
| SLVT share | at most 35% of cells | 2.9% of the standard cells | route 11; `make check_vt` | met |
| layers | M1 to M7 | signals M2 to M7, supply pins on M7 | route 11 | met |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 11 runs pass; 98.5% lines, 95.8% branches; 30 of 30 and 17 of 20 | `177052c` | met; three survivors listed below |
| bus plan | the routed database matches the plan, whose length limits derive from the budgets | 36 items miss on a layout placed before the plan | route 11; `make bus_plan`, `make bus_timing` | open |

The macro power that the static drop analysis uses is the macros' Liberty power plus the specification's
estimates (8, 5, 3 and 2 mW), 133 mW in all, and the macros have typical views only, so power, drop and
every path through a macro are estimates.

## Open items and known weaknesses

- The bus plan (signoff/pending, key `bus_plan`): route 11 was placed before the present plan and misses
  it on 36 items. The placer put VA, PK and 155 of the 576 `fetched` bits in channel B and ST at the east
  edge, so AL to VA, the read of pair A and CF to AL cross bank 2 and the message crosses bank 3 from PK.
  The carry reads run 31% (pair A) and 17% (pair B) of their crossing in the strips between the core and
  the die edge, M2 fills 3.4% to 21.4% of the spines against the 3% kept for pin access, and four hops
  exceed their derived length limits. The read address from HD needs a station by its limit (about
  240 um against 150 um), which the RTL does not give. A placement region for VA emptied the centre and
  overflowed global routing (runs/route_10_validator_region.rst), and a fence in the centre spine
  lengthened other hops and overflowed too (runs/route_12_validator_fence.rst).
- The locked planned size of 100,000 cells misstates the specification's about 50,000 (signoff/pending,
  key `limits_cells`).
- Three mutants survive (17 of 20 in control logic against a bar of 14). The reset term in a
  sideband-store clock-gate enable loads data that nothing reads before a beat overwrites it; the reset
  value of the APB core's `armed` flag is set again before any access can be accepted, since the bridge
  drops its request during the 256-cycle sweep; and a window-slot term matters only when CF, CS and AL
  hold more items than the window has free entries, which needs a depth below 4. None of them changes
  what is seen at the ports at `WINDOW_DEPTH` 5.
- Hold repair adds about 16,000 buffers, most of them on the scan links; stitching the chains in clock-leaf order
  would need far fewer.
- The ingress buffer's own assertions fail from a random start state with no reset edge; the bench drops
  both resets at 1 ps, so every run starts from a reset.
- Case S2 of the design review (reset skew in the APB holding registers) is met by structure, and no
  simulation has the skew that would show it.
- The drc check ran the deck on a sample of 160 of the die's 798 windows, and ASAP7 has no antenna rules
  and no LVS deck of devices; the memories are black boxes in the GDS.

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
