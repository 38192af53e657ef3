PRESCREEN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PRESCREEN_FLOW := $(PRESCREEN_ROOT)/flow/prescreen
GRADE_FLOW := $(PRESCREEN_ROOT)/flow/prescreen_1500
KIT_UPDATE := $(PRESCREEN_ROOT)/build/kit_update
RAM_DIR = $(PLATFORM_DIR)

export DESIGN_NAME = prescreen
export DESIGN_NICKNAME = prescreen
export PLATFORM = asap7

# LIBRARIES
# As release 1.0: LVT first for the flops and the clock tree, RVT taps and
# ties as in the lanes.
export ASAP7_USE_VT = LVT RVT SLVT
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export CORNER = WC
export CORNERS = slow fast

LANE_LEF ?= $(PRESCREEN_ROOT)/build/lane_1500/lane.lef
LANE_LIB_SLOW ?= $(PRESCREEN_ROOT)/build/lane_1500/lane_slow.lib
LANE_LIB_FAST ?= $(PRESCREEN_ROOT)/build/lane_1500/lane_fast.lib
LANE_GDS ?= $(PRESCREEN_ROOT)/build/lane_1500/lane.gds

RAM_LIBS = $(RAM_DIR)/lib/NLDM/fakeram7_64x256.lib $(RAM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(RAM_DIR)/lef/fakeram7_64x256.lef $(RAM_DIR)/lef/fakeram7_64x28.lef $(LANE_LEF)
export ADDITIONAL_LIBS = $(RAM_LIBS) $(LANE_LIB_SLOW)
export ADDITIONAL_GDS = $(wildcard $(LANE_GDS))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(LANE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(LANE_LIB_FAST)
export GDS_ALLOW_EMPTY ?= fake.*

# WIRES
# The kit update's layer values and extraction rules, from the first
# estimate to the final extraction. The platform sets both, so they override.
override export SET_RC_TCL = $(KIT_UPDATE)/setRC.tcl
override export RCX_RULES = $(KIT_UPDATE)/rcx_patterns.rules

# CONSTRAINTS
# The flow drops SDC_FILE after synthesis, and the tree step reads the
# constraints again under a name of their own. CLK_CORE_PERIOD comes with the
# flow's command line.
export SDC_FILE = $(PRESCREEN_ROOT)/constraints/prescreen.sdc
export PRESCREEN_SDC = $(SDC_FILE)

# FLOORPLAN
# Release 1.0's outline, macros, pins and grid.
export DIE_AREA = 0 0 482.5 0 482.5 212.3 289.5 212.3 289.5 386 0 386
export CORE_AREA = 1.08 1.08 481.42 1.08 481.42 211.22 288.42 211.22 288.42 384.92 1.08 384.92
export MACRO_PLACEMENT_TCL = $(PRESCREEN_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(PRESCREEN_FLOW)/pins.tcl
export PDN_TCL = $(PRESCREEN_FLOW)/pdn.tcl
export PRE_FLOORPLAN_TCL = $(PRESCREEN_ROOT)/flow/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PRESCREEN_ROOT)/flow/scripts/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GRADE_FLOW)/post_global_place.tcl
# The outer pins keep release 1.0's places, from the pin contract.
export PRE_IO_PLACEMENT_TCL = $(PRESCREEN_FLOW)/outer_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PRESCREEN_FLOW)/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(PRESCREEN_ROOT)/flow/scripts/dont_use.tcl
export POST_DETAIL_PLACE_TCL = $(PRESCREEN_FLOW)/post_place.tcl
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 15

# SPARE GATES
# Ten groups over the top's own rows: the sampler strip, the channels and
# margins of the lane stack, the strip beside the notch and the rows around
# lane 3. Each group is the spare script's default set.
export SPARE_GROUPS = {30 40} {30 150} {30 260} {30 360} {100 10} {190 133} \
    {190 376} {279 300} {380 170} {461 80}

# CLOCK TREE
export PRE_CTS_TCL = $(PRESCREEN_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GRADE_FLOW)/post_cts.tcl
export MIN_CLK_ROUTING_LAYER = M5

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PRESCREEN_ROOT)/flow/scripts/dont_use.tcl
export PRE_DETAIL_ROUTE_TCL = $(PRESCREEN_ROOT)/flow/scripts/dont_use.tcl

# FILL
export FILL_CELLS = $(foreach vt,L R SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)) \
    FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# REPORTS
export PRE_FINAL_REPORT_TCL = $(PRESCREEN_FLOW)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
