# clock tree
# The memories come off the tree before it is built and go back on an early branch after it, and timing
# repair runs only then, with the SDC read again so that the port budgets follow the tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macros.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export OED_SDC = $(abspath $(FLOW_DIR)/../constraints/flow.sdc)
export MEMORY_CLOCK_LEAD = 70
export MEMORY_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export MEMORY_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export MEMORY_COLUMN_GAP = 50
export MEMORY_REPEATER_SPACING = 70
export CLOCK_GATE_SINKS ?= 64
# The tree builder leaves the register groups within about 15 ps at SS and 17 at FF; a spread over this
# bound after the tree stage is a fault of the stage.
export CLOCK_TREE_SPREAD_LIMIT ?= 25

# timing repair
# The repair aims past setup by this much, since the balanced tree leaves no skew that helps the worst
# paths: 10 ps gave +41.9 ps at SS after routing and 6.5% SLVT cells (route 61), 40 ps gave +108.9 ps and
# 9.1% (route 62), and 28 ps with the egress and repeaters set back after global placement +62.8 ps and
# 5.0% (route 64).
export SETUP_SLACK_MARGIN = 36
# The repair last sees hold at global route, whose estimate at FF read up to 6.5 ps above sign-off on
# the links within one clock gate.
export HOLD_SLACK_MARGIN = 8
