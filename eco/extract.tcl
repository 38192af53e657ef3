# INPUTS
foreach name {ECO_DATABASE ECO_RCX_RULES ECO_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL extract: $name is not set"
        exit 2
    }
}

# EXTRACTION
read_db $::env(ECO_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "extract [[ord::get_db_block] getName]: $::env(ECO_SPEF) with [file tail $::env(ECO_RCX_RULES)]"
