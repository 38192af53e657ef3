# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 STRAP PATTERN
# Twelve strap pairs to a bank column, about 2.5 um apart as in the W = 8
# lane, one of them just inside each bank's west edge. The columns are half
# as many and half again as wide, so the W = 8 count of eight a column would
# leave 3.8 um between straps, where 3.4 um already cost the W = 8 lane 1.4%
# of drop beside the bank pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [[$inst getBBox] xMin]
  }
}
set edges [lsort -integer -unique $edges]
set slot [expr {double([lindex $edges end] - [lindex $edges 0]) / ([llength $edges] - 1) / $dbu}]
set pitch [expr {round($slot / 12 / 0.048) * 0.048}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set first [expr {double([lindex $edges 0]) / $dbu + 0.36 - $core_left}]
set offset [expr {round(1000 * ($first - floor($first / $pitch) * $pitch)) / 1000.0}]

# CORE GRID
# M1 rails doubled on M2, M5 straps up and M6 straps across, which are also
# the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANKS
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid banks -layers {M4 M5}
