export PLATFORM = asap7
export DESIGN_NAME = lane
export NUM_CORES = 8

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
SCRIPTS := $(PROJECT_ROOT)/flow/scripts
LEVEL_SCRIPTS := $(PROJECT_ROOT)/flow/lane_w4
PLATFORM_FILES := $(FLOW_HOME)/platforms/asap7
KIT_UPDATE := $(PROJECT_ROOT)/build/kit_update

# NETLIST AND CONSTRAINTS
# CLK_CORE_PERIOD comes with the flow's command line, and the constraints
# read it at every step.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lane_w4/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/lane.sdc
export LANE_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
# As the 1.5 GHz grade: RVT first for flops and clock buffers, LVT and SLVT
# for late paths, SLVT for combinational cells only.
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
override export SET_RC_TCL = $(KIT_UPDATE)/setRC.tcl
override export RCX_RULES = $(KIT_UPDATE)/rcx_patterns.rules

# FLOORPLAN
# 1.5:1, 2309 sites by 308 rows for 62% in the core, with one spare row at
# the north and south edges as in the W = 8 lane.
export DIE_AREA = 0 0 124.686 83.7
export CORE_AREA = 0 0.27 124.686 83.43
export MACRO_PLACEMENT_TCL = $(LEVEL_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(SCRIPTS)/lane_taps.tcl
export PDN_TCL = $(LEVEL_SCRIPTS)/pdn.tcl
export PRE_FLOORPLAN_TCL = $(SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
# Pins on the west edge, over the middle band and the pipeline gaps west of
# the first bank column, where no net has to cross a bank.
export PLACE_PINS_ARGS = -exclude top:* -exclude right:* -exclude bottom:* \
                         -exclude left:0-20 -exclude left:62-84
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.65
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/lane_1500/scan_spares.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/place_repair.tcl

# Three spare groups of 90 cells, 1% of the lane's cells, in the middle band
# and clear of the ports on the west edge (x y in um).
export SPARE_GROUPS = {40 39} {70 39} {100 39}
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
export PRE_DETAIL_ROUTE_TCL = $(SCRIPTS)/dont_use.tcl
