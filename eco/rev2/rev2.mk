# REVISION 2 OF THE 1.5 GHZ GRADE
# A metal-only change of the lane's class rule and the top's ID, made on
# release 1.1's routed lane_1500 and prescreen_1500.

REV2 := build/rev2
REV2_SRC := $(REV2)/src
REV2_PATCHES = eco/rev2/rtl.patch $(wildcard eco/rev2/model.patch eco/rev2/tb.patch)

.PHONY: rev2-src

# SOURCES
# rtl/, model/ and tb/ stay as released: the revision's RTL, model and
# testbench are copies with the patches applied.
rev2-src: $(REV2_SRC)/applied

$(REV2_SRC)/applied: $(REV2_PATCHES) $(wildcard rtl/*.sv) model/prescreen_model.sv tb/prescreen_tb.sv
	rm -rf $(REV2_SRC).new
	mkdir -p $(REV2_SRC).new
	cp -r rtl model tb $(REV2_SRC).new/
	for patch in $(REV2_PATCHES); do \
	    patch -d $(REV2_SRC).new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	ls $(REV2_PATCHES) > $(REV2_SRC).new/applied
	rm -rf $(REV2_SRC)
	mv $(REV2_SRC).new $(REV2_SRC)

# Synthesis follows the patched RTL's content alone, not the bench's patches.
$(REV2)/rtl.sum: $(REV2_SRC)/applied
	cd $(REV2_SRC) && md5sum rtl/*.sv > ../rtl.sum.tmp
	cmp -s $@.tmp $@ 2>/dev/null && rm $@.tmp || mv $@.tmp $@

REV2_PYTHON ?= python3 -B

# KIT
# The grade's thresholds and the updated kit's wires.
REV2_SET_RC = build/kit_update/setRC.tcl
REV2_RCX_RULES = build/kit_update/rcx_patterns.rules
REV2_LANE_VTS = RVT LVT SLVT
REV2_LANE_LIBS_SS = $(call eco_kit_libs,SS,$(REV2_LANE_VTS)) $(foreach bank,$(LANE_ECO_BANKS),$(ECO_LIB_DIR)/$(bank).lib)
REV2_LANE_LIBS_TT = $(call eco_kit_libs,TT,$(REV2_LANE_VTS)) $(foreach bank,$(LANE_ECO_BANKS),$(ECO_LIB_DIR)/$(bank).lib)
REV2_LANE_LIBS_FF = $(call eco_kit_libs,FF,$(REV2_LANE_VTS)) $(foreach bank,$(LANE_ECO_BANKS),$(ECO_LIB_DIR)/$(bank).lib)
REV2_LANE_LEFS = $(call eco_lefs,R L SL) $(foreach bank,$(LANE_ECO_BANKS),$(ECO_PLATFORM)/lef/$(bank).lef)

# $(call rev2_round,START,CHANGES,SS_LIBS,FF_LIBS,SDC,SIGNAL_LAYERS,CLOCK_LAYERS,OUT)
define rev2_round
	@mkdir -p $(8)
	CLK_CORE_PERIOD=$(LANE_1500_PERIOD) REV2_START=$(1) REV2_CHANGES=$(2) REV2_LIBS_SLOW="$(3)" REV2_LIBS_FAST="$(4)" \
	    REV2_SDC=$(5) REV2_SET_RC=$(REV2_SET_RC) REV2_RCX_RULES=$(REV2_RCX_RULES) \
	    REV2_SIGNAL_LAYERS=$(6) REV2_CLOCK_LAYERS=$(7) REV2_OUT=$(8) \
	    $(REV2_SHELL) eco/rev2/eco.tcl > $(8)/eco.log 2>&1 || { grep -h 'FAIL\|ERROR' $(8)/eco.log | head -5; tail -5 $(8)/eco.log; exit 1; }
	grep '^rev2 ' $(8)/eco.log
endef

# LANE
REV2_LANE := $(REV2)/lane
REV2_LANE_START := $(REV2_LANE)/start

# Release 1.1's routed lane, as make rebuilds it, copied before the change.
$(REV2_LANE_START)/6_final.odb: $(LANE_1500_BUILD)/lane_final.gds
	@mkdir -p $(@D)
	cp -p $(LANE_1500_RESULTS)/6_final.def $(@D)/6_final.def
	cp -p $(LANE_1500_NETLIST) $(@D)/synth.v
	cp -p $(LANE_1500_BUILD)/lane_final.v $(@D)/6_final.v
	cp -p $(LANE_1500_RESULTS)/6_final.odb $@
	touch $@

# The change list is written from release 1.1's netlist and DEF, and the
# committed one must equal it.
$(REV2_LANE)/changes.txt: $(REV2_LANE_START)/6_final.odb eco/rev2/plan.py eco/rev2/logic.py
	$(REV2_PYTHON) eco/rev2/plan.py lane $(LANE_1500_BUILD)/lane_final.v $(LANE_1500_BUILD)/lane_final.def $@
	diff -u eco/rev2/lane_changes.txt $@

# The start must hold release 1.1's base layers: every instance's master,
# place and orientation, fill included, as the committed digest has them.
$(REV2_LANE_START)/base.txt: $(REV2_LANE_START)/6_final.odb $(REV2_BASE_lane) scripts/base_layers.py
	$(call rev2_base_check,$(REV2_LANE_START)/6_final.def,$(REV2_BASE_lane),$@)

$(REV2_LANE)/lane.odb $(REV2_LANE)/lane.def $(REV2_LANE)/lane.v &: $(REV2_LANE_START)/6_final.odb \
        eco/rev2/lane_changes.txt eco/rev2/eco.tcl constraints/lane.sdc | $(REV2_LANE)/changes.txt \
        $(REV2_LANE_START)/base.txt
	$(call rev2_round,$<,eco/rev2/lane_changes.txt,$(REV2_LANE_LIBS_SS),$(REV2_LANE_LIBS_FF),constraints/lane.sdc,M2-M6,M4-M6,$(REV2_LANE))

# The ECO's own record: connections made, cells unchanged, router markers.
$(REV2_LANE)/route_drc.rpt $(REV2_LANE)/cells.txt $(REV2_LANE)/connections.tsv: $(REV2_LANE)/lane.def ;

$(REV2_LANE)/lane.spef: $(REV2_LANE)/lane.odb eco/extract.tcl
	$(call eco_extract,$<,$(REV2_RCX_RULES),$@)

$(REV2_LANE)/lane.gds: $(REV2_LANE)/lane.def
	$(call eco_gds,$<,$(REV2_LANE_LEFS),$(call eco_cell_gds,R L SL),fake.*,$@)

# LANE VIEWS
# As release 1.1's: one corner a session, constraints without the driving
# cell. The abstract must equal release 1.1's, pins, order and obstructions.
$(REV2_LANE)/views.sdc: constraints/lane.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(REV2_LANE)/lane.lef $(REV2_LANE)/lane_slow.lib $(REV2_LANE)/lane_typical.lib $(REV2_LANE)/lane_fast.lib &: \
        $(REV2_LANE)/lane.spef $(REV2_LANE)/views.sdc eco/views.tcl
	for role in slow typical fast; do \
	    case $$role in slow) libs="$(REV2_LANE_LIBS_SS)";; typical) libs="$(REV2_LANE_LIBS_TT)";; \
	        *) libs="$(REV2_LANE_LIBS_FF)";; esac; \
	    CLK_CORE_PERIOD=$(LANE_1500_PERIOD) ECO_LIBS="$$libs" ECO_DATABASE=$(REV2_LANE)/lane.odb ECO_SPEF=$< \
	        ECO_SDC=$(REV2_LANE)/views.sdc ECO_ROLE=$$role ECO_VIEWS=$(REV2_LANE) \
	        ECO_LEF=$$([ $$role = slow ] && echo $(REV2_LANE)/lane.lef) \
	        $(ECO_TIMING_SHELL) eco/views.tcl > $(REV2_LANE)/views_$$role.log 2>&1 & \
	done; wait
	tail -qn 1 $(REV2_LANE)/views_slow.log $(REV2_LANE)/views_typical.log $(REV2_LANE)/views_fast.log
	test -s $(REV2_LANE)/lane.lef -a -s $(REV2_LANE)/lane_slow.lib -a -s $(REV2_LANE)/lane_typical.lib \
	    -a -s $(REV2_LANE)/lane_fast.lib
	cmp $(REV2_LANE)/lane.lef $(LANE_1500_BUILD)/lane.lef
	@echo "PASS rev2 lane abstract: equal to release 1.1's"

# TOP
REV2_TOP := $(REV2)/prescreen
REV2_TOP_START := $(REV2_TOP)/start
REV2_TOP_VTS = LVT RVT SLVT
REV2_TOP_LIBS_SS = $(call eco_kit_libs,SS,$(REV2_TOP_VTS)) $(PRESCREEN_ECO_RAM_LIBS) $(REV2_LANE)/lane_slow.lib
REV2_TOP_LIBS_FF = $(call eco_kit_libs,FF,$(REV2_TOP_VTS)) $(PRESCREEN_ECO_RAM_LIBS) $(REV2_LANE)/lane_fast.lib
REV2_TOP_LEFS = $(call eco_lefs,L R SL) $(foreach ram,$(PRESCREEN_ECO_RAMS),$(ECO_PLATFORM)/lef/$(ram).lef) \
    $(REV2_LANE)/lane.lef

# Release 1.1's routed top, as make rebuilds it, copied before the change.
# The top's results have no file rule of their own: the flow's phony target
# brings them up to date, and the copy is made again only when the database
# changed.
$(REV2_TOP_START)/6_final.odb: $(wildcard $(PRESCREEN_1500_RESULTS)/6_final.odb) | prescreen_1500-final
	@mkdir -p $(@D)
	cp -p $(PRESCREEN_1500_RESULTS)/6_final.def $(@D)/6_final.def
	cp -p $(PRESCREEN_1500_BUILD)/final.v $(@D)/6_final.v
	cp -p $(PRESCREEN_1500_RESULTS)/6_final.odb $@
	touch $@

$(REV2_TOP)/changes.txt: $(REV2_TOP_START)/6_final.odb eco/rev2/plan.py eco/rev2/logic.py
	$(REV2_PYTHON) eco/rev2/plan.py prescreen $(PRESCREEN_1500_BUILD)/final.v $(PRESCREEN_1500_BUILD)/final.def $@
	diff -u eco/rev2/prescreen_changes.txt $@

# The top's change is timed with the revised lane's views.
$(REV2_TOP_START)/base.txt: $(REV2_TOP_START)/6_final.odb $(REV2_BASE_prescreen) scripts/base_layers.py
	$(call rev2_base_check,$(REV2_TOP_START)/6_final.def,$(REV2_BASE_prescreen),$@)

$(REV2_TOP)/prescreen.odb $(REV2_TOP)/prescreen.def $(REV2_TOP)/prescreen.v &: $(REV2_TOP_START)/6_final.odb \
        eco/rev2/prescreen_changes.txt eco/rev2/eco.tcl constraints/prescreen.sdc \
        $(REV2_LANE)/lane_slow.lib $(REV2_LANE)/lane_fast.lib | $(REV2_TOP)/changes.txt $(REV2_TOP_START)/base.txt
	$(call rev2_round,$<,eco/rev2/prescreen_changes.txt,$(REV2_TOP_LIBS_SS),$(REV2_TOP_LIBS_FF),constraints/prescreen.sdc,M2-M7,M5-M7,$(REV2_TOP))

$(REV2_TOP)/route_drc.rpt $(REV2_TOP)/cells.txt $(REV2_TOP)/connections.tsv: $(REV2_TOP)/prescreen.def ;

$(REV2_TOP)/prescreen.spef: $(REV2_TOP)/prescreen.odb eco/extract.tcl
	$(call eco_extract,$<,$(REV2_RCX_RULES),$@)

$(REV2_TOP)/prescreen.gds: $(REV2_TOP)/prescreen.def $(REV2_LANE)/lane.gds
	$(call eco_gds,$<,$(REV2_TOP_LEFS),$(call eco_cell_gds,L R SL) $(REV2_LANE)/lane.gds,fake.*,$@)

# AFTER THE CHANGE
# The base layers are still release 1.1's, and every clock net keeps its
# wires and connections.
$(REV2_LANE)/base.txt: $(REV2_LANE)/lane.def $(REV2_BASE_lane) scripts/base_layers.py
	$(call rev2_base_check,$<,$(REV2_BASE_lane),$@)

$(REV2_LANE)/clock_wires.txt: $(REV2_LANE)/lane.def scripts/clock_wires.py
	$(call rev2_clock_wires,$(REV2_LANE_START)/6_final.def,$<,$@)

$(REV2_TOP)/base.txt: $(REV2_TOP)/prescreen.def $(REV2_BASE_prescreen) scripts/base_layers.py
	$(call rev2_base_check,$<,$(REV2_BASE_prescreen),$@)

$(REV2_TOP)/clock_wires.txt: $(REV2_TOP)/prescreen.def scripts/clock_wires.py
	$(call rev2_clock_wires,$(REV2_TOP_START)/6_final.def,$<,$@)

.PHONY: rev2 rev2-lane rev2-prescreen
rev2-lane: $(REV2_LANE)/lane.gds $(REV2_LANE)/lane.lef $(REV2_LANE)/synth.v $(REV2_LANE)/base.txt \
    $(REV2_LANE)/clock_wires.txt $(REV2_LANE)/changes.txt
rev2-prescreen: $(REV2_TOP)/prescreen.gds $(REV2_TOP)/synth.v $(REV2_TOP)/base.txt $(REV2_TOP)/clock_wires.txt \
    $(REV2_TOP)/changes.txt
rev2: rev2-lane rev2-prescreen

# CHANGE LIST IN THE FINAL NETLISTS
# Every connection of the list is in the final netlist, and the spares in use
# are those of the list. The start's netlist must fail the same check.
$(REV2_LANE)/applied.txt: $(REV2_LANE)/lane.v eco/rev2/lane_changes.txt eco/rev2/applied.py
	$(REV2_PYTHON) eco/rev2/applied.py eco/rev2/lane_changes.txt $< --top lane > $@.tmp || { cat $@.tmp; exit 1; }
	! $(REV2_PYTHON) eco/rev2/applied.py eco/rev2/lane_changes.txt $(REV2_LANE_START)/6_final.v --top lane > $@.start
	mv $@.tmp $@
	cat $@

$(REV2_TOP)/applied.txt: $(REV2_TOP)/prescreen.v eco/rev2/prescreen_changes.txt eco/rev2/applied.py
	$(REV2_PYTHON) eco/rev2/applied.py eco/rev2/prescreen_changes.txt $< --top prescreen > $@.tmp || { cat $@.tmp; exit 1; }
	! $(REV2_PYTHON) eco/rev2/applied.py eco/rev2/prescreen_changes.txt $(REV2_TOP_START)/6_final.v --top prescreen > $@.start
	mv $@.tmp $@
	cat $@

# SIGN-OFF
# The lane runs first, because the top's level check reads its report.
.PHONY: signoff-lane_1500_rev2 signoff-prescreen_1500_rev2 checks-rev2
signoff-lane_1500_rev2: rev2-lane
	$(SIGNOFF_RUN) signoff/lane_1500_rev2.toml -j 8

signoff-prescreen_1500_rev2: rev2-prescreen signoff-lane_1500_rev2
	$(SIGNOFF_RUN) signoff/prescreen_1500_rev2.toml -j 8

# OWN CHECKS OF THE REVISION'S PAIR
# The grade's level checks on the revised layouts, with the revised lane's
# views, the revision's sign-off runs for flat timing and the patched RTL for
# equivalence and the four-state reset check. The change has no placed
# stage, so the floorplan check reads the final DEFs.
CHECKS_REV2 := build/checks_rev2
CHECKS_REV2_INPUTS = $(REV2_LANE)/lane.def $(REV2_LANE)/lane.v $(REV2_LANE)/lane.lef $(REV2_LANE)/lane_slow.lib \
    $(REV2_LANE)/lane_fast.lib $(REV2_TOP)/prescreen.def $(REV2_TOP)/prescreen.v $(REV2_LANE)/synth.v \
    $(REV2_TOP)/synth.v $(REV2)/rtl.sum build/kit_update/banned_cells.txt
CHECKS_REV2_VARIABLES = CHECKS=$(CHECKS_REV2) \
    LANE_LAYOUT=$(REV2_LANE)/lane.def PRESCREEN_LAYOUT=$(REV2_TOP)/prescreen.def \
    LANE_PLACED_DEF=$(REV2_LANE)/lane.def PRESCREEN_PLACED_DEF=$(REV2_TOP)/prescreen.def \
    LANE_LEF=$(REV2_LANE)/lane.lef LANE_LIB_SLOW=$(REV2_LANE)/lane_slow.lib LANE_LIB_FAST=$(REV2_LANE)/lane_fast.lib \
    LANE_CELLS_VIEW=$(REV2_LANE)/lane.v PRESCREEN_CELLS_VIEW=$(REV2_TOP)/prescreen.def \
    CHECKS_SET_RC=$(REV2_SET_RC) CHECKS_RCX_RULES=$(REV2_RCX_RULES) \
    FLAT_SIGNOFF_lane=build/signoff/lane_1500_rev2 FLAT_SIGNOFF_prescreen=build/signoff/prescreen_1500_rev2 \
    PRESCREEN_CLOCK_TREE=1 \
    LANE_EQ_NETLIST=$(CHECKS_REV2)/views/lane.v PRESCREEN_EQ_NETLIST=$(CHECKS_REV2)/views/prescreen.v \
    EQ_SYNTH_lane=$(REV2_LANE)/synth.v EQ_SYNTH_prescreen=$(REV2_TOP)/synth.v \
    LANE_RTL_FILES="$(sort $(REV2_LANE_RTL))" PRESCREEN_RTL_FILES="$(sort $(REV2_PRESCREEN_RTL))" \
    XPROP_RTL="$(sort $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(wildcard rtl/*.sv)))" XPROP_BUILD=$(CHECKS_REV2)/xprop \
    EQ_ROOT=$(realpath $(dir $(CHECKS_REV2)))/$(notdir $(CHECKS_REV2))

checks-rev2: $(CHECKS_REV2_INPUTS) $(REV2_LANE)/applied.txt $(REV2_TOP)/applied.txt $(REV2_LANE)/base.txt \
        $(REV2_TOP)/base.txt $(REV2_LANE)/clock_wires.txt $(REV2_TOP)/clock_wires.txt rev2-checks-test
	$(CHECKS_1500_ENVIRONMENT) $(MAKE) $(addprefix -o ,$(CHECKS_REV2_INPUTS)) $(LEVEL_CHECKS) check-xprop \
	    $(CHECKS_REV2_VARIABLES)

# WHERE THE NEW WIRING RUNS
$(REV2_LANE)/wiring.txt: $(REV2_LANE)/lane.def eco/rev2/wiring.py
	$(REV2_PYTHON) eco/rev2/wiring.py $(REV2_LANE_START)/6_final.def $< --level lane > $@
	cat $@

$(REV2_TOP)/wiring.txt: $(REV2_TOP)/prescreen.def eco/rev2/wiring.py
	$(REV2_PYTHON) eco/rev2/wiring.py $(REV2_TOP_START)/6_final.def $< --level prescreen > $@
	cat $@

rev2-lane: $(REV2_LANE)/wiring.txt $(REV2_LANE)/applied.txt
rev2-prescreen: $(REV2_TOP)/wiring.txt $(REV2_TOP)/applied.txt
