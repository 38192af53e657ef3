PRESCREEN_RTL ?= $(filter-out rtl/lane.sv,$(wildcard rtl/*.sv))

# LANE VIEWS
# The lane rules name their views by absolute path.
LANE_DIR ?= $(LANE_VIEW_DIR)
LANE_LEF ?= $(LANE_DIR)/lane.lef
LANE_LIB_SLOW ?= $(LANE_DIR)/lane_slow.lib
LANE_LIB_FAST ?= $(LANE_DIR)/lane_fast.lib
LANE_GDS ?= $(LANE_DIR)/lane.gds
export LANE_LEF LANE_LIB_SLOW LANE_LIB_FAST LANE_GDS

# TOP LEVEL RULES
# Each top level (release 1.0's prescreen, a speed grade) runs these rules
# with its settings in flow/NAME/, its synthesis rule and tool settings in
# tools/NAME.mk and its results in build/NAME/:
# $(call prescreen_level,NAME,PREFIX). Before the call, the level sets
# PREFIX_LANE_VIEWS, PREFIX_FLOW_FILES, PREFIX_DONT_USE and PREFIX_FLOW_ARGS.
# A level that sets PREFIX_NETLIST gets the flow's final netlist there too.
define prescreen_level
$(2)_BUILD := build/$(1)
$(2)_WORK := $$(abspath $$($(2)_BUILD))
$(2)_RESULTS := $$($(2)_WORK)/results/asap7/prescreen/base
$(2)_CONFIG := $$(abspath flow/$(1)/config.mk)

include tools/$(1).mk

# The netlist is taken in once by the synth step. Later calls name its copies
# as old, or every call would start the layout anew. The stock flow runs its
# stages one at a time, as under a parallel make its rules miss some order.
$(2)_ORFS = $$(MAKE) -j 1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$$($(2)_CONFIG) WORK_HOME=$$($(2)_WORK) NUM_CORES=4 \
    SYNTH_NETLIST_FILES=$$(abspath $$($(2)_BUILD)/synth.v) \
    DONT_USE_CELLS="$$($(2)_DONT_USE)" $$($(2)_FLOW_ARGS)
$(2)_FLOW = $$($(2)_ORFS) \
    -o $$($(2)_RESULTS)/1_2_yosys.v -o $$($(2)_RESULTS)/1_2_yosys.sdc

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-report

$(1)-synth: $$($(2)_BUILD)/synth.v

# A new netlist, view or flow file starts the layout afresh.
$$($(2)_RESULTS)/1_synth.odb: $$($(2)_BUILD)/synth.v constraints/prescreen.sdc $$($(2)_FLOW_FILES) $$($(2)_LANE_VIEWS)
	rm -rf $$(addprefix $$($(2)_WORK)/,results logs reports objects)
	$$($(2)_ORFS) synth

$(1)-floorplan: $$($(2)_RESULTS)/1_synth.odb
	$$($(2)_FLOW) floorplan

$(1)-place: $$($(2)_RESULTS)/1_synth.odb
	$$($(2)_FLOW) place
	$$(call stage_def,$(2),3_place,placed.def)

$(1)-cts: $(1)-place
	$$($(2)_FLOW) cts
	$$(call stage_def,$(2),4_cts,cts.def)

$(1)-route: $(1)-cts
	$$($(2)_FLOW) route
	$$(call stage_def,$(2),5_route,route.def)

$(1)-final: $(1)-route
	$$($(2)_FLOW) finish
	$$(call stage_def,$(2),6_final,final.def)
	cp -p $$($(2)_RESULTS)/6_final.gds $$($(2)_BUILD)/final.gds
	$$(if $$($(2)_NETLIST),cp -p $$($(2)_RESULTS)/6_final.v $$($(2)_NETLIST))

# The stock flow keeps its own stage files, so later rules name the results
# through the phony target, and they are rebuilt only if the GDS changed.
$$($(2)_BUILD)/final.gds $$($(2)_BUILD)/final.def: $(1)-final ;

PRESCREEN_LEVELS += $(1)
LEVEL_$(1) := $(2)
endef

# A stage's database as a DEF in the level's build folder, written again only
# after the stage has run again: $(call stage_def,PREFIX,STAGE,NAME).
define stage_def
	if [ ! $($(1)_BUILD)/$(3) -nt $($(1)_RESULTS)/$(2).odb ]; then \
	    ODB_FILE=$($(1)_RESULTS)/$(2).odb DEF_FILE=$($(1)_WORK)/$(3).tmp \
	    $(PRESCREEN_PNR) -exit -no_init -threads 4 $(FLOW_HOME)/scripts/write_def.tcl \
	        > $($(1)_WORK)/$(3).log 2>&1 && \
	    mv $($(1)_WORK)/$(3).tmp $($(1)_BUILD)/$(3); fi
endef

# RELEASE 1.0
PRESCREEN_LANE_VIEWS = $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST) $(LANE_GDS)
PRESCREEN_FLOW_FILES = flow/prescreen.mk tools/prescreen.mk $(wildcard flow/prescreen/*) \
    $(wildcard flow/scripts/prescreen_*.tcl) flow/scripts/scan_swap.tcl flow/scripts/dont_use.tcl \
    $(filter-out tools/prescreen_1500%,$(wildcard tools/prescreen_*.tcl))

# The platform's list less the scan flops, which repair may size, plus the
# flops that have no scan twin of the same polarity.
PRESCREEN_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*
PRESCREEN_FLOW_ARGS = $(PRESCREEN_FLOW_TOOLS)

$(eval $(call prescreen_level,prescreen,PRESCREEN))

# 1.5 GHZ GRADE
# The same RTL, floorplan and macros on the late kit update, with clk_core at
# 666 ps. The lane views come from the grade's lane build. A stand-in with
# the same outline and pins can be named by PRESCREEN_1500_LANE_DIR.
PRESCREEN_1500_PERIOD = 666
PRESCREEN_1500_LANE_DIR ?= $(abspath build/lane_1500)
PRESCREEN_1500_LANE_LEF ?= $(PRESCREEN_1500_LANE_DIR)/lane.lef
PRESCREEN_1500_LANE_LIB_SLOW ?= $(PRESCREEN_1500_LANE_DIR)/lane_slow.lib
PRESCREEN_1500_LANE_LIB_FAST ?= $(PRESCREEN_1500_LANE_DIR)/lane_fast.lib
PRESCREEN_1500_LANE_GDS ?= $(PRESCREEN_1500_LANE_DIR)/lane.gds
PRESCREEN_1500_LANE_VIEWS = $(PRESCREEN_1500_LANE_LEF) $(PRESCREEN_1500_LANE_LIB_SLOW) \
    $(PRESCREEN_1500_LANE_LIB_FAST) $(PRESCREEN_1500_LANE_GDS)
PRESCREEN_1500_KIT = build/kit_update/banned_cells.txt
PRESCREEN_1500_FLOW_FILES = flow/prescreen.mk tools/prescreen_1500.mk $(wildcard flow/prescreen_1500/*) \
    $(wildcard flow/prescreen/*) $(wildcard flow/scripts/prescreen_*.tcl) flow/scripts/scan_swap.tcl \
    flow/scripts/dont_use.tcl flow/scripts/spares.tcl $(wildcard tools/prescreen_*.tcl) \
    $(PRESCREEN_1500_KIT)

# Release 1.0's bars, and the sequential SLVT cells that the kit update bans.
# Its xp33 cells are among the platform's xp sizes already.
PRESCREEN_1500_DONT_USE := $(PRESCREEN_DONT_USE) \
    $(foreach family,DFF SDF DHL DLL ICG,$(family)*_ASAP7_75t_SL)
PRESCREEN_1500_FLOW_ARGS = $(PRESCREEN_1500_FLOW_TOOLS) CLK_CORE_PERIOD=$(PRESCREEN_1500_PERIOD) \
    LANE_LEF=$(PRESCREEN_1500_LANE_LEF) LANE_LIB_SLOW=$(PRESCREEN_1500_LANE_LIB_SLOW) \
    LANE_LIB_FAST=$(PRESCREEN_1500_LANE_LIB_FAST) LANE_GDS=$(PRESCREEN_1500_LANE_GDS)
PRESCREEN_1500_NETLIST = $(PRESCREEN_1500_BUILD)/final.v

$(eval $(call prescreen_level,prescreen_1500,PRESCREEN_1500))

# REPORTS
# Cell counts, slack and worst paths of one stage of a level's flow.
REPORT_STAGE ?= 3_place
REPORT_SCRIPT ?= flow/scripts/prescreen_report.tcl
$(addsuffix -report,$(PRESCREEN_LEVELS)): %-report:
	$($(LEVEL_$*)_FLOW) run RUN_SCRIPT=$(abspath $(REPORT_SCRIPT)) \
	    REPORT_STAGE=$(REPORT_STAGE) RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)
