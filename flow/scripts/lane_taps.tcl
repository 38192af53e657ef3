# The tap cell also closes every row, so the short rows in the gaps between
# banks get a tap at each end.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Rows without a tap
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      lassign $span left right
      if {$left >= [$box xMin] && $right <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
  }
}
puts "Rows without a tap: $bare of [llength [$block getRows]]"
if {$bare} {
  utl::error FLW 902 "$bare rows have no tap"
}
