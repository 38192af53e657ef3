.PHONY: handoff-abstract handoff-abstract-test

# TOP ABSTRACT
# The top is an L, which the kit's LEF cannot outline, so its obstructions
# cover the L on the routed layers and leave the notch free for the
# compressor dispatcher. Supplies are the M9 straps, and the M8 straps are
# obstructions as drawn.
HANDOFF_TOP_VIEWS += $(HANDOFF)/prescreen.lef
ABSTRACT_TECH_LEF = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef
ABSTRACT_OBS_LAYERS = M1 M2 M3 M4 M5 M6 M7
ABSTRACT_STRAP_LAYERS = M8
ABSTRACT_SUPPLY_LAYER = M9
ABSTRACT_READBACK = $(HANDOFF_WORK)/prescreen_lef.readback.log
ABSTRACT_TEST = $(HANDOFF_TEST)/abstract
ABSTRACT_CHECK = $(HANDOFF_PYTHON) scripts/abstract_check.py

$(HANDOFF)/prescreen.lef: $(PRESCREEN_ECO)/prescreen.odb scripts/top_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	ABSTRACT_DATABASE=$< ABSTRACT_LEF=$@ ABSTRACT_OBS_LAYERS="$(ABSTRACT_OBS_LAYERS)" \
	    ABSTRACT_STRAP_LAYERS="$(ABSTRACT_STRAP_LAYERS)" ABSTRACT_SUPPLY_LAYER=$(ABSTRACT_SUPPLY_LAYER) \
	    $(ECO_TIMING_SHELL) scripts/top_abstract.tcl > $(HANDOFF_WORK)/prescreen_lef.log 2>&1 \
	    || { rm -f $@; tail -5 $(HANDOFF_WORK)/prescreen_lef.log; exit 1; }
	grep '^abstract ' $(HANDOFF_WORK)/prescreen_lef.log

# The abstract read after the technology LEF alone, in a session whose log
# the check judges, so a session that fails still leaves its log:
# $(call abstract_readback,LEF,LOG).
define abstract_readback
	@mkdir -p $(dir $(2))
	ABSTRACT_TECH_LEF=$(ABSTRACT_TECH_LEF) ABSTRACT_LEF=$(1) $(ECO_TIMING_SHELL) scripts/abstract_readback.tcl \
	    > $(2) 2>&1; echo "abstract session exit $$?" >> $(2)
endef

$(ABSTRACT_READBACK): $(HANDOFF)/prescreen.lef scripts/abstract_readback.tcl
	$(call abstract_readback,$<,$@)

# CHECKS
# The final DEF is the reference for pins and outline. It is no
# prerequisite, so that the check, not make, reports it missing.
handoff-abstract: $(HANDOFF)/prescreen.lef $(ABSTRACT_READBACK)
	failed=0; \
	$(ABSTRACT_CHECK) readback --lef $(HANDOFF)/prescreen.lef --log $(ABSTRACT_READBACK) || failed=1; \
	$(ABSTRACT_CHECK) pins --lef $(HANDOFF)/prescreen.lef --def $(HANDOFF_DEF_prescreen) || failed=1; \
	$(ABSTRACT_CHECK) notch --lef $(HANDOFF)/prescreen.lef --def $(HANDOFF_DEF_prescreen) || failed=1; \
	$(ABSTRACT_CHECK) cover --lef $(HANDOFF)/prescreen.lef --def $(HANDOFF_DEF_prescreen) \
	    --layers $(ABSTRACT_OBS_LAYERS) || failed=1; \
	exit $$failed

# BAD INPUTS
handoff-abstract-test: $(HANDOFF)/prescreen.lef
	@mkdir -p $(ABSTRACT_TEST)
	$(HANDOFF_PYTHON) tests/cases/abstract_broken_syntax.py $(HANDOFF)/prescreen.lef $(ABSTRACT_TEST)/broken.lef
	$(call abstract_readback,$(ABSTRACT_TEST)/broken.lef,$(ABSTRACT_TEST)/broken.readback.log)
	! $(ABSTRACT_CHECK) readback --lef $(ABSTRACT_TEST)/broken.lef --log $(ABSTRACT_TEST)/broken.readback.log \
	    > $(ABSTRACT_TEST)/readback.log 2>&1
	grep -q 'while reading: .*LEFPARS' $(ABSTRACT_TEST)/readback.log
	grep -q 'the file does not parse' $(ABSTRACT_TEST)/readback.log
	grep '^FAIL abstract_readback' $(ABSTRACT_TEST)/readback.log

	$(HANDOFF_PYTHON) tests/cases/abstract_pin_moved.py $(HANDOFF)/prescreen.lef $(ABSTRACT_TEST)/pin_moved.lef
	! $(ABSTRACT_CHECK) pins --lef $(ABSTRACT_TEST)/pin_moved.lef --def $(HANDOFF_DEF_prescreen) \
	    > $(ABSTRACT_TEST)/pins.log 2>&1
	grep -q 'missing from the abstract' $(ABSTRACT_TEST)/pins.log
	grep -q 'shapes differ' $(ABSTRACT_TEST)/pins.log
	grep '^FAIL abstract_pins 2 of' $(ABSTRACT_TEST)/pins.log

	$(HANDOFF_PYTHON) tests/cases/abstract_obs_notch.py $(HANDOFF)/prescreen.lef $(ABSTRACT_TEST)/obs_notch.lef
	! $(ABSTRACT_CHECK) notch --lef $(ABSTRACT_TEST)/obs_notch.lef --def $(HANDOFF_DEF_prescreen) \
	    > $(ABSTRACT_TEST)/notch.log 2>&1
	grep -q 'obstruction M3 .* lies in the notch' $(ABSTRACT_TEST)/notch.log
	grep '^FAIL abstract_notch 1 of' $(ABSTRACT_TEST)/notch.log

	$(HANDOFF_PYTHON) tests/cases/abstract_obs_gap.py $(HANDOFF)/prescreen.lef $(ABSTRACT_TEST)/obs_gap.lef
	! $(ABSTRACT_CHECK) cover --lef $(ABSTRACT_TEST)/obs_gap.lef --def $(HANDOFF_DEF_prescreen) \
	    --layers $(ABSTRACT_OBS_LAYERS) > $(ABSTRACT_TEST)/cover.log 2>&1
	grep -q 'M6: .* uncovered' $(ABSTRACT_TEST)/cover.log
	grep -q 'is not the die' $(ABSTRACT_TEST)/cover.log
	grep '^FAIL abstract_cover' $(ABSTRACT_TEST)/cover.log
