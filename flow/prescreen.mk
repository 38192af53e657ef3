PRESCREEN_BUILD := build/prescreen
PRESCREEN_WORK := $(abspath $(PRESCREEN_BUILD))
PRESCREEN_RESULTS := $(PRESCREEN_WORK)/results/asap7/prescreen/base
PRESCREEN_CONFIG := $(abspath flow/prescreen/config.mk)
PRESCREEN_RTL ?= $(filter-out rtl/lane.sv,$(wildcard rtl/*.sv))

# LANE VIEWS
# The lane rules name their views by absolute path.
LANE_DIR ?= $(LANE_VIEW_DIR)
LANE_LEF ?= $(LANE_DIR)/lane.lef
LANE_LIB_SLOW ?= $(LANE_DIR)/lane_slow.lib
LANE_LIB_FAST ?= $(LANE_DIR)/lane_fast.lib
LANE_GDS ?= $(LANE_DIR)/lane.gds
export LANE_LEF LANE_LIB_SLOW LANE_LIB_FAST LANE_GDS

include tools/prescreen.mk

# The platform's list less the scan flops, which repair may size, plus the
# flops that have no scan twin of the same polarity.
PRESCREEN_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*

# The netlist is taken in once by the synth step. Later calls name its copies
# as old, or every call would start the layout anew. The stock flow runs its
# stages one at a time, as under a parallel make its rules miss some order.
PRESCREEN_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PRESCREEN_CONFIG) WORK_HOME=$(PRESCREEN_WORK) NUM_CORES=4 \
    SYNTH_NETLIST_FILES=$(abspath $(PRESCREEN_BUILD)/synth.v) \
    DONT_USE_CELLS="$(PRESCREEN_DONT_USE)" $(PRESCREEN_FLOW_TOOLS)
PRESCREEN_FLOW = $(PRESCREEN_ORFS) \
    -o $(PRESCREEN_RESULTS)/1_2_yosys.v -o $(PRESCREEN_RESULTS)/1_2_yosys.sdc

.PHONY: prescreen-synth prescreen-floorplan prescreen-place prescreen-cts prescreen-route prescreen-final prescreen-report

prescreen-synth: $(PRESCREEN_BUILD)/synth.v

# A new netlist, view or flow file starts the layout afresh.
PRESCREEN_FLOW_FILES = flow/prescreen.mk tools/prescreen.mk $(wildcard flow/prescreen/*) \
    $(wildcard flow/scripts/prescreen_*.tcl) flow/scripts/scan_swap.tcl flow/scripts/dont_use.tcl \
    $(wildcard tools/prescreen_*.tcl) \
    $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST) $(LANE_GDS)

$(PRESCREEN_RESULTS)/1_synth.odb: $(PRESCREEN_BUILD)/synth.v constraints/prescreen.sdc $(PRESCREEN_FLOW_FILES)
	rm -rf $(addprefix $(PRESCREEN_WORK)/,results logs reports objects)
	$(PRESCREEN_ORFS) synth

prescreen-floorplan: $(PRESCREEN_RESULTS)/1_synth.odb
	$(PRESCREEN_FLOW) floorplan

# A stage's database as a DEF under build/prescreen/, written again only after
# the stage has run again: $(call stage_def,STAGE,NAME).
define stage_def
	if [ ! $(PRESCREEN_BUILD)/$(2) -nt $(PRESCREEN_RESULTS)/$(1).odb ]; then \
	    ODB_FILE=$(PRESCREEN_RESULTS)/$(1).odb DEF_FILE=$(PRESCREEN_WORK)/$(2).tmp \
	    $(PRESCREEN_PNR) -exit -no_init -threads 4 $(FLOW_HOME)/scripts/write_def.tcl \
	        > $(PRESCREEN_WORK)/$(2).log 2>&1 && \
	    mv $(PRESCREEN_WORK)/$(2).tmp $(PRESCREEN_BUILD)/$(2); fi
endef

prescreen-place: $(PRESCREEN_RESULTS)/1_synth.odb
	$(PRESCREEN_FLOW) place
	$(call stage_def,3_place,placed.def)

prescreen-cts: prescreen-place
	$(PRESCREEN_FLOW) cts
	$(call stage_def,4_cts,cts.def)

prescreen-route: prescreen-cts
	$(PRESCREEN_FLOW) route
	$(call stage_def,5_route,route.def)

prescreen-final: prescreen-route
	$(PRESCREEN_FLOW) finish
	$(call stage_def,6_final,final.def)
	cp -p $(PRESCREEN_RESULTS)/6_final.gds $(PRESCREEN_BUILD)/final.gds

# The stock flow keeps its own stage files, so later rules name the results
# through the phony target, and they are rebuilt only if the GDS changed.
$(PRESCREEN_BUILD)/final.gds $(PRESCREEN_BUILD)/final.def: prescreen-final ;

REPORT_STAGE ?= 3_place
REPORT_SCRIPT ?= flow/scripts/prescreen_report.tcl
prescreen-report:
	$(PRESCREEN_FLOW) run RUN_SCRIPT=$(abspath $(REPORT_SCRIPT)) \
	    REPORT_STAGE=$(REPORT_STAGE) RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)
