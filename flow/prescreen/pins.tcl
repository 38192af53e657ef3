lassign [lrange $::env(DIE_AREA) 6 7] notch_x notch_y

# WEST EDGE
set_io_pin_constraint -region left:20-376 -pin_names {s_axis_tvalid s_axis_tready s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}
set_io_pin_constraint -region left:150-230 -pin_names {clk_core}

# SOUTH EDGE
# rst_core_n stands by the register block, whose crossing enables it reaches
# through logic after 45% of the period outside.
set_io_pin_constraint -region bottom:2-100 -pin_names {ahb_* irq clk_fabric rst_fabric_n rst_core_n}
set_io_pin_constraint -region bottom:100-290 -pin_names {scan_en test_mode scan_in[*] scan_out[*]}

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
