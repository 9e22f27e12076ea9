# Synthesis runs in gatesyn and the layout flow in laypnr, which takes OpenROAD's commands and variables.
# Pictures are drawn by openroad, which cannot read laypnr's databases, so they go by DEF.

GATESYN ?= /usr/local/bin/gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= /usr/local/bin/openroad
FLOW_HOME ?= /opt/orfs/flow

# synth OUT_DIR SDC SOURCES
SYNTHESIZE = THREADS=$(THREADS) $(GATESYN) --run-record $(BUILD)/synth/run.json tools/synth.tcl

# The tree builder of laypnr spends skew on timing unless it is bounded. The slew aim holds at SS, so
# the clock pins stay well under 60 ps at the typical corner. Clock gates may be copied, because a gated
# branch that spans the centre and channel B came out 50 ps late behind one gate.
CLOCK_TREE_ARGS = -max_skew 25 -max_slew 50 -clone_clock_gates

# the tree builder's balancing step, sourced by the post-tree hook
export CLOCK_BALANCE_TCL = $(abspath tools/clock_balance.tcl)

# the stock flow with the project's settings and hooks; stages are named as make targets of that flow
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	CTS_ARGS="$(CLOCK_TREE_ARGS)" \
	WORK_HOME=$(abspath $(BUILD))/flow \
	OED_BUILD=$(abspath $(BUILD)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS)

# equivalence of a netlist to the RTL, guided by the stages of synthesis, with 4 threads
# prove [--edit SED] OUT_DIR NETLIST STAGES SOURCES
PROVE = THREADS=$(SIDE_THREADS) tools/equivalence.sh

# a report script on a layout database, with 4 threads
REPORT = $(LAYPNR) -exit -no_init -threads $(SIDE_THREADS)

# The timer only warns of an SDC name that matches nothing, so the logs that read the SDC are searched.
# sdc_matched LOGS
sdc_matched = ! grep -H "not found\|does nothing" $(1)

# a database of the layout flow written as DEF for the open tools
# to_def ODB DEF
to_def = echo 'read_db $(1); write_def $(2)' > $(2).tcl && $(LAYPNR) -exit -no_init -threads $(SIDE_THREADS) $(2).tcl

# the netlist of a layout database, for gate-level simulation
# to_verilog ODB NETLIST
to_verilog = echo 'read_db $(1); write_verilog $(2)' > $(2).tcl && $(LAYPNR) -exit -no_init -threads $(SIDE_THREADS) $(2).tcl

# gate-level runs in the simulator: scan shift through every chain, and the workload's latency
# scan_shift OUT_DIR NETLIST STITCH_LOG; gate_latency OUT_DIR NETLIST
SCAN_SHIFT = tools/scan_shift.sh
GATE_LATENCY = tools/gate_latency.sh

# a picture of a placed DEF, drawn fine enough to show the cells and then halved
# picture DEF PNG
picture = mkdir -p -m 700 $(BUILD)/xdg && LAYOUT_DEF=$(1) LAYOUT_PNG=$(2).full.png XDG_RUNTIME_DIR=$(abspath $(BUILD))/xdg QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_init -threads $(SIDE_THREADS) scripts/layout_picture.tcl && $(PYTHON) scripts/shrink_png.py $(2).full.png $(2)
