kind = "block"
kit = "asap7"
cells = 50000                      # twice the W = 4 lane's estimate of 25,000 instances

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714                  # 1.4 GHz at SS, 0.63 V, 100 C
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
macro_mw = { fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 2.0 }   # at 1.4 GHz, estimates

# LAYERS
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# OUTLINE AT THE DERIVATIVE'S RTL FREEZE
[[goal]]
figure = "die_area_um2"            # 124.686 x 83.7 um: 62% utilization from the first synthesis, near 1.5:1
max = 10437
