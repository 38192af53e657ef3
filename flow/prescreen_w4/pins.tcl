lassign $::env(DIE_AREA) - - die_right - - notch_y notch_x - - die_top

# Stretches of an edge, as shares of its length, to 0.1 um.
proc stretch {edge length from to} {
    format "%s:%.1f-%.1f" $edge [expr {$from * $length}] [expr {$to * $length}]
}

# WEST EDGE
set_io_pin_constraint -region [stretch left $die_top 0.05 0.975] \
    -pin_names {s_axis_tvalid s_axis_tready s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}
set_io_pin_constraint -region [stretch left $die_top 0.39 0.6] -pin_names {clk_core}

# SOUTH EDGE
# rst_core_n stands by the register block, whose crossing enables it reaches
# through logic after 45% of the period outside.
set_io_pin_constraint -region [stretch bottom $die_right 0.005 0.2] \
    -pin_names {ahb_* irq clk_fabric rst_fabric_n rst_core_n}
set_io_pin_constraint -region [format "bottom:%.1f-%.1f" [expr {0.2 * $die_right}] $notch_x] \
    -pin_names {scan_en test_mode scan_in[*] scan_out[*]}

# NOTCH
# The verdict pins stand on the notch's south edge above the reorder queue.
# They are placed here because the pin placer only fills the outer edges.
set pitch 1.92
set x [expr {ceil(($notch_x + 12.0 - 0.012) / 0.048) * 0.048 + 0.012}]
set length 0.5
set verdict {m_verdict_valid m_verdict_ready}
for {set i 0} {$i < 28} {incr i} {
    lappend verdict "m_verdict_data\[$i\]"
}
foreach name $verdict {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$notch_y - $length / 2.0}]] \
        -pin_size [list 0.024 $length]
    set x [expr {$x + $pitch}]
}
