# INPUTS
foreach name {ABSTRACT_DATABASE ABSTRACT_LEF ABSTRACT_OBS_LAYERS ABSTRACT_STRAP_LAYERS ABSTRACT_SUPPLY_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL abstract: $name is not set"
        exit 2
    }
}

read_db $::env(ABSTRACT_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    set text [format %.4f [expr {double($value) / $::dbu}]]
    regsub {\.?0+$} $text {} text
    return $text
}

proc rect_line {indent x0 y0 x1 y1} {
    return "${indent}RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Horizontal bands of a rectilinear polygon, each band as the x intervals
# that lie inside it: a list of {y0 y1 {x0 x1 ...}}.
proc polygon_bands {points} {
    set edges {}
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] xa ya
        lassign [lindex $points [expr {($i + 1) % $count}]] xb yb
        if {$xa == $xb && $ya != $yb} {
            lappend edges [list $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
        }
    }
    set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    set bands {}
    for {set i 0} {$i + 1 < [llength $ys]} {incr i} {
        set y0 [lindex $ys $i]
        set y1 [lindex $ys [expr {$i + 1}]]
        set crossings {}
        foreach edge $edges {
            lassign $edge x low high
            if {$low <= $y0 && $high >= $y1} {
                lappend crossings $x
            }
        }
        lappend bands [list $y0 $y1 [lsort -integer $crossings]]
    }
    return $bands
}

# Bands with the same interval that meet are joined into one rectangle.
proc bands_to_rects {bands} {
    set open {}
    set rects {}
    foreach band $bands {
        lassign $band y0 y1 xs
        set next {}
        foreach {x0 x1} $xs {
            set key "$x0 $x1"
            if {[dict exists $open $key] && [lindex [dict get $open $key] 1] == $y0} {
                dict set next $key [list [lindex [dict get $open $key] 0] $y1]
                dict unset open $key
            } else {
                dict set next $key [list $y0 $y1]
            }
        }
        dict for {key span} $open {
            lappend rects [list [lindex $key 0] [lindex $span 0] [lindex $key 1] [lindex $span 1]]
        }
        set open $next
    }
    dict for {key span} $open {
        lappend rects [list [lindex $key 0] [lindex $span 0] [lindex $key 1] [lindex $span 1]]
    }
    return [lsort -index 1 -integer [lsort -index 0 -integer $rects]]
}

# OUTLINE
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    puts "FAIL abstract $design: the die starts at [$die xMin] [$die yMin], not at the origin"
    exit 1
}
set width [$die xMax]
set height [$die yMax]
set points [[$block getDieAreaPolygon] getPoints]
set die_bands [polygon_bands $points]
set outline [bands_to_rects $die_bands]

# The notch is what the bounding box holds beyond the polygon, band by band.
set notch_bands {}
foreach band $die_bands {
    lassign $band y0 y1 xs
    set gaps {}
    foreach {start end} [list 0 {*}$xs $width] {
        if {$end > $start} {
            lappend gaps $start $end
        }
    }
    lappend notch_bands [list $y0 $y1 $gaps]
}
set notch [bands_to_rects $notch_bands]
if {![llength $notch]} {
    puts "FAIL abstract $design: the die is a rectangle, so there is no notch to leave free"
    exit 1
}

# PINS
proc supply_shapes {net layer_name} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
                lappend shapes [list $layer_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return [lsort -unique $shapes]
}

# LEF has no RESET, SCAN or TIEOFF use.
set lef_use {SIGNAL SIGNAL CLOCK CLOCK ANALOG ANALOG POWER POWER GROUND GROUND RESET SIGNAL SCAN SIGNAL TIEOFF SIGNAL}
set supply_layer $::env(ABSTRACT_SUPPLY_LAYER)
set pins {}
set signal_count 0
set supply_summary {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set use [dict get $lef_use [$bterm getSigType]]
    set ports {}
    if {$use in {POWER GROUND}} {
        set shapes [supply_shapes [$bterm getNet] $supply_layer]
        if {![llength $shapes]} {
            puts "FAIL abstract $design: supply $name has no $supply_layer straps in the special wiring"
            exit 1
        }
        lappend ports $shapes
        lappend supply_summary "$name [llength $shapes]"
    } else {
        foreach bpin [$bterm getBPins] {
            set shapes {}
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lappend ports $shapes
        }
        incr signal_count
    }
    if {![llength $ports] || ![llength [lindex $ports 0]]} {
        puts "FAIL abstract $design: pin $name has no shape"
        exit 1
    }
    lappend pins [list $name [$bterm getIoType] $use $ports]
}

# STRAPS
# The supply straps between the routed layers and the pin layer are hidden
# metal to whoever routes over the top, so they are obstructions as drawn,
# together with any via landing that sticks out of them.
set supply_nets [lmap net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set net
}]
set straps {}
foreach layer_name $::env(ABSTRACT_STRAP_LAYERS) {
    set layer_straps {}
    set landings {}
    foreach net $supply_nets {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    if {[[$sbox getTechLayer] getName] eq $layer_name} {
                        lappend layer_straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                    continue
                }
                foreach box [$sbox getViaBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
                        dict set landings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
                    }
                }
            }
        }
    }
    set strays 0
    foreach landing [dict keys $landings] {
        lassign $landing x0 y0 x1 y1
        set inside 0
        foreach strap $layer_straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend layer_straps $landing
            incr strays
        }
    }
    dict set straps $layer_name [lsort -unique $layer_straps]
    puts "abstract $design: [llength [dict get $straps $layer_name]] obstructions on $layer_name\
        ($strays via landings outside the straps)"
}

# WRITE
set temporary $::env(ABSTRACT_LEF).tmp
set out [open $temporary w]
puts $out "# Generated by scripts/top_abstract.tcl from $::env(ABSTRACT_DATABASE). Do not edit."
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS"
puts $out "    DATABASE MICRONS $dbu ;"
puts $out "END UNITS"
puts $out ""
puts $out "MACRO $design"
puts $out "  CLASS BLOCK ;"
puts $out "  FOREIGN $design 0 0 ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  SIZE [microns $width] BY [microns $height] ;"

# LEF has no outline and the kit no overlap layer, so the notch is only
# stated here and kept free of obstructions and pins.
foreach rect $notch {
    puts $out "  # notch, outside the die and left free: [join [lmap value $rect {microns $value}]]"
}

foreach pin $pins {
    lassign $pin name direction use ports
    puts $out "  PIN $name"
    puts $out "    DIRECTION $direction ;"
    puts $out "    USE $use ;"
    foreach shapes $ports {
        puts $out "    PORT"
        set current {}
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ne $current} {
                puts $out "      LAYER $layer ;"
                set current $layer
            }
            puts $out [rect_line "        " $x0 $y0 $x1 $y1]
        }
        puts $out "    END"
    }
    puts $out "  END $name"
}

puts $out "  OBS"
foreach layer_name $::env(ABSTRACT_OBS_LAYERS) {
    if {[$tech findLayer $layer_name] eq "NULL"} {
        puts "FAIL abstract $design: the technology has no layer $layer_name"
        exit 1
    }
    puts $out "    LAYER $layer_name ;"
    foreach rect $outline {
        puts $out [rect_line "      " {*}$rect]
    }
}
dict for {layer_name rects} $straps {
    puts $out "    LAYER $layer_name ;"
    foreach rect $rects {
        puts $out [rect_line "      " {*}$rect]
    }
}
puts $out "  END"
puts $out "END $design"
puts $out ""
puts $out "END LIBRARY"
close $out
file rename -force $temporary $::env(ABSTRACT_LEF)

puts "abstract $design: $signal_count signal pins, supplies [join $supply_summary {, }] shapes on $supply_layer,\
    [llength $outline] rectangles on each of $::env(ABSTRACT_OBS_LAYERS), notch\
    [join [lmap rect $notch {lmap value $rect {microns $value}}] { and }], $::env(ABSTRACT_LEF)"
