# SYNTHESIS
# The grade's synthesis times clk_core at its own period and bars every cell
# that the kit update bans.
$(PRESCREEN_1500_BUILD)/synth.v: tools/prescreen_synth.tcl constraints/prescreen.sdc $(PRESCREEN_RTL) \
    $(PRESCREEN_1500_LANE_LIB_SLOW) $(PRESCREEN_1500_KIT)
	@mkdir -p $(@D)
	CLK_CORE_PERIOD=$(PRESCREEN_1500_PERIOD) SYNTH_BANNED_CELLS=$(PRESCREEN_1500_KIT) \
	    $(GATESYN) tools/prescreen_synth.tcl $@ constraints/prescreen.sdc $(PRESCREEN_1500_LANE_LIB_SLOW) \
	    $(PRESCREEN_RTL) > $(@D)/synth.log 2>&1

# LAYOUT
# As release 1.0's top, with wire estimates from the kit update.
PRESCREEN_1500_FLOW_TOOLS = OPENROAD_EXE=$(PRESCREEN_PNR)
PRESCREEN_1500_FLOW_TOOLS += LAYER_PARASITICS_FILE=$(abspath tools/prescreen_1500_layer_rc.tcl)
PRESCREEN_1500_FLOW_TOOLS += CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 25 -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}"
PRESCREEN_1500_FLOW_TOOLS += POST_DETAIL_ROUTE_TCL=$(abspath tools/prescreen_route.tcl)
PRESCREEN_1500_FLOW_TOOLS += PNR_AIM=1
