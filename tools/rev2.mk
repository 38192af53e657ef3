# REVISION 2 OF THE 1.5 GHZ GRADE
# gatesyn synthesizes the patched RTL with the grade's settings. The result is
# the reference for equivalence of the revision's final netlists; the layouts
# are not made from it.
REV2_LANE_RTL = $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(LANE_RTL))
REV2_PRESCREEN_RTL = $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(PRESCREEN_RTL))

$(REV2)/lane/synth.v: $(REV2)/rtl.sum tools/synth.tcl tools/rev2.mk constraints/lane.sdc $(LANE_1500_KIT)/banned_cells.txt
	@mkdir -p $(@D)
	CLK_CORE_PERIOD=$(LANE_1500_PERIOD) SYNTH_VTS="RVT LVT SLVT" SYNTH_BANNED_CELLS=$(LANE_1500_KIT)/banned_cells.txt \
	    $(GATESYN) tools/synth.tcl lane $@ constraints/lane.sdc $(REV2_LANE_RTL) > $(@D)/synth.log 2>&1

# The top's synthesis times the lanes by release 1.1's lane view.
$(REV2)/prescreen/synth.v: $(REV2)/rtl.sum tools/prescreen_synth.tcl tools/rev2.mk constraints/prescreen.sdc \
    $(PRESCREEN_1500_LANE_LIB_SLOW) $(PRESCREEN_1500_KIT)
	@mkdir -p $(@D)
	CLK_CORE_PERIOD=$(PRESCREEN_1500_PERIOD) SYNTH_BANNED_CELLS=$(PRESCREEN_1500_KIT) \
	    $(GATESYN) tools/prescreen_synth.tcl $@ constraints/prescreen.sdc $(PRESCREEN_1500_LANE_LIB_SLOW) \
	    $(REV2_PRESCREEN_RTL) > $(@D)/synth.log 2>&1

# laypnr runs the ECO round in its Tcl shell, on four threads.
REV2_SHELL = $(LAYPNR) -exit -no_init -threads 4
