# INPUTS
foreach name {HANDOFF_LIBS HANDOFF_DATABASE HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL handoff views: $name is not set"
        exit 2
    }
}
set corner $::env(HANDOFF_CORNER)

# DESIGN
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
set design [[ord::get_db_block] getName]

# TIMING
# Only this corner's libraries are loaded. With a second corner beside it,
# every view gets the slow clock-to-output. The constraints come without
# set_driving_cell, which would otherwise be counted into every arc.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts [format "handoff views %s %s: worst setup slack %.1f ps, hold %.1f ps" \
    $design $corner [worst_slack -max] [worst_slack -min]]

# LIBERTY
write_timing_model -library_name ${design}_$corner $::env(HANDOFF_LIBERTY)
puts "handoff views $design $corner: $::env(HANDOFF_LIBERTY)"
