LANE_BUILD ?= build/lane
LANE_NETLIST ?= build/lane/synth.v
LANE_CONFIG ?= flow/lane/config.mk
LANE_RESULTS = $(abspath $(LANE_BUILD))/orfs/results/asap7/lane/base
LANE_HOOKS = $(addprefix flow/scripts/,dont_use.tcl lane_macros.tcl lane_taps.tcl lane_pdn.tcl \
  scan_swap.tcl scan_stitch.tcl place_repair.tcl post_cts.tcl)
LANE_FLOW_FILES = flow/lane.mk $(LANE_CONFIG) constraints/lane.sdc $(LANE_HOOKS) $(LAYOUT_FLOW_FILES)

# The netlist and the SDC are put in place of synthesis results, and -o keeps
# the flow from running its own synthesis again on every call.
LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LANE_CONFIG)) \
  WORK_HOME=$(abspath $(LANE_BUILD))/orfs \
  SYNTH_NETLIST_FILES=$(abspath $(LANE_NETLIST)) \
  $(LAYOUT_FLOW_ARGS) \
  -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

.PHONY: lane-synth lane-place lane-cts lane-route lane-final

lane-synth: build/lane/synth.v
lane-place: $(LANE_BUILD)/lane_placed.def
lane-cts: $(LANE_BUILD)/lane_cts.def
lane-route: $(LANE_BUILD)/lane_routed.def
lane-final: $(LANE_BUILD)/lane_final.gds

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
