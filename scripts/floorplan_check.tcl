# INPUTS
foreach name {LAYOUT LEFS SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL input: $name is not set"
        exit 2
    }
}
foreach path [concat $::env(SETTINGS) $::env(LEFS) $::env(LAYOUT)] {
    if {![file readable $path]} {
        puts "FAIL input: cannot read $path"
        exit 2
    }
}
source $::env(SETTINGS)
foreach lef $::env(LEFS) {
    read_lef $lef
}
if {[catch {read_def $::env(LAYOUT)} message]} {
    puts "FAIL input: $message"
    exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "FAIL input: no placed design in $::env(LAYOUT)"
    exit 2
}
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# REPORTING
set passed 0
set failed 0

proc result {ok name value {detail ""}} {
    if {$ok} {
        incr ::passed
        set word PASS
    } else {
        incr ::failed
        set word FAIL
    }
    puts [string trimright [format "%s %-34s %-14s %s" $word $name $value $detail]]
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc box {rect} {
    list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

# Corners of a polygon, without the closing repeat of the first one.
proc points {polygon} {
    set vector [$polygon getPoints]
    set result {}
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        set corner [list [um [$point getX]] [um [$point getY]]]
        if {$corner ne [lindex $result end] && $corner ne [lindex $result 0]} {
            lappend result $corner
        }
    }
    return $result
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-4 && $bx0 < $ax1 - 1e-4 && $ay0 < $by1 - 1e-4 && $by0 < $ay1 - 1e-4}
}

proc grow {b dx dy} {
    lassign $b x0 y0 x1 y1
    list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}

# Gap between two boxes along the axis that separates them. It is negative
# where they overlap.
proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(max($bx0 - $ax1, $ax0 - $bx1), max($by0 - $ay1, $ay0 - $by1))}
}

# OUTLINE
set die [points [$block getDieAreaPolygon]]
set xs [lmap corner $die { lindex $corner 0 }]
set ys [lmap corner $die { lindex $corner 1 }]
set die_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio - $outline_ratio) <= $outline_tolerance}] outline_ratio [format %.4f $ratio] \
    [format "(%.1f x %.1f um, target %.3f +- %.3f)" $die_width $die_height $outline_ratio $outline_tolerance]

# A notched outline has six corners, one of them inside the bounding box. A
# plain one has four.
set notch {}
if {$notch_width_share > 0} {
    set inner [lsearch -all -inline -exact -not [lmap corner $die {
        lassign $corner x y
        expr {($x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1) ? "$x $y" : "-"}
    }] -]
    set northeast [lsearch -exact $die [list $die_x1 $die_y1]]
    if {[llength $die] != 6 || [llength $inner] != 1 || $northeast >= 0} {
        result 0 notch_shape "[llength $die] corners" "(expected an L notched at the northeast corner)"
    } else {
        lassign [lindex $inner 0] notch_x notch_y
        set notch [list $notch_x $notch_y $die_x1 $die_y1]
        set width_share [expr {($die_x1 - $notch_x) / $die_width}]
        set height_share [expr {($die_y1 - $notch_y) / $die_height}]
        result [expr {abs($width_share - $notch_width_share) <= $notch_tolerance}] notch_width_share \
            [format %.4f $width_share] [format "(target %.3f)" $notch_width_share]
        result [expr {abs($height_share - $notch_height_share) <= $notch_tolerance}] notch_height_share \
            [format %.4f $height_share] [format "(target %.3f)" $notch_height_share]
    }
} else {
    result [expr {[llength $die] == 4}] outline_corners [llength $die] "(a rectangle)"
}

# INSTANCES
set macros {}
set cells {}
set cell_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

result [expr {[llength $unplaced] == 0}] unplaced_instances [llength $unplaced] [lrange $unplaced 0 4]

# UTILIZATION
# The core is taken from the rows' bounding box, less the notch moved in by
# the same margin. The database's own core polygon follows the rows and so
# leaves out every macro and its halo.
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {[llength $notch]} {
    lassign $notch notch_x notch_y
    set core_notch_x [expr {$notch_x - ($die_x1 - $core_x1)}]
    set core_notch_y [expr {$notch_y - ($die_y1 - $core_y1)}]
    set core_area [expr {$core_area - ($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y)}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
result [expr {$utilization <= $utilization_max}] utilization_pct [format %.1f $utilization] \
    [format "(max %.1f; %.0f of %.0f um2, cells, taps and macros)" $utilization_max $cell_area $core_area]

# MACRO KEEP-OUTS
lassign $macro_halo halo_x halo_y
set halos {}
foreach inst $macros {
    lappend halos [grow [box [$inst getBBox]] $halo_x $halo_y]
}
set intruders {}
foreach inst $cells {
    set cell [box [$inst getBBox]]
    foreach halo $halos {
        if {[overlaps $cell $halo]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
result [expr {[llength $intruders] == 0}] cells_in_macro_halos [llength $intruders] \
    "(halo $halo_x x $halo_y um around [llength $macros] macros) [lrange $intruders 0 4]"

set closest ""
foreach a $macros {
    foreach b $macros {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        set distance [gap [box [$a getBBox]] [box [$b getBBox]]]
        if {$closest eq "" || $distance < $closest} {
            set closest $distance
            set pair "[$a getName] [$b getName]"
        }
    }
}
if {$closest ne ""} {
    result [expr {$closest >= $macro_spacing - 1e-4}] macro_spacing_um [format %.3f $closest] \
        "(min $macro_spacing, $pair)"
}

# MACRO ORIENTATION
# A macro faces the side of its box along which most of its signal pins lie.
proc facing {inst} {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set count [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box [$iterm getBBox]] px0 py0 px1 py1
        set distances [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] \
            south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
        set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        dict incr count $side
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0
}

set wrong {}
set checked 0
foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {![dict exists $macro_facing $name]} continue
    incr checked
    set side [facing $inst]
    if {$side ne [dict get $macro_facing $name]} {
        lappend wrong "[$inst getName]:[$inst getOrient]:$side"
    }
}
result [expr {$checked > 0 && [llength $wrong] == 0}] macros_facing_wrong_way [llength $wrong] \
    "(of $checked; [join [lmap {master side} $macro_facing { string cat $master " " $side }] ", "]) [lrange $wrong 0 3]"

# The free width west of each macro, up to the core edge or the next macro
# in the same rows.
if {$pipeline_gap_min > 0} {
    set narrowest ""
    foreach inst $macros {
        lassign [box [$inst getBBox]] x0 y0 x1 y1
        set west $core_x0
        foreach other $macros {
            lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
            if {$ox1 <= $x0 && $oy0 < $y1 && $y0 < $oy1} {
                set west [expr {max($west, $ox1)}]
            }
        }
        set width [expr {$x0 - $west}]
        if {$narrowest eq "" || $width < $narrowest} {
            set narrowest $width
            set narrowest_name [$inst getName]
        }
    }
    result [expr {$narrowest ne "" && $narrowest >= $pipeline_gap_min}] pipeline_gap_min_um \
        [format %.3f $narrowest] "(min $pipeline_gap_min, west of $narrowest_name)"
}

# NOTCH
if {[llength $notch]} {
    set inside {}
    foreach inst [concat $cells $macros] {
        if {[overlaps [box [$inst getBBox]] $notch]} {
            lappend inside [$inst getName]
        }
    }
    result [expr {[llength $inside] == 0}] cells_in_notch [llength $inside] \
        "(notch [format {%.1f %.1f %.1f %.1f} {*}$notch]) [lrange $inside 0 4]"
}

# CHANNELS
foreach {a b} $channels {
    set first [$block findInst $a]
    set second [$block findInst $b]
    if {$first eq "NULL" || $second eq "NULL"} {
        result 0 channel:$a:$b missing
        continue
    }
    set width [gap [box [$first getBBox]] [box [$second getBBox]]]
    result [expr {$width > 0 && $width <= $channel_max + 1e-4}] channel_um:$a:$b [format %.3f $width] \
        "(max $channel_max)"
}

# PIN EDGES
# Every side of the outline is named by the way it faces. A side that is not
# on the bounding box is a notch side.
set sides {}
set count [llength $die]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $die $i] x0 y0
    lassign [lindex $die [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1} {
        set name [expr {$x0 == $die_x0 ? "west" : ($x0 == $die_x1 ? "east" : "notch")}]
        lappend sides [list $name x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } else {
        set name [expr {$y0 == $die_y0 ? "south" : ($y0 == $die_y1 ? "north" : "notch")}]
        lappend sides [list $name y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    }
}

proc pin_sides {shape} {
    lassign $shape x0 y0 x1 y1
    set found {}
    foreach side $::sides {
        lassign $side name axis at from to
        if {$axis eq "x"} {
            set touches [expr {(abs($x0 - $at) < 1e-3 || abs($x1 - $at) < 1e-3) && $y1 > $from && $y0 < $to}]
        } else {
            set touches [expr {(abs($y0 - $at) < 1e-3 || abs($y1 - $at) < 1e-3) && $x1 > $from && $x0 < $to}]
        }
        if {$touches} {
            lappend found $name
        }
    }
    return $found
}

set misplaced {}
set off_layer {}
set signal_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$supply} {
                dict incr supply_layers $layer
                continue
            }
            if {$layer ni $signal_pin_layers} {
                lappend off_layer $name:$layer
            }
            lappend edges {*}[pin_sides [box $shape]]
        }
    }
    if {$supply} continue
    incr signal_pins
    set allowed {}
    foreach {pattern choice} $pin_edges {
        if {[string match $pattern $name]} {
            set allowed $choice
            break
        }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1 || [lindex $edges 0] ni $allowed} {
        lappend misplaced "$name:[expr {[llength $edges] ? [join $edges /] : {inside}}]"
    }
}
result [expr {$signal_pins > 0 && [llength $misplaced] == 0}] pins_on_wrong_edge [llength $misplaced] \
    "(of $signal_pins signal pins) [lrange $misplaced 0 5]"

# LAYERS
result [expr {[llength $off_layer] == 0}] pins_off_signal_layers [llength $off_layer] \
    "([lindex $signal_pin_layers 0] to [lindex $signal_pin_layers end]) [lrange $off_layer 0 5]"

if {[llength $supply_pin_layers]} {
    set missing [lmap layer $supply_pin_layers { if {[dict exists $supply_layers $layer]} continue; set layer }]
    set others [dict keys [dict filter $supply_layers script {layer shapes} { expr {$layer ni $supply_pin_layers} }]]
    result [expr {[llength $missing] == 0}] supply_pin_layers [join [lsort [dict keys $supply_layers]] ,] \
        "(must include [join $supply_pin_layers ,]; [llength $others] other layers also carry supply pin shapes)"
}

set grid {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set grid [[$wire getTechLayer] getName] 1
            }
        }
    }
}
set missing [lmap layer $grid_layers { if {[dict exists $grid $layer]} continue; set layer }]
result [expr {[llength $missing] == 0}] grid_layers [join [lsort -dictionary [dict keys $grid]] ,] \
    "(must include [join $grid_layers ,])"

# SCAN CHAINS
# Buffers and inverters are followed through. A scan path ends on a scan
# flop's SI pin, a scan_in pin of a hardened block or a scan_out port.
proc passes_through {master} {
    if {[$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
            default { return 0 }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc scan_ends {net} {
    set ends {}
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
                    lappend ends [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock]} {
                    if {[string match {scan_in\[*\]} $pin]} {
                        lappend ends [list block $inst $pin]
                    }
                } elseif {$pin eq "SI"} {
                    lappend ends [list flop $inst]
                } elseif {[passes_through $master]} {
                    lappend next [output_of $inst]
                }
            }
        }
        set front $next
    }
    return $ends
}

proc clock_root {net} {
    set start $net
    if {[dict exists $::roots $start]} {
        return [dict get $::roots $start]
    }
    set root ""
    for {set depth 0} {$depth < 64 && $root eq ""} {incr depth} {
        if {$net eq "NULL"} {
            set root unclocked
            break
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        if {$root ne ""} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set root "undriven [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[passes_through $master]} {
            set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
        } else {
            set root "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    dict set ::roots $start $root
    return $root
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return NULL
    }
    $bterm getNet
}

set roots {}
set scan_flops 0
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set on_chain {}
foreach chain $own_chains {
    set net [port_net "scan_in\[$chain\]"]
    set flops {}
    set end ""
    while {$end eq ""} {
        set ends [scan_ends $net]
        if {[llength $ends] != 1} {
            set end "[llength $ends] loads after [llength $flops] flops"
            break
        }
        lassign [lindex $ends 0] kind object pin
        switch $kind {
            flop {
                if {[dict exists $on_chain $object]} {
                    set end "[$object getName] met twice"
                    break
                }
                dict set on_chain $object $chain
                lappend flops $object
                set net [[$object findITerm QN] getNet]
            }
            port { set end $object }
            block { set end "[$object getName]/$pin" }
        }
    }
    set clocks [lsort -unique [lmap flop $flops { clock_root [[$flop findITerm CLK] getNet] }]]
    set ok [expr {$end eq "scan_out\[$chain\]" && [llength $flops] > 0 && [llength $clocks] == 1 \
        && [lindex $clocks 0] in $chain_clocks}]
    result $ok scan_chain_length:$chain [llength $flops] "(ends at $end, clock [join $clocks ,])"
}
result [expr {[dict size $on_chain] == $scan_flops}] scan_flops_off_chain \
    [expr {$scan_flops - [dict size $on_chain]}] "(of $scan_flops scan flops)"

foreach {name first count} $block_chains {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        result 0 block_chains:$name missing
        continue
    }
    set broken {}
    for {set i 0} {$i < $count} {incr i} {
        set chain [expr {$first + $i}]
        set ends [scan_ends [port_net "scan_in\[$chain\]"]]
        if {$ends ne [list [list block $inst "scan_in\[$i\]"]]} {
            lappend broken "in$chain"
        }
        set iterm [$inst findITerm "scan_out\[$i\]"]
        set ends [expr {$iterm eq "NULL" ? {} : [scan_ends [$iterm getNet]]}]
        if {$ends ne [list [list port "scan_out\[$chain\]"]]} {
            lappend broken "out$chain"
        }
    }
    result [expr {[llength $broken] == 0}] block_chains_unrouted:$name [llength $broken] \
        "(chains $first to [expr {$first + $count - 1}] to scan ports) $broken"
}

puts "floorplan $level ($::env(LAYOUT)): $passed passed, $failed failed"
exit [expr {$failed > 0}]
