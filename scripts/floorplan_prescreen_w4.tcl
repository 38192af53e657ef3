# OUTLINE
# The bounding box is 1.25:1 wide to high, with the northeast corner notched
# 40% of the width by 45% of the height, as in release 1.0.
set outline_ratio 1.25
set outline_tolerance 0.005      ;# the die is drawn to 0.1 um on a 370 x 296 um box
set notch_width_share 0.40
set notch_height_share 0.45
set notch_tolerance 0.005

# UTILIZATION
# The macros alone take 54% of the core, against 50% in release 1.0, so the
# release's flag at 60% leaves the top's own cells about 5 points.
set utilization_max 60.0         ;# percent

# MACROS
set macro_halo {1.0 1.0}         ;# um, the flow's MACRO_ROWS_HALO_X and _Y
set macro_spacing 2.0            ;# um, the flow's MACRO_PLACE_HALO

set macro_facing {
    fakeram7_64x256 east
    lane            west
}
set pipeline_gap_min 0.0         ;# the top has no bank gaps

# PINS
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
set signal_pin_layers {M1 M2 M3 M4 M5 M6 M7}   ;# signals use M1 to M7
set supply_pin_layers {}                       ;# the top's supplies come in from the package
set grid_layers {M8 M9}                        ;# M8 and M9 carry power

# CHANNELS
set channels {
    u_lane0 u_lane1
    u_lane1 u_lane2
    u_lane2 u_lane3
}
set channel_max 12.0             ;# um, from the targets

# SCAN
# Chains 32 to 38 run on the top's clk_core flops and chain 39 on its
# clk_fabric flops. Lane k brings chains 8k to 8k+7.
set own_chains {32 33 34 35 36 37 38 39}
set chain_clocks {clk_core clk_fabric}
set block_chains {
    u_lane0 0  8
    u_lane1 8  8
    u_lane2 16 8
    u_lane3 24 8
}
