BUILD ?= build/oed
SOURCES ?= $(sort $(filter-out rtl/mem/models/%,$(wildcard rtl/*.sv rtl/mem/*.sv)))
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
FLOW_SDC = constraints/flow.sdc
THREADS ?= 8
SIDE_THREADS ?= 4
PYTHON ?= python3

include tools/flow.mk

RESULTS = $(BUILD)/flow/results/asap7/oed/base
LOGS = $(BUILD)/flow/logs/asap7/oed/base
FLOW_SETTINGS = flow/config.mk tools/flow.mk
FLOORPLAN_HOOKS = flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_columns.tcl flow/scan_swap.tcl

XCHECK_NETLIST ?=

.PHONY: xcheck all synth floorplan global_place place check_floorplan check_floorplan_case bench model signoff ci ci_function ci_early model_tests clean FORCE
all: place

# A stage runs again only when the content of its inputs changes: each stage depends on a file of
# checksums that is rewritten only when the sums differ.
define checksums
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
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
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $(BUILD)/synth/oed.v $(RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(FLOW_SDC))' > $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

# global placement, which the scan chains follow
global_place: $(BUILD)/global_place.odb

$(BUILD)/sums/global_place: $(BUILD)/floorplan.odb FORCE
	$(call checksums,$(BUILD)/floorplan.odb $(FLOW_SDC) $(FLOW_SETTINGS) flow/scan_stitch.tcl scripts/flow_checks.tcl)

$(BUILD)/global_place.odb: $(BUILD)/sums/global_place
	rm -f $(RESULTS)/3_*
	$(LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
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

# floorplan and scan targets, on the placed design and on a case that must fail
check_floorplan: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk

# The case holds faults of every kind but utilization, and each kind must be reported.
check_floorplan_case:
	@mkdir -p $(BUILD)
	status=0; $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk \
		> $(BUILD)/floorplan_bad.txt || status=$$?; cat $(BUILD)/floorplan_bad.txt; test $$status -eq 1
	grep '^FAIL' $(BUILD)/floorplan_bad.txt | cut -d: -f1 | diff - tests/cases/floorplan_bad.expected

bench:
	tests/run_bench.sh

model:
	model/run.sh

# four-state reset simulation, on the RTL or on a netlist given as XCHECK_NETLIST
xcheck:
	tools/xcheck.sh $(BUILD)/xcheck $(XCHECK_NETLIST)

signoff:
	signoff run signoff/oed.toml

# continuous integration: the reference model, the bench through sign-off, the flow through placement
# with its checks, the equivalence of its netlist, and the early sign-off of the placed design
ci: model_tests ci_function place check_floorplan check_floorplan_case ci_early

model_tests:
	$(PYTHON) -m pytest -q tests/test_model.py

ci_function:
	signoff run signoff/oed.toml --only lock,design,bench --out $(BUILD)/signoff/function -j $(THREADS)

ci_early: $(BUILD)/placed.def
	signoff run signoff/oed.toml --early $(BUILD)/placed.def --out $(BUILD)/signoff/early -j $(THREADS)

clean:
	rm -rf $(BUILD)

FORCE:
