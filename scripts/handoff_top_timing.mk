.PHONY: handoff-top-timing handoff-top-timing-test

# TOP LIBERTY
HANDOFF_TOP_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/prescreen_$(corner).lib)
HANDOFF_TOP_VIEWS += $(HANDOFF_TOP_LIBERTY)
HANDOFF_TOP_KIT_slow = SS
HANDOFF_TOP_KIT_typical = TT
HANDOFF_TOP_KIT_fast = FF

# $(call handoff_top_libs,CORNER): the kit and memories of one corner, without the lanes
handoff_top_libs = $(call eco_kit_libs,$(HANDOFF_TOP_KIT_$(1)),$(PRESCREEN_ECO_VTS)) $(PRESCREEN_ECO_RAM_LIBS)

# The flow form of the constraints leaves scan_en and test_mode free but
# false-paths their setup, and the timing model then carries their hold arcs
# alone. The views drop that one exception, so that the integration times
# both checks on them, as it does on the lanes' test inputs.
HANDOFF_TOP_DROPPED = set_false_path -setup -from $$test_inputs

$(HANDOFF_WORK)/prescreen_views.sdc: constraints/prescreen.sdc scripts/port_arcs_check.py
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< | sed 's/^\( *\)$(HANDOFF_TOP_DROPPED)$$/\1# Setup of the test inputs is timed in the views, so their setup arcs stay in the model./' > $@
	$(HANDOFF_PYTHON) scripts/port_arcs_check.py views-sdc $< $@ --dropped '$(HANDOFF_TOP_DROPPED)'

$(HANDOFF_TOP_LIBERTY): $(HANDOFF)/prescreen_%.lib: $(PRESCREEN_ECO)/prescreen.odb $(HANDOFF)/prescreen_%.spef \
        $(HANDOFF)/lane_%.lib $(HANDOFF_WORK)/prescreen_views.sdc scripts/handoff_views.tcl
	env -u SIGNOFF_MODE HANDOFF_LIBS="$(call handoff_top_libs,$*) $(HANDOFF)/lane_$*.lib" HANDOFF_DATABASE=$< \
	    HANDOFF_SPEF=$(HANDOFF)/prescreen_$*.spef HANDOFF_SDC=$(HANDOFF_WORK)/prescreen_views.sdc HANDOFF_CORNER=$* \
	    HANDOFF_LIBERTY=$@ $(ECO_TIMING_SHELL) scripts/handoff_views.tcl > $(HANDOFF_WORK)/prescreen_$*.lib.log 2>&1 \
	    || { rm -f $@; tail -5 $(HANDOFF_WORK)/prescreen_$*.lib.log; exit 1; }
	grep '^handoff views' $(HANDOFF_WORK)/prescreen_$*.lib.log

# READ-BACK
# Each corner's port paths are timed on the final layout in functional mode,
# and again on a wrapper that holds the top as one cell of its view. The
# layout session writes the wrapper's constraints from its own, with every
# number that leans on the tree folded in.
HANDOFF_TOP_WRAPPER = $(HANDOFF_WORK)/prescreen_wrapper.v
HANDOFF_TOP_LAYOUT_LOGS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/prescreen_$(corner).layout_ports.log)
HANDOFF_TOP_VIEW_LOGS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/prescreen_$(corner).view_ports.log)

# Functional mode holds the test inputs at 0, so neither side times them.
HANDOFF_TOP_HELD = scan_en test_mode

# The view may read a port's slack this much above the layout. Outputs
# launched on clk_core read up to 28 ps above it at the slow corner (scan_out
# of the 1.5 GHz grade). Their budgets count from a reference register whose
# early and late clock arrivals lie about 60 ps apart there, and the wrapper
# can fold only one of the two into each number, so half that spread is
# allowed. The AHB ports, on the short clk_fabric tree, stayed within 13 ps.
HANDOFF_TOP_TOLERANCE = 30 # ps

# A session whose log the check judges, so a session that fails still
# leaves its log: $(call handoff_top_session,LOG,SETTINGS).
define handoff_top_session
	@mkdir -p $(dir $(1))
	$(2) $(ECO_TIMING_SHELL) scripts/top_port_timing.tcl > $(1) 2>&1; echo "handoff session exit $$?" >> $(1)
endef

$(HANDOFF_TOP_WRAPPER): $(HANDOFF)/prescreen.v scripts/port_arcs_check.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/port_arcs_check.py wrapper $< $@

$(HANDOFF_WORK)/prescreen_%.layout_ports.log: $(PRESCREEN_ECO)/prescreen.odb $(HANDOFF)/prescreen_%.spef \
        $(HANDOFF)/lane_%.lib constraints/prescreen.sdc scripts/top_port_timing.tcl
	$(call handoff_top_session,$@,TOP_SIDE=layout TOP_LIBS="$(call handoff_top_libs,$*) $(HANDOFF)/lane_$*.lib" \
	    TOP_DATABASE=$< TOP_SPEF=$(HANDOFF)/prescreen_$*.spef TOP_SDC=constraints/prescreen.sdc TOP_CORNER=$* \
	    TOP_WRAPPER_SDC=$(HANDOFF_WORK)/prescreen_$*.wrapper.sdc SIGNOFF_MODE=func)

$(HANDOFF_WORK)/prescreen_%.view_ports.log: $(HANDOFF)/prescreen_%.lib $(HANDOFF_TOP_WRAPPER) \
        $(HANDOFF_WORK)/prescreen_%.layout_ports.log scripts/top_port_timing.tcl
	$(call handoff_top_session,$@,TOP_SIDE=view TOP_LIBS="$(call handoff_top_libs,$*)" TOP_VIEW=$< \
	    TOP_WRAPPER=$(HANDOFF_TOP_WRAPPER) TOP_SDC=$(HANDOFF_WORK)/prescreen_$*.wrapper.sdc TOP_CORNER=$*)

# $(call handoff_top_readback,CORNER,VIEW_LOG)
handoff_top_readback = $(HANDOFF_PYTHON) scripts/port_arcs_check.py readback --label $(notdir $(HANDOFF)):$(1) \
    --layout $(HANDOFF_WORK)/prescreen_$(1).layout_ports.log --view $(2) --netlist $(HANDOFF)/prescreen.v \
    --tolerance $(strip $(HANDOFF_TOP_TOLERANCE)) --held $(HANDOFF_TOP_HELD)

# CHECKS
handoff-top-timing: $(HANDOFF_TOP_LIBERTY) $(HANDOFF)/prescreen.v $(HANDOFF_TOP_LAYOUT_LOGS) $(HANDOFF_TOP_VIEW_LOGS)
	failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_PYTHON) scripts/port_arcs_check.py arcs $(HANDOFF)/prescreen_$$corner.lib \
	        --netlist $(HANDOFF)/prescreen.v || failed=1; \
	    $(call handoff_top_readback,$$corner,$(HANDOFF_WORK)/prescreen_$$corner.view_ports.log) || failed=1; \
	done; \
	exit $$failed

# BAD INPUTS
HANDOFF_TOP_TEST = $(HANDOFF_TEST)/top_timing

handoff-top-timing-test: $(HANDOFF_TOP_LIBERTY) $(HANDOFF)/prescreen.v $(HANDOFF_TOP_WRAPPER) \
        $(HANDOFF_WORK)/prescreen_slow.layout_ports.log $(HANDOFF_WORK)/prescreen_slow.view_ports.log
	@mkdir -p $(HANDOFF_TOP_TEST)
	$(HANDOFF_PYTHON) tests/cases/top_liberty_keep_exception.py constraints/prescreen.sdc \
	    $(HANDOFF_TOP_TEST)/prescreen_views.sdc
	! $(HANDOFF_PYTHON) scripts/port_arcs_check.py views-sdc constraints/prescreen.sdc $(HANDOFF_TOP_TEST)/prescreen_views.sdc \
	    --dropped '$(HANDOFF_TOP_DROPPED)' > $(HANDOFF_TOP_TEST)/views_sdc.log 2>&1
	grep -q 'the copy still holds' $(HANDOFF_TOP_TEST)/views_sdc.log
	grep '^FAIL top_liberty_sdc' $(HANDOFF_TOP_TEST)/views_sdc.log

	$(HANDOFF_PYTHON) tests/cases/top_liberty_drop_port.py $(HANDOFF)/prescreen_slow.lib \
	    $(HANDOFF_TOP_TEST)/prescreen_no_port.lib --port m_verdict_ready
	! $(HANDOFF_PYTHON) scripts/port_arcs_check.py arcs $(HANDOFF_TOP_TEST)/prescreen_no_port.lib \
	    --netlist $(HANDOFF)/prescreen.v > $(HANDOFF_TOP_TEST)/no_port.log 2>&1
	grep -q 'm_verdict_ready: no arcs' $(HANDOFF_TOP_TEST)/no_port.log
	grep '^FAIL top_liberty_arcs' $(HANDOFF_TOP_TEST)/no_port.log

	$(HANDOFF_PYTHON) tests/cases/top_liberty_fast_arc.py $(HANDOFF)/prescreen_slow.lib \
	    $(HANDOFF_TOP_TEST)/prescreen_fast_arc.lib --port 'ahb_hrdata[3]' --by 100
	$(call handoff_top_session,$(HANDOFF_TOP_TEST)/fast_arc.view_ports.log,TOP_SIDE=view \
	    TOP_LIBS="$(call handoff_top_libs,slow)" TOP_VIEW=$(HANDOFF_TOP_TEST)/prescreen_fast_arc.lib \
	    TOP_WRAPPER=$(HANDOFF_TOP_WRAPPER) TOP_SDC=$(HANDOFF_WORK)/prescreen_slow.wrapper.sdc TOP_CORNER=slow)
	! $(call handoff_top_readback,slow,$(HANDOFF_TOP_TEST)/fast_arc.view_ports.log) > $(HANDOFF_TOP_TEST)/fast_arc.log 2>&1
	grep -q 'ahb_hrdata\[3\]: setup .* optimistic through the view' $(HANDOFF_TOP_TEST)/fast_arc.log
	grep '^FAIL top_liberty_readback' $(HANDOFF_TOP_TEST)/fast_arc.log

	$(HANDOFF_PYTHON) tests/cases/top_liberty_cut_log.py $(HANDOFF_WORK)/prescreen_slow.view_ports.log \
	    $(HANDOFF_TOP_TEST)/cut.view_ports.log
	! $(call handoff_top_readback,slow,$(HANDOFF_TOP_TEST)/cut.view_ports.log) > $(HANDOFF_TOP_TEST)/cut.log 2>&1
	grep -q 'no port slacks, or the list is cut off' $(HANDOFF_TOP_TEST)/cut.log
	grep '^FAIL top_liberty_readback' $(HANDOFF_TOP_TEST)/cut.log
