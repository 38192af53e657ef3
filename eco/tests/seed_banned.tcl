# INPUTS
foreach name {ECO_START ECO_SEEDED ECO_THIN ECO_SLVT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL seed: $name is not set"
        exit 2
    }
}
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

# Every k-th candidate in name order, so that the seeds spread over the die.
proc pick {candidates count} {
    set candidates [lsort -index 0 $candidates]
    if {$count <= 0 || ![llength $candidates]} {
        return {}
    }
    set step [expr {max(1, [llength $candidates] / $count)}]
    set picked {}
    for {set i 0} {$i < [llength $candidates] && [llength $picked] < $count} {incr i $step} {
        lappend picked [lindex $candidates $i]
    }
    return $picked
}

# CANDIDATES
# Gates of x1 drive that have an xp33 size with the same pins, and scan
# flops that have an SLVT twin in the database.
set thin {}
set slvt {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|NAND2|NOR2|NAND3|NOR3|AOI21|OAI21|AOI22|OAI22)x1_ASAP7_75t_([RL])$} $master -> family vt]} {
        set other [$db findMaster ${family}xp33_ASAP7_75t_$vt]
        if {$other ne "NULL"} {
            lappend thin [list [$inst getName] $inst $other]
        }
    } elseif {[regexp {^(SDFHx[1-4])_ASAP7_75t_[RL]$} $master -> base]} {
        set other [$db findMaster ${base}_ASAP7_75t_SL]
        if {$other ne "NULL"} {
            lappend slvt [list [$inst getName] $inst $other]
        }
    }
}

# SEEDS
# The thin gates fit in the x1 sites but have other pin shapes, so their nets
# are routed again, and the seeded copy is as clean as a layout that was
# routed with them.
global_route -start_incremental
set nets [dict create]
set count 0
foreach seed [concat [pick $thin $::env(ECO_THIN)] [pick $slvt $::env(ECO_SLVT)]] {
    lassign $seed name inst master
    $inst swapMaster $master
    incr count
    if {[string match *xp33_* [$master getName]]} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $net 1
            }
        }
    }
}
foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route
write_db $::env(ECO_SEEDED)
write_def [file rootname $::env(ECO_SEEDED)].def
puts "seed [$block getName]: $count banned cells ([llength $thin] thin and [llength $slvt] SLVT candidates)"
