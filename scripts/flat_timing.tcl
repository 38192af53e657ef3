# INPUTS
# Each session times one mode at one corner, as sign-off does. VIEW=top reads
# the top with the lane's timing view in its four places and writes the
# constraints as they resolve there. VIEW=flat reads the top with the lane's
# netlist in those places and times it against those constraints.
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set names {TOP_NETLIST LIBS SDC LANES TOP_SPEF CORNER PARASITICS CLOCK_TREE SIGNOFF_MODE PINS}
if {$view eq "top"} {
    lappend names LANE_LIB WRITE_SDC
} elseif {$view eq "flat"} {
    lappend names LANE_NETLIST LANE_SPEF
} else {
    puts "FAIL flat: VIEW must be top or flat"
    exit 2
}
foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL flat: $name is not set"
        exit 2
    }
}
set files [concat $::env(TOP_NETLIST) $::env(LIBS) $::env(SDC) $::env(TOP_SPEF)]
if {$view eq "top"} {
    lappend files $::env(LANE_LIB)
} else {
    lappend files $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(PINS)
}
foreach path $files {
    if {![file readable $path]} {
        puts "FAIL flat: cannot read $path"
        exit 2
    }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set lanes $::env(LANES)

# DESIGN
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
if {$view eq "top"} {
    read_liberty $::env(LANE_LIB)
} else {
    read_verilog $::env(LANE_NETLIST)
}
link_design prescreen

# CONSTRAINTS
# Port budgets count from the mean register arrival of the top once a tree
# is built, where the lanes are blocks, as in the top's sign-off and its
# hand-off constraints. In the flat view the lanes' registers would join that
# mean and move the reference, so the flat session reads the constraints that
# the top session wrote, with their reference pins.
if {$::env(CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
read_spef $::env(TOP_SPEF)
if {$view eq "flat"} {
    foreach lane $lanes {
        read_spef -path $lane $::env(LANE_SPEF)
    }
}

# LANE PINS
# The worst register-to-register path through each lane pin, for setup at
# the slow corner and hold at the fast one. Ports are left out, so the
# figures do not depend on the port constraints.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set registers [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
set pin_slack {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "input"} {
            set paths [find_timing_paths -from $registers -through $pin -path_delay $side -group_path_count 1]
        } else {
            set paths [find_timing_paths -through $pin -to $data_pins -path_delay $side -group_path_count 1]
        }
        if {[llength $paths]} {
            dict set pin_slack $name [get_property [lindex $paths 0] slack]
        }
    }
}

if {$view eq "top"} {
    write_sdc $::env(WRITE_SDC)
    set out [open $::env(PINS) w]
    dict for {name slack} $pin_slack {
        puts $out "$name $slack"
    }
    close $out
    puts "flat $mode $corner: constraints and [dict size $pin_slack] lane pin slacks written from the lanes' views"
    exit 0
}

puts "flat $mode $corner: parasitics $::env(PARASITICS); clocks [expr {$::env(CLOCK_TREE) ? {propagated} : {ideal}}]"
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
    puts "flat $mode $corner: cannot read the annotation report ([llength $listed] names listed, counts: $found)"
}
set parts [expr {[dict exists $found partially] ? [dict get $found partially] : -1}]
puts "flat $mode $corner: [llength $listed] drivers without parasitics, $open open pins, $unloaded nets without loads"
set ok [expr {$readable && [llength $bare] == 0 && [llength $unknown] == 0 && $parts == 0}]
incr [expr {$ok ? "passed" : "failed"}]
puts [format "%s %-22s %d drivers with loads, %d names not found, %d in part  %s" [expr {$ok ? "PASS" : "FAIL"}] \
    unannotated:$mode [llength $bare] [llength $unknown] $parts [lrange [concat $bare $unknown] 0 4]]

# SLACK
foreach {side check} {max setup min hold} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set ok [expr {$wns >= 0}]
    incr [expr {$ok ? "passed" : "failed"}]
    set path ""
    foreach worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        set path "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
        break
    }
    puts [format "%s %-22s WNS %9.1f ps  TNS %11.1f ps  %s" [expr {$ok ? "PASS" : "FAIL"}] \
        $check:$mode:$corner $wns $tns $path]
}

# ACROSS LANE BOUNDARIES
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set side [expr {$corner eq "slow" ? "max" : "min"}]
set boundary [get_pins -of_objects [get_cells $lanes]]
foreach path [find_timing_paths -through $boundary -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack] {
    puts [format "     %-5s %-5s %8.1f ps  %s -> %s" $check $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# VIEWS AGAINST THE NETLIST
# How far the lanes' views read each pin's register-to-register slack above
# the netlist's. Reported, not judged.
set views {}
set fh [open $::env(PINS)]
foreach line [split [read $fh] \n] {
    if {[llength $line] == 2} {
        dict set views {*}$line
    }
}
close $fh
set compared 0
set worst_gap ""
dict for {name slack} $pin_slack {
    if {![dict exists $views $name]} continue
    incr compared
    set gap [expr {[dict get $views $name] - $slack}]
    if {$worst_gap eq "" || $gap > $worst_gap} {
        lassign [list $gap $name $slack [dict get $views $name]] worst_gap worst_pin worst_flat worst_view
    }
}
if {$compared} {
    puts [format "     views %-5s %d lane pins compared, views at most %.1f ps above the netlist (%s: %.1f ps, views %.1f ps)" \
        $corner $compared $worst_gap $worst_pin $worst_flat $worst_view]
} else {
    puts "     views $corner: no lane pin compared"
}

puts "flat timing $mode $corner: $passed passed, $failed failed"
exit [expr {$failed > 0}]
