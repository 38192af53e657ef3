export PLATFORM = asap7
export DESIGN_NAME = lane
export NUM_CORES = 8

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
SCRIPTS := $(PROJECT_ROOT)/flow/scripts
PLATFORM_FILES := $(FLOW_HOME)/platforms/asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lane/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/lane.sdc
export LANE_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
# The register files have one typical view, used at both corners.
BANK_LIBS = $(PLATFORM_FILES)/lib/NLDM/fakeregfile_64x64.lib \
            $(PLATFORM_FILES)/lib/NLDM/fakeregfile_128x64.lib
export ASAP7_USE_VT = RVT LVT
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIBS)
export ADDITIONAL_LIBS = $(BANK_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_FILES)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_FILES)/lef/fakeregfile_128x64.lef
export GDS_ALLOW_EMPTY = fake.*

# Scan flops may be resized, and no flop without a scan twin may come in.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# FLOORPLAN
# 1.5:1, 2963 sites by 395 rows for 62% in the core. One spare row at the
# north and south edges keeps the strap ends inside the die.
export DIE_AREA = 0 0 160.002 107.19
export CORE_AREA = 0 0.27 160.002 106.92
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/lane_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(SCRIPTS)/lane_taps.tcl
export PDN_TCL = $(SCRIPTS)/lane_pdn.tcl
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
# Pins on the west edge of the middle band only. Beside a bank row their nets
# crossed the banks on M6, the one layer across them, and overflowed there.
export PLACE_PINS_ARGS = -exclude top:* -exclude right:* -exclude bottom:* \
                         -exclude left:0-30 -exclude left:72-108
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.65
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/place_repair.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Setup repair after the tree and after global routing keeps 50 ps in hand,
# as after placement, for the 30 ps that must be left after routing.
export SETUP_SLACK_MARGIN = 50
