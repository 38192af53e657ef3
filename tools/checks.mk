ifndef TOOLS_CHECKS_MK
TOOLS_CHECKS_MK := 1

LAYPNR ?= laypnr
POPPY ?= poppy

# LAYOUT VIEWS AND FLAT TIMING
# Netlists and parasitics of a placed or routed level, and the flat timing
# session, run in the router's Tcl shell.
LAYOUT_SHELL = $(LAYPNR) -exit -no_init -threads 4

# SCAN SHIFT
# The shift testbench runs at zero delay on the kit's cell models, so their
# specify blocks are left out.
SCAN_SIMULATOR = $(POPPY) sim -nospecify --threads 4 --seed 1 --top scan_shift_tb -f

# EQUIVALENCE
include tools/eqcheck.mk

endif
