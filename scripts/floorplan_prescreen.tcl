# OUTLINE
# The bounding box is 1.25:1 wide to high, and its northeast corner is
# notched 40% of the width by 45% of the height for the compressor dispatcher.
set outline_ratio 1.25
set outline_tolerance 0.005      ;# the die is drawn to 0.1 um on a 482.5 x 386 um box
set notch_width_share 0.40
set notch_height_share 0.45
set notch_tolerance 0.005

# UTILIZATION
# No target is set for the top. We flag it above 60% so that growth is looked
# at before routing.
set utilization_max 60.0         ;# percent

# MACROS
set macro_halo {1.0 1.0}         ;# um, the flow's MACRO_ROWS_HALO_X and _Y
set macro_spacing 2.0            ;# um, the flow's MACRO_PLACE_HALO

# The sample buffers sit in the sampler strip with their pins facing east to
# the lanes, and each lane's ports face west to the strip or, for lane 3, to
# the channel that its feed crosses.
set macro_facing {
    fakeram7_64x256 east
    lane            west
}
set pipeline_gap_min 0.0         ;# the top has no bank gaps

# PINS
# Glob patterns over signal ports, first match wins, with the edges each may
# use. The notch edges are its two inner sides.
set pin_edges {
    s_axis_*    west
    m_verdict_* notch
    ahb_*       south
    irq         south
    scan_*      south
    test_mode   south
    clk_*       {west south}
    rst_*       {west south}
}

# LAYERS
# Signal wiring above the top layer is judged by sign-off's routing check on
# the final layout. Here we hold the pins and the grid to the layer plan.
set signal_pin_layers {M1 M2 M3 M4 M5 M6 M7}   ;# signals use M1 to M7
set supply_pin_layers {}                       ;# the top's supplies come in from the package
set grid_layers {M8 M9}                        ;# M8 and M9 carry power

# CHANNELS
# Lanes 0 to 2 are stacked beside the sampler strip and lane 3 lies under the
# notch beside lane 2.
set channels {
    u_lane0 u_lane1
    u_lane1 u_lane2
    u_lane2 u_lane3
}
set channel_max 12.0             ;# um, from the targets

# SCAN
# Chains 32 to 38 run on the top's clk_core flops and chain 39 on its
# clk_fabric flops. Lane k brings chains 8k to 8k+7 out to the same bits of
# scan_in and scan_out.
set own_chains {32 33 34 35 36 37 38 39}
set chain_clocks {clk_core clk_fabric}
set block_chains {
    u_lane0 0  8
    u_lane1 8  8
    u_lane2 16 8
    u_lane3 24 8
}
