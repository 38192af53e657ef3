include tools/eco.mk

ECO_BUILD := build/eco
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_LIB_DIR = $(ECO_PLATFORM)/lib/NLDM
ECO_PYTHON ?= python3 -B
KLAYOUT ?= klayout

.PHONY: lane-eco prescreen-eco eco eco-test eco-test-signoff eco-report eco-flat-timing eco-table eco-table-check \
    signoff-lane-eco signoff-prescreen-eco signoff-eco signoff-lane-eco-start signoff-prescreen-eco-start

eco: lane-eco prescreen-eco

# KIT UPDATE
# The rule for these three files is in the Makefile.
KIT_UPDATE_DIR = build/kit_update
ECO_SET_RC = $(KIT_UPDATE_DIR)/setRC.tcl
ECO_RCX_RULES = $(KIT_UPDATE_DIR)/rcx_patterns.rules
ECO_BANNED = $(KIT_UPDATE_DIR)/banned_cells.txt
KIT_RCX_RULES = $(ECO_PLATFORM)/rcx_patterns.rules

# REPLACEMENT TABLE
# The table is committed, and the check builds it again from the kit and
# compares, and compares its banned masters with the kit update's list.
ECO_TABLE = eco/banned_cells.csv
ECO_TABLE_BUILD := build/eco_table
ECO_TABLE_LEVELS = --level lane "$(LANE_ECO_VTS)" "$(LANE_ECO_DONT_USE)" \
    --level prescreen "$(PRESCREEN_ECO_VTS)" "$(PRESCREEN_ECO_DONT_USE)"

eco-table:
	$(ECO_PYTHON) eco/banned_table.py --platform $(ECO_PLATFORM) $(ECO_TABLE_LEVELS) --out $(ECO_TABLE)

eco-table-check: $(ECO_BANNED)
	@mkdir -p $(ECO_TABLE_BUILD)
	$(ECO_PYTHON) eco/banned_table.py --platform $(ECO_PLATFORM) $(ECO_TABLE_LEVELS) \
	    --out $(ECO_TABLE_BUILD)/banned_cells.csv
	diff -u $(ECO_TABLE) $(ECO_TABLE_BUILD)/banned_cells.csv
	for level in lane prescreen; do \
	    grep "^$$level," $(ECO_TABLE) | cut -d, -f2 | sort > $(ECO_TABLE_BUILD)/$$level.banned; \
	    diff -u <(sort $(ECO_BANNED)) $(ECO_TABLE_BUILD)/$$level.banned || exit 1; \
	done
	@echo "PASS eco-table: $(ECO_TABLE) equals the table built from the kit and covers $$(grep -c . $(ECO_BANNED)) banned masters"

# KIT
# $(call eco_kit_libs,CORNER,THRESHOLDS)
eco_kit_libs = $(foreach vt,$(2), \
    $(ECO_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ECO_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(ECO_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ECO_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
eco_fill_cells = $(foreach vt,$(1), \
    $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
eco_lefs = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(1),$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
eco_cell_gds = $(foreach vt,$(1),$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# PARASITICS
# One extraction serves every corner, since the kit has one set of rules:
# $(call eco_extract,DATABASE,RULES,SPEF).
define eco_extract
	ECO_DATABASE=$(1) ECO_RCX_RULES=$(2) ECO_SPEF=$(3) \
	    $(ECO_SHELL) eco/extract.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
	tail -1 $(3).log
endef

# TIMING
# Setup and hold of a routed database in both modes at the slow and the fast
# corner, one session each: $(call eco_timing,LEVEL,DATABASE,SPEF,SS_LIBS,FF_LIBS,OUT).
define eco_timing
	@mkdir -p $(dir $(6))
	rm -f $(6) $(6).*.log
	for corner in SS FF; do for mode in func shift; do \
	    if [ $$corner = SS ]; then libs="$(4)"; else libs="$(5)"; fi; \
	    ECO_LIBS="$$libs" ECO_DATABASE=$(2) ECO_SPEF=$(3) ECO_SDC=constraints/$(1).sdc \
	        ECO_CORNER=$$corner SIGNOFF_MODE=$$mode \
	        $(ECO_TIMING_SHELL) eco/timing.tcl > $(6).$$corner.$$mode.log 2>&1 & \
	done; done; wait
	cat $(6).SS.func.log $(6).FF.func.log $(6).SS.shift.log $(6).FF.shift.log | grep '^slack' > $(6).tmp
	test $$(wc -l < $(6).tmp) -eq 8 || { grep -h -i error $(6).*.log | head -5; exit 1; }
	mv $(6).tmp $(6)
	cat $(6)
endef

# Banned cells of a layout; a count above zero is a result, not an error:
# $(call eco_banned,LEVEL,VIEW,OUT).
define eco_banned
	@mkdir -p $(dir $(3))
	$(ECO_PYTHON) scripts/banned_cells.py $(2) --level $(1) --banned $(ECO_BANNED) > $(3) || [ $$? -eq 1 ]
	tail -1 $(3)
endef

# One ECO round on a routed database:
# $(call eco_round,START,SDC,SS_LIBS,FF_LIBS,DONT_USE,FILL,MARGINS,OUT,LEVEL).
define eco_round
	@mkdir -p $(8)
	ECO_START=$(1) ECO_SDC=$(2) ECO_LIBS_SLOW="$(3)" ECO_LIBS_FAST="$(4)" \
	    ECO_SET_RC=$(ECO_SET_RC) ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_BANNED=$(ECO_BANNED) \
	    ECO_TABLE=$(ECO_TABLE) ECO_LEVEL=$(9) \
	    ECO_DONT_USE="$(5)" ECO_FILL_CELLS="$(6)" ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) $(7) ECO_OUT=$(8) \
	    $(ECO_SHELL) eco/eco.tcl > $(8)/eco.log 2>&1 || { tail -5 $(8)/eco.log; exit 1; }
	grep '^eco ' $(8)/eco.log
endef

# STREAM
# The technology file names its LEFs relative to the DEF's folder, so it is
# written next to the DEF: $(call eco_gds,DEF,LEFS,GDS_FILES,EMPTY_CELLS,OUT).
define eco_gds
	$(ECO_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/KLayout/asap7.lyt \
	    --output $(dir $(1))klayout.lyt --lef-files $(2) --reference-dir $(dir $(1))
	GDS_ALLOW_EMPTY='$(4)' $(KLAYOUT) -zz -rd design_name=$(basename $(notdir $(1))) -rd in_def=$(1) \
	    -rd in_files="$(3)" -rd seal_file= -rd out_file=$(5) -rd tech_file=$(dir $(1))klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(5).log 2>&1 || { rm -f $(5); tail -5 $(5).log; exit 1; }
	grep -i 'warning\|orphan' $(5).log
endef

# LANE
LANE_ECO := $(ECO_BUILD)/lane
LANE_ECO_START := $(LANE_ECO)/start
LANE_ECO_VTS = RVT LVT
LANE_ECO_BANKS = fakeregfile_64x64 fakeregfile_128x64
LANE_ECO_LIBS_SS = $(call eco_kit_libs,SS,$(LANE_ECO_VTS)) $(foreach bank,$(LANE_ECO_BANKS),$(ECO_LIB_DIR)/$(bank).lib)
LANE_ECO_LIBS_TT = $(call eco_kit_libs,TT,$(LANE_ECO_VTS)) $(foreach bank,$(LANE_ECO_BANKS),$(ECO_LIB_DIR)/$(bank).lib)
LANE_ECO_LIBS_FF = $(call eco_kit_libs,FF,$(LANE_ECO_VTS)) $(foreach bank,$(LANE_ECO_BANKS),$(ECO_LIB_DIR)/$(bank).lib)
LANE_ECO_LEFS = $(call eco_lefs,R L) $(foreach bank,$(LANE_ECO_BANKS),$(ECO_PLATFORM)/lef/$(bank).lef)

# The lane flow's own bar, to which the update adds its cells, and the
# lane's fill. The lane's routing step keeps 35 ps of setup in hand for the
# update, which the ECO may spend, so it aims at zero. Hold keeps the flow's
# margin.
LANE_ECO_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
LANE_ECO_FILL = $(call eco_fill_cells,R L)
LANE_ECO_MARGINS = SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=10

lane-eco: $(LANE_ECO)/timing_start_kit.txt $(LANE_ECO)/timing_start.txt $(LANE_ECO)/banned_start.txt \
    $(LANE_ECO)/lane.gds $(LANE_ECO)/lane.lef $(LANE_ECO)/banned.txt $(LANE_ECO)/timing.txt

# The lane flow rewrites its results in place, so the ECO starts from copies.
# The copy keeps the flow's dates but the database, which would otherwise
# look older than the flow's GDS and be copied again on every call.
$(LANE_ECO_START)/6_final.odb: $(LANE_BUILD)/lane_final.gds
	@mkdir -p $(@D)
	cp -p $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.gds $(@D)/
	cp -p $(LANE_NETLIST) $(@D)/synth.v
	cp -p $(LANE_RESULTS)/6_final.odb $@
	touch $@

$(LANE_ECO)/start.spef: $(LANE_ECO_START)/6_final.odb $(ECO_BANNED) eco/extract.tcl
	$(call eco_extract,$<,$(ECO_RCX_RULES),$@)

$(LANE_ECO)/start_kit.spef: $(LANE_ECO_START)/6_final.odb eco/extract.tcl
	$(call eco_extract,$<,$(KIT_RCX_RULES),$@)

$(LANE_ECO)/timing_start.txt: $(LANE_ECO)/start.spef eco/timing.tcl
	$(call eco_timing,lane,$(LANE_ECO_START)/6_final.odb,$<,$(LANE_ECO_LIBS_SS),$(LANE_ECO_LIBS_FF),$@)

$(LANE_ECO)/timing_start_kit.txt: $(LANE_ECO)/start_kit.spef eco/timing.tcl
	$(call eco_timing,lane,$(LANE_ECO_START)/6_final.odb,$<,$(LANE_ECO_LIBS_SS),$(LANE_ECO_LIBS_FF),$@)

$(LANE_ECO)/banned_start.txt: $(LANE_ECO_START)/6_final.odb $(ECO_BANNED)
	$(call eco_banned,lane,$(LANE_ECO_START)/6_final.def,$@)

# ECO ROUND
$(LANE_ECO)/lane.odb $(LANE_ECO)/lane.def $(LANE_ECO)/lane.v &: $(LANE_ECO_START)/6_final.odb $(ECO_BANNED) $(ECO_TABLE) eco/eco.tcl \
        $(ECO_REPAIR_TCL) constraints/lane.sdc | $(LANE_ECO)/timing_start.txt $(LANE_ECO)/timing_start_kit.txt \
        $(LANE_ECO)/banned_start.txt
	$(call eco_round,$<,constraints/lane.sdc,$(LANE_ECO_LIBS_SS),$(LANE_ECO_LIBS_FF),$(LANE_ECO_DONT_USE), \
	    $(LANE_ECO_FILL),$(LANE_ECO_MARGINS),$(LANE_ECO),lane)

$(LANE_ECO)/lane.spef: $(LANE_ECO)/lane.odb eco/extract.tcl
	$(call eco_extract,$<,$(ECO_RCX_RULES),$@)

$(LANE_ECO)/timing.txt: $(LANE_ECO)/lane.spef eco/timing.tcl
	$(call eco_timing,lane,$(LANE_ECO)/lane.odb,$<,$(LANE_ECO_LIBS_SS),$(LANE_ECO_LIBS_FF),$@)

$(LANE_ECO)/banned.txt: $(LANE_ECO)/lane.def
	$(ECO_PYTHON) scripts/banned_cells.py $< --level lane --banned $(ECO_BANNED) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

$(LANE_ECO)/lane.gds: $(LANE_ECO)/lane.def
	$(call eco_gds,$<,$(LANE_ECO_LEFS),$(call eco_cell_gds,R L),fake.*,$@)

# LANE VIEWS
# Each corner's Liberty comes from a session of its own, and the constraints
# lose their driving cell, which the top supplies.
$(LANE_ECO)/views.sdc: constraints/lane.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LANE_ECO)/lane.lef $(LANE_ECO)/lane_slow.lib $(LANE_ECO)/lane_typical.lib $(LANE_ECO)/lane_fast.lib &: \
        $(LANE_ECO)/lane.spef $(LANE_ECO)/views.sdc eco/views.tcl
	for role in slow typical fast; do \
	    case $$role in slow) libs="$(LANE_ECO_LIBS_SS)";; typical) libs="$(LANE_ECO_LIBS_TT)";; \
	        *) libs="$(LANE_ECO_LIBS_FF)";; esac; \
	    ECO_LIBS="$$libs" ECO_DATABASE=$(LANE_ECO)/lane.odb ECO_SPEF=$< ECO_SDC=$(LANE_ECO)/views.sdc \
	        ECO_ROLE=$$role ECO_VIEWS=$(LANE_ECO) ECO_LEF=$$([ $$role = slow ] && echo $(LANE_ECO)/lane.lef) \
	        $(ECO_TIMING_SHELL) eco/views.tcl > $(LANE_ECO)/views_$$role.log 2>&1 & \
	done; wait
	tail -qn 1 $(LANE_ECO)/views_slow.log $(LANE_ECO)/views_typical.log $(LANE_ECO)/views_fast.log
	test -s $(LANE_ECO)/lane.lef -a -s $(LANE_ECO)/lane_slow.lib -a -s $(LANE_ECO)/lane_typical.lib \
	    -a -s $(LANE_ECO)/lane_fast.lib

# TOP
PRESCREEN_ECO := $(ECO_BUILD)/prescreen
PRESCREEN_ECO_START := $(PRESCREEN_ECO)/start
PRESCREEN_ECO_VTS = LVT RVT SLVT
PRESCREEN_ECO_RAMS = fakeram7_64x256 fakeram7_64x28
PRESCREEN_ECO_RAM_LIBS = $(foreach ram,$(PRESCREEN_ECO_RAMS),$(ECO_LIB_DIR)/$(ram).lib)
PRESCREEN_ECO_LIBS_SS = $(call eco_kit_libs,SS,$(PRESCREEN_ECO_VTS)) $(PRESCREEN_ECO_RAM_LIBS) $(LANE_ECO)/lane_slow.lib
PRESCREEN_ECO_LIBS_FF = $(call eco_kit_libs,FF,$(PRESCREEN_ECO_VTS)) $(PRESCREEN_ECO_RAM_LIBS) $(LANE_ECO)/lane_fast.lib
PRESCREEN_ECO_LEFS = $(call eco_lefs,L R SL) $(foreach ram,$(PRESCREEN_ECO_RAMS),$(ECO_PLATFORM)/lef/$(ram).lef) \
    $(LANE_ECO)/lane.lef

# The frozen top is timed before the ECO with the lane views that it was
# built with.
PRESCREEN_START_LIBS_SS = $(call eco_kit_libs,SS,$(PRESCREEN_ECO_VTS)) $(PRESCREEN_ECO_RAM_LIBS) \
    $(PRESCREEN_ECO_START)/lane_slow.lib
PRESCREEN_START_LIBS_FF = $(call eco_kit_libs,FF,$(PRESCREEN_ECO_VTS)) $(PRESCREEN_ECO_RAM_LIBS) \
    $(PRESCREEN_ECO_START)/lane_fast.lib

# The top flow's own bar and fill, and the margins of its routing step.
PRESCREEN_ECO_DONT_USE = $(PRESCREEN_DONT_USE)
PRESCREEN_ECO_FILL = $(call eco_fill_cells,L R SL)
PRESCREEN_ECO_MARGINS = SETUP_SLACK_MARGIN=20 HOLD_SLACK_MARGIN=15

prescreen-eco: $(PRESCREEN_ECO)/timing_start_kit.txt $(PRESCREEN_ECO)/timing_start.txt \
    $(PRESCREEN_ECO)/banned_start.txt $(PRESCREEN_ECO)/prescreen.gds $(PRESCREEN_ECO)/banned.txt \
    $(PRESCREEN_ECO)/timing.txt

# The top has no rule for its results as files: make prescreen-final
# builds them.
$(PRESCREEN_ECO_START)/6_final.odb: $(PRESCREEN_BUILD)/final.gds
	@mkdir -p $(@D)
	cp -p $(PRESCREEN_RESULTS)/6_final.def $(PRESCREEN_RESULTS)/6_final.gds $(PRESCREEN_BUILD)/synth.v $(@D)/
	cp -p $(LANE_LIB_SLOW) $(@D)/lane_slow.lib
	cp -p $(LANE_LIB_FAST) $(@D)/lane_fast.lib
	cp -p $(PRESCREEN_RESULTS)/6_final.odb $@
	touch $@

$(PRESCREEN_ECO)/start.spef: $(PRESCREEN_ECO_START)/6_final.odb $(ECO_BANNED) eco/extract.tcl
	$(call eco_extract,$<,$(ECO_RCX_RULES),$@)

$(PRESCREEN_ECO)/start_kit.spef: $(PRESCREEN_ECO_START)/6_final.odb eco/extract.tcl
	$(call eco_extract,$<,$(KIT_RCX_RULES),$@)

$(PRESCREEN_ECO)/timing_start.txt: $(PRESCREEN_ECO)/start.spef eco/timing.tcl
	$(call eco_timing,prescreen,$(PRESCREEN_ECO_START)/6_final.odb,$<, \
	    $(PRESCREEN_START_LIBS_SS),$(PRESCREEN_START_LIBS_FF),$@)

$(PRESCREEN_ECO)/timing_start_kit.txt: $(PRESCREEN_ECO)/start_kit.spef eco/timing.tcl
	$(call eco_timing,prescreen,$(PRESCREEN_ECO_START)/6_final.odb,$<, \
	    $(PRESCREEN_START_LIBS_SS),$(PRESCREEN_START_LIBS_FF),$@)

$(PRESCREEN_ECO)/banned_start.txt: $(PRESCREEN_ECO_START)/6_final.odb $(ECO_BANNED)
	$(call eco_banned,prescreen,$(PRESCREEN_ECO_START)/6_final.def,$@)

# ECO ROUND
$(PRESCREEN_ECO)/prescreen.odb $(PRESCREEN_ECO)/prescreen.def $(PRESCREEN_ECO)/prescreen.v &: $(PRESCREEN_ECO_START)/6_final.odb \
        $(ECO_BANNED) $(ECO_TABLE) eco/eco.tcl $(ECO_REPAIR_TCL) constraints/prescreen.sdc \
        $(LANE_ECO)/lane_slow.lib $(LANE_ECO)/lane_fast.lib | $(PRESCREEN_ECO)/timing_start.txt \
        $(PRESCREEN_ECO)/timing_start_kit.txt $(PRESCREEN_ECO)/banned_start.txt
	$(call eco_round,$<,constraints/prescreen.sdc,$(PRESCREEN_ECO_LIBS_SS),$(PRESCREEN_ECO_LIBS_FF), \
	    $(PRESCREEN_ECO_DONT_USE),$(PRESCREEN_ECO_FILL),$(PRESCREEN_ECO_MARGINS),$(PRESCREEN_ECO),prescreen)

$(PRESCREEN_ECO)/prescreen.spef: $(PRESCREEN_ECO)/prescreen.odb eco/extract.tcl
	$(call eco_extract,$<,$(ECO_RCX_RULES),$@)

$(PRESCREEN_ECO)/timing.txt: $(PRESCREEN_ECO)/prescreen.spef eco/timing.tcl
	$(call eco_timing,prescreen,$(PRESCREEN_ECO)/prescreen.odb,$<,$(PRESCREEN_ECO_LIBS_SS),$(PRESCREEN_ECO_LIBS_FF),$@)

$(PRESCREEN_ECO)/banned.txt: $(PRESCREEN_ECO)/prescreen.def
	$(ECO_PYTHON) scripts/banned_cells.py $< --level prescreen --banned $(ECO_BANNED) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -1 $@

$(PRESCREEN_ECO)/prescreen.gds: $(PRESCREEN_ECO)/prescreen.def $(LANE_ECO)/lane.gds
	$(call eco_gds,$<,$(PRESCREEN_ECO_LEFS),$(call eco_cell_gds,L R SL) $(LANE_ECO)/lane.gds,fake.*,$@)

# SEEDED TEST
# The frozen levels hold only some banned masters, so copies of them get every
# banned master that their rows can take, at every threshold. The copies load
# the thresholds that the level does not use, for the seeds' timing only, and
# bar them. Each copy must fail the banned cell check before the ECO and pass
# after it, with every swap and split in the table applied.
ECO_TEST := build/eco_seed
ECO_SEED_COUNT = 2
ECO_SEED_LEFS = $(ECO_PLATFORM)/lef/asap7sc7p5t_DFFHQNH2V2X.lef $(ECO_PLATFORM)/lef/asap7sc7p5t_DFFHQNV2X.lef \
    $(ECO_PLATFORM)/lef/asap7sc7p5t_DFFHQNV4X.lef
ECO_SEED_FILL = $(call eco_fill_cells,R L SL SRAM)

LANE_TEST_LIBS_SS = $(LANE_ECO_LIBS_SS) $(call eco_kit_libs,SS,SLVT SRAM)
LANE_TEST_LIBS_FF = $(LANE_ECO_LIBS_FF) $(call eco_kit_libs,FF,SLVT SRAM)
LANE_TEST_DONT_USE = $(LANE_ECO_DONT_USE) *_ASAP7_75t_SL *_ASAP7_75t_SRAM
PRESCREEN_TEST_LIBS_SS = $(PRESCREEN_ECO_LIBS_SS) $(call eco_kit_libs,SS,SRAM)
PRESCREEN_TEST_LIBS_FF = $(PRESCREEN_ECO_LIBS_FF) $(call eco_kit_libs,FF,SRAM)
PRESCREEN_TEST_DONT_USE = $(PRESCREEN_ECO_DONT_USE) *_ASAP7_75t_SRAM

eco-test: $(ECO_TEST)/lane/banned.txt $(ECO_TEST)/prescreen/banned.txt \
    $(ECO_TEST)/lane/timing.txt $(ECO_TEST)/prescreen/timing.txt \
    $(ECO_TEST)/lane/timing_start.txt $(ECO_TEST)/prescreen/timing_start.txt

# The seeded copy must fail the banned cell check with exit code 1.
# $(call eco_seed,LEVEL,START,LEFS,OUT)
define eco_seed
	@mkdir -p $(dir $(4))
	ECO_START=$(2) ECO_SEEDED=$(4) ECO_BANNED=$(ECO_BANNED) ECO_SEED_COUNT=$(ECO_SEED_COUNT) \
	    ECO_SEED_LEFS="$(3)" ECO_FILL_CELLS="$(ECO_SEED_FILL)" \
	    $(ECO_SHELL) eco/tests/seed_banned.tcl > $(4).log 2>&1 || { tail -5 $(4).log; exit 1; }
	tail -1 $(4).log
	$(ECO_PYTHON) scripts/banned_cells.py $(basename $(4)).def --level $(1) --banned $(ECO_BANNED) \
	    > $(basename $(4)).banned; test $$? -eq 1
	tail -1 $(basename $(4)).banned
endef

$(ECO_TEST)/lane/start/6_final.odb: $(LANE_ECO_START)/6_final.odb $(ECO_BANNED) eco/tests/seed_banned.tcl
	$(call eco_seed,lane,$<,$(call eco_lefs,SL SRAM) $(ECO_SEED_LEFS),$@)

$(ECO_TEST)/lane/lane.odb $(ECO_TEST)/lane/lane.def &: $(ECO_TEST)/lane/start/6_final.odb $(ECO_TABLE) \
        eco/eco.tcl $(ECO_REPAIR_TCL)
	$(call eco_round,$<,constraints/lane.sdc,$(LANE_TEST_LIBS_SS),$(LANE_TEST_LIBS_FF),$(LANE_TEST_DONT_USE), \
	    $(LANE_ECO_FILL),$(LANE_ECO_MARGINS),$(@D),lane)

$(ECO_TEST)/prescreen/start/6_final.odb: $(PRESCREEN_ECO_START)/6_final.odb $(ECO_BANNED) eco/tests/seed_banned.tcl
	$(call eco_seed,prescreen,$<,$(call eco_lefs,SRAM) $(ECO_SEED_LEFS),$@)

$(ECO_TEST)/prescreen/prescreen.odb $(ECO_TEST)/prescreen/prescreen.def &: \
        $(ECO_TEST)/prescreen/start/6_final.odb $(ECO_TABLE) eco/eco.tcl $(ECO_REPAIR_TCL) \
        $(LANE_ECO)/lane_slow.lib $(LANE_ECO)/lane_fast.lib
	$(call eco_round,$<,constraints/prescreen.sdc,$(PRESCREEN_TEST_LIBS_SS),$(PRESCREEN_TEST_LIBS_FF), \
	    $(PRESCREEN_TEST_DONT_USE),$(PRESCREEN_ECO_FILL),$(PRESCREEN_ECO_MARGINS),$(@D),prescreen)

# Every banned master of the table that the seeded copy held must show in
# the swaps, and none may be left.
# $(call eco_test_result,LEVEL,DEF,OUT)
define eco_test_result
	$(ECO_PYTHON) scripts/banned_cells.py $(2) --level $(1) --banned $(ECO_BANNED) > $(3).tmp || { cat $(3).tmp; exit 1; }
	sed -n 's/^     \([^ ]*\) [0-9]*$$/\1/p' $(dir $(3))start/6_final.banned | sort > $(3).seeded
	tail -n +2 $(dir $(3))swaps.tsv | cut -f2 | sort -u | diff -u $(3).seeded -
	sort $(ECO_BANNED) | comm -23 - $(3).seeded > $(3).unseeded
	echo "seeded masters $$(grep -c . $(3).seeded) of $$(grep -c . $(ECO_BANNED)), all swapped;" \
	    "not seedable (site two rows high, table rows untested): $$(grep -c . $(3).unseeded)" \
	    $$(cat $(3).unseeded) >> $(3).tmp
	mv $(3).tmp $(3)
	tail -2 $(3)
endef

$(ECO_TEST)/lane/banned.txt: $(ECO_TEST)/lane/lane.def
	$(call eco_test_result,lane,$<,$@)

$(ECO_TEST)/prescreen/banned.txt: $(ECO_TEST)/prescreen/prescreen.def
	$(call eco_test_result,prescreen,$<,$@)

# Both modes at both corners, on the seeded copy and after its round.
$(ECO_TEST)/lane/start.spef: $(ECO_TEST)/lane/start/6_final.odb eco/extract.tcl
	$(call eco_extract,$<,$(ECO_RCX_RULES),$@)

$(ECO_TEST)/lane/lane.spef: $(ECO_TEST)/lane/lane.odb eco/extract.tcl
	$(call eco_extract,$<,$(ECO_RCX_RULES),$@)

$(ECO_TEST)/lane/timing_start.txt: $(ECO_TEST)/lane/start.spef eco/timing.tcl
	$(call eco_timing,lane,$(ECO_TEST)/lane/start/6_final.odb,$<,$(LANE_TEST_LIBS_SS),$(LANE_TEST_LIBS_FF),$@)

$(ECO_TEST)/lane/timing.txt: $(ECO_TEST)/lane/lane.spef eco/timing.tcl
	$(call eco_timing,lane,$(ECO_TEST)/lane/lane.odb,$<,$(LANE_ECO_LIBS_SS),$(LANE_ECO_LIBS_FF),$@)

$(ECO_TEST)/prescreen/start.spef: $(ECO_TEST)/prescreen/start/6_final.odb eco/extract.tcl
	$(call eco_extract,$<,$(ECO_RCX_RULES),$@)

$(ECO_TEST)/prescreen/prescreen.spef: $(ECO_TEST)/prescreen/prescreen.odb eco/extract.tcl
	$(call eco_extract,$<,$(ECO_RCX_RULES),$@)

$(ECO_TEST)/prescreen/timing_start.txt: $(ECO_TEST)/prescreen/start.spef eco/timing.tcl
	$(call eco_timing,prescreen,$(ECO_TEST)/prescreen/start/6_final.odb,$<, \
	    $(PRESCREEN_TEST_LIBS_SS),$(PRESCREEN_TEST_LIBS_FF),$@)

$(ECO_TEST)/prescreen/timing.txt: $(ECO_TEST)/prescreen/prescreen.spef eco/timing.tcl
	$(call eco_timing,prescreen,$(ECO_TEST)/prescreen/prescreen.odb,$<,$(PRESCREEN_ECO_LIBS_SS),$(PRESCREEN_ECO_LIBS_FF),$@)

# Sign-off's frozen check of each round against its seeded copy.
eco-test-signoff: eco-test
	$(SIGNOFF_LOCK) signoff run signoff/lane_eco.toml --only frozen -D layout=$(ECO_TEST)/lane/lane \
	    -D start=$(ECO_TEST)/lane/start/6_final --out build/signoff/eco_seed_lane -j 4
	$(SIGNOFF_LOCK) signoff run signoff/prescreen_eco.toml --only frozen -D layout=$(ECO_TEST)/prescreen/prescreen \
	    -D start=$(ECO_TEST)/prescreen/start/6_final --out build/signoff/eco_seed_prescreen -j 4

# SIGN-OFF
# The lane runs first, because the top's level check reads its report. The
# start runs time the frozen layouts with the updated rules, as sign-off
# reads them.
signoff-lane-eco: lane-eco
	$(SIGNOFF_RUN) signoff/lane_eco.toml -j 8

signoff-prescreen-eco: prescreen-eco
	$(SIGNOFF_RUN) signoff/prescreen_eco.toml -j 8

signoff-eco: signoff-lane-eco signoff-prescreen-eco

signoff-lane-eco-start: $(LANE_ECO_START)/6_final.odb $(ECO_BANNED)
	signoff run signoff/lane_eco.toml --only slack -D layout=$(LANE_ECO_START)/6_final \
	    --out build/signoff/lane_eco.start -j 4

signoff-prescreen-eco-start: $(PRESCREEN_ECO_START)/6_final.odb $(ECO_BANNED) $(LANE_ECO)/lane_slow.lib
	signoff run signoff/prescreen_eco.toml --only slack -D layout=$(PRESCREEN_ECO_START)/6_final \
	    --out build/signoff/prescreen_eco.start -j 4

# FLAT TIMING
# The top with the ECO'd lane netlist in its four places, each level with
# sign-off's extraction by the updated rules. Both sign-off runs come first.
ECO_MACRO_LIBS = $(foreach macro,$(LANE_ECO_BANKS) $(PRESCREEN_ECO_RAMS),$(ECO_LIB_DIR)/$(macro).lib)
ECO_SIGNOFF_LANE = build/signoff/lane_eco
ECO_SIGNOFF_TOP = build/signoff/prescreen_eco

eco-flat-timing: FLAT_TOP_NETLIST = $(ECO_SIGNOFF_TOP)/layout/final.v
eco-flat-timing: FLAT_LANE_NETLIST = $(ECO_SIGNOFF_LANE)/layout/final.v
eco-flat-timing: FLAT_LIBS_slow = $(call eco_kit_libs,SS,$(PRESCREEN_ECO_VTS)) $(ECO_MACRO_LIBS)
eco-flat-timing: FLAT_LIBS_fast = $(call eco_kit_libs,FF,$(PRESCREEN_ECO_VTS)) $(ECO_MACRO_LIBS)
eco-flat-timing: FLAT_LANE_LIB_slow = $(LANE_ECO)/lane_slow.lib
eco-flat-timing: FLAT_LANE_LIB_fast = $(LANE_ECO)/lane_fast.lib
eco-flat-timing: FLAT_TOP_SPEF_slow = $(ECO_SIGNOFF_TOP)/parasitics/SS.spef
eco-flat-timing: FLAT_TOP_SPEF_fast = $(ECO_SIGNOFF_TOP)/parasitics/FF.spef
eco-flat-timing: FLAT_LANE_SPEF_slow = $(ECO_SIGNOFF_LANE)/parasitics/SS.spef
eco-flat-timing: FLAT_LANE_SPEF_fast = $(ECO_SIGNOFF_LANE)/parasitics/FF.spef
eco-flat-timing: FLAT_PARASITICS = sign-off extraction with the updated rules
eco-flat-timing: FLAT_CLOCK_TREE = 1
eco-flat-timing:
	$(call flat_timing,$(ECO_BUILD))

# FIGURES
# After make signoff: the frozen layouts' sign-off slack with the updated
# rules comes from the start runs.
eco-report: signoff-lane-eco-start signoff-prescreen-eco-start
	$(ECO_PYTHON) eco/report.py
