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

# ANNOTATION
# A driver may go without parasitics only where nothing reads it. The lane
# leaves some adder outputs (CON, SN) open, with no net at all, so loads are
# counted on the net in the flat graph rather than taken from a missing net.
# A listed name that the design does not hold counts against the item.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed {}
set found {}
set section ""
foreach line [split $annotation \n] {
    set text [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially)} $text -> count section]} {
        dict set found $section $count
    } elseif {$text ne "" && $section eq "unannotated"} {
        lappend listed $text
    }
}

set bare {}
set unknown {}
set open 0
set unloaded 0
foreach name $listed {
    set driver [get_pins -quiet [list $name]]
    if {$driver eq ""} {
        set driver [get_ports -quiet [list $name]]
    }
    if {$driver eq ""} {
        lappend unknown $name
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} {
        incr open
    } elseif {[llength [get_fanout -from $net -flat -pin_levels 1 -trace_arcs all]] == 0} {
        incr unloaded
    } else {
        lappend bare $name
    }
}

set readable [expr {[dict exists $found unannotated] && [dict exists $found partially]
    && [dict get $found unannotated] == [llength $listed]}]
if {!$readable} {
    puts "flat $mode: cannot read the annotation report ([llength $listed] names listed, counts: $found)"
}
set parts [expr {[dict exists $found partially] ? [dict get $found partially] : -1}]
puts "flat $mode: [llength $listed] drivers without parasitics, $open open pins, $unloaded nets without loads"
set ok [expr {$readable && [llength $bare] == 0 && [llength $unknown] == 0 && $parts == 0}]
incr [expr {$ok ? "passed" : "failed"}]
puts [format "%s %-22s %d drivers with loads, %d names not found, %d in part  %s" [expr {$ok ? "PASS" : "FAIL"}] \
    unannotated:$mode [llength $bare] [llength $unknown] $parts [lrange [concat $bare $unknown] 0 4]]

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
