# Revision 2: a metal-only ECO on a routed database. The change list connects
# spare gates and registers' D pins to nets; the router then wires the nets
# whose pins changed. No cell is placed, sized or moved, and fill stays.

# INPUTS
set required {REV2_START REV2_CHANGES REV2_LIBS_SLOW REV2_LIBS_FAST REV2_SDC REV2_SET_RC REV2_RCX_RULES
    REV2_SIGNAL_LAYERS REV2_CLOCK_LAYERS REV2_OUT}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL rev2 eco: $name is not set"
        exit 2
    }
}
set out $::env(REV2_OUT)
file mkdir $out

define_corners slow fast
foreach lib $::env(REV2_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(REV2_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(REV2_START)
set block [ord::get_db_block]
set design [$block getName]

proc extract {} {
    extract_parasitics -ext_model_file $::env(REV2_RCX_RULES)
    write_spef $::out/round.spef
    read_spef $::out/round.spef
}

proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(REV2_SDC)
    set_propagated_clock [all_clocks]
}

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "rev2 %s %-6s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" \
            $::design $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

source $::env(REV2_SET_RC)
define_process_corner -ext_model_index 0 X
extract
read_constraints
report_slack start

# CELLS BEFORE
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set before [cell_snapshot]

# CHANGE LIST
# Rows: instance pin net, then a comment. A net named rev2_* is created once.
proc find_instance {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

set rows {}
set handle [open $::env(REV2_CHANGES)]
while {[gets $handle line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 3} {
        puts "FAIL rev2 eco $design: cannot read change row '$line'"
        exit 2
    }
    lappend rows $line
}
close $handle
if {![llength $rows]} {
    puts "FAIL rev2 eco $design: $::env(REV2_CHANGES) has no rows"
    exit 2
}

global_route -start_incremental

set touched [dict create]
set created 0
set log [open $out/connections.tsv w]
puts $log "instance\tmaster\tpin\tfrom\tto"
foreach row $rows {
    lassign $row inst_name pin net_name
    set inst [find_instance $inst_name]
    if {$inst eq "NULL"} {
        puts "FAIL rev2 eco $design: no instance $inst_name"
        exit 1
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        puts "FAIL rev2 eco $design: $inst_name has no pin $pin"
        exit 1
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match rev2_* $net_name]} {
            puts "FAIL rev2 eco $design: no net $net_name"
            exit 1
        }
        set net [odb::dbNet_create $block $net_name]
        incr created
    }
    set old [$iterm getNet]
    set old_name -
    # Spares and their tie nets are dont_touch, which holds them against
    # repair; it is lifted for the change and set again.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_name [$old getName]
        if {$old eq $net} {
            puts "FAIL rev2 eco $design: $inst_name/$pin is already on $net_name"
            exit 1
        }
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        dict set touched $old 1
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set touched $net 1
    puts $log "$inst_name\t[[$inst getMaster] getName]\t$pin\t$old_name\t$net_name"
}
close $log
puts "rev2 eco $design: [llength $rows] connections, $created new nets, [dict size $touched] nets with other pins"

# ROUTING
# Only the nets whose pins changed lose their wires; the router wires them
# and may move neighbours to make way, on the level's signal layers.
set_routing_layers -signal $::env(REV2_SIGNAL_LAYERS) -clock $::env(REV2_CLOCK_LAYERS)
set stripped 0
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "rev2 eco $design: $stripped nets stripped of their wires and routed again"

# CELLS AFTER
# The change may add, remove, resize or move nothing.
set after [cell_snapshot]
set differ {}
dict for {name cell} $before {
    if {![dict exists $after $name]} {
        lappend differ "$name removed"
    } elseif {[dict get $after $name] ne $cell} {
        lappend differ "$name [dict get $after $name] was $cell"
    }
}
dict for {name cell} $after {
    if {![dict exists $before $name]} {
        lappend differ "$name added"
    }
}
set handle [open $out/cells.txt w]
puts $handle "cells [dict size $before] before, [dict size $after] after, [llength $differ] differ"
foreach line $differ {
    puts $handle $line
}
close $handle
if {[llength $differ]} {
    puts "FAIL rev2 eco $design: [llength $differ] cells differ from the start: [lrange $differ 0 4]"
    exit 1
}
puts "rev2 eco $design: [dict size $after] cells, none added, removed, resized or moved"

extract
read_constraints
report_slack routed

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts "rev2 eco $design: $out/$design.def"
