set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
lassign [lrange $::env(DIE_AREA) 6 7] notch_x notch_y

set margin 10.0            ;# least margin from the lanes to the north and south edges
set notch_clearance 10.0   ;# from lanes 0 and 1 to the notch's west edge
set channel 12.0           ;# most space between neighbouring lanes
set ram_gap 15.0           ;# sample buffer pins to the lanes' west edge
set ram_pitch 4.0          ;# between stacked sample buffers

# Corners go on the site grid across (0.054 um), so that rows end cleanly at
# the halos, and on the M4 tracks up (0.048 um), where the macros' pins lie.
proc down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc put_macro {inst x y orient} {
    set x [down $x 0.054]
    set y [down $y 0.048]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    utl::info FLW 900 [format "%-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc masters_of {name} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $name} continue
        set inst
    }
}

# The middle of a bus of an instance's pins, in microns.
proc pin_centre_y {inst prefix} {
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![string match $prefix* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {![llength $ys]} {
        utl::error FLW 901 "[$inst getName] has no pins $prefix*"
    }
    micron [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}

# The lane that a sample buffer feeds: the first lane met when walking forward
# from its read data through the feed logic.
proc fed_lane {ram lanes} {
    set front {}
    foreach iterm [$ram getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
    array set seen {}
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {[info exists seen($net)]} continue
            set seen($net) 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {$inst in $lanes} {
                    if {[string match smp_* [[$iterm getMTerm] getName]]} { return $inst }
                    continue
                }
                if {[[$inst getMaster] isBlock]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    utl::error FLW 902 "no lane found behind [$ram getName]"
}

# LANES
set lanes {}
for {set k 0} {$k < 4} {incr k} {
    set inst [$block findInst u_lane$k]
    if {$inst eq "NULL"} {
        utl::error FLW 903 "u_lane$k not found"
    }
    lappend lanes $inst
}
set master [[lindex $lanes 0] getMaster]
set lane_width [micron [$master getWidth]]
set lane_height [micron [$master getHeight]]

# The sampler strip takes the width that lanes 0 and 1 leave west of the
# notch.
set strip [down [expr {$notch_x - $notch_clearance - $lane_width}] 0.054]
utl::info FLW 909 [format "sampler strip %.3f um, lane %.3f x %.3f um" $strip $lane_width $lane_height]

# Lanes 0 to 2 stand in a stack centred on the die's height, and the
# channels are rounded down to the grid.
set stack [expr {3 * $lane_height + 2 * $channel}]
set top_margin [expr {($die_top - $stack) / 2.0}]
if {$top_margin < $margin} {
    utl::error FLW 905 "lanes 0 to 2 leave [format %.2f $top_margin] um at the north and south edges"
}
set y [down [expr {$die_top - $top_margin - $lane_height}] 0.048]
for {set k 0} {$k < 3} {incr k} {
    put_macro [lindex $lanes $k] $strip $y R0
    set y [up [expr {$y - $channel - $lane_height}] 0.048]
}
set lane2 [lindex $lanes 2]
set lane3_x [expr {[micron [[$lane2 getBBox] xMax]] + $channel}]
set lane3_y [micron [[$lane2 getBBox] yMin]]
put_macro [lindex $lanes 3] $lane3_x $lane3_y R0
if {$lane3_x + $lane_width > $die_right || $lane3_y + $lane_height > $notch_y} {
    utl::error FLW 904 "lane 3 does not fit under the notch"
}

# SAMPLE BUFFERS
# A column in the sampler strip, pins east toward the lanes. Buffers 0 to 2
# sit beside their lanes' feed pins, buffer 3 above buffer 2, next to the
# channel that its feed takes.
set rams [masters_of fakeram7_64x256]
if {[llength $rams] != 4} {
    utl::error FLW 906 "expected 4 sample buffers, found [llength $rams]"
}
foreach ram $rams {
    set index [lsearch $lanes [fed_lane $ram $lanes]]
    if {[info exists buffer($index)]} {
        utl::error FLW 907 "[$ram getName] and [$buffer($index) getName] both feed lane $index"
    }
    set buffer($index) $ram
}
set ram_master [$buffer(0) getMaster]
set ram_width [micron [$ram_master getWidth]]
set ram_height [micron [$ram_master getHeight]]
set ram_x [expr {$strip - $ram_gap - $ram_width}]

# A buffer, or a stack of them, centred on a lane's feed pins and kept within
# the lane's own height.
proc beside_lane {lane height} {
    set box [$lane getBBox]
    set low [micron [$box yMin]]
    set high [expr {[micron [$box yMax]] - $height}]
    set y [expr {[pin_centre_y $lane smp_data] - $height / 2.0}]
    expr {min(max($y, $low), $high)}
}

# The stack of buffers 2 and 3 is taller than a W = 4 lane. It is centred on
# lane 2's feed pins, no lower than lane 2's south edge, and reaches north
# through the channel toward lane 1, where lane 3's feed leaves anyway.
# Buffer 1 is then kept clear of it, above its lane's feed pins if need be.
set ram_stack [expr {2 * $ram_height + $ram_pitch}]
set lane1 [lindex $lanes 1]
set low [micron [[$lane2 getBBox] yMin]]
set high [expr {max($low, [micron [[$lane1 getBBox] yMin]] - $ram_stack)}]
set y [expr {min(max([pin_centre_y $lane2 smp_data] - $ram_stack / 2.0, $low), $high)}]
put_macro $buffer(2) $ram_x $y MY
put_macro $buffer(3) $ram_x [expr {$y + $ram_height + $ram_pitch}] MY

set y [expr {max([beside_lane $lane1 $ram_height], [micron [[$buffer(3) getBBox] yMax]] + $ram_pitch)}]
put_macro $buffer(1) $ram_x [up $y 0.048] MY
put_macro $buffer(0) $ram_x [beside_lane [lindex $lanes 0] $ram_height] MY

# REORDER QUEUE
# Under the notch's south edge, where the verdict pins are, pins facing west.
# The queue is only 6 um high, so it is lowered from 8 um under the notch
# until a VDD and VSS pair of the core grid's M8 straps crosses it. Between
# two pairs, its VSS climbed to M8 through the edge of one strap and dropped
# 2.9%.
set m8_pitch 10.8          ;# core grid's M8 straps, as in the grid script
set m8_pair 5.6            ;# middle of a pair above the core's south edge
set queue [masters_of fakeram7_64x28]
if {[llength $queue] != 1} {
    utl::error FLW 908 "expected one reorder queue, found [llength $queue]"
}
set queue_height [micron [[[lindex $queue 0] getMaster] getHeight]]
set core_bottom [micron [[$block getCoreArea] yMin]]
set middle [expr {$notch_y - 8.0 - $queue_height / 2.0}]
set pairs [expr {floor(($middle - $core_bottom - $m8_pair) / $m8_pitch)}]
set middle [expr {$core_bottom + $m8_pair + $pairs * $m8_pitch}]
put_macro [lindex $queue 0] [expr {$notch_x + 20.0}] [expr {$middle - $queue_height / 2.0}] R0

# LEGALITY
# Every macro lies inside the die, out of the notch and apart from the others.
set boxes {}
foreach inst [concat $lanes $rams $queue] {
    set box [$inst getBBox]
    set corners [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $die_right || $y1 > $die_top} {
        utl::error FLW 911 "[$inst getName] leaves the die"
    }
    if {$x1 > $notch_x && $y1 > $notch_y} {
        utl::error FLW 912 "[$inst getName] reaches into the notch"
    }
    foreach {other other_box} $boxes {
        lassign $other_box ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            utl::error FLW 913 "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend boxes $inst $corners
}
