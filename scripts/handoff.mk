include tools/eco.mk

HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_TEST = $(HANDOFF)/test
HANDOFF_PYTHON ?= python3 -B
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

.PHONY: handoff handoff-test

# VIEWS
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lane_$(corner).lib)
HANDOFF_NETLISTS = $(foreach level,lane prescreen,$(HANDOFF)/$(level).v $(HANDOFF)/$(level)_physical.v)
HANDOFF_SPEF = $(foreach level,lane prescreen,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef))
HANDOFF_SDC = $(foreach level,lane prescreen,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc))
HANDOFF_VIEWS = $(HANDOFF)/lane.gds $(HANDOFF)/prescreen.gds $(HANDOFF)/lane.lef $(HANDOFF_LIBERTY) \
    $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_TOP_VIEWS)
HANDOFF_READBACK = $(foreach sdc,$(HANDOFF_SDC),$(HANDOFF_WORK)/$(basename $(notdir $(sdc))).readback.log)

# FINAL LAYOUTS AND PIN CONTRACT
# Each hand-off names the final DEF of both levels and the committed pin
# tables that its pins must match.
HANDOFF_DEF_lane ?= $(LANE_ECO)/lane.def
HANDOFF_DEF_prescreen ?= $(PRESCREEN_ECO)/prescreen.def
HANDOFF_PIN_TABLE_lane ?= doc/pins/lane.csv
HANDOFF_PIN_TABLE_prescreen ?= doc/pins/prescreen.csv

# VIEWS OF THE TOP
HANDOFF_TOP_VIEWS =
include scripts/handoff_abstract.mk
include scripts/handoff_top_timing.mk
include scripts/handoff_pins.mk

# TIMING LIBRARIES
# The constraints are written at the slow corner, where the port budgets and
# reset bounds take their mean clock arrivals. The top times its lanes
# through the lane views of this hand-off.
HANDOFF_LANE_LIBS_slow = $(LANE_ECO_LIBS_SS)
HANDOFF_LANE_LIBS_typical = $(LANE_ECO_LIBS_TT)
HANDOFF_LANE_LIBS_fast = $(LANE_ECO_LIBS_FF)
HANDOFF_TIMING_LIBS_lane = $(LANE_ECO_LIBS_SS)
HANDOFF_TIMING_LIBS_prescreen = $(call eco_kit_libs,SS,$(PRESCREEN_ECO_VTS)) $(PRESCREEN_ECO_RAM_LIBS) \
    $(HANDOFF)/lane_slow.lib
HANDOFF_DATABASE_lane = $(LANE_ECO)/lane.odb
HANDOFF_DATABASE_prescreen = $(PRESCREEN_ECO)/prescreen.odb

# A timing session on a level's final layout and its slow-corner SPEF:
# $(call handoff_timing,LEVEL,MODE,SDC,SDC_OUT). With SDC_OUT empty the
# constraints are only read and timed.
define handoff_timing
	HANDOFF_LIBS="$(HANDOFF_TIMING_LIBS_$(1))" HANDOFF_DATABASE=$(HANDOFF_DATABASE_$(1)) \
	    HANDOFF_SPEF=$(HANDOFF)/$(1)_slow.spef HANDOFF_SDC=$(3) HANDOFF_SDC_OUT=$(4) SIGNOFF_MODE=$(2) \
	    $(ECO_TIMING_SHELL) scripts/handoff_timing.tcl
endef

# A read-back session whose log the check judges, so a session that fails
# still leaves its log: $(call handoff_readback,LEVEL,MODE,SDC,LOG).
define handoff_readback
	@mkdir -p $(dir $(4))
	$(call handoff_timing,$(1),$(2),$(3),) > $(4) 2>&1; echo "handoff session exit $$?" >> $(4)
endef

# CHECKS
handoff: $(HANDOFF_VIEWS) $(HANDOFF_READBACK) $(ECO_BANNED) handoff-abstract handoff-top-timing handoff-pins
	failed=0; \
	$(HANDOFF_PYTHON) scripts/handoff_check.py files $(HANDOFF) $(notdir $(HANDOFF_VIEWS)) || failed=1; \
	for netlist in $(HANDOFF_NETLISTS); do \
	    level=$$(basename $$netlist .v); level=$${level%_physical}; \
	    $(HANDOFF_PYTHON) scripts/banned_cells.py $$netlist --level $$level --banned $(ECO_BANNED) || failed=1; \
	done; \
	$(HANDOFF_PYTHON) scripts/handoff_check.py sdc $(HANDOFF_SDC) || failed=1; \
	for sdc in $(basename $(notdir $(HANDOFF_SDC))); do \
	    $(HANDOFF_PYTHON) scripts/handoff_check.py readback --original $(HANDOFF_WORK)/$$sdc.sdc.log \
	        --readback $(HANDOFF_WORK)/$$sdc.readback.log || failed=1; \
	done; \
	exit $$failed

# GDS
# The top's stream already holds the lanes' own, merged by the ECO.
$(HANDOFF)/lane.gds: $(LANE_ECO)/lane.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/prescreen.gds: $(PRESCREEN_ECO)/prescreen.gds
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# The kit update has one set of extraction rules, and sign-off extracts every
# corner with it, so each corner's SPEF is the one extraction of the ECO.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lane_$(corner).spef): $(LANE_ECO)/lane.spef
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/prescreen_$(corner).spef): $(PRESCREEN_ECO)/prescreen.spef
	@mkdir -p $(@D)
	cp $< $@

# NETLISTS AND ABSTRACT
$(HANDOFF)/lane.v $(HANDOFF)/lane_physical.v $(HANDOFF)/lane.lef &: $(LANE_ECO)/lane.odb scripts/handoff_physical.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DATABASE=$< HANDOFF_NETLIST=$(HANDOFF)/lane.v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/lane_physical.v \
	    HANDOFF_LEF=$(HANDOFF)/lane.lef $(ECO_TIMING_SHELL) scripts/handoff_physical.tcl \
	    > $(HANDOFF_WORK)/lane_physical.log 2>&1 || { tail -5 $(HANDOFF_WORK)/lane_physical.log; exit 1; }
	grep '^handoff physical' $(HANDOFF_WORK)/lane_physical.log

$(HANDOFF)/prescreen.v $(HANDOFF)/prescreen_physical.v &: $(PRESCREEN_ECO)/prescreen.odb scripts/handoff_physical.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DATABASE=$< HANDOFF_NETLIST=$(HANDOFF)/prescreen.v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/prescreen_physical.v \
	    $(ECO_TIMING_SHELL) scripts/handoff_physical.tcl \
	    > $(HANDOFF_WORK)/prescreen_physical.log 2>&1 || { tail -5 $(HANDOFF_WORK)/prescreen_physical.log; exit 1; }
	grep '^handoff physical' $(HANDOFF_WORK)/prescreen_physical.log

# LANE LIBERTY
# One session a corner, from constraints without their driving cell, which
# the top supplies. SIGNOFF_MODE stays unset, so scan_en and test_mode are
# free and the views carry the arcs of both modes, as the ECO's own views.
$(HANDOFF_WORK)/lane_views.sdc: constraints/lane.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

$(HANDOFF_LIBERTY): $(HANDOFF)/lane_%.lib: $(LANE_ECO)/lane.odb $(HANDOFF)/lane_%.spef $(HANDOFF_WORK)/lane_views.sdc \
        scripts/handoff_views.tcl
	env -u SIGNOFF_MODE HANDOFF_LIBS="$(HANDOFF_LANE_LIBS_$*)" HANDOFF_DATABASE=$< HANDOFF_SPEF=$(HANDOFF)/lane_$*.spef \
	    HANDOFF_SDC=$(HANDOFF_WORK)/lane_views.sdc HANDOFF_CORNER=$* HANDOFF_LIBERTY=$@ \
	    $(ECO_TIMING_SHELL) scripts/handoff_views.tcl > $(HANDOFF_WORK)/lane_$*.lib.log 2>&1 \
	    || { rm -f $@; tail -5 $(HANDOFF_WORK)/lane_$*.lib.log; exit 1; }
	grep '^handoff views' $(HANDOFF_WORK)/lane_$*.lib.log

# CONSTRAINTS
# Written by the timer from each mode's committed constraints, so that port
# delays, reset bounds and clock arrivals stand as numbers and nothing is
# sourced. The log keeps the slack that the read-back must repeat.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/lane_$(mode).sdc): $(HANDOFF)/lane_%.sdc: $(LANE_ECO)/lane.odb \
        $(HANDOFF)/lane_slow.spef constraints/lane.sdc scripts/handoff_timing.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_timing,lane,$*,constraints/lane.sdc,$@) > $(HANDOFF_WORK)/lane_$*.sdc.log 2>&1 \
	    || { rm -f $@; tail -5 $(HANDOFF_WORK)/lane_$*.sdc.log; exit 1; }
	grep '^handoff slack' $(HANDOFF_WORK)/lane_$*.sdc.log

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/prescreen_$(mode).sdc): $(HANDOFF)/prescreen_%.sdc: \
        $(PRESCREEN_ECO)/prescreen.odb $(HANDOFF)/prescreen_slow.spef $(HANDOFF)/lane_slow.lib \
        constraints/prescreen.sdc scripts/handoff_timing.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_timing,prescreen,$*,constraints/prescreen.sdc,$@) > $(HANDOFF_WORK)/prescreen_$*.sdc.log 2>&1 \
	    || { rm -f $@; tail -5 $(HANDOFF_WORK)/prescreen_$*.sdc.log; exit 1; }
	grep '^handoff slack' $(HANDOFF_WORK)/prescreen_$*.sdc.log

$(HANDOFF_WORK)/lane_%.readback.log: $(HANDOFF)/lane_%.sdc scripts/handoff_timing.tcl
	$(call handoff_readback,lane,$*,$<,$@)

$(HANDOFF_WORK)/prescreen_%.readback.log: $(HANDOFF)/prescreen_%.sdc scripts/handoff_timing.tcl
	$(call handoff_readback,prescreen,$*,$<,$@)

# BAD INPUTS
# Each check runs once on a copy spoilt by a generator in tests/cases/ and
# must fail there, with its own message.
handoff-test: $(HANDOFF_VIEWS) $(ECO_BANNED) handoff-abstract-test handoff-top-timing-test handoff-pins-test
	@mkdir -p $(HANDOFF_TEST)
	$(HANDOFF_PYTHON) tests/cases/handoff_missing_view.py $(HANDOFF) $(HANDOFF_TEST)/views \
	    --empty lane_typical.lib --missing prescreen_shift.sdc $(notdir $(HANDOFF_VIEWS))
	! $(HANDOFF_PYTHON) scripts/handoff_check.py files $(HANDOFF_TEST)/views $(notdir $(HANDOFF_VIEWS)) \
	    > $(HANDOFF_TEST)/files.log 2>&1
	grep -q 'lane_typical.lib:empty' $(HANDOFF_TEST)/files.log
	grep -q 'prescreen_shift.sdc:missing' $(HANDOFF_TEST)/files.log
	grep '^FAIL handoff_files' $(HANDOFF_TEST)/files.log

	$(HANDOFF_PYTHON) tests/cases/handoff_banned_cell.py $(HANDOFF)/lane.v $(HANDOFF_TEST)/lane_banned.v \
	    --banned $(ECO_BANNED)
	! $(HANDOFF_PYTHON) scripts/banned_cells.py $(HANDOFF_TEST)/lane_banned.v --level lane --banned $(ECO_BANNED) \
	    > $(HANDOFF_TEST)/banned.log 2>&1
	grep '^FAIL banned_cells:lane 1 ' $(HANDOFF_TEST)/banned.log

	$(HANDOFF_PYTHON) tests/cases/handoff_sdc_outside.py $(HANDOFF)/lane_func.sdc $(HANDOFF_TEST)/lane_outside.sdc
	! $(HANDOFF_PYTHON) scripts/handoff_check.py sdc $(HANDOFF_TEST)/lane_outside.sdc > $(HANDOFF_TEST)/sdc.log 2>&1
	grep -q 'source is no SDC command' $(HANDOFF_TEST)/sdc.log
	grep -q 'not a number' $(HANDOFF_TEST)/sdc.log
	grep '^FAIL handoff_sdc' $(HANDOFF_TEST)/sdc.log

	$(HANDOFF_PYTHON) tests/cases/handoff_sdc_unknown_port.py $(HANDOFF)/lane_func.sdc $(HANDOFF_TEST)/lane_unknown_port.sdc
	$(call handoff_readback,lane,func,$(HANDOFF_TEST)/lane_unknown_port.sdc,$(HANDOFF_TEST)/unknown_port.readback.log)
	! $(HANDOFF_PYTHON) scripts/handoff_check.py readback --original $(HANDOFF_WORK)/lane_func.sdc.log \
	    --readback $(HANDOFF_TEST)/unknown_port.readback.log > $(HANDOFF_TEST)/unknown_port.log 2>&1
	grep -q 'while reading' $(HANDOFF_TEST)/unknown_port.log
	grep '^FAIL handoff_readback' $(HANDOFF_TEST)/unknown_port.log

	$(HANDOFF_PYTHON) tests/cases/handoff_sdc_period.py $(HANDOFF)/lane_func.sdc $(HANDOFF_TEST)/lane_period.sdc
	$(call handoff_readback,lane,func,$(HANDOFF_TEST)/lane_period.sdc,$(HANDOFF_TEST)/period.readback.log)
	! $(HANDOFF_PYTHON) scripts/handoff_check.py readback --original $(HANDOFF_WORK)/lane_func.sdc.log \
	    --readback $(HANDOFF_TEST)/period.readback.log > $(HANDOFF_TEST)/period.log 2>&1
	grep -q 'worst setup slack' $(HANDOFF_TEST)/period.log
	grep '^FAIL handoff_readback' $(HANDOFF_TEST)/period.log

# 1.5 GHZ GRADE
# The same views and checks for the grade, from its final layouts, in their
# own folder. Each level's database, GDS and one extraction by the updated
# rules are staged where the rules above look for the ECO's, and a sub-make
# runs the rules with the grade's period and thresholds. Its pins are held
# to release 1.0's pin tables, so that both grades keep one pin contract.
HANDOFF_1500 = build/handoff_1500
HANDOFF_1500_LANE = $(HANDOFF_1500)/stage/lane
HANDOFF_1500_TOP = $(HANDOFF_1500)/stage/prescreen
HANDOFF_1500_STAGED = $(HANDOFF_1500_LANE)/lane.odb $(HANDOFF_1500_LANE)/lane.gds $(HANDOFF_1500_LANE)/lane.spef \
    $(HANDOFF_1500_TOP)/prescreen.odb $(HANDOFF_1500_TOP)/prescreen.gds $(HANDOFF_1500_TOP)/prescreen.spef \
    $(ECO_BANNED) \
    $(LANE_1500_BUILD)/lane_final.def $(PRESCREEN_1500_BUILD)/final.def

.PHONY: handoff-1500
ifndef HANDOFF_GRADE
handoff: handoff-1500
endif

handoff-1500: $(HANDOFF_1500_STAGED) spares-check
	CLK_CORE_PERIOD=$(LANE_1500_PERIOD) $(MAKE) $(addprefix -o ,$(HANDOFF_1500_STAGED)) handoff handoff-test \
	    HANDOFF_GRADE=1500 HANDOFF=$(HANDOFF_1500) LANE_ECO=$(HANDOFF_1500_LANE) PRESCREEN_ECO=$(HANDOFF_1500_TOP) \
	    LANE_ECO_VTS="RVT LVT SLVT" \
	    HANDOFF_DEF_lane=$(LANE_1500_BUILD)/lane_final.def HANDOFF_DEF_prescreen=$(PRESCREEN_1500_BUILD)/final.def

$(HANDOFF_1500_LANE)/lane.odb: $(LANE_1500_BUILD)/lane_final.gds
	@mkdir -p $(@D)
	cp $(LANE_1500_RESULTS)/6_final.odb $@

$(HANDOFF_1500_LANE)/lane.gds: $(LANE_1500_BUILD)/lane_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_1500_TOP)/prescreen.odb: $(PRESCREEN_1500_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $(PRESCREEN_1500_RESULTS)/6_final.odb $@

# The top's stream holds the lanes', which its flow merges.
$(HANDOFF_1500_TOP)/prescreen.gds: $(PRESCREEN_1500_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_1500)/stage/%.spef: $(HANDOFF_1500)/stage/%.odb $(ECO_RCX_RULES)
	$(call eco_extract,$<,$(ECO_RCX_RULES),$@)

# SPARE CELLS
# The integration notes list the grade's spare cells from its final DEFs.
# spares-lists writes the lists, and spares-check compares them with the
# final layouts.
SPARES_LISTS = doc/spares_lane_1500.rst doc/spares_prescreen_1500.rst
SPARES_LAYOUT_lane = $(LANE_1500_BUILD)/lane_final.def
SPARES_LAYOUT_prescreen = $(PRESCREEN_1500_BUILD)/final.def

.PHONY: spares-lists spares-check
spares-lists: $(SPARES_LAYOUT_lane) $(SPARES_LAYOUT_prescreen)
	$(HANDOFF_PYTHON) scripts/spares_list.py $(SPARES_LAYOUT_lane) doc/spares_lane_1500.rst --level lane
	$(HANDOFF_PYTHON) scripts/spares_list.py $(SPARES_LAYOUT_prescreen) doc/spares_prescreen_1500.rst --level prescreen

spares-check: $(SPARES_LAYOUT_lane) $(SPARES_LAYOUT_prescreen)
	@mkdir -p $(HANDOFF_1500)
	$(HANDOFF_PYTHON) scripts/spares_list.py $(SPARES_LAYOUT_lane) $(HANDOFF_1500)/spares_lane.rst --level lane
	$(HANDOFF_PYTHON) scripts/spares_list.py $(SPARES_LAYOUT_prescreen) $(HANDOFF_1500)/spares_prescreen.rst \
	    --level prescreen
	diff -u doc/spares_lane_1500.rst $(HANDOFF_1500)/spares_lane.rst
	diff -u doc/spares_prescreen_1500.rst $(HANDOFF_1500)/spares_prescreen.rst
	@echo "PASS spares: the integration notes list the spare cells of both final layouts"

# REVISION 2 OF THE GRADE
# The same views and checks from revision 2's layouts, in their own folder.
# The lane's abstract must equal release 1.1's, which the top's chip
# integration already holds, and the spare lists show which spares the
# change uses.
HANDOFF_REV2 = build/handoff_rev2
HANDOFF_REV2_LANE = $(HANDOFF_REV2)/stage/lane
HANDOFF_REV2_TOP = $(HANDOFF_REV2)/stage/prescreen
HANDOFF_REV2_STAGED = $(HANDOFF_REV2_LANE)/lane.odb $(HANDOFF_REV2_LANE)/lane.gds $(HANDOFF_REV2_LANE)/lane.spef \
    $(HANDOFF_REV2_TOP)/prescreen.odb $(HANDOFF_REV2_TOP)/prescreen.gds $(HANDOFF_REV2_TOP)/prescreen.spef \
    $(ECO_BANNED) \
    $(REV2_LANE)/lane.def $(REV2_TOP)/prescreen.def

.PHONY: handoff-rev2 spares-lists-rev2 spares-check-rev2
ifndef HANDOFF_GRADE
handoff: handoff-rev2
endif

handoff-rev2: $(HANDOFF_REV2_STAGED) $(LANE_1500_BUILD)/lane.lef spares-check-rev2
	CLK_CORE_PERIOD=$(LANE_1500_PERIOD) $(MAKE) $(addprefix -o ,$(HANDOFF_REV2_STAGED)) handoff handoff-test \
	    HANDOFF_GRADE=rev2 HANDOFF=$(HANDOFF_REV2) LANE_ECO=$(HANDOFF_REV2_LANE) PRESCREEN_ECO=$(HANDOFF_REV2_TOP) \
	    LANE_ECO_VTS="RVT LVT SLVT" \
	    HANDOFF_DEF_lane=$(REV2_LANE)/lane.def HANDOFF_DEF_prescreen=$(REV2_TOP)/prescreen.def
	cmp $(HANDOFF_REV2)/lane.lef $(LANE_1500_BUILD)/lane.lef
	@echo "PASS handoff-rev2: the lane's abstract equals release 1.1's"

$(HANDOFF_REV2_LANE)/lane.odb: $(REV2_LANE)/lane.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_REV2_LANE)/lane.gds: $(REV2_LANE)/lane.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_REV2_TOP)/prescreen.odb: $(REV2_TOP)/prescreen.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_REV2_TOP)/prescreen.gds: $(REV2_TOP)/prescreen.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_REV2)/stage/%.spef: $(HANDOFF_REV2)/stage/%.odb $(ECO_RCX_RULES)
	$(call eco_extract,$<,$(ECO_RCX_RULES),$@)

SPARES_REV2_LISTS = doc/spares_lane_1500_rev2.rst doc/spares_prescreen_1500_rev2.rst

spares-lists-rev2: $(REV2_LANE)/lane.def $(REV2_TOP)/prescreen.def
	$(HANDOFF_PYTHON) scripts/spares_list.py $(REV2_LANE)/lane.def doc/spares_lane_1500_rev2.rst --level lane
	$(HANDOFF_PYTHON) scripts/spares_list.py $(REV2_TOP)/prescreen.def doc/spares_prescreen_1500_rev2.rst --level prescreen

spares-check-rev2: $(REV2_LANE)/lane.def $(REV2_TOP)/prescreen.def
	@mkdir -p $(HANDOFF_REV2)
	$(HANDOFF_PYTHON) scripts/spares_list.py $(REV2_LANE)/lane.def $(HANDOFF_REV2)/spares_lane.rst --level lane
	$(HANDOFF_PYTHON) scripts/spares_list.py $(REV2_TOP)/prescreen.def $(HANDOFF_REV2)/spares_prescreen.rst --level prescreen
	diff -u doc/spares_lane_1500_rev2.rst $(HANDOFF_REV2)/spares_lane.rst
	diff -u doc/spares_prescreen_1500_rev2.rst $(HANDOFF_REV2)/spares_prescreen.rst
	@echo "PASS spares: the integration notes list revision 2's spare cells, those in use among them"

# W = 4 DERIVATIVE
# The same views and checks from the derivative's final layouts, in their own
# folder, at its period and on the updated kit with all three thresholds.
# Its pins are held to the derivative's own pin tables.
HANDOFF_W4 = build/handoff_w4
HANDOFF_W4_LANE = $(HANDOFF_W4)/stage/lane
HANDOFF_W4_TOP = $(HANDOFF_W4)/stage/prescreen
HANDOFF_W4_STAGED = $(HANDOFF_W4_LANE)/lane.odb $(HANDOFF_W4_LANE)/lane.gds $(HANDOFF_W4_LANE)/lane.spef \
    $(HANDOFF_W4_TOP)/prescreen.odb $(HANDOFF_W4_TOP)/prescreen.gds $(HANDOFF_W4_TOP)/prescreen.spef \
    $(ECO_BANNED) \
    build/lane_w4/lane_final.def build/prescreen_w4/final.def

.PHONY: handoff-w4
ifndef HANDOFF_GRADE
handoff: handoff-w4
endif

handoff-w4: $(HANDOFF_W4_STAGED) spares-check-w4
	CLK_CORE_PERIOD=$(LANE_W4_PERIOD) $(MAKE) $(addprefix -o ,$(HANDOFF_W4_STAGED)) handoff handoff-test \
	    HANDOFF_GRADE=w4 HANDOFF=$(HANDOFF_W4) LANE_ECO=$(HANDOFF_W4_LANE) PRESCREEN_ECO=$(HANDOFF_W4_TOP) \
	    LANE_ECO_VTS="RVT LVT SLVT" \
	    HANDOFF_DEF_lane=build/lane_w4/lane_final.def HANDOFF_DEF_prescreen=build/prescreen_w4/final.def \
	    HANDOFF_PIN_TABLE_lane=doc/pins/lane_w4.csv HANDOFF_PIN_TABLE_prescreen=doc/pins/prescreen_w4.csv

$(HANDOFF_W4_LANE)/lane.odb: build/lane_w4/lane_final.gds
	@mkdir -p $(@D)
	cp $(LANE_W4_RESULTS)/6_final.odb $@

$(HANDOFF_W4_LANE)/lane.gds: build/lane_w4/lane_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_W4_TOP)/prescreen.odb: build/prescreen_w4/final.gds
	@mkdir -p $(@D)
	cp $(PRESCREEN_W4_RESULTS)/6_final.odb $@

# The top's stream holds the lanes', which its flow merges.
$(HANDOFF_W4_TOP)/prescreen.gds: build/prescreen_w4/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_W4)/stage/%.spef: $(HANDOFF_W4)/stage/%.odb $(ECO_RCX_RULES)
	$(call eco_extract,$<,$(ECO_RCX_RULES),$@)
