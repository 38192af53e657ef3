# Four bank columns: pair banks along the north edge, byte banks along the
# south edge. Each bank stands at the east end of its column with its pins
# facing west into the gap that holds its pipeline, and the last bank is
# flush with the east edge of the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# In y a bank starts on the 48 nm M4 pitch, which puts its pins on tracks,
# and in x 24 nm past it, so that an M5 track runs just west of its pin
# column. The M5 blockage over the bank's west supply strip keeps the
# router's vias off it, as in the W = 8 lane.
set track 0.048
set m5 [[ord::get_db_tech] findLayer M5]

# BANKS
set pair_banks {}
set byte_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend pair_banks [$inst getName] }
    fakeregfile_64x64 { lappend byte_banks [$inst getName] }
  }
}
set columns [llength $pair_banks]
if {$columns == 0 || [llength $byte_banks] != $columns} {
  utl::error FLW 901 "expected as many pair as byte banks, found [llength $pair_banks] and [llength $byte_banks]"
}

# Bank k of the RTL goes into column k, counted from the west edge.
set slot [expr {$core_width / $columns}]
foreach row {north south} banks [list $pair_banks $byte_banks] {
  set index 0
  foreach name [lsort -dictionary $banks] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {floor(($left + ($index + 1) * $slot - $width - 0.024) / $track + 1e-6) * $track + 0.024}]
    if {$row eq "north"} {
      set y [expr {floor(($top - $height) / $track + 1e-6) * $track}]
    } else {
      set y [expr {ceil($bottom / $track - 1e-6) * $track}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    odb::dbObstruction_create $block $m5 \
      [expr {round(($x + 0.024) * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round(($x + 0.1) * $dbu)}] [expr {round(($y + $height) * $dbu)}]
    incr index
  }
}

# REPORT
foreach name [lsort -dictionary [concat $pair_banks $byte_banks]] {
  set box [[$block findInst $name] getBBox]
  puts [format "%-40s %8.3f %8.3f %8.3f %8.3f" $name \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
