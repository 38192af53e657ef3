include tools/checks.mk

CHECKS := build/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
OPENROAD ?= openroad
PYTHON ?= python3 -B
OPENROAD_BATCH = $(OPENROAD) -exit -no_splash -threads 4

# LEVEL VIEWS
# Each check reads the newest layout that the flow has written. Any of these
# can be set on the command line, and the top's checks need the lane LEF
# that its layout was made with.
newest = $(firstword $(shell ls -t $(1) 2>/dev/null))
LANE_LAYOUTS = build/lane/lane_final.def build/lane/lane_routed.def build/lane/lane_cts.def build/lane/lane_placed.def
PRESCREEN_LAYOUTS = build/prescreen/final.def build/prescreen/route.def build/prescreen/cts.def build/prescreen/placed.def
LANE_LAYOUT ?= $(call newest,$(LANE_LAYOUTS))
PRESCREEN_LAYOUT ?= $(call newest,$(PRESCREEN_LAYOUTS))
LANE_PLACED_DEF ?= build/lane/lane_placed.def
PRESCREEN_PLACED_DEF ?= build/prescreen/placed.def
LANE_LEF ?= build/lane/lane.lef
LANE_LIB_SLOW ?= build/lane/lane_slow.lib

# KIT
kit_libs = $(foreach vt,RVT LVT SLVT, \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LANE_MACROS = fakeregfile_64x64 fakeregfile_128x64
PRESCREEN_MACROS = fakeram7_64x256 fakeram7_64x28
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
LANE_LEFS = $(KIT_LEFS) $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
PRESCREEN_LEFS = $(KIT_LEFS) $(foreach macro,$(PRESCREEN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(LANE_LEF)
MACRO_SLOW_LIBS = $(foreach macro,$(LANE_MACROS) $(PRESCREEN_MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# LAYER VALUES
# After the kit update these point at its setRC.tcl and rcx_patterns.rules.
CHECKS_SET_RC ?= $(PLATFORM_DIR)/setRC.tcl
CHECKS_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: checks checks-eco check-floorplan-lane check-floorplan-prescreen check-floorplan-test \
    check-slvt-lane check-slvt-prescreen check-banned-lane check-banned-prescreen \
    check-scan-lane check-scan-prescreen check-scan-test check-scan-spares-test check-flat-timing check-flat-timing-test

LEVEL_CHECKS = check-floorplan-lane check-floorplan-prescreen check-slvt-lane check-slvt-prescreen \
    check-banned-lane check-banned-prescreen check-scan-lane check-scan-prescreen check-flat-timing \
    check-equivalence-lane check-equivalence-prescreen
CHECK_TESTS = check-floorplan-test check-scan-test check-scan-spares-test check-flat-timing-test

# The frozen pair is built on the kit as it stood before the update, which
# banned nothing, so the banned cell check runs on the ECO'd pair and the
# grade's pair alone. make checks covers the grade's pair as well.
FROZEN_CHECKS = $(filter-out check-banned-%,$(LEVEL_CHECKS))

checks: $(FROZEN_CHECKS) $(CHECK_TESTS) check-xprop checks-1500

# FLOORPLAN AND SCAN STRUCTURE
check-floorplan-lane:
	@mkdir -p $(CHECKS)
	LAYOUT=$(LANE_PLACED_DEF) LEFS="$(LANE_LEFS)" SETTINGS=scripts/floorplan_lane.tcl \
	    $(OPENROAD_BATCH) -log $(CHECKS)/floorplan_lane.log scripts/floorplan_check.tcl

check-floorplan-prescreen:
	@mkdir -p $(CHECKS)
	LAYOUT=$(PRESCREEN_PLACED_DEF) LEFS="$(PRESCREEN_LEFS)" SETTINGS=scripts/floorplan_prescreen.tcl \
	    $(OPENROAD_BATCH) -log $(CHECKS)/floorplan_prescreen.log scripts/floorplan_check.tcl

# A lane with smp_valid moved to the north edge must fail on its pin edges.
check-floorplan-test:
	@mkdir -p $(CHECKS)
	$(PYTHON) tests/cases/floorplan_pin_north.py $(LANE_PLACED_DEF) $(CHECKS)/lane_pin_north.def
	! LAYOUT=$(CHECKS)/lane_pin_north.def LEFS="$(LANE_LEFS)" SETTINGS=scripts/floorplan_lane.tcl \
	    $(OPENROAD_BATCH) scripts/floorplan_check.tcl > $(CHECKS)/floorplan_pin_north.log 2>&1
	grep '^FAIL pins_on_wrong_edge .*smp_valid:north' $(CHECKS)/floorplan_pin_north.log

# CELL MIX
# At most 32% SLVT cells in each level, and none of the cells that the kit
# update bans.
LANE_CELLS_VIEW ?= $(or $(call newest,build/lane/lane_final.v $(LANE_LAYOUTS)),build/lane/synth.v)
PRESCREEN_CELLS_VIEW ?= $(or $(call newest,$(PRESCREEN_LAYOUTS)),build/prescreen/synth.v)
BANNED_CELLS = $(CHECKS)/kit_update/banned_cells.txt

$(BANNED_CELLS): eco/kit_update.tcl
	tclsh eco/kit_update.tcl $(CHECKS)/kit_update

check-slvt-lane:
	$(PYTHON) scripts/slvt_share.py $(LANE_CELLS_VIEW) --level lane --max 32

check-slvt-prescreen:
	$(PYTHON) scripts/slvt_share.py $(PRESCREEN_CELLS_VIEW) --level prescreen --max 32

check-banned-lane: $(BANNED_CELLS)
	$(PYTHON) scripts/banned_cells.py $(LANE_CELLS_VIEW) --level lane --banned $(BANNED_CELLS)

check-banned-prescreen: $(BANNED_CELLS)
	$(PYTHON) scripts/banned_cells.py $(PRESCREEN_CELLS_VIEW) --level prescreen --banned $(BANNED_CELLS)

# NETLISTS AND PARASITICS FROM THE LAYOUTS
# Each level's views are written again when its newest layout changes, even
# to an older file.
.PHONY: checks-force
checks-force:

# The marker holds the layout's time as well, because the ECO pass runs make
# with -o on its layouts, which then no longer date the views.
layout_stamp = $(1) $(shell stat -c %Y $(1) 2>/dev/null)

$(CHECKS)/views/lane.layout: checks-force
	@mkdir -p $(@D)
	@echo "$(call layout_stamp,$(LANE_LAYOUT))" | cmp -s - $@ || echo "$(call layout_stamp,$(LANE_LAYOUT))" > $@

$(CHECKS)/views/prescreen.layout: checks-force
	@mkdir -p $(@D)
	@echo "$(call layout_stamp,$(PRESCREEN_LAYOUT))" | cmp -s - $@ \
	    || echo "$(call layout_stamp,$(PRESCREEN_LAYOUT))" > $@

$(CHECKS)/views/lane.v $(CHECKS)/views/lane.spef &: $(LANE_LAYOUT) $(CHECKS)/views/lane.layout scripts/level_views.tcl
	@mkdir -p $(@D)
	test -n "$(LANE_LAYOUT)"
	LEFS="$(LANE_LEFS)" LIBS="$(call kit_libs,SS) $(MACRO_SLOW_LIBS)" LAYOUT=$(LANE_LAYOUT) \
	    NETLIST=$(CHECKS)/views/lane.v SPEF=$(CHECKS)/views/lane.spef \
	    SET_RC=$(CHECKS_SET_RC) RCX_RULES=$(CHECKS_RCX_RULES) \
	    $(LAYOUT_SHELL) scripts/level_views.tcl > $(CHECKS)/views/lane.log 2>&1 \
	    || { tail -5 $(CHECKS)/views/lane.log; exit 1; }
	tail -1 $(CHECKS)/views/lane.log

$(CHECKS)/views/prescreen.v $(CHECKS)/views/prescreen.spef &: $(PRESCREEN_LAYOUT) $(CHECKS)/views/prescreen.layout \
        scripts/level_views.tcl
	@mkdir -p $(@D)
	test -n "$(PRESCREEN_LAYOUT)"
	LEFS="$(PRESCREEN_LEFS)" LIBS="$(call kit_libs,SS) $(MACRO_SLOW_LIBS) $(LANE_LIB_SLOW)" \
	    LAYOUT=$(PRESCREEN_LAYOUT) NETLIST=$(CHECKS)/views/prescreen.v SPEF=$(CHECKS)/views/prescreen.spef \
	    SET_RC=$(CHECKS_SET_RC) RCX_RULES=$(CHECKS_RCX_RULES) \
	    $(LAYOUT_SHELL) scripts/level_views.tcl > $(CHECKS)/views/prescreen.log 2>&1 \
	    || { tail -5 $(CHECKS)/views/prescreen.log; exit 1; }
	tail -1 $(CHECKS)/views/prescreen.log

# SCAN SHIFT
# The lane runs alone, and the top runs with four copies of the lane's
# netlist, so that chains 0 to 31 shift through the lanes too.
SCAN_LANE_NETLIST ?= $(CHECKS)/views/lane.v
SCAN_PRESCREEN_NETLIST ?= $(CHECKS)/views/prescreen.v
SCAN_ARGS = --kit-models $(PLATFORM_DIR)/verilog/stdcell \
    --lef $(CELL_LEFS) $(foreach macro,$(LANE_MACROS) $(PRESCREEN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# $(call scan_shift,LEVEL,CHAINS,NETLISTS,MODELS)
define scan_shift
	$(PYTHON) scripts/scan_shift.py $(3) --top $(1) --chains $(2) $(SCAN_ARGS) \
	    --macro-models $(4) --out $(CHECKS)/scan_$(1)
	$(SCAN_SIMULATOR) $(CHECKS)/scan_$(1)/files.f > $(CHECKS)/scan_$(1)/shift.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|scan )' $(CHECKS)/scan_$(1)/shift.log; \
	    [ $$status -eq 0 ] || { grep -i -m 5 error $(CHECKS)/scan_$(1)/shift.log; exit 1; }
	grep -q '^scan $(1): $(2) passed, 0 failed' $(CHECKS)/scan_$(1)/shift.log
endef

check-scan-lane: $(SCAN_LANE_NETLIST)
	$(call scan_shift,lane,8,$(SCAN_LANE_NETLIST),$(foreach macro,$(LANE_MACROS),sim/$(macro).v))

check-scan-prescreen: $(SCAN_PRESCREEN_NETLIST) $(SCAN_LANE_NETLIST)
	$(call scan_shift,prescreen,40,$(SCAN_PRESCREEN_NETLIST) $(SCAN_LANE_NETLIST), \
	    $(foreach macro,$(LANE_MACROS) $(PRESCREEN_MACROS),sim/$(macro).v))

# A lane netlist with one chain cut must fail.
check-scan-test: $(SCAN_LANE_NETLIST)
	@mkdir -p $(CHECKS)/scan_cut
	$(PYTHON) tests/cases/scan_chain_cut.py $(SCAN_LANE_NETLIST) $(CHECKS)/scan_cut/lane_cut.v
	! $(PYTHON) scripts/scan_shift.py $(CHECKS)/scan_cut/lane_cut.v --top lane --chains 8 $(SCAN_ARGS) \
	    --macro-models $(foreach macro,$(LANE_MACROS),sim/$(macro).v) --out $(CHECKS)/scan_cut \
	    > $(CHECKS)/scan_cut/trace.log 2>&1
	grep -E '^FAIL' $(CHECKS)/scan_cut/trace.log

# A lane netlist with a plain flop outside the spares, and one with a chain
# flop named as a spare, must each fail.
check-scan-spares-test: $(SCAN_LANE_NETLIST)
	@mkdir -p $(CHECKS)/scan_spares
	for mode in plain chain; do \
	    $(PYTHON) tests/cases/scan_plain_flop.py $(SCAN_LANE_NETLIST) $(CHECKS)/scan_spares/lane_$$mode.v \
	        --top lane --mode $$mode || exit 1; \
	    ! $(PYTHON) scripts/scan_shift.py $(CHECKS)/scan_spares/lane_$$mode.v --top lane --chains 8 $(SCAN_ARGS) \
	        --macro-models $(foreach macro,$(LANE_MACROS),sim/$(macro).v) --out $(CHECKS)/scan_spares \
	        > $(CHECKS)/scan_spares/$$mode.log 2>&1 || exit 1; \
	done
	grep '^FAIL scan_plain_flops:lane 1 .*extra_flop' $(CHECKS)/scan_spares/plain.log
	grep '^FAIL scan_spares_on_chains:lane 1 spare_on_chain' $(CHECKS)/scan_spares/chain.log

# FLAT TIMING
# The top's netlist with the lane's netlist in each of its four places, and
# each level's own parasitics. Sign-off's extraction is taken where it is no
# older than the level's newest layout. Otherwise the layout's own views are
# used, which before routing are estimates.
SIGNOFF_CORNER_slow ?= SS
SIGNOFF_CORNER_fast ?= FF
FLAT_SIGNOFF_lane ?= build/signoff/lane
FLAT_SIGNOFF_prescreen ?= build/signoff/prescreen
signoff_spef = $(FLAT_SIGNOFF_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef
level_layout = $(if $(filter lane,$(1)),$(LANE_LAYOUT),$(PRESCREEN_LAYOUT))
from_signoff = $(shell [ -f $(call signoff_spef,$(1),slow) ] && [ -f $(call signoff_spef,$(1),fast) ] \
    && [ -f $(FLAT_SIGNOFF_$(1))/layout/final.v ] \
    && [ ! $(call level_layout,$(1)) -nt $(call signoff_spef,$(1),slow) ] && echo yes)
flat_netlist = $(if $(call from_signoff,$(1)),$(FLAT_SIGNOFF_$(1))/layout/final.v,$(CHECKS)/views/$(1).v)
flat_spef = $(if $(call from_signoff,$(1)),$(call signoff_spef,$(1),$(2)),$(CHECKS)/views/$(1).spef)
flat_source = $(if $(call from_signoff,$(1)),sign-off extraction,$(shell cat $(CHECKS)/views/$(1).spef.source 2>/dev/null))

FLAT_INPUTS = $(call flat_netlist,prescreen) $(call flat_netlist,lane) \
    $(call flat_spef,prescreen,slow) $(call flat_spef,prescreen,fast) \
    $(call flat_spef,lane,slow) $(call flat_spef,lane,fast)

# $(call flat_timing,FOLDER) times each mode at each corner in two sessions:
# the top with the lanes' views, which writes the constraints as they
# resolve there, then the flat netlist against them. The FLAT_ variables
# name the inputs, and the two modes run side by side.
define flat_timing
	@mkdir -p $(1)
	failed=0; for mode in func shift; do ( \
	    status=0; for corner in slow fast; do \
	        if [ $$corner = slow ]; then libs="$(FLAT_LIBS_slow)"; view=$(FLAT_LANE_LIB_slow); \
	            top_spef=$(FLAT_TOP_SPEF_slow); lane_spef=$(FLAT_LANE_SPEF_slow); \
	        else libs="$(FLAT_LIBS_fast)"; view=$(FLAT_LANE_LIB_fast); \
	            top_spef=$(FLAT_TOP_SPEF_fast); lane_spef=$(FLAT_LANE_SPEF_fast); fi; \
	        base=$(1)/flat_timing_$${mode}_$$corner; \
	        export TOP_NETLIST=$(FLAT_TOP_NETLIST) LIBS="$$libs" LANES="$(FLAT_LANES)" TOP_SPEF=$$top_spef \
	            CORNER=$$corner PARASITICS="$(FLAT_PARASITICS)" CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	            SIGNOFF_MODE=$$mode PINS=$$base.pins; \
	        VIEW=top LANE_LIB=$$view SDC=$(FLAT_SDC) WRITE_SDC=$$base.sdc \
	            $(LAYOUT_SHELL) scripts/flat_timing.tcl > $$base.top.log 2>&1 \
	            || { tail -3 $$base.top.log; status=1; continue; }; \
	        VIEW=flat LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$$lane_spef SDC=$$base.sdc \
	            $(LAYOUT_SHELL) scripts/flat_timing.tcl > $$base.log 2>&1 || status=1; \
	    done; exit $$status ) & done; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for mode in func shift; do for corner in slow fast; do \
	    grep -h -E '^(PASS|FAIL|flat|     )' $(1)/flat_timing_$${mode}_$$corner.log 2>/dev/null \
	        || echo "FAIL flat $$mode $$corner: no result"; \
	done; done; exit $$failed
endef

FLAT_LANES = u_lane0 u_lane1 u_lane2 u_lane3
FLAT_SDC = constraints/prescreen.sdc
FLAT_LIBS_slow = $(call kit_libs,SS) $(MACRO_SLOW_LIBS)
FLAT_LIBS_fast = $(call kit_libs,FF) $(MACRO_SLOW_LIBS)
FLAT_LANE_LIB_slow = $(LANE_LIB_SLOW)
FLAT_LANE_LIB_fast = $(LANE_LIB_FAST)
PRESCREEN_CLOCK_TREE ?= $(if $(filter $(PRESCREEN_PLACED_DEF),$(PRESCREEN_LAYOUT)),0,1)

check-flat-timing: FLAT_TOP_NETLIST = $(call flat_netlist,prescreen)
check-flat-timing: FLAT_LANE_NETLIST = $(call flat_netlist,lane)
check-flat-timing: FLAT_TOP_SPEF_slow = $(call flat_spef,prescreen,slow)
check-flat-timing: FLAT_TOP_SPEF_fast = $(call flat_spef,prescreen,fast)
check-flat-timing: FLAT_LANE_SPEF_slow = $(call flat_spef,lane,slow)
check-flat-timing: FLAT_LANE_SPEF_fast = $(call flat_spef,lane,fast)
check-flat-timing: FLAT_PARASITICS = top $(call flat_source,prescreen), lane $(call flat_source,lane)
check-flat-timing: FLAT_CLOCK_TREE = $(PRESCREEN_CLOCK_TREE)
check-flat-timing: $(FLAT_INPUTS) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)
	$(call flat_timing,$(CHECKS))

# A lane SPEF with one loaded net taken out must fail the annotation item once
# for each lane copy, at the slow corner in the functional mode.
FLAT_TEST = $(CHECKS)/flat_drop_net
check-flat-timing-test: $(FLAT_INPUTS) $(LANE_LIB_SLOW)
	@mkdir -p $(FLAT_TEST)
	$(PYTHON) tests/cases/spef_drop_net.py $(call flat_spef,lane,slow) $(FLAT_TEST)/lane.spef
	export TOP_NETLIST=$(call flat_netlist,prescreen) LIBS="$(FLAT_LIBS_slow)" LANES="$(FLAT_LANES)" \
	    TOP_SPEF=$(call flat_spef,prescreen,slow) CORNER=slow PARASITICS=test CLOCK_TREE=$(PRESCREEN_CLOCK_TREE) \
	    SIGNOFF_MODE=func PINS=$(FLAT_TEST)/flat.pins; \
	VIEW=top LANE_LIB=$(LANE_LIB_SLOW) SDC=$(FLAT_SDC) WRITE_SDC=$(FLAT_TEST)/flat.sdc \
	    $(LAYOUT_SHELL) scripts/flat_timing.tcl > $(FLAT_TEST)/flat_timing.top.log 2>&1 \
	    || { tail -3 $(FLAT_TEST)/flat_timing.top.log; exit 1; }; \
	! VIEW=flat LANE_NETLIST=$(call flat_netlist,lane) LANE_SPEF=$(FLAT_TEST)/lane.spef SDC=$(FLAT_TEST)/flat.sdc \
	    $(LAYOUT_SHELL) scripts/flat_timing.tcl > $(FLAT_TEST)/flat_timing.log 2>&1
	grep -E '^FAIL unannotated:func +4 drivers with loads, 0 names not found, 0 in part' \
	    $(FLAT_TEST)/flat_timing.log

# ECO'D PAIR
# The level checks run again on the ECO'd lane and top, with the kit update's
# layer values and the ECO sign-off runs for flat timing. The bad-input tests
# are left out, since they test the checks and not the layouts, and so is the
# reset check, which reads only the RTL.
CHECKS_ECO := build/checks_eco
CHECKS_ECO_LANE = build/eco/lane
CHECKS_ECO_TOP = build/eco/prescreen
CHECKS_ECO_INPUTS = $(CHECKS_ECO_LANE)/lane.def $(CHECKS_ECO_LANE)/lane.v $(CHECKS_ECO_LANE)/lane.lef \
    $(CHECKS_ECO_LANE)/lane_slow.lib $(CHECKS_ECO_LANE)/lane_fast.lib $(CHECKS_ECO_TOP)/prescreen.def \
    $(CHECKS_ECO_TOP)/prescreen.v \
    build/kit_update/banned_cells.txt

# The ECO has no placed DEF, so the floorplan and scan structure are checked
# on its final one, and flat timing takes the clock tree as built. Its own
# netlists keep taps and fill, which no Liberty or cell model describes, so
# equivalence and scan shift read the netlists that the views step writes
# again from the ECO'd DEFs. The equivalence folder does not follow CHECKS
# by itself.
CHECKS_ECO_VARIABLES = CHECKS=$(CHECKS_ECO) \
    LANE_LAYOUT=$(CHECKS_ECO_LANE)/lane.def PRESCREEN_LAYOUT=$(CHECKS_ECO_TOP)/prescreen.def \
    LANE_PLACED_DEF=$(CHECKS_ECO_LANE)/lane.def PRESCREEN_PLACED_DEF=$(CHECKS_ECO_TOP)/prescreen.def \
    LANE_LEF=$(CHECKS_ECO_LANE)/lane.lef LANE_LIB_SLOW=$(CHECKS_ECO_LANE)/lane_slow.lib \
    LANE_LIB_FAST=$(CHECKS_ECO_LANE)/lane_fast.lib \
    LANE_CELLS_VIEW=$(CHECKS_ECO_LANE)/lane.v PRESCREEN_CELLS_VIEW=$(CHECKS_ECO_TOP)/prescreen.v \
    CHECKS_SET_RC=build/kit_update/setRC.tcl CHECKS_RCX_RULES=build/kit_update/rcx_patterns.rules \
    FLAT_SIGNOFF_lane=build/signoff/lane_eco FLAT_SIGNOFF_prescreen=build/signoff/prescreen_eco \
    PRESCREEN_CLOCK_TREE=1 \
    LANE_EQ_NETLIST=$(CHECKS_ECO)/views/lane.v PRESCREEN_EQ_NETLIST=$(CHECKS_ECO)/views/prescreen.v \
    EQ_ROOT=$(realpath $(dir $(CHECKS_ECO)))/$(notdir $(CHECKS_ECO))

# Make hands no -o to a sub-make. The ECO's files are therefore brought up to
# date here, or kept as they are with make -o, and the sub-make never builds
# them again.
checks-eco: $(CHECKS_ECO_INPUTS)
	$(MAKE) $(addprefix -o ,$^) $(LEVEL_CHECKS) $(CHECKS_ECO_VARIABLES)

# 1.5 GHZ GRADE
# The level checks on the grade's own layouts, with the kit update's layer
# values, the grade's sign-off runs for flat timing and its period in the
# constraints. Equivalence reads the netlists that the views step writes
# from the final DEFs, and synthesis runs again with the grade's settings to
# give its stages. The reset check reads only the RTL, which both grades
# share, so it runs with make checks.
CHECKS_1500 := build/checks_1500
CHECKS_1500_LANE = build/lane_1500
CHECKS_1500_TOP = build/prescreen_1500
CHECKS_1500_INPUTS = $(CHECKS_1500_LANE)/lane_final.def $(CHECKS_1500_LANE)/lane_final.v $(CHECKS_1500_LANE)/lane_placed.def \
    $(CHECKS_1500_LANE)/lane.lef $(CHECKS_1500_LANE)/lane_slow.lib $(CHECKS_1500_LANE)/lane_fast.lib \
    $(CHECKS_1500_TOP)/final.def $(CHECKS_1500_TOP)/placed.def build/kit_update/banned_cells.txt

CHECKS_1500_VARIABLES = CHECKS=$(CHECKS_1500) \
    LANE_LAYOUT=$(CHECKS_1500_LANE)/lane_final.def PRESCREEN_LAYOUT=$(CHECKS_1500_TOP)/final.def \
    LANE_PLACED_DEF=$(CHECKS_1500_LANE)/lane_placed.def PRESCREEN_PLACED_DEF=$(CHECKS_1500_TOP)/placed.def \
    LANE_LEF=$(CHECKS_1500_LANE)/lane.lef LANE_LIB_SLOW=$(CHECKS_1500_LANE)/lane_slow.lib \
    LANE_LIB_FAST=$(CHECKS_1500_LANE)/lane_fast.lib \
    LANE_CELLS_VIEW=$(CHECKS_1500_LANE)/lane_final.v PRESCREEN_CELLS_VIEW=$(CHECKS_1500_TOP)/final.def \
    CHECKS_SET_RC=build/kit_update/setRC.tcl CHECKS_RCX_RULES=build/kit_update/rcx_patterns.rules \
    FLAT_SIGNOFF_lane=build/signoff/lane_1500 FLAT_SIGNOFF_prescreen=build/signoff/prescreen_1500 \
    PRESCREEN_CLOCK_TREE=1 \
    LANE_EQ_NETLIST=$(CHECKS_1500)/views/lane.v PRESCREEN_EQ_NETLIST=$(CHECKS_1500)/views/prescreen.v \
    EQ_SYNTH_lane=$(CHECKS_1500_LANE)/synth.v EQ_SYNTH_prescreen=$(CHECKS_1500_TOP)/synth.v \
    EQ_ROOT=$(realpath $(dir $(CHECKS_1500)))/$(notdir $(CHECKS_1500))

# The grade's period and synthesis settings reach the sub-make's recipes
# through the environment.
CHECKS_1500_ENVIRONMENT = CLK_CORE_PERIOD=$(LANE_1500_PERIOD) SYNTH_VTS="RVT LVT SLVT" \
    SYNTH_BANNED_CELLS=build/kit_update/banned_cells.txt

.PHONY: checks-1500
checks-1500: $(CHECKS_1500_INPUTS)
	$(CHECKS_1500_ENVIRONMENT) $(MAKE) $(addprefix -o ,$^) $(LEVEL_CHECKS) $(CHECK_TESTS) $(CHECKS_1500_VARIABLES)
