# RELEASE 1.3: THE W = 4 DERIVATIVE
# Revision 2's function at W = 4. rtl/, model/, tb/ and eco/rev2/ stay as
# released: the derivative's RTL, model and testbench are copies with
# revision 2's patches and then the derivative's own applied.

W4 := build/w4
W4_SRC := $(W4)/src
W4_PATCHES = $(wildcard w4/rtl.patch w4/model.patch w4/tb.patch w4/probe.patch)

.PHONY: w4-src

w4-src: $(W4_SRC)/applied

$(W4_SRC)/applied: $(REV2_PATCHES) $(W4_PATCHES) $(wildcard rtl/*.sv) model/prescreen_model.sv tb/prescreen_tb.sv \
    $(wildcard tests/*.sv)
	rm -rf $(W4_SRC).new
	mkdir -p $(W4_SRC).new
	cp -r rtl model tb tests $(W4_SRC).new/
	for patch in $(REV2_PATCHES) $(W4_PATCHES); do \
	    patch -d $(W4_SRC).new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	ls $(REV2_PATCHES) $(W4_PATCHES) > $(W4_SRC).new/applied
	rm -rf $(W4_SRC)
	mv $(W4_SRC).new $(W4_SRC)

# Synthesis and layout follow the patched RTL's content alone, and the lane's
# follow its own files.
$(W4)/rtl.sum: $(W4_SRC)/applied
	cd $(W4_SRC) && md5sum rtl/*.sv > ../rtl.sum.tmp
	cmp -s $@.tmp $@ 2>/dev/null && rm $@.tmp || mv $@.tmp $@

$(W4)/lane_rtl.sum: $(W4_SRC)/applied
	cd $(W4_SRC) && md5sum $(patsubst rtl/%,rtl/%,$(LANE_RTL)) > ../lane_rtl.sum.tmp
	cmp -s $@.tmp $@ 2>/dev/null && rm $@.tmp || mv $@.tmp $@

-include w4/probe.mk
-include w4/function.mk
-include w4/mutants.mk

# OWN CHECKS OF THE DERIVATIVE'S PAIR
# The level checks on the derivative's layouts, with its lane's views, its
# sign-off runs for flat timing, its period and synthesis settings, and the
# patched RTL for equivalence and the four-state reset check. The floorplan
# checks take the derivative's own settings.
CHECKS_W4 := build/checks_w4
CHECKS_W4_LANE = build/lane_w4
CHECKS_W4_TOP = build/prescreen_w4
W4_PRESCREEN_RTL = $(patsubst rtl/%,$(W4_SRC)/rtl/%,$(PRESCREEN_RTL))
CHECKS_W4_INPUTS = $(CHECKS_W4_LANE)/lane_final.def $(CHECKS_W4_LANE)/lane_final.v $(CHECKS_W4_LANE)/lane_placed.def \
    $(CHECKS_W4_LANE)/lane.lef $(CHECKS_W4_LANE)/lane_slow.lib $(CHECKS_W4_LANE)/lane_fast.lib \
    $(CHECKS_W4_LANE)/synth.v $(CHECKS_W4_TOP)/final.def $(CHECKS_W4_TOP)/placed.def $(CHECKS_W4_TOP)/synth.v \
    $(W4)/rtl.sum build/kit_update/banned_cells.txt
CHECKS_W4_VARIABLES = CHECKS=$(CHECKS_W4) \
    LANE_LAYOUT=$(CHECKS_W4_LANE)/lane_final.def PRESCREEN_LAYOUT=$(CHECKS_W4_TOP)/final.def \
    LANE_PLACED_DEF=$(CHECKS_W4_LANE)/lane_placed.def PRESCREEN_PLACED_DEF=$(CHECKS_W4_TOP)/placed.def \
    LANE_LEF=$(CHECKS_W4_LANE)/lane.lef LANE_LIB_SLOW=$(CHECKS_W4_LANE)/lane_slow.lib \
    LANE_LIB_FAST=$(CHECKS_W4_LANE)/lane_fast.lib \
    LANE_CELLS_VIEW=$(CHECKS_W4_LANE)/lane_final.v PRESCREEN_CELLS_VIEW=$(CHECKS_W4_TOP)/final.def \
    CHECKS_SET_RC=build/kit_update/setRC.tcl CHECKS_RCX_RULES=build/kit_update/rcx_patterns.rules \
    FLAT_SIGNOFF_lane=build/signoff/lane_w4 FLAT_SIGNOFF_prescreen=build/signoff/prescreen_w4 \
    PRESCREEN_CLOCK_TREE=1 \
    LANE_EQ_NETLIST=$(CHECKS_W4)/views/lane.v PRESCREEN_EQ_NETLIST=$(CHECKS_W4)/views/prescreen.v \
    EQ_SYNTH_lane=$(CHECKS_W4_LANE)/synth.v EQ_SYNTH_prescreen=$(CHECKS_W4_TOP)/synth.v EQ_JOB_lane=lane_w4 \
    LANE_RTL_FILES="$(sort $(LANE_W4_RTL))" PRESCREEN_RTL_FILES="$(sort $(W4_PRESCREEN_RTL))" \
    XPROP_RTL="$(sort $(patsubst rtl/%,$(W4_SRC)/rtl/%,$(wildcard rtl/*.sv)))" XPROP_BUILD=$(CHECKS_W4)/xprop \
    EQ_ROOT=$(realpath $(dir $(CHECKS_W4)))/$(notdir $(CHECKS_W4))
CHECKS_W4_ENVIRONMENT = CLK_CORE_PERIOD=$(LANE_W4_PERIOD) SYNTH_VTS="RVT LVT SLVT" \
    SYNTH_BANNED_CELLS=build/kit_update/banned_cells.txt

.PHONY: checks-w4
# Every check runs, and the target fails after them if any failed.
# CHECKS_W4_ONLY names a few of them.
CHECKS_W4_LIST = $(filter-out check-floorplan-%,$(LEVEL_CHECKS)) check-xprop
checks-w4: $(CHECKS_W4_INPUTS)
	$(CHECKS_W4_ENVIRONMENT) $(MAKE) -k $(addprefix -o ,$^) $(or $(CHECKS_W4_ONLY),$(CHECKS_W4_LIST)) \
	    $(CHECKS_W4_VARIABLES); status=$$?; \
	    $(MAKE) -k $(if $(CHECKS_W4_ONLY),$(filter check-floorplan-%,$(CHECKS_W4_ONLY)),check-floorplan-lane_w4 \
	    check-floorplan-prescreen_w4) || status=1; exit $$status

# SIGN-OFF
# The lane's run starts before the top's, since the top's level check reads
# the lane's report.
.PHONY: signoff-lane_w4 signoff-prescreen_w4 signoff-w4
signoff-lane_w4: lane_w4-final lane_w4-views
	@mkdir -p build
	$(SIGNOFF_RUN) signoff/lane_w4.toml -j 8

signoff-prescreen_w4: prescreen_w4-final signoff-lane_w4
	$(SIGNOFF_RUN) signoff/prescreen_w4.toml -j 8

signoff-w4: signoff-lane_w4 signoff-prescreen_w4 .WAIT checks-w4

# SPARE CELLS
# The integration notes list the derivative's spare cells from its final
# DEFs, as for the 1.5 GHz grade, and spares-check-w4 compares the lists with
# the layouts.
.PHONY: spares-lists-w4 spares-check-w4
spares-lists-w4: build/lane_w4/lane_final.def build/prescreen_w4/final.def
	$(HANDOFF_PYTHON) scripts/spares_list.py build/lane_w4/lane_final.def doc/spares_lane_w4.rst --level lane
	$(HANDOFF_PYTHON) scripts/spares_list.py build/prescreen_w4/final.def doc/spares_prescreen_w4.rst --level prescreen

spares-check-w4: build/lane_w4/lane_final.def build/prescreen_w4/final.def
	@mkdir -p $(W4)/spares
	$(HANDOFF_PYTHON) scripts/spares_list.py build/lane_w4/lane_final.def $(W4)/spares/lane.rst --level lane
	$(HANDOFF_PYTHON) scripts/spares_list.py build/prescreen_w4/final.def $(W4)/spares/prescreen.rst --level prescreen
	diff -u doc/spares_lane_w4.rst $(W4)/spares/lane.rst
	diff -u doc/spares_prescreen_w4.rst $(W4)/spares/prescreen.rst
	@echo "PASS spares: the integration notes list the spare cells of both derivative layouts"

# PICTURES
pictures-w4: build/prescreen_w4/final.gds build/lane_w4/lane_final.gds
	$(PICTURE_PYTHON) scripts/picture.py top build/prescreen_w4/final.gds doc/images/prescreen_w4.png --width 900
	$(PICTURE_PYTHON) scripts/picture.py lane build/lane_w4/lane_final.gds doc/images/lane_w4.png --width 640 --banks 4
