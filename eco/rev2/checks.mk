REV2_CHECKS_TEST := build/rev2/checks_test
PYTHON ?= python3 -B

# RELEASE 1.1 LAYOUTS
# The revision starts from these routed DEFs. They are read as they stand and
# never made here, because a new layout run would no longer be the release.
REV2_START_lane = build/lane_1500/lane_final.def
REV2_START_prescreen = build/prescreen_1500/final.def
REV2_BASE_lane = eco/rev2/lane_1500.base
REV2_BASE_prescreen = eco/rev2/prescreen_1500.base

.PHONY: rev2-base-digests rev2-checks-test

# BASE LAYERS AND CLOCK WIRES
# $(call rev2_base_check,DEF,DIGEST,OUT) compares the instances of a DEF with
# a level's digest, and $(call rev2_clock_wires,START_DEF,END_DEF,OUT) the
# clock nets of two DEFs. Each writes its result lines to OUT and fails on a
# difference as on a file it cannot read.
define rev2_base_check
	@mkdir -p $(dir $(3))
	$(PYTHON) scripts/base_layers.py check $(1) $(2) > $(3) 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|     )' $(3); exit $$status
endef

define rev2_clock_wires
	@mkdir -p $(dir $(3))
	$(PYTHON) scripts/clock_wires.py compare $(1) $(2) > $(3) 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|     )' $(3); exit $$status
endef

# The digests are kept with the revision, so this runs only when release
# 1.1's layouts are written again.
rev2-base-digests:
	$(PYTHON) scripts/base_layers.py write $(REV2_START_lane) $(REV2_BASE_lane) --level lane_1500
	$(PYTHON) scripts/base_layers.py write $(REV2_START_prescreen) $(REV2_BASE_prescreen) --level prescreen_1500

# BAD-INPUT TESTS
# Each check must pass on the release's own DEF and fail with exit status 1
# on a copy with one cell moved by one site, one master swapped or one clock
# wire segment shifted by one track. Status 2 means the check could not read
# its input, which fails the test as well.
rev2-checks-test:
	@mkdir -p $(REV2_CHECKS_TEST)
	for level in lane prescreen; do \
	    if [ $$level = lane ]; then start=$(REV2_START_lane); base=$(REV2_BASE_lane); \
	    else start=$(REV2_START_prescreen); base=$(REV2_BASE_prescreen); fi; \
	    test -f $$start || { echo "FAIL rev2-checks-test: no $$start"; exit 1; }; \
	    out=$(REV2_CHECKS_TEST)/$$level; \
	    $(PYTHON) scripts/base_layers.py check $$start $$base > $$out.base.log 2>&1 \
	        || { cat $$out.base.log; exit 1; }; \
	    grep '^PASS base_listing' $$out.base.log; \
	    for mode in move master; do \
	        $(PYTHON) tests/cases/base_layers_moved.py $$start $$out.$$mode.def --mode $$mode || exit 1; \
	        $(PYTHON) scripts/base_layers.py check $$out.$$mode.def $$base > $$out.$$mode.log 2>&1; \
	        status=$$?; grep '^FAIL' $$out.$$mode.log; \
	        [ $$status -eq 1 ] && grep -q '^FAIL base_listing' $$out.$$mode.log || exit 1; \
	        rm -f $$out.$$mode.def; \
	    done; \
	    $(PYTHON) scripts/clock_wires.py compare $$start $$start > $$out.clock.log 2>&1 \
	        || { cat $$out.clock.log; exit 1; }; \
	    grep '^PASS clock_wires' $$out.clock.log; \
	    $(PYTHON) tests/cases/clock_wire_moved.py $$start $$out.clock_moved.def || exit 1; \
	    $(PYTHON) scripts/clock_wires.py compare $$start $$out.clock_moved.def > $$out.clock_moved.log 2>&1; \
	    status=$$?; grep -A2 '^FAIL' $$out.clock_moved.log; \
	    [ $$status -eq 1 ] && grep -q '^FAIL clock_wires' $$out.clock_moved.log || exit 1; \
	    rm -f $$out.clock_moved.def; \
	done
	@echo "PASS rev2-checks-test: both checks pass on release 1.1's DEFs and fail on each bad copy"
