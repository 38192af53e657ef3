# laypnr: wire estimates from the kit's extraction rules, so that repairs
# before routing see the parasitics that sign-off will extract. -flow keeps
# them when a step sources the platform's setRC.tcl again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
