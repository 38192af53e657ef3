# OUTLINE
set outline_ratio 1.5            ;# width to height, from the targets (lanes near 1:1.5)
set outline_tolerance 0.02       ;# the die is snapped to whole sites and rows
set notch_width_share 0.0        ;# a plain rectangle
set notch_height_share 0.0

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it. The lane is
# planned at 62%, as the W = 8 lane was, and the same ceiling applies.
set utilization_max 70.0         ;# percent

# MACROS
set macro_halo {1.0 1.0}         ;# um in x and y, the flow's MACRO_ROWS_HALO_X and _Y
set macro_spacing 1.0            ;# um between macros

# Every bank faces west into the gap that holds its pipeline. The W = 4
# outline leaves about 22.4 um west of each bank, and the W = 8 lane's floor
# of 11 um still applies.
set macro_facing {
    fakeregfile_64x64  west
    fakeregfile_128x64 west
}
set pipeline_gap_min 11.0        ;# um west of each bank, to the core edge or the next bank

# PINS
set pin_edges {
    * west
}

# LAYERS
set signal_pin_layers {M1 M2 M3 M4 M5 M6}   ;# the lane routes on M1 to M6
set supply_pin_layers {M6}                  ;# the top joins the lane on its M6 straps
set grid_layers {M6}

# CHANNELS
set channels {}
set channel_max 0.0

# SCAN
set own_chains {0 1 2 3 4 5 6 7}
set chain_clocks {clk_core}
set block_chains {}
