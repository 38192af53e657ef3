# INPUTS
foreach name {ECO_LIBS ECO_DATABASE ECO_SPEF ECO_SDC ECO_CORNER SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL timing: $name is not set"
        exit 2
    }
}
set corner $::env(ECO_CORNER)
set mode $::env(SIGNOFF_MODE)

# DESIGN
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DATABASE)
read_spef $::env(ECO_SPEF)

# CONSTRAINTS
# The port budgets count from the mean register arrival, which needs the
# built tree and the parasitics first.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# SLACK
foreach {side check} {max setup min hold} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set ends [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set path ""
    foreach worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        set path "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
    }
    puts [format "slack %-5s %-5s %-4s WNS %8.1f ps  TNS %10.1f ps  failing %5d  %s" \
        $check $mode $corner $wns $tns $ends $path]
}
