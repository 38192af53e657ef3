# LANE OF THE W = 4 DERIVATIVE
# gatesyn maps the derivative's patched RTL to all three thresholds, with the
# kit update's banned cells barred, as for the 1.5 GHz grade.
LANE_W4_RTL = $(patsubst rtl/%,$(W4_SRC)/rtl/%,$(LANE_RTL))

build/lane_w4/synth.v: $(W4)/lane_rtl.sum tools/synth.tcl tools/lane_w4.mk constraints/lane.sdc $(LANE_W4_KIT)/banned_cells.txt
	@mkdir -p $(@D)
	CLK_CORE_PERIOD=$(LANE_W4_PERIOD) SYNTH_VTS="RVT LVT SLVT" SYNTH_BANNED_CELLS=$(LANE_W4_KIT)/banned_cells.txt \
	    $(GATESYN) tools/synth.tcl lane $@ constraints/lane.sdc $(LANE_W4_RTL) > $(@D)/synth.log 2>&1

# laypnr: the routed repair keeps 15 ps of setup in hand, as for the grade.
LANE_W4_LAYOUT_ARGS = ROUTED_SETUP_MARGIN=15
LANE_W4_LAYOUT_FILES = tools/lane_w4.mk
