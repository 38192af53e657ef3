# TOP OF THE W = 4 DERIVATIVE
# Release 1.0's top with W = 4 lanes, on the late kit update with clk_core
# at 714 ps. The lane views come from the derivative's lane build. A stand-in
# with the same outline and pins can be named by PRESCREEN_W4_LANE_DIR.
PRESCREEN_W4_PERIOD = 714
PRESCREEN_W4_LANE_DIR ?= $(abspath build/lane_w4)
PRESCREEN_W4_LANE_LEF ?= $(PRESCREEN_W4_LANE_DIR)/lane.lef
PRESCREEN_W4_LANE_LIB_SLOW ?= $(PRESCREEN_W4_LANE_DIR)/lane_slow.lib
PRESCREEN_W4_LANE_LIB_FAST ?= $(PRESCREEN_W4_LANE_DIR)/lane_fast.lib
PRESCREEN_W4_LANE_GDS ?= $(PRESCREEN_W4_LANE_DIR)/lane.gds
PRESCREEN_W4_LANE_VIEWS = $(PRESCREEN_W4_LANE_LEF) $(PRESCREEN_W4_LANE_LIB_SLOW) \
    $(PRESCREEN_W4_LANE_LIB_FAST) $(PRESCREEN_W4_LANE_GDS)
PRESCREEN_W4_KIT = build/kit_update/banned_cells.txt
PRESCREEN_W4_FLOW_FILES = flow/prescreen.mk flow/prescreen_w4.mk tools/prescreen_w4.mk \
    $(wildcard flow/prescreen_w4/*) $(wildcard flow/prescreen/*) \
    flow/prescreen_1500/post_cts.tcl flow/prescreen_1500/post_global_place.tcl \
    $(wildcard flow/scripts/prescreen_*.tcl) flow/scripts/scan_swap.tcl flow/scripts/dont_use.tcl \
    flow/scripts/spares.tcl $(wildcard tools/prescreen_*.tcl) $(PRESCREEN_W4_KIT)

# The 1.5 GHz grade's bars.
PRESCREEN_W4_DONT_USE := $(PRESCREEN_1500_DONT_USE)
PRESCREEN_W4_FLOW_ARGS = $(PRESCREEN_W4_FLOW_TOOLS) CLK_CORE_PERIOD=$(PRESCREEN_W4_PERIOD) \
    LANE_LEF=$(PRESCREEN_W4_LANE_LEF) LANE_LIB_SLOW=$(PRESCREEN_W4_LANE_LIB_SLOW) \
    LANE_LIB_FAST=$(PRESCREEN_W4_LANE_LIB_FAST) LANE_GDS=$(PRESCREEN_W4_LANE_GDS)
PRESCREEN_W4_NETLIST = $(PRESCREEN_W4_BUILD)/final.v

$(eval $(call prescreen_level,prescreen_w4,PRESCREEN_W4))

# The report rule in flow/prescreen.mk covers only the levels defined there.
prescreen_w4-report:
	$(PRESCREEN_W4_FLOW) run RUN_SCRIPT=$(abspath $(REPORT_SCRIPT)) \
	    REPORT_STAGE=$(REPORT_STAGE) RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)
