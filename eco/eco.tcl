# INPUTS
set required {ECO_START ECO_LIBS_SLOW ECO_LIBS_FAST ECO_SDC ECO_SET_RC ECO_RCX_RULES ECO_BANNED
    ECO_TABLE ECO_LEVEL ECO_DONT_USE ECO_FILL_CELLS ECO_REPAIR_TCL ECO_OUT}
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

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read. They are read again after
# the swaps and after the repair, because a reference chosen on the older
# tree shifts the port slack by its clock reconvergence credit.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
}

source $::env(ECO_SET_RC)
define_process_corner -ext_model_index 0 X
extract
read_constraints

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

# REPLACEMENTS
# The committed table gives each banned master its replacement at this level,
# a cell of the same function or a split into two allowed cells.
set table [dict create]
set header {}
set handle [open $::env(ECO_TABLE)]
while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
        set header $fields
        continue
    }
    set row [dict create]
    foreach key $header value $fields {
        dict set row $key $value
    }
    if {[dict get $row level] eq $::env(ECO_LEVEL)} {
        dict set table [dict get $row banned] $row
    }
}
close $handle
set missing [lmap name [dict keys $banned] {expr {[dict exists $table $name] ? [continue] : $name}}]
if {[llength $missing]} {
    puts "FAIL eco $design: $::env(ECO_TABLE) has no $::env(ECO_LEVEL) row for [llength $missing] banned masters: [lrange $missing 0 9]"
    exit 2
}

proc signal_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# A split keeps the old name on its first cell, which sits where the old one
# did, and puts the output cell beside it for the legalizer to settle.
proc split_instance {inst spec} {
    global block db
    set name [$inst getName]
    set nets [dict create]
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set parts [regexp -all -inline {(\S+)\(([^)]*)\)} $spec]
    foreach {all master_name body} $parts {
        if {[$db findMaster $master_name] eq "NULL"} {
            return -code error "no master $master_name for $name"
        }
    }
    odb::dbInst_destroy $inst
    set created {}
    foreach {all master_name body} $parts {
        set master [$db findMaster $master_name]
        set cell_name [expr {[llength $created] ? "${name}_eco[llength $created]" : $name}]
        set new [odb::dbInst_create $block $master $cell_name]
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        foreach pair $body {
            lassign [split $pair =] pin node
            if {![dict exists $nets $node]} {
                dict set nets $node [odb::dbNet_create $block "${name}_eco_$node"]
            }
            [$new findITerm $pin] connect [dict get $nets $node]
        }
        lappend created $new
    }
    return $created
}

# ECO ROUND
# Fillers come out first, so that new and resized cells find room.
remove_fillers
global_route -start_incremental

# CHANGES
# Every cell but the fill is noted before the swaps, to count what the round
# adds, removes, resizes and moves.
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(ECO_FILL_CELLS)} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    return $cells
}
set before [cell_snapshot]

# SWAPS
set swaps [open $out/swaps.tsv w]
puts $swaps "instance\tfrom\tto\tfootprint\tclass"
set resized [dict create]
set failed {}
set count 0
set splits 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $banned $name]} {
        continue
    }
    set row [dict get $table $name]
    set kind [expr {[dict get $row class] eq "xp33" ? "xp33 [dict get $row family]" : [dict get $row class]}]
    set inst_name [$inst getName]
    if {[dict get $row form] eq "split"} {
        if {[catch {split_instance $inst [dict get $row replacement]} created]} {
            lappend failed "$inst_name ($name: $created)"
            continue
        }
        foreach new $created {
            dict set resized $new 1
        }
        puts $swaps "$inst_name\t$name\t[join [lmap new $created {[$new getMaster] getName}] +]\tsplit\t$kind"
        incr splits
        incr count
        continue
    }
    set twin [$db findMaster [dict get $row replacement]]
    if {$twin eq "NULL"} {
        lappend failed "$inst_name ($name: no master [dict get $row replacement])"
        continue
    }
    set same [expr {[$twin getWidth] == [$master getWidth]
        && [regsub {_ASAP7_75t_[A-Z]+$} [$twin getName] {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $name {}]}]
    $inst swapMaster $twin
    if {!$same} {
        dict set resized $inst 1
    }
    puts $swaps "$inst_name\t$name\t[$twin getName]\t[expr {$same ? {same} : {new}}]\t$kind"
    incr count
}
close $swaps
puts "eco $design: $count instances swapped, [dict size $resized] cells with a new footprint, $splits split in two"
if {[llength $failed]} {
    puts "FAIL eco $design: [llength $failed] instances could not take the table's replacement: [lrange $failed 0 9]"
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
        foreach net [signal_nets $inst] {
            dict set nets $net 1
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
    read_constraints
    report_slack swapped
}

# REPAIR
source $::env(ECO_REPAIR_TCL)
extract
read_constraints
report_slack repair

set after [cell_snapshot]
set added 0
set removed 0
set changed 0
set moved 0
dict for {name cell} $before {
    if {![dict exists $after $name]} {
        incr removed
        continue
    }
    lassign $cell master x y
    lassign [dict get $after $name] new_master new_x new_y
    if {$new_master ne $master} {
        incr changed
    }
    if {$new_x != $x || $new_y != $y} {
        incr moved
    }
}
dict for {name cell} $after {
    if {![dict exists $before $name]} {
        incr added
    }
}
set stripped [expr {[info exists nets] ? [dict size $nets] : 0}]
set handle [open $out/changes.txt w]
puts $handle "added $added\nremoved $removed\nresized $changed\nmoved $moved\nstripped $stripped"
close $handle
puts "eco $design: cells added $added, removed $removed, resized $changed, moved $moved; $stripped nets stripped by the swaps"

# FILL
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# RESULTS
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts "eco $design: $out/$design.def"
