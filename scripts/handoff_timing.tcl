# INPUTS
foreach name {HANDOFF_LIBS HANDOFF_DATABASE HANDOFF_SPEF HANDOFF_SDC SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL handoff timing: $name is not set"
        exit 2
    }
}
set mode $::env(SIGNOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set writing [expr {[info exists ::env(HANDOFF_SDC_OUT)] && $::env(HANDOFF_SDC_OUT) ne ""}]

# DESIGN
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set design [[ord::get_db_block] getName]

# CONSTRAINTS
# The committed constraints take their port delays from the mean register
# arrival, which needs the built tree and the parasitics first. A written
# file must bring its own propagated clocks, so none are added after it.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
puts "handoff sdc begin $sdc"
if {[catch {read_sdc $sdc} error]} {
    puts "FAIL handoff timing $design $mode: $sdc: $error"
    exit 1
}
puts "handoff sdc end $sdc"
if {$writing} {
    set_propagated_clock [all_clocks]
}

# SLACK
puts [format "handoff slack %s %s setup %.3f hold %.3f" $design $mode [worst_slack -max] [worst_slack -min]]

# STAND-ALONE CONSTRAINTS
if {$writing} {
    write_sdc $::env(HANDOFF_SDC_OUT)
    puts "handoff timing $design $mode: $::env(HANDOFF_SDC_OUT)"
}
