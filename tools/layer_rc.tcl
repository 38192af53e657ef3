# laypnr: wire estimates from the kit's extraction rules, so that repairs
# before routing see the parasitics that sign-off will extract. -flow keeps
# them when a step sources the platform's setRC.tcl again. A level on an
# updated kit names its own files in SET_RC_TCL and RCX_RULES.
set layer_rc $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SET_RC_TCL)]} {
  set layer_rc $::env(SET_RC_TCL)
}
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(RCX_RULES)]} {
  set rules $::env(RCX_RULES)
}
source $layer_rc
set_extraction_rules_file -flow $rules
