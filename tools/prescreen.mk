GATESYN ?= gatesyn
PRESCREEN_PNR := $(shell command -v laypnr)
PRESCREEN_FLOW_TOOLS = OPENROAD_EXE=$(PRESCREEN_PNR)

$(PRESCREEN_BUILD)/synth.v: tools/prescreen_synth.tcl constraints/prescreen.sdc $(PRESCREEN_RTL) $(LANE_LIB_SLOW)
	@mkdir -p $(@D)
	$(GATESYN) tools/prescreen_synth.tcl $@ constraints/prescreen.sdc $(LANE_LIB_SLOW) $(PRESCREEN_RTL) > $(@D)/synth.log 2>&1

# The tree builder trades skew for slack unless bounded. Registers on port
# paths must lie within 30 ps of the mean arrival at sign-off.
PRESCREEN_FLOW_TOOLS += CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 25 -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}"
PRESCREEN_FLOW_TOOLS += POST_DETAIL_ROUTE_TCL=$(abspath tools/prescreen_route.tcl)

# Repairs and reports aim at sign-off's reading of setup and hold.
PRESCREEN_FLOW_TOOLS += PNR_AIM=1
