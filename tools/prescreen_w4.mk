# SYNTHESIS
# The derivative's patched top, timed at its own period against the W = 4
# lane's slow view, with every cell that the kit update bans barred.
PRESCREEN_W4_RTL = $(patsubst rtl/%,$(W4_SRC)/rtl/%,$(PRESCREEN_RTL))

$(PRESCREEN_W4_BUILD)/synth.v: $(W4)/rtl.sum tools/prescreen_synth.tcl tools/prescreen_w4.mk constraints/prescreen.sdc \
    $(PRESCREEN_W4_LANE_LIB_SLOW) $(PRESCREEN_W4_KIT)
	@mkdir -p $(@D)
	CLK_CORE_PERIOD=$(PRESCREEN_W4_PERIOD) SYNTH_BANNED_CELLS=$(PRESCREEN_W4_KIT) \
	    $(GATESYN) tools/prescreen_synth.tcl $@ constraints/prescreen.sdc $(PRESCREEN_W4_LANE_LIB_SLOW) \
	    $(PRESCREEN_W4_RTL) > $(@D)/synth.log 2>&1

# LAYOUT
# As the 1.5 GHz grade's top, with wire estimates from the kit update.
PRESCREEN_W4_FLOW_TOOLS = OPENROAD_EXE=$(PRESCREEN_PNR)
PRESCREEN_W4_FLOW_TOOLS += LAYER_PARASITICS_FILE=$(abspath tools/prescreen_1500_layer_rc.tcl)
PRESCREEN_W4_FLOW_TOOLS += CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 25 -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}"
PRESCREEN_W4_FLOW_TOOLS += POST_DETAIL_ROUTE_TCL=$(abspath tools/prescreen_route.tcl)
PRESCREEN_W4_FLOW_TOOLS += PNR_AIM=1
