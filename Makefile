SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all bench lane prescreen signoff signoff-lane signoff-prescreen signoff-lane_1500 signoff-prescreen_1500 \
    early ci kit-update handoff clean lane-unit pictures pictures-1500 pictures-rev2

all: lane prescreen

include tools/tools.mk
include flow/lane.mk
include flow/lane_1500.mk
include flow/prescreen.mk
-include scripts/checks.mk
-include tools/checks.mk
include tools/xprop.mk
-include eco/eco.mk
-include eco/rev2/checks.mk
-include eco/rev2/rev2.mk
-include eco/rev2/function.mk
-include tools/rev2.mk
-include w4/w4.mk
include flow/lane_w4.mk
-include flow/prescreen_w4.mk
-include w4/checks.mk

# FUNCTION
# Testbench runs as sign-off runs them, for both levels.
bench:
	signoff run signoff/prescreen.toml --only lock,design,bench -j 4 --out build/signoff/prescreen.bench
	signoff run signoff/lane.toml --only lock,design,bench -j 4 --out build/signoff/lane.bench

# LEVELS
lane: lane-final
prescreen: prescreen-final

# LATE KIT UPDATE
kit-update: build/kit_update/banned_cells.txt

build/kit_update/banned_cells.txt: eco/kit_update.tcl
	tclsh eco/kit_update.tcl build/kit_update

# SIGN-OFF
# One sign-off runs at a time, so that layout steps can go on beside it under
# make -j 2. A level's run starts before its top's, because the top's level
# check reads the level's report. SIGNOFF_FLAGS=--release applies the release
# bars.
SIGNOFF_FLAGS ?=
SIGNOFF_LOCK = flock build/signoff.lock
SIGNOFF_RUN = $(SIGNOFF_LOCK) signoff run $(SIGNOFF_FLAGS)

signoff-lane: lane-final
	@mkdir -p build
	$(SIGNOFF_RUN) signoff/lane.toml -j 8

signoff-prescreen: prescreen-final
	@mkdir -p build
	$(SIGNOFF_RUN) signoff/prescreen.toml -j 8

signoff-lane_1500: lane_1500-final
	@mkdir -p build
	$(SIGNOFF_RUN) signoff/lane_1500.toml -j 8

signoff-prescreen_1500: prescreen_1500-final
	@mkdir -p build
	$(SIGNOFF_RUN) signoff/prescreen_1500.toml -j 8

# The whole sign-off: both frozen levels, the kit update's ECO at both
# levels with its own configurations, both levels of the 1.5 GHz grade and
# both of its revision 2, both levels of the W = 4 derivative, then the
# project's own checks on the five pairs, the replacement table and the ECO's
# seeded test.
signoff: signoff-lane signoff-prescreen signoff-lane-eco signoff-prescreen-eco \
    signoff-lane_1500 signoff-prescreen_1500 signoff-lane_1500_rev2 signoff-prescreen_1500_rev2 \
    signoff-lane_w4 signoff-prescreen_w4 .WAIT \
    checks checks-eco checks-rev2 checks-w4 eco-table-check eco-test eco-test-signoff

early: lane-place prescreen-place
	signoff run signoff/lane.toml --early build/lane/lane_placed.def --out build/signoff/lane.early
	signoff run signoff/prescreen.toml --early build/prescreen/placed.def --out build/signoff/prescreen.early

# PICTURES
# Pictures of release 1.0's ECO'd layouts, the small one for the README. PICTURE_TOP_GDS and
# PICTURE_LANE_GDS draw them from other copies of the same layouts.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3) -B
PICTURE_TOP_GDS ?= build/eco/prescreen/prescreen.gds
PICTURE_LANE_GDS ?= build/eco/lane/lane.gds

pictures: $(PICTURE_TOP_GDS) $(PICTURE_LANE_GDS)
	$(PICTURE_PYTHON) scripts/picture.py top $(PICTURE_TOP_GDS) doc/images/prescreen.png --width 900
	$(PICTURE_PYTHON) scripts/picture.py lane $(PICTURE_LANE_GDS) doc/images/lane.png --width 640
	$(PICTURE_PYTHON) scripts/picture.py top $(PICTURE_TOP_GDS) doc/images/prescreen_small.png --width 560

# The 1.5 GHz grade's layouts.
pictures-1500: build/prescreen_1500/final.gds build/lane_1500/lane_final.gds
	$(PICTURE_PYTHON) scripts/picture.py top build/prescreen_1500/final.gds doc/images/prescreen_1500.png --width 900
	$(PICTURE_PYTHON) scripts/picture.py lane build/lane_1500/lane_final.gds doc/images/lane_1500.png --width 640

# Revision 2's change over the grade's layouts: the changed nets' wiring and
# the spares in use, with the rest of the wiring in grey.
pictures-rev2: build/rev2/lane/lane.gds build/rev2/prescreen/prescreen.gds
	$(PICTURE_PYTHON) scripts/picture.py lane build/rev2/lane/lane.gds doc/images/lane_1500_rev2.png --width 640 \
	    --change build/rev2/lane/start/6_final.def build/rev2/lane/lane.def eco/rev2/lane_changes.txt
	$(PICTURE_PYTHON) scripts/picture.py top build/rev2/prescreen/prescreen.gds doc/images/prescreen_1500_rev2.png \
	    --width 900 --change build/rev2/prescreen/start/6_final.def build/rev2/prescreen/prescreen.def \
	    eco/rev2/prescreen_changes.txt

# HAND-OFF
include scripts/handoff.mk

# CYCLE BUDGET
include scripts/budget.mk

# SURVIVING MUTANTS
include scripts/mutants.mk

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/lane build/prescreen build/lane_1500 build/prescreen_1500 build/signoff build/kit_update

# LANE UNIT TEST
LANE_UNIT_BUILD := build/lane_unit
LANE_UNIT_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/lane.json'))['files']))")

# $(1) build folder, $(2) RTL files
unit_bench_build = mkdir -p $(1) && verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style --top-module lane_unit_tb -Mdir $(1)/obj tests/lane_unit_tb.sv $(2) \
    sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(1)/build.log 2>&1
# $(1) build folder, $(2) plusargs, $(3) log name; passes where all three seeds pass
unit_bench_run = for seed in 1 2 3; do \
    $(1)/obj/Vlane_unit_tb +verilator+rand+reset+2 +verilator+seed+$$seed $(2) > $(1)/$(3)_$$seed.log || exit 1; \
    grep -q "^BENCH PASS" $(1)/$(3)_$$seed.log || exit 1; \
    ! grep -q "BENCH FAIL" $(1)/$(3)_$$seed.log || exit 1; \
    done

lane-unit:
	$(call unit_bench_build,$(LANE_UNIT_BUILD),$(LANE_UNIT_RTL))
	$(call unit_bench_run,$(LANE_UNIT_BUILD),+class_rule=1,run)
