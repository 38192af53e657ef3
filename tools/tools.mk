# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# LAYOUT
# Words for the ORFS command line. The flow runs laypnr in place of openroad
# and wants its full path.
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
  LAYER_PARASITICS_FILE=$(CURDIR)/tools/layer_rc.tcl \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/post_route.tcl
LAYOUT_FLOW_FILES = tools/tools.mk tools/layer_rc.tcl tools/post_route.tcl

# SYNTHESIS
LANE_RTL ?= $(shell python3 -c 'import json; print(*json.load(open("designs/lane.json"))["files"])')

build/lane/synth.v: tools/synth.tcl constraints/lane.sdc $(LANE_RTL)
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl lane $@ constraints/lane.sdc $(LANE_RTL) > $(@D)/synth.log 2>&1
