add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 straps are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default via arrays between these pairs break the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# Each lane draws about 240 mA through its M6 supply straps. M7 at a quarter
# of the core pitch lands a strap of each net within 1.35 um of every point
# of those straps, and M8 at half pitch keeps the M7 runs short. M7 is barely
# used for signals over the lanes, and 0.544 is its widest legal strap.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lane -halo {1 1 1 1}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0
add_pdn_stripe -grid lanes -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
# Supply pins are M4 rails. M5 straps at a fifth of the core pitch join them
# to the M6 straps above.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1 1 1 1}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The reorder queue is only 6 um high, so the core's M6 and M7 straps cross it
# once each, and its whole current climbed one via stack. Its own grid adds M6
# and M7 straps over it.
define_pdn_grid -name queue -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {1 1 1 1}
add_pdn_stripe -grid queue -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid queue -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid queue -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.3
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
add_pdn_connect -grid queue -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue -layers {M7 M8}
