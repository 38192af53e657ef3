PRESCREEN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PRESCREEN_FLOW := $(PRESCREEN_ROOT)/flow/prescreen
GRADE_FLOW := $(PRESCREEN_ROOT)/flow/prescreen_1500
LEVEL_FLOW := $(PRESCREEN_ROOT)/flow/prescreen_w4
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

LANE_LEF ?= $(PRESCREEN_ROOT)/build/lane_w4/lane.lef
LANE_LIB_SLOW ?= $(PRESCREEN_ROOT)/build/lane_w4/lane_slow.lib
LANE_LIB_FAST ?= $(PRESCREEN_ROOT)/build/lane_w4/lane_fast.lib
LANE_GDS ?= $(PRESCREEN_ROOT)/build/lane_w4/lane.gds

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
# From the W = 4 lane of 124.686 x 83.7 um:
#   height  10 + 3 x 83.7 + 2 x 12 + 10 = 295.1, up to 296 so that the width
#           and the notch fall on 0.1 um
#   width   1.25 x 296 = 370
#   notch   40% x 45% = 148 x 133.2, from x 222 and y 162.8
# Lanes 0 and 1 end 10 um short of the notch, which leaves a sampler strip of
# 87.3 um. Lane 3, 12 um east of lane 2, spans x 223.9 to 348.6 under the
# notch and tops out at y 94.2, 68 um below it. The core keeps 1.08 um (four
# rows) inside every edge.
export DIE_AREA = 0 0 370 0 370 162.8 222 162.8 222 296 0 296
export CORE_AREA = 1.08 1.08 368.92 1.08 368.92 161.72 220.92 161.72 220.92 294.92 1.08 294.92
export MACRO_PLACEMENT_TCL = $(LEVEL_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(LEVEL_FLOW)/pins.tcl
export PDN_TCL = $(PRESCREEN_FLOW)/pdn.tcl
export PRE_FLOORPLAN_TCL = $(PRESCREEN_ROOT)/flow/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PRESCREEN_ROOT)/flow/scripts/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# The outer pins keep the places of the derivative's pin contract (doc/pins).
export PRE_IO_PLACEMENT_TCL = $(LEVEL_FLOW)/outer_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GRADE_FLOW)/post_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PRESCREEN_FLOW)/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(PRESCREEN_ROOT)/flow/scripts/dont_use.tcl
export POST_DETAIL_PLACE_TCL = $(PRESCREEN_FLOW)/post_place.tcl
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 15

# SPARE GATES
# Ten groups over the top's own rows, about 1% of its cells as in the 1.5 GHz
# grade: the sampler strip, the south and north margins, both channels of
# the lane stack, the strip beside the notch and the rows around lane 3.
# Each group is the spare script's default set.
export SPARE_GROUPS = {20 40} {20 150} {20 260} {150 5} {150 100.2} {150 195.9} \
    {150 290.5} {216.4 250} {300 128} {358 50}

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
