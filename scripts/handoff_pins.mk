.PHONY: handoff-pins handoff-pins-test pin-tables pin-places

# PIN TABLES
# The tables in doc/pins are the pin contract with chip integration. They are
# written once from the final layouts of release 1.0 and the derivative, and
# the grade and revision 2 are held to release 1.0's. The layouts are not
# prerequisites, so that writing the tables can never start the ECO again.
pin-tables:
	$(HANDOFF_PYTHON) scripts/pin_table.py write build/eco/lane/lane.def doc/pins/lane.csv \
	    --source "the final layout of release 1.0's lane"
	$(HANDOFF_PYTHON) scripts/pin_table.py write build/eco/prescreen/prescreen.def doc/pins/prescreen.csv \
	    --source "the final layout of release 1.0's top"
	$(HANDOFF_PYTHON) scripts/pin_table.py write build/lane_w4/lane_final.def doc/pins/lane_w4.csv \
	    --source "the final layout of the W = 4 derivative's lane"
	$(HANDOFF_PYTHON) scripts/pin_table.py write build/prescreen_w4/final.def doc/pins/prescreen_w4.csv \
	    --source "the final layout of the W = 4 derivative's top"

# OUTER PIN PLACES
# The tops' layouts place their west and south pins from the tables.
pin-places:
	$(HANDOFF_PYTHON) scripts/pin_places.py doc/pins/prescreen.csv flow/prescreen/outer_pins.tcl
	$(HANDOFF_PYTHON) scripts/pin_places.py doc/pins/prescreen_w4.csv flow/prescreen_w4/outer_pins.tcl

# PIN CHECK
# The top's LEF is checked only in a hand-off that delivers it.
HANDOFF_PIN_TOP_LEF = $(filter $(HANDOFF)/prescreen.lef,$(HANDOFF_VIEWS))

handoff-pins: $(HANDOFF)/lane.lef $(HANDOFF_PIN_TOP_LEF) $(HANDOFF_DEF_lane) $(HANDOFF_DEF_prescreen)
	failed=0; \
	$(HANDOFF_PYTHON) scripts/pin_table.py check $(HANDOFF_PIN_TABLE_lane) $(HANDOFF)/lane.lef $(HANDOFF_DEF_lane) \
	    || failed=1; \
	$(HANDOFF_PYTHON) scripts/pin_table.py check $(HANDOFF_PIN_TABLE_prescreen) $(HANDOFF_DEF_prescreen) \
	    $(HANDOFF_PIN_TOP_LEF) || failed=1; \
	exit $$failed

# BAD INPUTS
# Each spoilt copy must fail the check with the pin that was spoilt named.
# A move is one routing track of the pin's layer in the kit's technology LEF.
HANDOFF_PIN_TEST = $(HANDOFF_TEST)/pins
HANDOFF_PIN_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_PIN_SPOIL = $(HANDOFF_PYTHON) tests/cases/pins_spoil.py
HANDOFF_PIN_CHECK = $(HANDOFF_PYTHON) scripts/pin_table.py check

handoff-pins-test: $(HANDOFF)/lane.lef $(HANDOFF_PIN_TOP_LEF) $(HANDOFF_DEF_lane) $(HANDOFF_DEF_prescreen)
	@mkdir -p $(HANDOFF_PIN_TEST)
	$(HANDOFF_PIN_SPOIL) $(HANDOFF)/lane.lef $(HANDOFF_PIN_TEST)/lane_moved.lef 'cfg_h0_bypass[0]' \
	    --move $(HANDOFF_PIN_TECH_LEF)
	! $(HANDOFF_PIN_CHECK) $(HANDOFF_PIN_TABLE_lane) $(HANDOFF_PIN_TEST)/lane_moved.lef \
	    > $(HANDOFF_PIN_TEST)/lane_moved.log 2>&1
	grep -q 'moved cfg_h0_bypass\[0\]: .* by (0, 0.048) um' $(HANDOFF_PIN_TEST)/lane_moved.log
	grep '^FAIL pin_table .* 1 moved, 0 missing, 0 extra' $(HANDOFF_PIN_TEST)/lane_moved.log

	$(HANDOFF_PIN_SPOIL) $(HANDOFF_DEF_prescreen) $(HANDOFF_PIN_TEST)/prescreen_moved.def m_verdict_valid \
	    --move $(HANDOFF_PIN_TECH_LEF)
	! $(HANDOFF_PIN_CHECK) $(HANDOFF_PIN_TABLE_prescreen) $(HANDOFF_PIN_TEST)/prescreen_moved.def \
	    > $(HANDOFF_PIN_TEST)/prescreen_moved.log 2>&1
	grep -q 'moved m_verdict_valid: .* by (0.048, 0) um' $(HANDOFF_PIN_TEST)/prescreen_moved.log
	grep '^FAIL pin_table .* 1 moved, 0 missing, 0 extra' $(HANDOFF_PIN_TEST)/prescreen_moved.log

	$(HANDOFF_PIN_SPOIL) $(HANDOFF_DEF_lane) $(HANDOFF_PIN_TEST)/lane_missing.def smp_valid --drop
	! $(HANDOFF_PIN_CHECK) $(HANDOFF_PIN_TABLE_lane) $(HANDOFF_PIN_TEST)/lane_missing.def \
	    > $(HANDOFF_PIN_TEST)/lane_missing.log 2>&1
	grep -q 'missing smp_valid:' $(HANDOFF_PIN_TEST)/lane_missing.log
	grep '^FAIL pin_table .* 0 moved, 1 missing, 0 extra' $(HANDOFF_PIN_TEST)/lane_missing.log

	$(HANDOFF_PIN_SPOIL) $(HANDOFF)/lane.lef $(HANDOFF_PIN_TEST)/lane_extra.lef smp_ready --add smp_spare
	! $(HANDOFF_PIN_CHECK) $(HANDOFF_PIN_TABLE_lane) $(HANDOFF_PIN_TEST)/lane_extra.lef \
	    > $(HANDOFF_PIN_TEST)/lane_extra.log 2>&1
	grep -q 'extra smp_spare:' $(HANDOFF_PIN_TEST)/lane_extra.log
	grep '^FAIL pin_table .* 0 moved, 0 missing, 1 extra' $(HANDOFF_PIN_TEST)/lane_extra.log

	$(HANDOFF_PIN_SPOIL) $(HANDOFF_DEF_prescreen) $(HANDOFF_PIN_TEST)/prescreen_extra.def irq --add irq_spare
	! $(HANDOFF_PIN_CHECK) $(HANDOFF_PIN_TABLE_prescreen) $(HANDOFF_PIN_TEST)/prescreen_extra.def \
	    > $(HANDOFF_PIN_TEST)/prescreen_extra.log 2>&1
	grep -q 'extra irq_spare:' $(HANDOFF_PIN_TEST)/prescreen_extra.log
	grep '^FAIL pin_table .* 0 moved, 0 missing, 1 extra' $(HANDOFF_PIN_TEST)/prescreen_extra.log

	$(HANDOFF_PIN_SPOIL) $(HANDOFF)/lane.lef $(HANDOFF_PIN_TEST)/lane_layer.lef res_valid --layer M5
	! $(HANDOFF_PIN_CHECK) $(HANDOFF_PIN_TABLE_lane) $(HANDOFF_PIN_TEST)/lane_layer.lef \
	    > $(HANDOFF_PIN_TEST)/lane_layer.log 2>&1
	grep -q 'layer res_valid: M4 in the table, M5 in the layout' $(HANDOFF_PIN_TEST)/lane_layer.log
	grep '^FAIL pin_table .* 1 layer' $(HANDOFF_PIN_TEST)/lane_layer.log

	$(HANDOFF_PYTHON) tests/cases/handoff_pin_swap.py $(HANDOFF)/lane.lef $(HANDOFF_PIN_TEST)/lane_swapped.lef
	! $(HANDOFF_PIN_CHECK) $(HANDOFF_PIN_TABLE_lane) $(HANDOFF_PIN_TEST)/lane_swapped.lef \
	    > $(HANDOFF_PIN_TEST)/lane_swapped.log 2>&1
	grep '^FAIL pin_table .* 2 moved, 0 missing, 0 extra' $(HANDOFF_PIN_TEST)/lane_swapped.log

	! $(HANDOFF_PIN_CHECK) $(HANDOFF_PIN_TABLE_lane) $(HANDOFF_PIN_TEST)/absent.lef \
	    > $(HANDOFF_PIN_TEST)/absent.log 2>&1
	grep '^FAIL pin_table cannot read' $(HANDOFF_PIN_TEST)/absent.log
	$(if $(HANDOFF_PIN_TOP_LEF),$(handoff_pin_top_lef_test))

define handoff_pin_top_lef_test
	$(HANDOFF_PIN_SPOIL) $(HANDOFF_PIN_TOP_LEF) $(HANDOFF_PIN_TEST)/prescreen_moved.lef 's_axis_tdata[0]' \
	    --move $(HANDOFF_PIN_TECH_LEF)
	! $(HANDOFF_PIN_CHECK) $(HANDOFF_PIN_TABLE_prescreen) $(HANDOFF_PIN_TEST)/prescreen_moved.lef \
	    > $(HANDOFF_PIN_TEST)/prescreen_moved_lef.log 2>&1
	grep -q 'moved s_axis_tdata\[0\]: .* by (0, 0.048) um' $(HANDOFF_PIN_TEST)/prescreen_moved_lef.log
	grep '^FAIL pin_table .* 1 moved, 0 missing, 0 extra' $(HANDOFF_PIN_TEST)/prescreen_moved_lef.log
endef
