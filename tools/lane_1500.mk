# LANE OF THE 1.5 GHZ GRADE
# gatesyn maps to all three thresholds and picks among them by slack. The
# kit update's banned cells, SLVT flops, latches and clock gates among them,
# are barred as well as release 1.0's list.
build/lane_1500/synth.v: tools/synth.tcl tools/lane_1500.mk constraints/lane.sdc $(LANE_RTL) $(LANE_1500_KIT)/banned_cells.txt
	@mkdir -p $(@D)
	CLK_CORE_PERIOD=$(LANE_1500_PERIOD) SYNTH_VTS="RVT LVT SLVT" SYNTH_BANNED_CELLS=$(LANE_1500_KIT)/banned_cells.txt \
	    $(GATESYN) tools/synth.tcl lane $@ constraints/lane.sdc $(LANE_RTL) > $(@D)/synth.log 2>&1

# laypnr: the routed repair keeps 15 ps of setup in hand, as no kit update is
# to come, for sign-off's 5 ps.
LANE_1500_LAYOUT_ARGS = ROUTED_SETUP_MARGIN=15
LANE_1500_LAYOUT_FILES = tools/lane_1500.mk
