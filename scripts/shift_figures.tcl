# INPUTS
foreach name {FIGURE_LIBS FIGURE_DATABASE FIGURE_SPEF FIGURE_SDC SIGNOFF_MODE FIGURE_LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL shift figures: $name is not set"
        exit 2
    }
}
set label $::env(FIGURE_LABEL)

# DESIGN
foreach lib $::env(FIGURE_LIBS) {
    read_liberty $lib
}
read_db $::env(FIGURE_DATABASE)
read_spef $::env(FIGURE_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc $::env(FIGURE_SDC)
set_propagated_clock [all_clocks]

# ENDPOINT CLASSES
# Scan flops by their select, scan-in and data pins, and every other check.
set flops [get_cells -filter "ref_name =~ SDF*" *]
set select [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
set scan_in [get_pins -of_objects $flops -filter "lib_pin_name == SI"]
set data [get_pins -of_objects $flops -filter "lib_pin_name == D"]

proc worst {pins delay} {
    if {![llength $pins]} {
        return "none"
    }
    set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
        return "untimed"
    }
    set best {}
    foreach end $ends {
        set slack [$end slack]
        if {$best eq "" || $slack < $best} {
            set best $slack
            set pin [get_full_name [$end pin]]
        }
    }
    return [format "%.1f %s" [expr {$best * 1e12}] $pin]
}

# FIGURES
foreach {class pins} [list select $select scan_in $scan_in data $data] {
    foreach delay {max min} {
        puts "shift figure $label $class $delay [llength $pins] pins: [worst $pins $delay]"
    }
}
set everything [get_pins -of_objects [get_cells *] -filter "direction == input"]
foreach delay {max min} {
    puts "shift figure $label all $delay: [worst $everything $delay]"
}
