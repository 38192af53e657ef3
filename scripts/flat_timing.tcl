# INPUTS
set names {TOP_NETLIST LANE_NETLIST SLOW_LIBS FAST_LIBS SDC LANES TOP_SPEF_SLOW TOP_SPEF_FAST
    LANE_SPEF_SLOW LANE_SPEF_FAST PARASITICS CLOCK_TREE SIGNOFF_MODE}
foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL flat: $name is not set"
        exit 2
    }
}
set files [concat $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(SDC) \
    $::env(TOP_SPEF_SLOW) $::env(TOP_SPEF_FAST) $::env(LANE_SPEF_SLOW) $::env(LANE_SPEF_FAST)]
foreach path $files {
    if {![file readable $path]} {
        puts "FAIL flat: cannot read $path"
        exit 2
    }
}
set mode $::env(SIGNOFF_MODE)

# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design prescreen

# CONSTRAINTS
# Port budgets count from the mean register arrival once a tree is built.
if {$::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_SPEF_[string toupper $corner])
    foreach lane $::env(LANES) {
        read_spef -corner $corner -path $lane $::env(LANE_SPEF_[string toupper $corner])
    }
}
puts "flat $mode: parasitics $::env(PARASITICS); clocks [expr {$::env(CLOCK_TREE) ? {propagated} : {ideal}}]"

set passed 0
set failed 0

# Drivers without parasitics are allowed only where nothing reads their net,
# as on the unused carry outputs of adders.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set parts 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {Found (\d+) partially} $name -> count]} {
        set parts $count
    }
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
set ok [expr {[llength $bare] == 0 && $parts == 0}]
incr [expr {$ok ? "passed" : "failed"}]
puts [format "%s %-22s %d drivers with loads, %d in part  %s" [expr {$ok ? "PASS" : "FAIL"}] \
    unannotated:$mode [llength $bare] $parts [lrange $bare 0 4]]

# SLACK
foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
        set wns [worst_slack -$side -corner $corner]
        set tns [total_negative_slack -$side -corner $corner]
        set ok [expr {$wns >= 0}]
        incr [expr {$ok ? "passed" : "failed"}]
        set path ""
        foreach worst [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] {
            set path "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
            break
        }
        puts [format "%s %-22s WNS %9.1f ps  TNS %11.1f ps  %s" [expr {$ok ? "PASS" : "FAIL"}] \
            $check:$mode:$corner $wns $tns $path]
    }
}

# ACROSS LANE BOUNDARIES
set boundary [get_pins -of_objects [get_cells $::env(LANES)]]
foreach {corner side check} {slow max setup fast min hold} {
    set paths [find_timing_paths -through $boundary -path_delay $side -corner $corner \
        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        puts [format "     %-5s %-5s %8.1f ps  %s -> %s" $check $corner [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

puts "flat timing $mode: $passed passed, $failed failed"
exit [expr {$failed > 0}]
