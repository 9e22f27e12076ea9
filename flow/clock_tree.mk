# clock tree
# The memories come off the tree before it is built and go back on an early branch after it, and timing
# repair runs only then, with the SDC read again so that the port budgets follow the tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macros.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export OED_SDC = $(abspath $(FLOW_DIR)/../constraints/flow.sdc)
export MEMORY_CLOCK_LEAD = 70
export MEMORY_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export CLOCK_GATE_SINKS ?= 64
export CLOCK_DELAY_BUFFER ?= BUFx2_ASAP7_75t_SL
export CLOCK_GATE_TOLERANCE ?= 6

# timing repair
export SETUP_SLACK_MARGIN = 10
# The repair last sees hold at global route, whose estimate at FF read up to 6.5 ps above sign-off on
# the links within one clock gate.
export HOLD_SLACK_MARGIN = 8
