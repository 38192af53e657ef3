source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
if {[string match {[56]_*} $stage]} {
    # Through a SPEF file, so that every timer takes the extracted values.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$stage.report.spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# CELLS
set block [ord::get_db_block]
set counts [dict create macros 0 flops 0 taps 0 buffers 0 logic 0]
set area [dict create macros 0.0 flops 0.0 taps 0.0 buffers 0.0 logic 0.0]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
        set kind flops
    } elseif {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
        set kind taps
    } elseif {[string match BUF* $name] || [string match HB* $name]} {
        set kind buffers
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / $dbu2}]
}
puts "CELLS"
foreach kind {logic flops buffers taps macros} {
    puts [format "  %-8s %7d %10.1f um2" $kind [dict get $counts $kind] [dict get $area $kind]]
}
report_design_area

# TIMING
# Worst and total negative slack of each clock at each corner.
puts "TIMING"
foreach corner {slow fast} {
    foreach clock {clk_core clk_fabric} {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -corner $corner -path_group $clock \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -unique_paths_to_endpoint]
            set tns 0.0
            foreach path $paths {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            set worst [find_timing_paths -path_delay $side -corner $corner -path_group $clock -group_path_count 1]
            set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
            puts [format "  %-5s %-10s %-5s WNS %8.1f ps  TNS %10.1f ps  failing %5d" \
                $corner $clock [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns [llength $paths]]
        }
    }
}

puts "WORST PATHS"
foreach clock {clk_core clk_fabric} {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 5 \
        -endpoint_path_count 1 -format end
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
