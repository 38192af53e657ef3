# OUTLINE
set outline_ratio 1.5            ;# width to height, from the targets (lanes near 1:1.5)
set outline_tolerance 0.02       ;# the die is snapped to whole sites and rows
set notch_width_share 0.0        ;# a plain rectangle
set notch_height_share 0.0

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it. The lane was
# planned at 62% at RTL freeze, and scan flops, taps and repair buffers add to
# that. Past 70% the floorplan has to be revisited rather than patched.
set utilization_max 70.0         ;# percent

# MACROS
# The flow cuts rows within the halo of every bank, so no standard cell may
# sit closer than this.
set macro_halo {1.0 1.0}         ;# um in x and y, the flow's MACRO_ROWS_HALO_X and _Y
set macro_spacing 1.0            ;# um between macros

# Every bank faces west into the gap that holds its pipeline. The review put
# that gap at about 13 um a bank. The 160 um outline leaves 11.6 um, and we
# accept no further loss.
set macro_facing {
    fakeregfile_64x64  west
    fakeregfile_128x64 west
}
set pipeline_gap_min 11.0        ;# um west of each bank, to the core edge or the next bank

# PINS
# Glob patterns over signal ports, first match wins, with the edges each may use.
set pin_edges {
    * west
}

# LAYERS
# Signal wiring above the top layer is judged by sign-off's routing check on
# the final layout. Here we hold the pins and the grid to the layer plan.
set signal_pin_layers {M1 M2 M3 M4 M5 M6}   ;# the lane routes on M1 to M6
set supply_pin_layers {M6}                  ;# the top joins the lane on its M6 straps
set grid_layers {M6}                        ;# layers that must carry supply straps

# CHANNELS
set channels {}
set channel_max 0.0

# SCAN
set own_chains {0 1 2 3 4 5 6 7}     ;# scan_in and scan_out bits of chains on this level's flops
set chain_clocks {clk_core}          ;# the lane has no other clock
set block_chains {}                  ;# hardened blocks, their first chain and their count
