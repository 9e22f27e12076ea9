# Winterthur-OED

Winterthur-OED is the order-entry decoder of an exchange gateway chip. It takes in-order TCP payload
segments of 1,024 sessions on a 256-bit AXI4-Stream at the west edge, cuts each session's byte stream
into messages of 32 to 64 bytes, checks every message against the session's context and a type table,
and sends one message per beat with its verdict on a 512-bit AXI4-Stream at the east edge. An APB4 port
on its own clock loads the type table and controls the sessions. The block is implemented flat in ASAP7
at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), with 15 SRAM macros and about 49,000 standard cells.

![placed layout](runs/place_08_window_depth/layout.png)

The design is described in doc/spec.rst (the specification with its floorplan and clocking),
doc/interface.rst (ports, stream formats and registers) and doc/design_review.rst (the review findings
and the test or run that covers each). The block is **not signed off**: it has been laid out through
detailed placement only.

## Targets and results

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock at SS, setup | 941 ps, 30 ps uncertainty, 5% OCV | +79.7 ps worst slack, ideal clocks, placement parasitics | placement 8, `141137f` | met at placement; tree and routing not run |
| hold at SS and FF | 10 ps uncertainty | -3.1 ps at SS with ideal clocks; FF not run | placement 8, `141137f` | open |
| cells | about 50,000 | 49,095 after synthesis, 55,145 placed | placement 8, `141137f` | met |
| `WINDOW_DEPTH` | 3 to 6, planned 4 | 5, the depth nearest 50,000 cells | placement 8, `141137f` | set |
| utilization | 50% at RTL freeze | 51.5% (cells and macros over the core) | placement 8, `141137f` | RTL not frozen |
| SLVT share | at most 35% of cells | 7.8% of placed cells | placement 8, `141137f` | met at placement |
| beat rate | 100% | 100.0% in the full-rate phase | bench `test=workload`, `f38427d` | met on RTL |
| message rate | 100% | 100.0% with back-to-back 32-byte messages | bench `test=workload`, `f38427d` | met on RTL |
| west-to-east latency | at most 14 cycles | 10 cycles at line rate (73.5% of cycles) | bench `test=workload`, `f38427d` | met on RTL; gate level not run |
| static IR drop | 3% per rail | not run | | open |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | all 11 runs pass; coverage passes; 28 of 30 and 17 of 20 mutants caught | `signoff run --only lock,design,bench,mutants,coverage`, `f38427d` | met; five survivors listed below |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage, mutants and the early checks pass | `signoff run --only` and `--early`, `686c56a` | open: no routed layout yet |

## Building

| command | result |
|---|---|
| `make synth` | synthesized netlist in build/oed/synth/, with the cell count by unit |
| `make floorplan`, `make global_place`, `make place` | layout databases after each stage, a DEF and a picture of the placed design |
| `make check_floorplan` | the placed design held to the floorplan and scan targets |
| `make bench` | every run of the self-checking testbench in the simulator |
| `make model` | the Murphi models of the session protocol and the context pipeline (needs the Debian package rumur) |
| `make signoff` | the full sign-off run |
| `make ci` | what CI runs (`.ci/run` calls it) |

A stage is redone only when the content of its inputs changes. The build folder is `build/`, which may be
a link to a cache folder.

The tools needed are the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, Python 3 with pytest, and the synthesis, layout, simulation and equivalence
tools named in tools/README.rst, which also gives their versions and which of them runs each step.

The test command is `make ci`.
