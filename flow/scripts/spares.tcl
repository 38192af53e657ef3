# Nothing to do without group centres
if {![info exists ::env(SPARE_GROUPS)] || [llength $::env(SPARE_GROUPS)] == 0} {
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# DEFAULT GROUP
# The kit has no mux: AO22 with an inverter on the select serves as one.
set default_cells {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L
  BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_L
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L NAND3x1_ASAP7_75t_L NOR3x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
}
set cells $default_cells
if {[info exists ::env(SPARE_CELLS)] && [llength $::env(SPARE_CELLS)] > 0} {
  set cells $::env(SPARE_CELLS)
}

# MASTERS
# Scan flops, latches, clock gates, SLVT sequential cells and xp33 sizes are
# refused: the chains must not see a spare, and the kit update bans the rest.
foreach name [lsort -unique $cells] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 930 "spare master $name is not in the libraries"
  }
  set sequential [expr {[$master findMTerm CLK] ne "NULL"}]
  if {[string match *xp33* $name] || [regexp {^(SDF|ICG|DHL|DLL)} $name]
      || ($sequential && [string match *_SL $name])} {
    utl::error FLW 931 "$name may not be a spare"
  }
  if {$sequential && [$master findMTerm D] eq "NULL"} {
    utl::error FLW 932 "spare flop $name has no D pin"
  }
}
# The flow clears the tie setting after the floorplan.
set tie_cell {TIELOx1_ASAP7_75t_R L}
if {[info exists ::env(TIELO_CELL_AND_PORT)]} {
  set tie_cell $::env(TIELO_CELL_AND_PORT)
}
lassign $tie_cell tie_name tie_port
set tie_master [$db findMaster $tie_name]
if {$tie_master eq "NULL"} {
  utl::error FLW 933 "tie cell $tie_name is not in the libraries"
}

# Spare flops run on clk_core with D tied low. A tied clock would leave them
# unclocked for the timer's setup check, and a dont_touch flop stops the tree
# builder, so the flops are left free.
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 934 "no clk_core net for the spare flops"
}
set clock_net [$clock_port getNet]

# FREE SITES
# Rows of the cells' site, less fixed cells (taps, macros, spares already
# placed) and hard blockages, as site intervals for each row.
set site [$tie_master getSite]
set rows {}
foreach row [$block getRows] {
  if {[[$row getSite] getName] ne [$site getName]} continue
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box yMax] [$site getWidth] [$row getSiteCount]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [$blockage getBBox]
  }
}

set taken {}
foreach entry $rows {
  lassign $entry row x0 y0 y1 width count
  set spans {}
  foreach box $obstacles {
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x0 + $count * $width} {
      continue
    }
    set first [expr {max(0, ([$box xMin] - $x0) / $width)}]
    set last [expr {min($count, ([$box xMax] - $x0 + $width - 1) / $width)}]
    lappend spans [list $first $last]
  }
  dict set taken $row [lsort -integer -index 0 $spans]
}

# Nearest free run of sites to a point, by the distance of the cell's centre.
# Spares keep two sites from one another to leave their pins room; taps and
# macros may abut them.
set spacing 2

proc nearest_sites {rows taken x y sites} {
  set best ""
  foreach entry [lsort -real -index 1 [lmap entry $rows {
        lassign $entry row x0 y0 y1
        list $entry [expr {abs(($y0 + $y1) / 2.0 - $y)}]
      }]] {
    lassign $entry entry dy
    if {$best ne "" && $dy >= [lindex $best 0]} break
    lassign $entry row x0 y0 y1 width count
    set target [expr {round(($x - $x0) / double($width) - $sites / 2.0)}]
    set start 0
    foreach span [concat [dict get $taken $row] [list [list $count $count]]] {
      lassign $span first last
      set low $start
      set high [expr {$first - $sites}]
      if {$high >= $low} {
        set site [expr {min(max($target, $low), $high)}]
        set distance [expr {abs($site - $target) * $width + $dy}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $site]
        }
      }
      set start [expr {max($start, $last)}]
    }
  }
  return $best
}

proc take_sites {taken_name row site sites spacing} {
  upvar 1 $taken_name taken
  set spans [dict get $taken $row]
  lappend spans [list [expr {$site - $spacing}] [expr {$site + $sites + $spacing}]]
  dict set taken $row [lsort -integer -index 0 $spans]
}

proc place_spare {inst x y group} {
  upvar 1 rows rows taken taken spacing spacing
  set width [lindex $rows 0 4]
  set sites [expr {[[$inst getMaster] getWidth] / $width}]
  set spot [nearest_sites $rows $taken $x $y $sites]
  if {$spot eq ""} {
    utl::error FLW 935 "no free sites for spare group $group"
  }
  lassign $spot distance row first
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[[$row getBBox] xMin] + $first * $width}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  take_sites taken $row $first $sites $spacing
  return $distance
}

# GROUPS
# The scan chains are stitched before this runs, which keeps the spares off
# them. Spares are FIRM, because the next global placement starts every
# movable cell from the middle of the core and would scatter them. Each tie
# cell serves the inputs of the next eight spares and lies among them.
set loads_per_tie 8
set untouchable {}
set tie_nets {}
set group 0
foreach centre $::env(SPARE_GROUPS) {
  lassign $centre x_um y_um
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set farthest 0
  set flops 0
  set index 0
  foreach name $cells {
    if {$index % $loads_per_tie == 0} {
      set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_[expr {$index / $loads_per_tie}]"]
      set tie_net [odb::dbNet_create $block "[$tie getName]_$tie_port"]
      [$tie findITerm $tie_port] connect $tie_net
      lappend untouchable [$tie getName]
      lappend tie_nets [$tie_net getName]
      place_spare $tie $x $y $group
    }

    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master "spare_${group}_$index"]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "CLK"} {
        [$inst findITerm CLK] connect $clock_net
      } else {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      incr flops
    } else {
      lappend untouchable [$inst getName]
    }
    set farthest [expr {max($farthest, [place_spare $inst $x $y $group])}]
    incr index
  }

  set reach [expr {double($farthest) / $dbu}]
  utl::info FLW 936 [format "Spare group %d at (%.2f, %.2f) um: %d cells, %d of them flops, %d tie cells, all within %.2f um" \
    $group $x_um $y_um $index $flops [expr {($index + $loads_per_tie - 1) / $loads_per_tie}] $reach]
  if {$reach > 10.0} {
    utl::warn FLW 937 [format "Spare group %d lies up to %.1f um from its centre, which may be on a macro" $group $reach]
  }
  incr group
}

# The steps after placement size and remove cells put in by hand unless they
# are dont_touch, which is set once they are wired.
set_dont_touch [concat $untouchable $tie_nets]
