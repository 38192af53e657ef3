ifndef TOOLS_ECO_MK
TOOLS_ECO_MK := 1

LAYPNR ?= laypnr

# LAYOUT ECO
# The ECO round and the lane's views run in the router's Tcl shell. Timing
# sessions run four at a time on one thread each.
ECO_SHELL = $(LAYPNR) -exit -no_init -threads 4
ECO_TIMING_SHELL = $(LAYPNR) -exit -no_init -threads 1

# Timing repair on the routed database, with the router's own command.
ECO_REPAIR_TCL = tools/eco_repair.tcl

endif
