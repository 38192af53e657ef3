# A lane level is laid out by the stock flow from its netlist, its settings
# (flow/NAME/config.mk) and the hooks below. $(call lane_level,NAME,PREFIX)
# gives the targets NAME-synth to NAME-views and the variables PREFIX_BUILD,
# PREFIX_NETLIST and so on. The synthesis rule for build/NAME/synth.v stands
# with the tools.
define lane_level
$(2)_BUILD ?= build/$(1)
$(2)_NETLIST ?= build/$(1)/synth.v
$(2)_CONFIG ?= flow/$(1)/config.mk
$(2)_RESULTS = $$(abspath $$($(2)_BUILD))/orfs/results/asap7/lane/base
$(2)_HOOKS = $$(addprefix flow/scripts/,dont_use.tcl lane_macros.tcl lane_taps.tcl lane_pdn.tcl \
  scan_swap.tcl scan_stitch.tcl place_repair.tcl post_cts.tcl)
$(2)_VIEW_DIR = $$(abspath $$($(2)_BUILD))
$(2)_VIEWS = $$(addprefix $$($(2)_VIEW_DIR)/,lane.lef lane_slow.lib lane_typical.lib lane_fast.lib lane.gds)
$(2)_FLOW_FILES = flow/lane.mk $$($(2)_CONFIG) constraints/lane.sdc $$($(2)_HOOKS) $$(LAYOUT_FLOW_FILES)

# The netlist and the SDC are put in place of synthesis results, and -o keeps
# the flow from running its own synthesis again on every call. The stock flow
# runs its stages one at a time (-j 1), since its rules miss some order under
# a parallel make.
$(2)_ORFS = $$(MAKE) -j 1 --no-print-directory -C $$(FLOW_HOME) -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath $$($(2)_CONFIG)) \
  WORK_HOME=$$(abspath $$($(2)_BUILD))/orfs \
  SYNTH_NETLIST_FILES=$$(abspath $$($(2)_NETLIST)) \
  $$(LAYOUT_FLOW_ARGS) \
  -o $$($(2)_RESULTS)/1_2_yosys.v -o $$($(2)_RESULTS)/1_2_yosys.sdc

.PHONY: $(1)-synth $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-views

$(1)-synth: build/$(1)/synth.v
$(1)-place: $$($(2)_BUILD)/lane_placed.def
$(1)-cts: $$($(2)_BUILD)/lane_cts.def
$(1)-route: $$($(2)_BUILD)/lane_routed.def
$(1)-final: $$($(2)_BUILD)/lane_final.gds
$(1)-views: $$($(2)_VIEWS)

# PLACEMENT
# A new netlist or flow file starts the layout afresh.
$$($(2)_BUILD)/lane_placed.def: $$($(2)_NETLIST) $$($(2)_FLOW_FILES)
	rm -rf $$($(2)_BUILD)/orfs
	mkdir -p $$($(2)_RESULTS)
	cp $$($(2)_NETLIST) $$($(2)_RESULTS)/1_2_yosys.v
	cp constraints/lane.sdc $$($(2)_RESULTS)/1_2_yosys.sdc
	$$($(2)_ORFS) place > $$($(2)_BUILD)/place.log 2>&1
	$$($(2)_ORFS) 3_place.odb.def >> $$($(2)_BUILD)/place.log 2>&1
	cp $$($(2)_RESULTS)/3_place.odb.def $$@

# CLOCK TREE
$$($(2)_BUILD)/lane_cts.def: $$($(2)_BUILD)/lane_placed.def
	$$($(2)_ORFS) cts > $$($(2)_BUILD)/cts.log 2>&1
	$$($(2)_ORFS) 4_cts.odb.def >> $$($(2)_BUILD)/cts.log 2>&1
	cp $$($(2)_RESULTS)/4_cts.odb.def $$@

# ROUTING
$$($(2)_BUILD)/lane_routed.def: $$($(2)_BUILD)/lane_cts.def
	$$($(2)_ORFS) route > $$($(2)_BUILD)/route.log 2>&1
	$$($(2)_ORFS) 5_route.odb.def >> $$($(2)_BUILD)/route.log 2>&1
	cp $$($(2)_RESULTS)/5_route.odb.def $$@

# FINISHING
$$($(2)_BUILD)/lane_final.gds: $$($(2)_BUILD)/lane_routed.def
	$$($(2)_ORFS) finish > $$($(2)_BUILD)/final.log 2>&1
	cp $$($(2)_RESULTS)/6_final.def $$($(2)_BUILD)/lane_final.def
	cp $$($(2)_RESULTS)/6_final.v $$($(2)_BUILD)/lane_final.v
	cp $$($(2)_RESULTS)/6_final.gds $$@

# VIEWS FOR THE TOP
# The timing model counts a driving cell into every arc, so the views are
# written from the constraints without it. The top drives the ports itself.
$$($(2)_VIEW_DIR)/lane_views.sdc: constraints/lane.sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$$($(2)_VIEW_DIR)/lane.lef $$($(2)_VIEW_DIR)/lane_slow.lib $$($(2)_VIEW_DIR)/lane_typical.lib \
$$($(2)_VIEW_DIR)/lane_fast.lib &: $$($(2)_BUILD)/lane_final.gds $$($(2)_VIEW_DIR)/lane_views.sdc \
    flow/scripts/lane_views.tcl
	rm -f $$($(2)_VIEW_DIR)/lane.lef $$($(2)_VIEW_DIR)/lane_*.lib
	for corner in slow typical fast; do \
	  $$($(2)_ORFS) run RUN_SCRIPT=$$(abspath flow/scripts/lane_views.tcl) RUN_LOG_NAME_STEM=views_$$$$corner \
	    VIEW_CORNER=$$$$corner VIEW_SDC=$$($(2)_VIEW_DIR)/lane_views.sdc VIEW_DIR=$$($(2)_VIEW_DIR) \
	    > $$($(2)_VIEW_DIR)/views_$$$$corner.log 2>&1; \
	done
	test -s $$($(2)_VIEW_DIR)/lane.lef -a -s $$($(2)_VIEW_DIR)/lane_slow.lib \
	  -a -s $$($(2)_VIEW_DIR)/lane_typical.lib -a -s $$($(2)_VIEW_DIR)/lane_fast.lib

$$($(2)_VIEW_DIR)/lane.gds: $$($(2)_BUILD)/lane_final.gds
	cp $$< $$@
endef

# RELEASE 1.0
$(eval $(call lane_level,lane,LANE))
