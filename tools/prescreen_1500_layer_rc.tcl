# laypnr: wire estimates from the kit update's layer values and extraction
# rules, named by the flow's SET_RC_TCL and RCX_RULES. -flow keeps the rules
# when a step sources the platform's setRC.tcl again.
source $::env(SET_RC_TCL)
set_extraction_rules_file -flow $::env(RCX_RULES)
