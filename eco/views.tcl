# INPUTS
foreach name {ECO_LIBS ECO_DATABASE ECO_SPEF ECO_SDC ECO_ROLE ECO_VIEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL views: $name is not set"
        exit 2
    }
}
set role $::env(ECO_ROLE)
set views $::env(ECO_VIEWS)

# DESIGN
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DATABASE)
set design [[ord::get_db_block] getName]

# TIMING
# One corner per session, because a second corner loaded beside it gives
# every view the slow clock-to-output. The SDC has no driving cell, which
# would otherwise be counted into every arc.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$role $views/${design}_$role.lib

# ABSTRACT
if {[info exists ::env(ECO_LEF)] && $::env(ECO_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(ECO_LEF)
}
puts "views $design $role: $views/${design}_$role.lib"
