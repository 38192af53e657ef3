LANE_BUILD ?= build/lane
LANE_NETLIST ?= build/lane/synth.v
LANE_CONFIG ?= flow/lane/config.mk
LANE_RESULTS = $(abspath $(LANE_BUILD))/orfs/results/asap7/lane/base
LANE_HOOKS = $(addprefix flow/scripts/,dont_use.tcl lane_macros.tcl lane_taps.tcl lane_pdn.tcl \
  scan_swap.tcl scan_stitch.tcl place_repair.tcl post_cts.tcl)
LANE_VIEW_DIR = $(abspath $(LANE_BUILD))
LANE_VIEWS = $(addprefix $(LANE_VIEW_DIR)/,lane.lef lane_slow.lib lane_typical.lib lane_fast.lib lane.gds)
LANE_FLOW_FILES = flow/lane.mk $(LANE_CONFIG) constraints/lane.sdc $(LANE_HOOKS) $(LAYOUT_FLOW_FILES)

# The netlist and the SDC are put in place of synthesis results, and -o keeps
# the flow from running its own synthesis again on every call. The stock flow
# runs its stages one at a time (-j 1), since its rules miss some order under
# a parallel make.
LANE_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) \
  WORK_HOME=$(abspath $(LANE_BUILD))/orfs \
  SYNTH_NETLIST_FILES=$(abspath $(LANE_NETLIST)) \
  $(LAYOUT_FLOW_ARGS) \
  -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

.PHONY: lane-synth lane-place lane-cts lane-route lane-final lane-views

lane-synth: build/lane/synth.v
lane-place: $(LANE_BUILD)/lane_placed.def
lane-cts: $(LANE_BUILD)/lane_cts.def
lane-route: $(LANE_BUILD)/lane_routed.def
lane-final: $(LANE_BUILD)/lane_final.gds
lane-views: $(LANE_VIEWS)

# PLACEMENT
# A new netlist or flow file starts the layout afresh.
$(LANE_BUILD)/lane_placed.def: $(LANE_NETLIST) $(LANE_FLOW_FILES)
	rm -rf $(LANE_BUILD)/orfs
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp constraints/lane.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_ORFS) place > $(LANE_BUILD)/place.log 2>&1
	$(LANE_ORFS) 3_place.odb.def >> $(LANE_BUILD)/place.log 2>&1
	cp $(LANE_RESULTS)/3_place.odb.def $@

# CLOCK TREE
$(LANE_BUILD)/lane_cts.def: $(LANE_BUILD)/lane_placed.def
	$(LANE_ORFS) cts > $(LANE_BUILD)/cts.log 2>&1
	$(LANE_ORFS) 4_cts.odb.def >> $(LANE_BUILD)/cts.log 2>&1
	cp $(LANE_RESULTS)/4_cts.odb.def $@

# ROUTING
$(LANE_BUILD)/lane_routed.def: $(LANE_BUILD)/lane_cts.def
	$(LANE_ORFS) route > $(LANE_BUILD)/route.log 2>&1
	$(LANE_ORFS) 5_route.odb.def >> $(LANE_BUILD)/route.log 2>&1
	cp $(LANE_RESULTS)/5_route.odb.def $@

# FINISHING
$(LANE_BUILD)/lane_final.gds: $(LANE_BUILD)/lane_routed.def
	$(LANE_ORFS) finish > $(LANE_BUILD)/final.log 2>&1
	cp $(LANE_RESULTS)/6_final.def $(LANE_BUILD)/lane_final.def
	cp $(LANE_RESULTS)/6_final.v $(LANE_BUILD)/lane_final.v
	cp $(LANE_RESULTS)/6_final.gds $@

# VIEWS FOR THE TOP
# The timing model counts a driving cell into every arc, so the views are
# written from the constraints without it. The top drives the ports itself.
$(LANE_VIEW_DIR)/lane_views.sdc: constraints/lane.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LANE_VIEW_DIR)/lane.lef $(LANE_VIEW_DIR)/lane_slow.lib $(LANE_VIEW_DIR)/lane_typical.lib \
$(LANE_VIEW_DIR)/lane_fast.lib &: $(LANE_BUILD)/lane_final.gds $(LANE_VIEW_DIR)/lane_views.sdc \
    flow/scripts/lane_views.tcl
	rm -f $(LANE_VIEW_DIR)/lane.lef $(LANE_VIEW_DIR)/lane_*.lib
	for corner in slow typical fast; do \
	  $(LANE_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/lane_views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_SDC=$(LANE_VIEW_DIR)/lane_views.sdc VIEW_DIR=$(LANE_VIEW_DIR) \
	    > $(LANE_VIEW_DIR)/views_$$corner.log 2>&1; \
	done
	test -s $(LANE_VIEW_DIR)/lane.lef -a -s $(LANE_VIEW_DIR)/lane_slow.lib \
	  -a -s $(LANE_VIEW_DIR)/lane_typical.lib -a -s $(LANE_VIEW_DIR)/lane_fast.lib

$(LANE_VIEW_DIR)/lane.gds: $(LANE_BUILD)/lane_final.gds
	cp $< $@
