# FLOORPLAN CHECKS OF THE W = 4 DERIVATIVE
# Both levels' placed layouts against their own settings. The top reads the
# lane LEF that its layout was made with.
W4_CHECKS ?= $(W4)/checks
LANE_W4_PLACED_DEF ?= build/lane_w4/lane_placed.def
PRESCREEN_W4_PLACED_DEF ?= build/prescreen_w4/placed.def
LANE_W4_CHECK_LEFS = $(LANE_LEFS)
PRESCREEN_W4_CHECK_LEFS = $(KIT_LEFS) $(foreach macro,$(PRESCREEN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
    $(PRESCREEN_W4_LANE_LEF)

.PHONY: check-floorplan-lane_w4 check-floorplan-prescreen_w4 check-floorplan-w4-test

check-floorplan-lane_w4:
	@mkdir -p $(W4_CHECKS)
	LAYOUT=$(LANE_W4_PLACED_DEF) LEFS="$(LANE_W4_CHECK_LEFS)" SETTINGS=scripts/floorplan_lane_w4.tcl \
	    $(OPENROAD_BATCH) -log $(W4_CHECKS)/floorplan_lane_w4.log scripts/floorplan_check.tcl

check-floorplan-prescreen_w4:
	@mkdir -p $(W4_CHECKS)
	LAYOUT=$(PRESCREEN_W4_PLACED_DEF) LEFS="$(PRESCREEN_W4_CHECK_LEFS)" SETTINGS=scripts/floorplan_prescreen_w4.tcl \
	    $(OPENROAD_BATCH) -log $(W4_CHECKS)/floorplan_prescreen_w4.log scripts/floorplan_check.tcl

# BAD INPUTS
# Each check must fail exactly once on a copy of its layout with one pin on
# the wrong edge: the lane with smp_valid on the north edge, and the top with
# m_verdict_valid moved from the notch down to the south edge. The pin's
# placement is the middle of its shape, so it goes half a shape above y = 0.
W4_VERDICT_SOUTH = 's/(- m_verdict_valid \+ NET .*?\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ (\d+) \)\s*\+ (?:PLACED|FIXED) \( -?\d+ )-?\d+/$${1}$$2/s'

check-floorplan-w4-test:
	@mkdir -p $(W4_CHECKS)
	$(PYTHON) tests/cases/floorplan_pin_north.py $(LANE_W4_PLACED_DEF) $(W4_CHECKS)/lane_pin_north.def
	! LAYOUT=$(W4_CHECKS)/lane_pin_north.def LEFS="$(LANE_W4_CHECK_LEFS)" SETTINGS=scripts/floorplan_lane_w4.tcl \
	    $(OPENROAD_BATCH) scripts/floorplan_check.tcl > $(W4_CHECKS)/floorplan_lane_pin_north.log 2>&1
	grep '^FAIL pins_on_wrong_edge .* 1 .*smp_valid:north' $(W4_CHECKS)/floorplan_lane_pin_north.log
	test $$(grep -c '^FAIL' $(W4_CHECKS)/floorplan_lane_pin_north.log) -eq 1
	perl -0pe $(W4_VERDICT_SOUTH) $(PRESCREEN_W4_PLACED_DEF) > $(W4_CHECKS)/prescreen_verdict_south.def
	! cmp -s $(PRESCREEN_W4_PLACED_DEF) $(W4_CHECKS)/prescreen_verdict_south.def
	! LAYOUT=$(W4_CHECKS)/prescreen_verdict_south.def LEFS="$(PRESCREEN_W4_CHECK_LEFS)" \
	    SETTINGS=scripts/floorplan_prescreen_w4.tcl \
	    $(OPENROAD_BATCH) scripts/floorplan_check.tcl > $(W4_CHECKS)/floorplan_verdict_south.log 2>&1
	grep '^FAIL pins_on_wrong_edge .* 1 .*m_verdict_valid:south' $(W4_CHECKS)/floorplan_verdict_south.log
	test $$(grep -c '^FAIL' $(W4_CHECKS)/floorplan_verdict_south.log) -eq 1
