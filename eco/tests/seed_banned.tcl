# INPUTS
foreach name {ECO_START ECO_SEEDED ECO_BANNED ECO_SEED_COUNT ECO_FILL_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL seed: $name is not set"
        exit 2
    }
}
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set tech_lib [lindex [$db getLibs] 0]

# The kit's other thresholds, so that every banned master can be placed.
if {[info exists ::env(ECO_SEED_LEFS)]} {
    foreach lef $::env(ECO_SEED_LEFS) {
        read_lef -library $lef
    }
}

set banned {}
set handle [open $::env(ECO_BANNED)]
foreach name [split [read $handle] \n] {
    if {$name ne ""} {
        lappend banned $name
    }
}
close $handle

proc family {name} {
    regsub {(x[0-9]+(p[0-9]+)?|xp[0-9]+)(f|DC)?_ASAP7_75t_[A-Z]+$} $name {}
}

proc threshold {name} {
    regsub {^.*_ASAP7_75t_} $name {}
}

proc signal_pins {master} {
    lsort [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]
}

# Every k-th instance in name order, so that the seeds spread over the die.
proc pick {instances count} {
    set instances [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]
    if {$count <= 0 || ![llength $instances]} {
        return {}
    }
    set step [expr {max(1, [llength $instances] / $count)}]
    set picked {}
    for {set i 0} {$i < [llength $instances] && [llength $picked] < $count} {incr i $step} {
        lappend picked [lindex $instances $i]
    }
    return $picked
}

# CANDIDATES
set row_site [[lindex [$block getRows] 0] getSite]
set by_family [dict create]
set inverters {}
set flops {}
set taps {}
set own [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    dict set own [threshold $name] 1
    if {[regexp {^TAPCELL_ASAP7_75t_} $name]} {
        lappend taps $inst
    }
    if {$name in $banned || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
        continue
    }
    dict lappend by_family [family $name] $inst
    if {[regexp {^INVx[12]_ASAP7_75t_} $name]} {
        lappend inverters $inst
    } elseif {[regexp {^SDFHx[1-4]_ASAP7_75t_} $name]} {
        lappend flops $inst
    }
}
set inverters [pick $inverters [llength $inverters]]
set flops [pick $flops [llength $flops]]

# SEEDS
# A banned master takes the place of placed cells of its own family and pins.
# A gate whose family is absent replaces an inverter, with every input on the
# inverter's input, which keeps the logic because every banned gate inverts.
# A sequential cell whose family is absent is added as a spare beside a scan
# flop, on its clock, with tied inputs and open outputs.
remove_fillers
global_route -start_incremental
set used [dict create]
set moved [dict create]
set nets [dict create]
set seeded 0
set swapped 0
set replaced 0
set spares 0
set skipped {}
foreach name $banned {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        puts "FAIL seed: $name is in no library of the database"
        exit 1
    }
    if {[[$master getSite] getName] ne [$row_site getName]} {
        lappend skipped $name
        continue
    }
    set pins [signal_pins $master]
    set matches {}
    if {[dict exists $by_family [family $name]]} {
        foreach inst [dict get $by_family [family $name]] {
            if {![dict exists $used $inst] && [signal_pins [$inst getMaster]] eq $pins} {
                lappend matches $inst
            }
        }
    }
    set targets [pick $matches $::env(ECO_SEED_COUNT)]
    foreach inst $targets {
        dict set used $inst 1
        if {[$master getWidth] != [[$inst getMaster] getWidth]} {
            dict set moved $inst 1
        }
        $inst swapMaster $master
        incr swapped
        if {[string match *xp33_* $name] || [dict exists $moved $inst]} {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets $net 1
                }
            }
        }
    }
    if {[llength $targets]} {
        incr seeded
        continue
    }
    set inputs [lmap term [$master getMTerms] {
        expr {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND} ? [$term getName] : [continue]}
    }]
    set outputs [lmap term [$master getMTerms] {
        expr {[$term getIoType] eq "OUTPUT" && [$term getSigType] ni {POWER GROUND} ? [$term getName] : [continue]}
    }]
    if {[string match *xp33_* $name]} {
        while {[llength $inverters] && [dict exists $used [lindex $inverters 0]]} {
            set inverters [lrange $inverters 1 end]
        }
        if {![llength $inverters]} {
            puts "FAIL seed: no inverter left for $name"
            exit 1
        }
        set old [lindex $inverters 0]
        set inverters [lrange $inverters 1 end]
        dict set used $old 1
        set in_net [[$old findITerm A] getNet]
        set out_net [[$old findITerm Y] getNet]
        set inst_name [$old getName]
        lassign [$old getLocation] x y
        set orient [$old getOrient]
        odb::dbInst_destroy $old
        set inst [odb::dbInst_create $block $master $inst_name]
        foreach pin $inputs {
            [$inst findITerm $pin] connect $in_net
        }
        [$inst findITerm [lindex $outputs 0]] connect $out_net
        dict set nets $in_net 1
        dict set nets $out_net 1
        incr replaced
    } else {
        while {[llength $flops] && [dict exists $used [lindex $flops 0]]} {
            set flops [lrange $flops 1 end]
        }
        set flop [lindex $flops 0]
        set flops [lrange $flops 1 end]
        dict set used $flop 1
        set clock [[$flop findITerm CLK] getNet]
        lassign [$flop getLocation] x y
        set orient [$flop getOrient]
        set inst [odb::dbInst_create $block $master "eco_seed_spare_$spares"]
        foreach pin $inputs {
            set term [$master findMTerm $pin]
            if {[$term getSigType] eq "CLOCK" || $pin eq "CLK"} {
                [$inst findITerm $pin] connect $clock
                continue
            }
            # Spare inputs are tied, set and reset high and the rest low.
            set level [expr {$pin in {SETN RESETN} ? "HI" : "LO"}]
            set tie [odb::dbInst_create $block [$db findMaster TIE${level}x1_ASAP7_75t_R] "eco_seed_tie_${spares}_$pin"]
            set tied [odb::dbNet_create $block "eco_seed_tied_${spares}_$pin"]
            [$tie findITerm [expr {$level eq "HI" ? "H" : "L"}]] connect $tied
            [$inst findITerm $pin] connect $tied
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            dict set moved $tie 1
        }
        dict set nets $clock 1
        incr spares
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set moved $inst 1
    incr seeded
}

# THRESHOLDS FOR SIGN-OFF
# Sign-off's logic item loads the Liberty of only those thresholds that the
# synthesis netlist or the final layout holds, and takes any other cell for an
# unknown one, so the seeds of a threshold that the level does not use would
# all count as removed. One well tap of each such threshold takes its master
# here and stays through the round.
set marked {}
foreach name $banned {
    set vt [threshold $name]
    if {[dict exists $own $vt] || $vt in $marked || $name in $skipped} {
        continue
    }
    set tap [$db findMaster TAPCELL_ASAP7_75t_$vt]
    if {$tap eq "NULL" || ![llength $taps]} {
        puts "FAIL seed: no well tap to take TAPCELL_ASAP7_75t_$vt"
        exit 1
    }
    [lindex $taps 0] swapMaster $tap
    set taps [lrange $taps 1 end]
    lappend marked $vt
}

# LEGALIZING
# Only the seeds that changed footprint move, every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $moved $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [dict keys $moved] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets $net 1
        }
    }
}

# ROUTING
# The seeded nets are routed again, so that the copy is as clean as a layout
# routed with the banned cells.
foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_SEEDED)
write_def [file rootname $::env(ECO_SEEDED)].def
write_verilog [file rootname $::env(ECO_SEEDED)].v
puts "seed [$block getName]: $seeded of [llength $banned] banned masters placed, $swapped cells swapped,\
    $replaced inverters replaced, $spares spares added, [dict size $nets] nets routed again,\
    well taps for [join [lsort $marked] { }];\
    not placed (no rows of their site): [llength $skipped] [join $skipped { }]"
