kind = "block"
kit = "asap7"
cells = 130000                     # twice the lane's estimate of 65,000 instances

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.666                  # 1.5 GHz grade at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

# POWER
[limits]
ir_drop_pct = 1.0                  # the lane's share of 3% per rail; the top has 2.0

[power]
macro_mw = { fakeregfile_64x64 = 1.61, fakeregfile_128x64 = 2.14 }   # the 1.4 GHz estimates scaled to 1.5 GHz

# LAYERS
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# OUTLINE OF RELEASE 1.0
[[goal]]
figure = "die_area_um2"            # 160.0 x 107.2 um, the same footprint as the 1.4 GHz lane
max = 17160
