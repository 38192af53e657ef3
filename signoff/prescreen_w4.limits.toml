kind = "block"
kit = "asap7"
cells = 50000                      # twice the top's own estimate of 25,000 instances

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714                  # 1.4 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 1.25                   # 800 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "s_axis_*"                  # intake, 45% of the core period outside
modes = ["func"]
input_ns = [0.0, 0.321]
output_ns = [0.0, 0.321]

[[timing.port]]
name = "m_verdict_*"               # verdict link, 35%; the consumer sits in the notch
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "ahb_*"                     # AHB-Lite, 55% of the fabric period
modes = ["func"]
input_ns = [0.0, 0.688]
output_ns = [0.0, 0.688]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.688]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# POWER
[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; a lane has 1.0

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_64x28 = 0.8 }   # at 1.4 GHz, estimates

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT AND LATENCY AT W = 4
[[goal]]
figure = "bench_cycles_per_block"          # mean interval between verdicts, intake at full rate
max = 96.0

[[goal]]
figure = "bench_verdict_latency_cycles"    # after a block's last intake beat, without contention
max = 356

# OUTLINE AT THE DERIVATIVE'S RTL FREEZE
[[goal]]
figure = "die_area_um2"            # bounding box of the L, 370 x 296 um, 1.25:1
max = 109520
