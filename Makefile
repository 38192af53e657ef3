SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all bench lane prescreen signoff signoff-lane signoff-prescreen early ci kit-update handoff clean

all: lane prescreen

include tools/tools.mk
include flow/lane.mk
include flow/prescreen.mk
-include scripts/checks.mk
-include tools/checks.mk
-include eco/eco.mk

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
# The lane runs first, because the top's level check reads its report.
signoff-lane: lane-final
	signoff run signoff/lane.toml -j 8

signoff-prescreen: prescreen-final
	signoff run signoff/prescreen.toml -j 8

signoff: signoff-lane signoff-prescreen

early: lane-place prescreen-place
	signoff run signoff/lane.toml --early build/lane/lane_placed.def --out build/signoff/lane.early
	signoff run signoff/prescreen.toml --early build/prescreen/placed.def --out build/signoff/prescreen.early

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/lane build/prescreen build/signoff build/kit_update
