BUILD ?= build/oed
SOURCES ?= $(sort $(filter-out rtl/mem/models/%,$(wildcard rtl/*.sv rtl/mem/*.sv)))
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
FLOW_SDC = constraints/flow.sdc
THREADS ?= 8
# The layout repeats exactly at a fixed THREADS; the sign-off command may use more cores.
SIGNOFF_JOBS ?= $(THREADS)
SIDE_THREADS ?= 4
PYTHON ?= python3

include tools/flow.mk

RESULTS = $(BUILD)/flow/results/asap7/oed/base
FLOW_REPORTS = $(BUILD)/flow/reports/asap7/oed/base
LOGS = $(BUILD)/flow/logs/asap7/oed/base
FLOW_SETTINGS = flow/config.mk tools/flow.mk
FLOORPLAN_HOOKS = flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_columns.tcl flow/scan_swap.tcl

XCHECK_NETLIST ?=

.PHONY: reroute spares metal_change metal_change_signoff check_spares check_spares_case trim merge recover port_registers gate_latency_case own_checks check_vt check_vt_case xcheck scan_shift scan_shift_case gate_latency all synth floorplan global_place place cts clock_report timing_report global_route route final power_sources check_floorplan check_floorplan_case bus_plan bus_plan_placed bus_plan_case bus_timing equivalence equivalence_case bench bench_depths mutant_window_slot mutant_window_slot_case model signoff ci ci_function ci_early model_tests clean FORCE
all: place

# A stage runs again only when the content of its inputs changes: each stage depends on a file of
# checksums that is rewritten only when the sums differ. Settings given on make's command line reach the
# layout flow as well, so they are part of every stage's sums, together with the settings that a stage's
# recipe passes itself. Thread counts, paths and report settings leave the layout as it is.
# A setting is matched by its name, since a make pattern holds only one %.
REPORT_SETTINGS = THREADS SIDE_THREADS SIGNOFF_JOBS BUILD PYTHON LAYOUT_PYTHON STA GATE_% XCHECK_NETLIST \
	CLOCK_ODB CLOCK_SPEF CLOCK_GUIDES CLOCK_REPORTS PIN_% VIEWS_% METAL METAL_% SPARE_CHECK_DEF SPARE_REACH \
	WINDOW_SLOT% BENCH_DEPTHS
STAGE_SETTINGS = $(sort $(foreach setting,$(MAKEOVERRIDES),$(if $(filter $(REPORT_SETTINGS),$(firstword $(subst =, ,$(setting)))),,$(setting))))
define checksums
	@mkdir -p $(dir $@)
	@(sha256sum $(1) && echo 'settings: $(STAGE_SETTINGS) $(2)') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(BUILD)/synth/oed.v

$(BUILD)/sums/synth: FORCE
	$(call checksums,$(SOURCES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk)

$(BUILD)/synth/oed.v: $(BUILD)/sums/synth
	@mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth $(FUNC_SDC) $(SOURCES) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; false)
	$(PYTHON) scripts/cell_count.py $@ > $(BUILD)/synth/units.txt

# floorplan: macros, pins, taps, power grid and the scan swap
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/sums/floorplan: $(BUILD)/synth/oed.v FORCE
	$(call checksums,$(BUILD)/synth/oed.v $(FUNC_SDC) $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOORPLAN_HOOKS))

$(BUILD)/floorplan.odb: $(BUILD)/sums/floorplan
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_*
	cp $(BUILD)/synth/oed.v $(RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(FLOW_SDC))' > $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

# spare cell groups, placed and fixed in every standard-cell column once the pins are placed and before
# global placement, so that the pins keep their places and the placement works around the groups
SPARE_SETTINGS := $(shell sed -n 's/^export \(SPARE_[A-Z_]*\|MACRO_ROWS_HALO_[XY]\|APB_REGION_HEIGHT\) = \(.*\)/\1="\2"/p' flow/config.mk)
spares: $(BUILD)/spares.odb

$(BUILD)/sums/spares: $(BUILD)/floorplan.odb FORCE
	$(call checksums,$(BUILD)/floorplan.odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/spare_cells.tcl)

$(BUILD)/spares.odb: $(BUILD)/sums/spares
	@mkdir -p $(BUILD)/reports
	rm -f $(RESULTS)/3_*
	cp $(BUILD)/floorplan.odb $(RESULTS)/2_floorplan.odb
	$(LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop
	LAYOUT_ODB=$(RESULTS)/3_2_place_iop.odb SPARE_ODB=$@ SPARE_REPORT=$(BUILD)/reports/spares.txt \
		$(SPARE_SETTINGS) $(REPORT) flow/spare_cells.tcl > $(BUILD)/reports/spares.log 2>&1 \
		|| (tail -5 $(BUILD)/reports/spares.log; rm -f $@; false)
	grep 'FLW-0959' $(BUILD)/reports/spares.log

# global placement, which the scan chains follow
global_place: $(BUILD)/global_place.odb

$(BUILD)/sums/global_place: $(BUILD)/spares.odb FORCE
	$(call checksums,$(BUILD)/spares.odb $(FLOW_SDC) $(FUNC_SDC) $(FLOW_SETTINGS) flow/station_regions.tcl flow/station_regions_end.tcl flow/scan_stitch.tcl scripts/flow_checks.tcl)

$(BUILD)/global_place.odb: $(BUILD)/sums/global_place
	rm -f $(RESULTS)/3_3_* $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place*
	cp $(BUILD)/spares.odb $(RESULTS)/3_2_place_iop.odb
	$(LAYOUT) do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@
	$(call to_def,$@,$(BUILD)/global_place.def)
	@mkdir -p $(BUILD)/reports
	LAYOUT_ODB=$@ FLOW_SDC=$(FLOW_SDC) $(REPORT) scripts/flow_checks.tcl > $(BUILD)/reports/flow_checks.txt 2>&1 \
		|| (grep -v "^read" $(BUILD)/reports/flow_checks.txt | tail -30; rm $@; false)
	$(call sdc_matched,$(BUILD)/reports/flow_checks.txt $(LOGS)/1_synth.log) || (rm $@; false)

# detailed placement
place: $(BUILD)/placed.def

$(BUILD)/sums/place: $(BUILD)/global_place.odb FORCE
	$(call checksums,$(BUILD)/global_place.odb $(FLOW_SDC) $(FLOW_SETTINGS) $(FUNC_SDC) scripts/place_report.tcl)

$(BUILD)/placed.def: $(BUILD)/sums/place
	$(LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	$(call to_def,$(BUILD)/placed.odb,$@)
	$(call picture,$@,$(BUILD)/layout.png)
	PLACED_ODB=$(BUILD)/placed.odb FUNC_SDC=$(FUNC_SDC) REPORT_DIR=$(BUILD)/reports/place $(REPORT) scripts/place_report.tcl
	$(PYTHON) scripts/displacement.py $(BUILD)/global_place.def $@ > $(BUILD)/reports/place/displacement.rpt

# equivalence of the netlist after global placement, scan chains stitched, to the RTL
equivalence: $(BUILD)/global_place.odb
	$(PROVE) $(BUILD)/equivalence $(BUILD)/global_place.odb $(BUILD)/synth/stages $(SOURCES)

# The same proof on a copy with one gate changed must find the difference (exit 1).
equivalence_case: $(BUILD)/global_place.odb
	status=0; $(PROVE) --edit tests/cases/equivalence_gate.sed $(BUILD)/equivalence_case $(BUILD)/global_place.odb \
		$(BUILD)/synth/stages $(SOURCES) || status=$$?; test $$status -eq 1
	grep -q '^Verdict: NOT-EQUIVALENT' $(BUILD)/equivalence_case/summary.txt

# clock tree, with timing repair against the port budgets of the built tree
CLOCK_TREE_HOOKS = flow/clock_tree.mk flow/cts_macros.tcl flow/clock_gate_split.tcl flow/clock_groups.tcl flow/cts_repair.tcl tools/clock_balance.tcl
cts: $(BUILD)/cts.def

$(BUILD)/sums/cts: $(BUILD)/placed.def FORCE
	$(call checksums,$(BUILD)/placed.odb $(FLOW_SDC) $(FUNC_SDC) $(FLOW_SETTINGS) $(CLOCK_TREE_HOOKS) scripts/read_corner.tcl scripts/clock_report.tcl scripts/timing_report.tcl)

$(BUILD)/cts.def: $(BUILD)/sums/cts
	rm -f $(RESULTS)/4_*
	$(LAYOUT) do-cts
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts.odb
	$(call to_def,$(BUILD)/cts.odb,$@)
	$(MAKE) --no-print-directory clock_report timing_report CLOCK_ODB=$(BUILD)/cts.odb CLOCK_SPEF= CLOCK_REPORTS=$(BUILD)/reports/cts

# skew, insertion delay and slew of the clock pins, port-register spread, one corner a session
CLOCK_ODB ?= $(BUILD)/final/oed.odb
CLOCK_SPEF ?= $(BUILD)/final/oed.spef
CLOCK_GUIDES ?=
CLOCK_REPORTS ?= $(BUILD)/reports/final
clock_report:
	@mkdir -p $(CLOCK_REPORTS)
	for corner in SS TT FF; do \
		CORNER=$$corner LAYOUT_ODB=$(CLOCK_ODB) LAYOUT_SPEF=$(CLOCK_SPEF) FUNC_SDC=$(FUNC_SDC) REPORT_FILE=$(CLOCK_REPORTS)/clock_$$corner.rpt \
			$(REPORT) scripts/clock_report.tcl > $(CLOCK_REPORTS)/clock_$$corner.log 2>&1 || exit 1; \
	done
	cat $(CLOCK_REPORTS)/clock_SS.rpt $(CLOCK_REPORTS)/clock_TT.rpt $(CLOCK_REPORTS)/clock_FF.rpt > $(CLOCK_REPORTS)/clock.rpt

# registers at every port, with the farthest from its pin
port_registers:
	@mkdir -p $(CLOCK_REPORTS)
	CORNER=SS LAYOUT_ODB=$(CLOCK_ODB) LAYOUT_SPEF= FUNC_SDC=$(FUNC_SDC) REPORT_FILE=$(CLOCK_REPORTS)/port_registers.rpt \
		$(REPORT) scripts/port_registers.tcl > $(CLOCK_REPORTS)/port_registers.log 2>&1 || (tail -5 $(CLOCK_REPORTS)/port_registers.log; false)
	cat $(CLOCK_REPORTS)/port_registers.rpt

# setup and hold of the mode func at SS and FF, one corner a session, on the same database
timing_report:
	@mkdir -p $(CLOCK_REPORTS)
	for corner in SS FF; do \
		CORNER=$$corner LAYOUT_ODB=$(CLOCK_ODB) LAYOUT_SPEF=$(CLOCK_SPEF) LAYOUT_GUIDES=$(CLOCK_GUIDES) FUNC_SDC=$(FUNC_SDC) REPORT_DIR=$(CLOCK_REPORTS) \
			$(REPORT) scripts/timing_report.tcl > $(CLOCK_REPORTS)/timing_$$corner.log 2>&1 || exit 1; \
	done
	cat $(CLOCK_REPORTS)/timing_SS.rpt $(CLOCK_REPORTS)/timing_FF.rpt

# global route, with the incremental repair of the stock flow
# An edge that exceeds the capacity left by the layer and region adjustments but still has free tracks is
# reported, not failed: the adjustments are margins of the plan, and the detailed router judges the rest.
ROUTE_HOOKS = flow/route.mk flow/fastroute.tcl flow/bus_nets.tcl tools/net_layers.tcl
global_route: $(BUILD)/global_route.odb

$(BUILD)/sums/global_route: $(BUILD)/cts.def FORCE
	$(call checksums,$(BUILD)/cts.odb $(FLOW_SDC) $(FUNC_SDC) $(FLOW_SETTINGS) $(CLOCK_TREE_HOOKS) $(ROUTE_HOOKS) scripts/carry_columns.py)

$(BUILD)/global_route.odb: $(BUILD)/sums/global_route
	rm -f $(RESULTS)/5_1_*
	$(LAYOUT) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@
	$(call to_def,$@,$(BUILD)/global_route.def)
	$(PYTHON) scripts/carry_columns.py --def $(BUILD)/global_route.def --guides $(RESULTS)/route.guide > $(BUILD)/reports/carry_columns_grt.rpt
	$(MAKE) --no-print-directory timing_report CLOCK_ODB=$@ CLOCK_SPEF= CLOCK_GUIDES=$(RESULTS)/route.guide CLOCK_REPORTS=$(BUILD)/reports/global_route
	@awk '/^global_route / { overflow = 0; adjusted = 0 } \
		/exceed the adjusted capacity/ { if (/all have free tracks/) { adjusted = $$3; overflow = 0 } else overflow = $$3 } \
		END { print "global route overflow " overflow ", edges over the adjusted capacity with free tracks " adjusted; exit overflow != 0 }' \
		$(LOGS)/5_1_grt.log || (rm $@; false)

# detailed route and filler cells
route: $(BUILD)/routed.odb

$(BUILD)/sums/route: $(BUILD)/global_route.odb FORCE
	$(call checksums,$(BUILD)/global_route.odb $(FLOW_SDC) $(FUNC_SDC) $(FLOW_SETTINGS) $(CLOCK_TREE_HOOKS) $(ROUTE_HOOKS))

$(BUILD)/routed.odb: $(BUILD)/sums/route
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route*
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@
	@echo "router violations $$(grep -c '^violation type' $(FLOW_REPORTS)/5_route_drc.rpt)"

# clock trim on the routed design: a delay buffer for each group within CLOCK_TRIM_EARLY ps of the
# earliest, then threshold-voltage changes at both ends within CLOCK_TRIM_BAND ps, written back as the
# routed database; the routing layers are those of flow/config.mk and the platform
CLOCK_TRIM_EARLY ?= 4
CLOCK_TRIM_BAND ?= 2
CLOCK_TRIM_BUFFER ?= BUFx2_ASAP7_75t_SL
TRIM_HOOKS = flow/clock_trim.tcl flow/trim_hold.tcl flow/hold_repair.tcl flow/clock_groups.tcl flow/clock_gate_balance.tcl flow/fastroute.tcl flow/bus_nets.tcl tools/net_layers.tcl scripts/read_corner.tcl
# The trim keeps the hold and setup margins of the flow's timing repair on every path that it moves, and
# reads FF hold up to this window above the hold margin.
TRIM_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/clock_tree.mk)
TRIM_SETUP_MARGIN := $(shell sed -n 's/^export SETUP_SLACK_MARGIN = //p' flow/clock_tree.mk)
TRIM_HOLD_WINDOW ?= 30
# corners at which the trim reads the groups, together in one session
TRIM_CORNER ?= SS FF
TRIM_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS = //p' flow/config.mk)
TRIM_SETTINGS = TRIM_CORNER="$(TRIM_CORNER)" CLOCK_TRIM_EARLY=$(CLOCK_TRIM_EARLY) CLOCK_TRIM_BAND=$(CLOCK_TRIM_BAND) \
	CLOCK_TRIM_BUFFER=$(CLOCK_TRIM_BUFFER) TRIM_HOLD_WINDOW=$(TRIM_HOLD_WINDOW) TRIM_HOLD_MARGIN=$(TRIM_HOLD_MARGIN) \
	TRIM_SETUP_MARGIN=$(TRIM_SETUP_MARGIN) TRIM_DONT_USE=$(TRIM_DONT_USE)
trim: $(BUILD)/trimmed.odb

$(BUILD)/sums/trim: $(BUILD)/routed.odb FORCE
	$(call checksums,$(BUILD)/routed.odb $(FUNC_SDC) $(TRIM_HOOKS),$(TRIM_SETTINGS))

$(BUILD)/trimmed.odb: $(BUILD)/sums/trim
	@mkdir -p $(BUILD)/reports/trim
	CORNER=FF LAYOUT_ODB=$(BUILD)/routed.odb LAYOUT_SPEF= FUNC_SDC=$(FUNC_SDC) TRIM_HOLD_TABLE=$(BUILD)/reports/trim/hold_table.tcl CLOCK_DELAY_BUFFER=$(CLOCK_TRIM_BUFFER) \
		TRIM_HOLD_MARGIN=$(TRIM_HOLD_MARGIN) TRIM_HOLD_WINDOW=$(TRIM_HOLD_WINDOW) \
		$(LAYPNR) -exit -no_init -threads $(THREADS) flow/trim_hold.tcl > $(BUILD)/reports/trim/trim_hold.log 2>&1 \
		|| (tail -5 $(BUILD)/reports/trim/trim_hold.log; rm -f $@; false)
	grep 'FLW-0946' $(BUILD)/reports/trim/trim_hold.log
	CORNER="$(TRIM_CORNER)" LAYOUT_ODB=$(BUILD)/routed.odb TRIM_HOLD_TABLE=$(BUILD)/reports/trim/hold_table.tcl \
		TRIM_HOLD_MARGIN=$(TRIM_HOLD_MARGIN) TRIM_HOLD_WINDOW=$(TRIM_HOLD_WINDOW) TRIM_SETUP_MARGIN=$(TRIM_SETUP_MARGIN) LAYOUT_SPEF= FUNC_SDC=$(FUNC_SDC) \
		CLOCK_TRIM_EARLY=$(CLOCK_TRIM_EARLY) CLOCK_TRIM_BAND=$(CLOCK_TRIM_BAND) CLOCK_DELAY_BUFFER=$(CLOCK_TRIM_BUFFER) \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 TRIM_REPORT_DIR=$(BUILD)/reports/trim ECO_ODB=$(BUILD)/clock_trimmed.odb \
		$(LAYPNR) -exit -no_init -threads $(THREADS) flow/clock_trim.tcl > $(BUILD)/reports/trim/clock_trim.log 2>&1 \
		|| (tail -5 $(BUILD)/reports/trim/clock_trim.log; rm -f $@; false)
	grep 'FLW-09\(3[5678]\|40\|66\)' $(BUILD)/reports/trim/clock_trim.log
	@echo "router violations $$(grep -c '^violation type' $(BUILD)/reports/trim/clock_trim_drc.rpt 2>/dev/null || true)"
	CORNER=FF LAYOUT_ODB=$(BUILD)/clock_trimmed.odb LAYOUT_SPEF= FUNC_SDC=$(FUNC_SDC) HOLD_REPAIR_MARGIN=$(TRIM_HOLD_MARGIN) \
		HOLD_REPAIR_DONT_USE="$(TRIM_DONT_USE)" HOLD_REPAIR_REPORT_DIR=$(BUILD)/reports/trim ECO_ODB=$@ \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
		$(LAYPNR) -exit -no_init -threads $(THREADS) flow/hold_repair.tcl > $(BUILD)/reports/trim/hold_repair.log 2>&1 \
		|| (tail -5 $(BUILD)/reports/trim/hold_repair.log; rm -f $@; false)
	grep 'FLW-0948' $(BUILD)/reports/trim/hold_repair.log
	@echo "router violations $$(grep -c '^violation type' $(BUILD)/reports/trim/hold_repair_drc.rpt 2>/dev/null || true)"

# one wire a signal across each carry column: the far loads of the timing repair's further copies of a
# signal move to one buffer or inverter at the column's far edge, fed from the copy nearest its source
CROSSING_BUFFER ?= BUFx4_ASAP7_75t_L
CROSSING_INVERTER ?= INVx3_ASAP7_75t_L
# A set-back moves a cell by a column's width, about 40 um of wire from its inputs to its output.
CROSSING_SETBACK_SLACK ?= 60
CROSSING_HOOKS = flow/crossing_merge.tcl flow/fastroute.tcl flow/bus_nets.tcl tools/net_layers.tcl scripts/read_corner.tcl
CROSSING_SETTINGS = CROSSING_BUFFER=$(CROSSING_BUFFER) CROSSING_INVERTER=$(CROSSING_INVERTER) \
	CROSSING_SETUP_MARGIN=$(TRIM_SETUP_MARGIN) CROSSING_HOLD_MARGIN=$(TRIM_HOLD_MARGIN) CROSSING_SETBACK_SLACK=$(CROSSING_SETBACK_SLACK)
merge: $(BUILD)/merged.odb

$(BUILD)/sums/merge: $(BUILD)/trimmed.odb FORCE
	$(call checksums,$(BUILD)/trimmed.odb $(FUNC_SDC) $(CROSSING_HOOKS),$(CROSSING_SETTINGS))

$(BUILD)/merged.odb: $(BUILD)/sums/merge
	@mkdir -p $(BUILD)/reports/merge
	CORNER="SS FF" LAYOUT_ODB=$(BUILD)/trimmed.odb LAYOUT_SPEF= FUNC_SDC=$(FUNC_SDC) $(CROSSING_SETTINGS) \
		CROSSING_REPORT_DIR=$(BUILD)/reports/merge ECO_ODB=$@ MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
		$(LAYPNR) -exit -no_init -threads $(THREADS) flow/crossing_merge.tcl > $(BUILD)/reports/merge/crossing_merge.log 2>&1 \
		|| (tail -5 $(BUILD)/reports/merge/crossing_merge.log; rm -f $@; false)
	grep 'FLW-09\(54\|69\)' $(BUILD)/reports/merge/crossing_merge.log
	@echo "router violations $$(grep -c '^violation type' $(BUILD)/reports/merge/crossing_merge_drc.rpt 2>/dev/null || true)"

# setup recovery on the trimmed design: hold buffers taken off the SS paths under RECOVERY_SETUP_TARGET
# ps where every FF hold path through them keeps the repair's margin and RECOVERY_HOLD_GUARD ps
RECOVERY_SETUP_TARGET ?= 100
RECOVERY_HOLD_GUARD ?= 3
RECOVERY_HOOKS = flow/setup_recovery.tcl flow/fastroute.tcl flow/bus_nets.tcl tools/net_layers.tcl scripts/read_corner.tcl
RECOVERY_SETTINGS = RECOVERY_SETUP_TARGET=$(RECOVERY_SETUP_TARGET) RECOVERY_HOLD_MARGIN=$(TRIM_HOLD_MARGIN) \
	RECOVERY_HOLD_GUARD=$(RECOVERY_HOLD_GUARD)
recover: $(BUILD)/recovered.odb

$(BUILD)/sums/recover: $(BUILD)/merged.odb FORCE
	$(call checksums,$(BUILD)/merged.odb $(FUNC_SDC) $(RECOVERY_HOOKS),$(RECOVERY_SETTINGS))

$(BUILD)/recovered.odb: $(BUILD)/sums/recover
	@mkdir -p $(BUILD)/reports/recover
	CORNER="SS FF" LAYOUT_ODB=$(BUILD)/merged.odb LAYOUT_SPEF= FUNC_SDC=$(FUNC_SDC) $(RECOVERY_SETTINGS) \
		RECOVERY_REPORT_DIR=$(BUILD)/reports/recover ECO_ODB=$@ MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
		$(LAYPNR) -exit -no_init -threads $(THREADS) flow/setup_recovery.tcl > $(BUILD)/reports/recover/setup_recovery.log 2>&1 \
		|| (tail -5 $(BUILD)/reports/recover/setup_recovery.log; rm -f $@; false)
	grep 'FLW-0949' $(BUILD)/reports/recover/setup_recovery.log
	@echo "router violations $$(grep -c '^violation type' $(BUILD)/reports/recover/setup_recovery_drc.rpt 2>/dev/null || true)"

# carry bits that cross a column through its spine, routed again over the macros
REROUTE_HOOKS = flow/carry_reroute.tcl flow/fastroute.tcl flow/bus_nets.tcl tools/net_layers.tcl scripts/read_corner.tcl
REROUTE_SETTINGS = REROUTE_SETUP_MARGIN=$(TRIM_SETUP_MARGIN) REROUTE_HOLD_MARGIN=$(TRIM_HOLD_MARGIN)
reroute: $(BUILD)/rerouted.odb

$(BUILD)/sums/reroute: $(BUILD)/recovered.odb FORCE
	$(call checksums,$(BUILD)/recovered.odb $(FUNC_SDC) $(REROUTE_HOOKS),$(REROUTE_SETTINGS))

$(BUILD)/rerouted.odb: $(BUILD)/sums/reroute
	@mkdir -p $(BUILD)/reports/reroute
	CORNER="SS FF" LAYOUT_ODB=$(BUILD)/recovered.odb LAYOUT_SPEF= FUNC_SDC=$(FUNC_SDC) $(REROUTE_SETTINGS) \
		REROUTE_REPORT_DIR=$(BUILD)/reports/reroute ECO_ODB=$@ MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
		$(LAYPNR) -exit -no_init -threads $(THREADS) flow/carry_reroute.tcl > $(BUILD)/reports/reroute/carry_reroute.log 2>&1 \
		|| (tail -5 $(BUILD)/reports/reroute/carry_reroute.log; rm -f $@; false)
	grep 'FLW-0972' $(BUILD)/reports/reroute/carry_reroute.log
	@echo "router violations $$(grep -c '^violation type' $(BUILD)/reports/reroute/carry_reroute_drc.rpt 2>/dev/null || true)"

# final database, netlist, DEF, parasitics and the merged GDS
final: $(BUILD)/final/oed.gds

$(BUILD)/sums/final: $(BUILD)/rerouted.odb FORCE
	$(call checksums,$(BUILD)/rerouted.odb $(FLOW_SDC) $(FUNC_SDC) $(FLOW_SETTINGS) $(CLOCK_TREE_HOOKS) scripts/clock_report.tcl scripts/carry_columns.py)

$(BUILD)/final/oed.gds: $(BUILD)/sums/final
	rm -f $(RESULTS)/6_*
	cp $(BUILD)/rerouted.odb $(RESULTS)/5_route.odb
	$(LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@mkdir -p $(BUILD)/final
	cp $(RESULTS)/6_final.odb $(BUILD)/final/oed.odb
	cp $(RESULTS)/6_final.def $(BUILD)/final/oed.def
	cp $(RESULTS)/6_final.v $(BUILD)/final/oed.v
	cp $(RESULTS)/6_final.spef $(BUILD)/final/oed.spef
	cp $(RESULTS)/6_final.gds $@
	$(PYTHON) scripts/carry_columns.py --def $(BUILD)/final/oed.def > $(BUILD)/reports/carry_columns_final.rpt
	$(MAKE) --no-print-directory clock_report timing_report
	$(call picture,$(BUILD)/final/oed.def,$(BUILD)/final/layout.png)
	$(PYTHON) scripts/shrink_png.py --factor 3 $(BUILD)/final/layout.png.full.png $(BUILD)/final/layout.png

# metal-only change on the final layout: the pins of the change list move between nets, only the nets
# touched are routed again, and the final database, DEF, netlist, parasitics and GDS of the changed
# layout are written as a layout variant of its own
METAL_CHANGE_LIST ?= eco/neutral_pair.txt
METAL ?= $(BUILD)/metal
METAL_VARIANT ?= metal
METAL_RESULTS = $(BUILD)/flow/results/asap7/oed/$(METAL_VARIANT)
METAL_HOOKS = flow/metal_change.tcl flow/fastroute.tcl flow/bus_nets.tcl tools/net_layers.tcl scripts/read_corner.tcl
metal_change: $(METAL)/oed.gds

$(METAL)/sums: $(BUILD)/final/oed.gds FORCE
	$(call checksums,$(BUILD)/final/oed.odb $(FUNC_SDC) $(METAL_CHANGE_LIST) $(METAL_HOOKS))

$(METAL)/oed.gds: $(METAL)/sums
	@mkdir -p $(METAL)/reports $(METAL_RESULTS)
	CORNER="SS FF" LAYOUT_ODB=$(BUILD)/final/oed.odb LAYOUT_SPEF= FUNC_SDC=$(FUNC_SDC) METAL_CHANGE_LIST=$(METAL_CHANGE_LIST) \
		METAL_REPORT_DIR=$(METAL)/reports ECO_ODB=$(METAL)/changed.odb MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
		$(LAYPNR) -exit -no_init -threads $(THREADS) flow/metal_change.tcl > $(METAL)/reports/metal_change.log 2>&1 \
		|| (tail -5 $(METAL)/reports/metal_change.log; rm -f $@; false)
	grep 'FLW-09\(69\|70\)' $(METAL)/reports/metal_change.log
	@echo "router violations $$(grep -c '^violation type' $(METAL)/reports/metal_change_drc.rpt 2>/dev/null || true)"
	rm -f $(METAL_RESULTS)/6_*
	cp $(METAL)/changed.odb $(METAL_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	$(LAYOUT) FLOW_VARIANT=$(METAL_VARIANT) do-6_final.sdc do-6_report do-gds
	cp $(METAL_RESULTS)/6_final.odb $(METAL)/oed.odb
	cp $(METAL_RESULTS)/6_final.def $(METAL)/oed.def
	cp $(METAL_RESULTS)/6_final.v $(METAL)/oed.v
	cp $(METAL_RESULTS)/6_final.spef $(METAL)/oed.spef
	cp $(METAL_RESULTS)/6_final.gds $@

# hand-off views of the final layout, or of the stage that VIEWS_ODB and VIEWS_SPEF name
VIEWS = $(BUILD)/views
VIEWS_ODB ?= $(BUILD)/final/oed.odb
VIEWS_SPEF ?= $(BUILD)/final/oed.spef
VIEWS_GDS ?= $(BUILD)/final/oed.gds
VIEWS_DEF ?= $(BUILD)/final/oed.def
VIEW_CORNERS = SS TT FF
VIEW_CHECK = $(OPENROAD) -exit -no_init -threads $(SIDE_THREADS)
STA ?= sta
LAYOUT_PYTHON ?= $(PYTHON_EXE)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MEMORY_LEFS = $(foreach memory,fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(memory).lef)

.PHONY: views views_gds views_lef views_liberty views_netlist views_spef views_sdc views_check views_check_case pin_list pin_compare pin_compare_case
views: views_gds views_lef views_liberty views_netlist views_spef views_sdc views_check pin_compare

views_gds: $(VIEWS)/oed.gds $(VIEWS)/sources.txt
views_lef: $(VIEWS)/oed.lef $(VIEWS)/pin_order_west.txt $(VIEWS)/pin_order_east.txt $(VIEWS)/sources.txt
views_liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/oed_$(corner).lib) $(VIEWS)/sources.txt
views_netlist: $(VIEWS)/oed.v $(VIEWS)/oed_physical.v $(VIEWS)/sources.txt
views_spef: $(VIEWS)/oed.spef $(VIEWS)/sources.txt
views_sdc: $(VIEWS)/func.sdc $(VIEWS)/shift.sdc $(VIEWS)/func_resolved.sdc $(VIEWS)/shift_resolved.sdc $(VIEWS)/sources.txt

$(BUILD)/final/oed.odb $(BUILD)/final/oed.spef: $(BUILD)/final/oed.gds ;

$(VIEWS)/sources.txt: $(VIEWS_ODB) $(VIEWS_SPEF) $(wildcard $(VIEWS_GDS)) $(wildcard $(VIEWS_DEF)) $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(VIEWS)/logs
	(git log -1 --format='commit %H' && git status --short --untracked-files=no | sed 's/^/changed /' \
		&& sha256sum $^) > $@

# the flow's merged GDS, copied
$(VIEWS)/oed.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS)/logs
	cp $< $@

# abstract and both netlists in one session
$(VIEWS)/oed.lef $(VIEWS)/oed.v $(VIEWS)/oed_physical.v &: $(VIEWS_ODB) scripts/abstract.tcl
	@mkdir -p $(VIEWS)/logs
	LAYOUT_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) $(REPORT) scripts/abstract.tcl > $(VIEWS)/logs/abstract.log 2>&1 \
		|| (tail -20 $(VIEWS)/logs/abstract.log; false)

$(VIEWS)/pin_order_west.txt $(VIEWS)/pin_order_east.txt &: $(VIEWS)/oed.lef scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --lef $< --west $(VIEWS)/pin_order_west.txt --east $(VIEWS)/pin_order_east.txt

# The timing views read func.sdc without its set_driving_cell line, because the model would otherwise
# count the driver of the clock port into every arc.
$(VIEWS)/logs/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS)/logs
	grep -v '^set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

# one corner a session, so that no view takes another corner's clock latency
$(VIEWS)/oed_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS)/logs/func_model.sdc scripts/timing_view.tcl scripts/view_corner.tcl
	CORNER=$* LAYOUT_ODB=$(VIEWS_ODB) LAYOUT_SPEF=$(VIEWS_SPEF) VIEW_SDC=$(VIEWS)/logs/func_model.sdc VIEWS_DIR=$(VIEWS) \
		$(REPORT) scripts/timing_view.tcl > $(VIEWS)/logs/oed_$*.log 2>&1 || (tail -20 $(VIEWS)/logs/oed_$*.log; rm -f $@; false)

# the flow's extraction with the kit's single set of RC rules, copied
$(VIEWS)/oed.spef: $(VIEWS_SPEF)
	@mkdir -p $(VIEWS)/logs
	cp $< $@

# both modes as delivered, and as written at SS with the reference pins of the final tree
$(VIEWS)/func.sdc $(VIEWS)/shift.sdc: $(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)/logs
	cp $< $@

$(VIEWS)/%_resolved.sdc: constraints/%.sdc $(VIEWS_ODB) $(VIEWS_SPEF) scripts/resolved_sdc.tcl scripts/view_corner.tcl
	@mkdir -p $(VIEWS)/logs
	CORNER=SS LAYOUT_ODB=$(VIEWS_ODB) LAYOUT_SPEF=$(VIEWS_SPEF) VIEW_SDC=$< RESOLVED_SDC=$@ \
		$(REPORT) scripts/resolved_sdc.tcl > $(VIEWS)/logs/$*_resolved.log 2>&1 || (tail -20 $(VIEWS)/logs/$*_resolved.log; rm -f $@; false)

# every view read back by the open tools
views_check: views_gds views_lef views_liberty views_netlist views_spef views_sdc
	@mkdir -p $(VIEWS)/checks
	$(LAYOUT_PYTHON) scripts/check_gds.py --gds $(VIEWS)/oed.gds --def $(VIEWS_DEF) --lef $(VIEWS)/oed.lef \
		--macro-lef $(MEMORY_LEFS) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp > $(VIEWS)/checks/gds.log 2>&1 \
		|| (tail -12 $(VIEWS)/checks/gds.log; false)
	VIEW_LEF=$(VIEWS)/oed.lef VIEW_WEST=$(VIEWS)/pin_order_west.txt VIEW_EAST=$(VIEWS)/pin_order_east.txt \
		$(VIEW_CHECK) scripts/check_lef.tcl > $(VIEWS)/checks/lef.log 2>&1 || (tail -5 $(VIEWS)/checks/lef.log; false)
	for corner in $(VIEW_CORNERS); do \
		VIEW_LIBERTY=$(VIEWS)/oed_$$corner.lib $(STA) -exit -no_init -threads $(SIDE_THREADS) scripts/check_liberty.tcl \
			> $(VIEWS)/checks/liberty_$$corner.log 2>&1 || { tail -5 $(VIEWS)/checks/liberty_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_corners.py --checks $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/checks/liberty_$(corner).log) \
		--sessions $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/logs/oed_$(corner).log) > $(VIEWS)/checks/corners.log \
		|| (cat $(VIEWS)/checks/corners.log; false)
	VIEW_NETLIST=$(VIEWS)/oed_physical.v $(VIEW_CHECK) scripts/check_netlist.tcl \
		> $(VIEWS)/checks/netlist_physical.log 2>&1 || (tail -5 $(VIEWS)/checks/netlist_physical.log; false)
	for sdc in func shift func_resolved shift_resolved; do \
		VIEW_NETLIST=$(VIEWS)/oed.v VIEW_SDC=$(VIEWS)/$$sdc.sdc $(VIEW_CHECK) scripts/check_netlist.tcl \
			> $(VIEWS)/checks/sdc_$$sdc.log 2>&1 || { tail -5 $(VIEWS)/checks/sdc_$$sdc.log; exit 1; }; \
		$(call sdc_matched,$(VIEWS)/checks/sdc_$$sdc.log) || exit 1; \
	done
	VIEW_NETLIST=$(VIEWS)/oed.v VIEW_SPEF=$(VIEWS)/oed.spef $(VIEW_CHECK) scripts/check_netlist.tcl \
		> $(VIEWS)/checks/netlist.log 2>&1 || (tail -5 $(VIEWS)/checks/netlist.log; false)
	$(call sdc_matched,$(VIEWS)/checks/netlist.log)
	cd $(VIEWS)/checks && grep -H '^top \|^layers\|^pin labels\|components of\|^memory instances\|^cells without\|^macro\|^pin shapes\|^obstruct\|^pins by edge\|edge: \|/oed:\|^figure\|: SS \|instances\|annotated\|^parasitics\|clocks,\|PASS$$' \
		gds.log lef.log $(foreach corner,$(VIEW_CORNERS),liberty_$(corner).log) corners.log netlist_physical.log netlist.log \
		$(foreach sdc,func shift func_resolved shift_resolved,sdc_$(sdc).log) | tee summary.txt

# Each check on a broken copy of its view must fail, with the faults of tests/cases/views_bad.expected: a
# GDS broken by break_gds.py, two pins exchanged in the west pin order, the SS read-back given for TT,
# the parasitics of the SPEF's first net taken out, and a resolved SDC with a pin that does not exist.
# Pin heights, the removed macro's position and the name of that net's driver change with the layout,
# so they are masked.
VIEWS_CASE = $(BUILD)/views_case
views_check_case: views_check
	@mkdir -p $(VIEWS_CASE)
	$(LAYOUT_PYTHON) tests/cases/break_gds.py $(VIEWS)/oed.gds $(VIEWS_CASE)/oed.gds
	status=0; $(LAYOUT_PYTHON) scripts/check_gds.py --gds $(VIEWS_CASE)/oed.gds --def $(VIEWS_DEF) --lef $(VIEWS)/oed.lef \
		--macro-lef $(MEMORY_LEFS) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp > $(VIEWS_CASE)/gds.log 2>&1 || status=$$?; \
		test $$status -eq 1
	awk 'NR == 3 { held = $$0; next } NR == 4 { print; print held; next } { print }' $(VIEWS)/pin_order_west.txt \
		> $(VIEWS_CASE)/pin_order_west.txt
	status=0; VIEW_LEF=$(VIEWS)/oed.lef VIEW_WEST=$(VIEWS_CASE)/pin_order_west.txt $(VIEW_CHECK) scripts/check_lef.tcl \
		> $(VIEWS_CASE)/lef.log 2>&1 || status=$$?; test $$status -ne 0
	status=0; $(PYTHON) scripts/check_corners.py --checks $(VIEWS)/checks/liberty_SS.log $(VIEWS)/checks/liberty_SS.log \
		$(VIEWS)/checks/liberty_FF.log > $(VIEWS_CASE)/corners.log 2>&1 || status=$$?; test $$status -eq 1
	awk '/^\*D_NET \*1 / { skip = 1 } !skip { print } /^\*END/ { skip = 0 }' $(VIEWS)/oed.spef > $(VIEWS_CASE)/oed.spef
	status=0; VIEW_NETLIST=$(VIEWS)/oed.v VIEW_SPEF=$(VIEWS_CASE)/oed.spef $(VIEW_CHECK) scripts/check_netlist.tcl \
		> $(VIEWS_CASE)/netlist.log 2>&1 || status=$$?; test $$status -ne 0
	(cat $(VIEWS)/func_resolved.sdc; echo 'set_false_path -to [get_pins {no_such_register/D}]') > $(VIEWS_CASE)/func_resolved.sdc
	VIEW_NETLIST=$(VIEWS)/oed.v VIEW_SDC=$(VIEWS_CASE)/func_resolved.sdc $(VIEW_CHECK) scripts/check_netlist.tcl \
		> $(VIEWS_CASE)/sdc.log 2>&1
	if $(call sdc_matched,$(VIEWS_CASE)/sdc.log) > /dev/null; then false; fi
	cd $(VIEWS_CASE) && grep -H '^FAIL\|^Error\|not found' gds.log lef.log corners.log netlist.log sdc.log \
		| sed 's/Error: \([a-z_]*\.tcl\), [0-9]*/Error: \1/; s#$(VIEWS_CASE)/##g; s#$(VIEWS)/##g' \
		| sed 's/ M4 [0-9.]*/ M4/g; s/ at ([0-9.]*, [0-9.]*) / at (X, Y) /; s/driver [^ ]* has [0-9]* loads/driver DRIVER has loads/' | tee faults.txt \
		| diff - $(CURDIR)/tests/cases/views_bad.expected

# pins of a layout database by edge, in order along it
# The stock flow's IO placement (3_2_place_iop) places the pins again after the floorplan, within the
# regions and order of flow/pins.tcl, and no later stage moves them, so a list from the floorplan is wrong.
PIN_ODB ?= $(BUILD)/global_place.odb
PIN_LIST ?= $(BUILD)/reports/pins.txt
PIN_TITLE ?= pins of $(PIN_ODB)
pin_list:
	@mkdir -p $(BUILD)/reports
	$(call to_def,$(PIN_ODB),$(BUILD)/reports/pins.def) > $(BUILD)/reports/pins_def.log 2>&1
	$(PYTHON) scripts/pin_list.py --title "$(PIN_TITLE)" $(BUILD)/reports/pins.def > $(PIN_LIST).new
	mv $(PIN_LIST).new $(PIN_LIST)

# the views' pins against those of release 1.3, pin by pin
# A new layout is expected to move pins, so differences are reported for the neighbours and only an
# input that cannot be read fails the target (exit 2).
PIN_REFERENCE ?= tests/fixtures/pins_release_1.3.txt
PIN_SUBJECT ?= $(VIEWS)/oed.lef
PIN_REPORT ?= $(VIEWS)/checks/pin_compare.txt
pin_compare: $(PIN_SUBJECT)
	@mkdir -p $(dir $(PIN_REPORT))
	status=0; $(PYTHON) scripts/pin_compare.py $(PIN_REFERENCE) $(PIN_SUBJECT) > $(PIN_REPORT) || status=$$?; \
		grep -v '^  ' $(PIN_REPORT); test $$status -le 1

# Two pins exchanged in the release 1.1 list must be reported, those two and nothing else.
PIN_CASE = $(BUILD)/pin_compare_case
PIN_CASE_REFERENCE = tests/fixtures/pins_release_1.1.txt
pin_compare_case:
	@mkdir -p $(PIN_CASE)
	awk '$$1 == "s_axis_tdata[0]" { $$1 = "s_axis_tdata[1]"; print; next } $$1 == "s_axis_tdata[1]" { $$1 = "s_axis_tdata[0]" } { print }' \
		$(PIN_CASE_REFERENCE) > $(PIN_CASE)/pins_exchanged.txt
	status=0; $(PYTHON) scripts/pin_compare.py $(PIN_CASE_REFERENCE) $(PIN_CASE)/pins_exchanged.txt > $(PIN_CASE)/compare.txt \
		|| status=$$?; cat $(PIN_CASE)/compare.txt; test $$status -eq 1
	grep -v '^first\|^second' $(PIN_CASE)/compare.txt | diff - tests/cases/pin_compare_bad.expected

# IR-drop feed points where the chip's M8 straps cross the block's M7 straps
power_sources: $(BUILD)/final/oed.gds
	$(PYTHON) scripts/power_sources.py --def $(BUILD)/final/oed.def --pitch 20 --out signoff/oed_sources.toml

# floorplan and scan targets, on the placed design and on a case that must fail
check_floorplan: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk

# The case holds faults of every kind but utilization, and each kind must be reported.
check_floorplan_case:
	@mkdir -p $(BUILD)
	status=0; $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk \
		> $(BUILD)/floorplan_bad.txt || status=$$?; cat $(BUILD)/floorplan_bad.txt; test $$status -eq 1
	grep '^FAIL' $(BUILD)/floorplan_bad.txt | cut -d: -f1 | diff - tests/cases/floorplan_bad.expected

# bus plan, on the routed design and on the placed one, whose layers and routes are not judged
bus_plan: $(BUILD)/final/oed.gds
	@mkdir -p $(BUILD)/reports
	status=0; $(PYTHON) scripts/check_bus_plan.py --def $(BUILD)/final/oed.def --plan scripts/bus_plan.toml --routed \
		> $(BUILD)/reports/bus_plan_final.rpt || status=$$?; cat $(BUILD)/reports/bus_plan_final.rpt; test $$status -eq 0

bus_plan_placed: $(BUILD)/placed.def
	@mkdir -p $(BUILD)/reports
	status=0; $(PYTHON) scripts/check_bus_plan.py --def $(BUILD)/placed.def --plan scripts/bus_plan.toml \
		> $(BUILD)/reports/bus_plan_placed.rpt || status=$$?; cat $(BUILD)/reports/bus_plan_placed.rpt; test $$status -eq 0

# delay per um of the routed repeater chains and the length limit of every hop, on the final layout at SS
BUS_TIMING = $(BUILD)/reports/bus_timing
bus_timing: $(BUILD)/final/oed.gds
	@mkdir -p $(BUS_TIMING)
	$(PYTHON) scripts/bus_timing.py export --def $(BUILD)/final/oed.def --plan scripts/bus_plan.toml --out $(BUS_TIMING)
	BUS_TIMING_DIR=$(BUS_TIMING) CORNER=SS LAYOUT_ODB=$(BUILD)/final/oed.odb LAYOUT_SPEF=$(BUILD)/final/oed.spef FUNC_SDC=$(FUNC_SDC) \
		$(REPORT) scripts/bus_timing.tcl > $(BUS_TIMING)/timing.log 2>&1 || (tail -20 $(BUS_TIMING)/timing.log; false)
	$(PYTHON) scripts/bus_timing.py limits --plan scripts/bus_plan.toml --dir $(BUS_TIMING) > $(BUS_TIMING)/limits.rpt \
		|| (cat $(BUS_TIMING)/limits.rpt; false)
	cat $(BUS_TIMING)/limits.rpt

# The case breaks the plan of one bus in every way that is reported, once routed and once with its
# wires taken out, where the routed check must fail for want of wires. A third run raises the survey's
# group size, so that only the net whose driver cannot be named fails the survey.
bus_plan_case:
	@mkdir -p $(BUILD)
	grep -v 'ROUTED\|NEW M' tests/cases/bus_plan_bad.def | sed 's/+ USE SIGNAL$$/+ USE SIGNAL ;/' > $(BUILD)/bus_plan_unrouted.def
	sed 's/^bits_min = 1$$/bits_min = 8/' tests/cases/bus_plan_bad.toml > $(BUILD)/bus_plan_unnamed.toml
	status=0; $(PYTHON) scripts/check_bus_plan.py --def tests/cases/bus_plan_bad.def --plan tests/cases/bus_plan_bad.toml --routed \
		> $(BUILD)/bus_plan_bad.txt || status=$$?; test $$status -eq 1
	status=0; $(PYTHON) scripts/check_bus_plan.py --def $(BUILD)/bus_plan_unrouted.def --plan tests/cases/bus_plan_bad.toml --routed \
		>> $(BUILD)/bus_plan_bad.txt || status=$$?; test $$status -eq 1
	status=0; $(PYTHON) scripts/check_bus_plan.py --def tests/cases/bus_plan_bad.def --plan $(BUILD)/bus_plan_unnamed.toml --routed \
		> $(BUILD)/bus_plan_unnamed.txt || status=$$?; test $$status -eq 1
	sed -n '/^[A-Z]* survey: /,$$p' $(BUILD)/bus_plan_unnamed.txt >> $(BUILD)/bus_plan_bad.txt
	cat $(BUILD)/bus_plan_bad.txt
	grep -v '^PASS' $(BUILD)/bus_plan_bad.txt | sed 's#$(BUILD)/##' | diff - tests/cases/bus_plan_bad.expected

bench:
	tests/run_bench.sh $(BUILD)/bench

# the rate and workload runs at the window depths that are not built
BENCH_DEPTHS = 3 4 6
bench_depths:
	@status=0; \
	for depth in $(BENCH_DEPTHS); do \
		echo "bench at WINDOW_DEPTH $$depth"; \
		tests/run_bench.sh $(BUILD)/bench_depth$$depth 0.941 $$depth || status=1; \
	done; \
	exit $$status

# HD's slot_ready with spare_found stuck at 1, on a copy of the RTL and bench: at WINDOW_DEPTH 3 the
# bench must pass on the RTL and fail on the copy. At depth 5 and above the term cannot change anything,
# so the mutants check of the sign-off, which builds the default depth alone, never kills it.
WINDOW_SLOT = $(BUILD)/mutant_window_slot
WINDOW_SLOT_DEPTH ?= 3
WINDOW_SLOT_EDIT ?= s/(assign slot_ready = [^;]*)\| spare_found;/\1| 1'b1;/
mutant_window_slot:
	rm -rf $(WINDOW_SLOT)
	mkdir -p $(WINDOW_SLOT)/copy/tests
	cp -r rtl tb $(WINDOW_SLOT)/copy/
	cp tests/run_bench.sh $(WINDOW_SLOT)/copy/tests/
	sed -E -i "$(WINDOW_SLOT_EDIT)" $(WINDOW_SLOT)/copy/rtl/oed_head.sv
	diff rtl/oed_head.sv $(WINDOW_SLOT)/copy/rtl/oed_head.sv | tee $(WINDOW_SLOT)/edit.diff | grep -c '^>' | grep -qx 1 \
		|| (echo "the mutant did not change exactly one line of rtl/oed_head.sv"; false)
	cat $(WINDOW_SLOT)/edit.diff
	tests/run_bench.sh $(WINDOW_SLOT)/rtl 0.941 $(WINDOW_SLOT_DEPTH)
	status=0; $(WINDOW_SLOT)/copy/tests/run_bench.sh $(WINDOW_SLOT)/mutant 0.941 $(WINDOW_SLOT_DEPTH) \
		> $(WINDOW_SLOT)/mutant.txt || status=$$?; cat $(WINDOW_SLOT)/mutant.txt; test $$status -ne 0
	grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(WINDOW_SLOT)/mutant.txt

# The mutant at depth 5 must survive, so the target must fail there with every run of the copy passing.
mutant_window_slot_case:
	status=0; $(MAKE) --no-print-directory mutant_window_slot WINDOW_SLOT_DEPTH=5 || status=$$?; test $$status -ne 0
	grep -qx '3 passed, 0 failed' $(WINDOW_SLOT)/mutant.txt

model:
	model/run.sh

# four-state reset simulation, on the RTL or on a netlist given as XCHECK_NETLIST
xcheck:
	tools/xcheck.sh $(BUILD)/xcheck $(XCHECK_NETLIST)

# gate-level simulation of the placed netlist, or of the final one with GATE_STAGE=final
GATESIM = $(BUILD)/gatesim
GATE_STAGE ?= placed
GATE_NETLIST_placed = $(GATESIM)/placed.v
GATE_NETLIST_final = $(BUILD)/final/oed.v
GATE_NETLIST ?= $(GATE_NETLIST_$(GATE_STAGE))
STITCH_LOG = $(LOGS)/3_3_place_gp.log

$(GATESIM)/placed.v: $(RESULTS)/3_place.odb
	@mkdir -p $(GATESIM)
	$(call to_verilog,$<,$@)

# scan shift through every chain, against the chain lengths that the stitch reported
scan_shift: $(GATE_NETLIST)
	$(SCAN_SHIFT) $(GATESIM)/scan_$(GATE_STAGE) $(GATE_NETLIST) $(STITCH_LOG)

# Chains 2 and 9 are crossed, chain 5 skips a flip-flop and chain 15 is cut: exactly these four must fail.
scan_shift_case: $(GATE_NETLIST)
	$(PYTHON) tests/scan/break_chain.py $< $(GATESIM)/scan_broken_$(GATE_STAGE).v --swap 2:300 9:500 --skip 5:100 --cut 15:40
	status=0; $(SCAN_SHIFT) $(GATESIM)/scan_broken_$(GATE_STAGE) $(GATESIM)/scan_broken_$(GATE_STAGE).v $(STITCH_LOG) \
		> $(GATESIM)/scan_broken_$(GATE_STAGE).txt || status=$$?; cat $(GATESIM)/scan_broken_$(GATE_STAGE).txt; test $$status -eq 1
	grep -o '^chain [0-9]*: FAIL' $(GATESIM)/scan_broken_$(GATE_STAGE).txt | diff - tests/cases/scan_broken.expected

# latency and throughput of the sustained workload on the netlist, into $(GATESIM)/workload.txt
gate_latency: $(GATE_NETLIST)
	$(GATE_LATENCY) $(GATESIM) $(GATE_NETLIST)

# The same run held to a bound of 10 cycles must fail on the latency.
gate_latency_case: $(GATE_NETLIST)
	status=0; LATENCY_LIMITS=tests/cases/latency_bound_10.toml $(GATE_LATENCY) $(GATESIM)_case $(GATE_NETLIST) || status=$$?; test $$status -eq 1
	grep -q 'over the bound of 10.0' $(GATESIM)_case/workload.txt

# the sign-off command and the project's own checks, on a layout rebuilt to GDS from the checkout
signoff: $(BUILD)/final/oed.gds
	status=0; \
	signoff run signoff/oed.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	$(MAKE) --no-print-directory metal_change_signoff || status=1; \
	exit $$status

# the metal-only change of METAL_CHANGE_LIST, held by the sign-off command to the final layout that it
# starts from, with its equivalence and slack
metal_change_signoff: $(METAL)/oed.gds
	signoff run signoff/oed_metal.toml -D metal=$(METAL) --only frozen,equiv,slack -j $(SIGNOFF_JOBS) --out $(METAL)/signoff

# Each check runs whatever the others gave, and the target fails if any of them failed.
own_checks: $(BUILD)/final/oed.gds
	status=0; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(BUILD)/final/oed.v || status=1; \
	$(MAKE) --no-print-directory scan_shift GATE_STAGE=final || status=1; \
	$(MAKE) --no-print-directory gate_latency GATE_STAGE=final || status=1; \
	$(MAKE) --no-print-directory check_floorplan || status=1; \
	$(MAKE) --no-print-directory check_vt || status=1; \
	$(MAKE) --no-print-directory check_spares SPARE_CHECK_DEF=$(BUILD)/final/oed.def || status=1; \
	$(MAKE) --no-print-directory bus_plan || status=1; \
	exit $$status

# spare groups whole and fixed, and every logic cell outside the spines within SPARE_REACH um of a spare
# of each kind, on the placed design or the DEF that SPARE_CHECK_DEF names; the case has a group short of
# a kind, a spare left movable and a cell out of reach, and must fail
SPARE_REACH ?= 28
SPARE_CHECK_DEF ?= $(BUILD)/placed.def
check_spares: $(SPARE_CHECK_DEF)
	$(PYTHON) scripts/check_spares.py --def $(SPARE_CHECK_DEF) --config flow/config.mk --reach $(SPARE_REACH)

check_spares_case:
	! $(PYTHON) scripts/check_spares.py --def tests/cases/spares_bad.def --config flow/config.mk --reach $(SPARE_REACH)

# SLVT share of the final cells, and a case with half of them SLVT that must fail
check_vt: $(BUILD)/final/oed.gds
	$(PYTHON) scripts/check_vt.py $(BUILD)/final/oed.def

check_vt_case:
	! $(PYTHON) scripts/check_vt.py tests/cases/vt_bad.def

# continuous integration: the reference model, the bench through sign-off and at the other window
# depths, the flow through placement with its checks, the equivalence of its netlist, and the early
# sign-off of the placed design
# Every step runs whatever the others gave, and the count printed at the end is that of the steps run.
CI_STEPS = model_tests ci_function bench_depths mutant_window_slot mutant_window_slot_case place check_floorplan check_floorplan_case check_spares check_spares_case bus_plan_case check_vt_case pin_compare_case equivalence ci_early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

model_tests:
	$(PYTHON) -m pytest -q tests/test_model.py

ci_function:
	signoff run signoff/oed.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function -j $(THREADS)

ci_early: $(BUILD)/placed.def
	signoff run signoff/oed.toml --early $(BUILD)/placed.def --out $(BUILD)/signoff/early -j $(THREADS)

clean:
	rm -rf $(BUILD)

FORCE:
