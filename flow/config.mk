PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = oed
export DESIGN_NICKNAME = oed
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(OED_BUILD)/synth/oed.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# libraries
# The slow corner is the one timed in placement. LVT gives the flip-flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
MEMORIES = fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# corners
# Every step that times the design sees SS and FF together. The memories have one typical view, which
# serves both corners under the SDC's derates.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flip-flops without a scan twin stay barred after the swap, so no repair brings one back. The platform
# sets this variable after the design does, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFHQNx* DFFLQNx* DHLx* DLLx*

# floorplan
export DIE_AREA = 0 0 373.68 204.12
export CORE_AREA = 1.836 2.16 371.844 201.96
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# The centre is sized by the north-south tracks of the buses that end in it, and pair B stands east of it.
export CENTRE_WIDTH = 103.5
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_columns.tcl

# spare cells
# A group of kind:cell:count in each tile of at most SPARE_PITCH um square of every standard-cell column,
# and one more under the APB pins, in SPARE_RUNS runs of cells. The pitch keeps every logic cell outside
# the spines within reach of each kind.
export SPARE_PITCH = 35
export SPARE_RUNS = 4
export SPARE_GROUP = flop:SDFHx1_ASAP7_75t_L:2 nand2:NAND2x1_ASAP7_75t_L:2 nor2:NOR2x1_ASAP7_75t_L:2 nand3:NAND3x1_ASAP7_75t_L:1 nor3:NOR3x1_ASAP7_75t_L:1 ao21:AO21x1_ASAP7_75t_L:1 ao22:AO22x1_ASAP7_75t_L:1 oa21:OA21x2_ASAP7_75t_L:1 oa22:OA22x2_ASAP7_75t_L:1 xor2:XOR2x2_ASAP7_75t_L:1 inv:INVx2_ASAP7_75t_L:2 buf:BUFx4_ASAP7_75t_L:2 tiehi:TIEHIx1_ASAP7_75t_L:1 tielo:TIELOx1_ASAP7_75t_L:1

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Regions hold units during global placement only: CF, the window and AL in the centre with VA and PK
# east of them, APB under its pins, the ingress store west of bank 0, the CF and CS payload in channel A,
# ST in channel B and the port registers beside their pins.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/station_regions.tcl
export STATION_REGIONS = ingress ingress_ports payload context writeback_a_north writeback_a_south writeback_b_north \
	writeback_b_south apb validator_packer station egress_ports
export CONTEXT_REGION_WIDTH = 59
export WRITEBACK_REGION_WIDTH = 10
export APB_REGION_HEIGHT = 8
export STATION_REGION_WIDTH = 20
export STATION_REGION_GAP = 1.5
export PORT_REGION_WIDTH = 12
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/station_regions_end.tcl
export SCAN_CHAINS = 16

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The settings of the clock tree and of routing are kept in files of their own, so that a change there
# restarts the layout at that stage.
include $(FLOW_DIR)/clock_tree.mk
include $(FLOW_DIR)/route.mk
