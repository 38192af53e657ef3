export PLATFORM = asap7
export DESIGN_NAME = lane
export NUM_CORES = 8

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
SCRIPTS := $(PROJECT_ROOT)/flow/scripts
GRADE_SCRIPTS := $(PROJECT_ROOT)/flow/lane_1500
PLATFORM_FILES := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE := $(PROJECT_ROOT)/build/kit_update

# NETLIST AND CONSTRAINTS
# CLK_CORE_PERIOD comes with the flow's command line, and the constraints
# read it at every step.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lane_1500/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/lane.sdc
export LANE_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
# RVT first, as in release 1.0, so that flops and clock buffers start at RVT.
# Repair takes LVT and SLVT on late paths, SLVT for combinational cells only,
# since the kit update bans its flops, latches and clock gates.
BANK_LIBS = $(PLATFORM_FILES)/lib/NLDM/fakeregfile_64x64.lib \
            $(PLATFORM_FILES)/lib/NLDM/fakeregfile_128x64.lib
export ASAP7_USE_VT = RVT LVT SLVT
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

# Release 1.0's list, and every cell that the kit update bans.
KIT_BANNED = $(KIT_UPDATE)/banned_cells.txt
ifeq ($(wildcard $(KIT_BANNED)),)
$(error $(KIT_BANNED) is missing: make kit-update writes it)
endif
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* \
                                 $(strip $(file < $(KIT_BANNED)))

# WIRES
# The kit update's layer values and extraction rules, from the first
# estimate to the final extraction. The platform sets both, so they override.
override export SET_RC_TCL = $(KIT_UPDATE)/setRC.tcl
override export RCX_RULES = $(KIT_UPDATE)/rcx_patterns.rules

# FLOORPLAN
# Release 1.0's outline, banks, pins and grid.
export DIE_AREA = 0 0 160.002 107.19
export CORE_AREA = 0 0.27 160.002 106.92
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/lane_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(SCRIPTS)/lane_taps.tcl
export PDN_TCL = $(SCRIPTS)/lane_pdn.tcl
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
# Release 1.0's pins are placed with the floorplan, so the pin placer finds
# none left to place.
export IO_CONSTRAINTS = $(GRADE_SCRIPTS)/pins.tcl
export PLACE_PINS_ARGS = -exclude top:* -exclude right:* -exclude bottom:* \
                         -exclude left:0-30 -exclude left:72-108
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.65
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GRADE_SCRIPTS)/scan_spares.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/place_repair.tcl

# Five spare groups of 90 cells, 1% of the lane's cells, in the middle band
# between the bank rows and clear of the ports on the west edge (x y in um).
export SPARE_GROUPS = {40 45} {70 62} {100 45} {130 62} {150 45}
SPARE_SET = INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L \
  BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L \
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_L \
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L NAND3x1_ASAP7_75t_L NOR3x1_ASAP7_75t_L \
  AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L \
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L \
  XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L \
  DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
export SPARE_CELLS = $(SPARE_SET) $(SPARE_SET) $(SPARE_SET)

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 30

# ROUTING
# Routed repair runs in the router's step, which does not set the cells
# barred above by itself.
export PRE_DETAIL_ROUTE_TCL = $(SCRIPTS)/dont_use.tcl
