# INPUTS
set required {ECO_START ECO_LIBS_SLOW ECO_LIBS_FAST ECO_SDC ECO_SET_RC ECO_RCX_RULES ECO_BANNED
    ECO_DONT_USE ECO_FILL_CELLS ECO_REPAIR_TCL ECO_OUT}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL eco: $name is not set"
        exit 2
    }
}
set out $::env(ECO_OUT)
file mkdir $out

# DESIGN
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set design [$block getName]

# TIMING ON THE UPDATED WIRES
proc extract {} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
    write_spef $::out/round.spef
    read_spef $::out/round.spef
}

source $::env(ECO_SET_RC)
define_process_corner -ext_model_index 0 X
extract
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "eco %s %-6s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" \
            $::design $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
report_slack start

# BARRED CELLS
set banned [dict create]
set handle [open $::env(ECO_BANNED)]
foreach name [split [read $handle] \n] {
    if {$name ne ""} {
        dict set banned $name 1
    }
}
close $handle
set barred [get_lib_cells -quiet [dict keys $banned]]
foreach pattern $::env(ECO_DONT_USE) {
    lappend barred {*}[get_lib_cells -quiet */$pattern]
}
set_dont_use $barred

proc level_avoids {name} {
    foreach pattern $::env(ECO_DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc pin_names {master} {
    lsort [lmap term [$master getMTerms] {$term getName}]
}

proc drive {size} {
    if {[regexp {^xp([0-9]+)$} $size -> digits]} {
        return "0.$digits"
    }
    regexp {^x([0-9]+)(?:p([0-9]+))?$} $size -> whole part
    expr {$part eq "" ? $whole : "$whole.$part"}
}

# An xp33 cell takes the next larger size of its own function and threshold.
# Sizes that the level's own list bars come last, so they are used only where
# the family has no other size. A sequential cell takes its LVT twin, or else
# the RVT one, which has the same footprint and pins.
proc replacement {master} {
    global banned db
    if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base vt]} {
        return NULL
    }
    set pins [pin_names $master]
    if {[regexp {^(.+)xp33$} $base -> family]} {
        set best NULL
        set best_rank 0
        foreach other [$db getLibs] {
            foreach candidate [$other getMasters] {
                set name [$candidate getName]
                if {![regexp "^${family}(x\[0-9\]+(?:p\[0-9\]+)?|xp\[0-9\]+)_ASAP7_75t_${vt}\$" $name -> size]} {
                    continue
                }
                if {[dict exists $banned $name] || [pin_names $candidate] ne $pins} {
                    continue
                }
                if {[get_lib_cells -quiet */$name] eq ""} {
                    continue
                }
                set rank [expr {1000 * [level_avoids $name] + [drive $size]}]
                if {$best eq "NULL" || $rank < $best_rank} {
                    set best $candidate
                    set best_rank $rank
                }
            }
        }
        return $best
    }
    foreach other_vt {L R} {
        set twin [$db findMaster ${base}_ASAP7_75t_$other_vt]
        if {$twin ne "NULL" && ![dict exists $banned [$twin getName]] && [pin_names $twin] eq $pins} {
            return $twin
        }
    }
    return NULL
}

# ECO ROUND
# Fillers come out first, so that new and resized cells find room.
remove_fillers
global_route -start_incremental

# SWAPS
set swaps [open $out/swaps.tsv w]
puts $swaps "instance\tfrom\tto\tfootprint"
set resized [dict create]
set failed {}
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $banned [$master getName]]} {
        continue
    }
    set twin [replacement $master]
    if {$twin eq "NULL"} {
        lappend failed "[$inst getName] ([$master getName])"
        continue
    }
    set same [expr {[$twin getWidth] == [$master getWidth]
        && [regsub {_ASAP7_75t_[A-Z]+$} [$twin getName] {}] eq [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]}]
    $inst swapMaster $twin
    if {!$same} {
        dict set resized $inst 1
    }
    puts $swaps "[$inst getName]\t[$master getName]\t[$twin getName]\t[expr {$same ? {same} : {new}}]"
    incr count
}
close $swaps
puts "eco $design: $count instances swapped, [dict size $resized] with a new footprint"
if {[llength $failed]} {
    puts "FAIL eco $design: no allowed cell for [llength $failed] instances: [lrange $failed 0 9]"
    exit 1
}

# LEGALIZING
# Every other cell is locked, so only the resized ones move, and their nets
# lose their wires to be routed again.
if {[dict size $resized]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $resized $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets [dict create]
    foreach inst [dict keys $resized] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $net 1
            }
        }
    }
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco $design: [dict size $nets] nets of resized cells to route again"
}
global_route -end_incremental
if {[dict size $resized]} {
    detailed_route
    extract
    report_slack swapped
}

# REPAIR
source $::env(ECO_REPAIR_TCL)
extract
report_slack repair

# FILL
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# RESULTS
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts "eco $design: $out/$design.def"
