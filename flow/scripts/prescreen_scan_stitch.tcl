set block [ord::get_db_block]
set core_chains {32 33 34 35 36 37 38}
set fabric_chains {39}
set band 20.0              ;# height of one pass of the serpentine, um

proc scan_flops {clock} {
    set insts {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

# Flops that data from the other clock reaches: synchronizer first stages and
# payload registers. No chain may end on one. The walk goes forward from the
# other clock's flops and reset port through logic, and stops at flops and
# macros.
proc receivers {other_clock other_reset} {
    set block [ord::get_db_block]
    set front [list [[$block findBTerm $other_reset] getNet]]
    foreach inst [scan_flops $other_clock] {
        lappend front [[$inst findITerm QN] getNet]
    }
    set found {}
    array set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [info exists seen($net)]} continue
            set seen($net) 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match SDF* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set found $inst 1
                    }
                    continue
                }
                if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# Order flops along east-west passes that alternate in direction, bottom up.
proc serpentine {insts band} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set pass [expr {int($y / ($band * $dbu))}]
        lappend keyed [list $pass [expr {$pass % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 920 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc stitch {chain in_port out_port} {
    set net [port_net $in_port]
    foreach inst $chain {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set net [output_net $inst QN]
    }

    # The scan output was tied low until now. Drop the tie cell once nothing
    # else reads it.
    set bterm [[ord::get_db_block] findBTerm $out_port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            if {[[$tie getMaster] getName] in [lmap cell [get_lib_cells *TIE*] { get_name $cell }]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}

proc make_chains {flops chains avoid band} {
    set order [serpentine $flops $band]
    set count [llength $order]
    set result {}
    for {set c 0} {$c < [llength $chains]} {incr c} {
        set first [expr {$c * $count / [llength $chains]}]
        set last [expr {($c + 1) * $count / [llength $chains] - 1}]
        set chain [lrange $order $first $last]
        for {set i [expr {[llength $chain] - 1}]} {$i >= 0 && [dict exists $avoid [lindex $chain $i]]} {incr i -1} {}
        if {$i < 0} {
            utl::error FLW 921 "chain [lindex $chains $c] holds only crossing receivers"
        }
        set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
        lappend result $chain
    }
    return $result
}

# CHAINS
set core [scan_flops clk_core]
set fabric [scan_flops clk_fabric]
set total [llength [lmap inst [$block getInsts] { if {![string match SDF* [[$inst getMaster] getName]]} continue; set inst }]]
if {[llength $core] + [llength $fabric] != $total} {
    utl::error FLW 922 "[expr {$total - [llength $core] - [llength $fabric]}] scan flops are on neither clock"
}

set summary {}
foreach {flops chains other reset} [list $core $core_chains clk_fabric rst_fabric_n $fabric $fabric_chains clk_core rst_core_n] {
    set avoid [receivers $other $reset]
    foreach chain [make_chains $flops $chains $avoid $band] index $chains {
        stitch $chain "scan_in\[$index\]" "scan_out\[$index\]"
        lappend summary "chain $index: [llength $chain] flops, last [[lindex $chain end] getName]"
    }
}
foreach line $summary {
    utl::info FLW 923 $line
}
