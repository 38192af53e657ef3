include = "signoff/lane_w4.limits.toml"
design = "designs/lane_w4.json"

# MODES
# One constraints file serves both modes and every level; it reads
# SIGNOFF_MODE and CLK_CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/lane.sdc"]
vars = { CLK_CORE_PERIOD = "714" }

[[mode]]
name = "shift"
sdc = ["constraints/lane.sdc"]
vars = { CLK_CORE_PERIOD = "714" }

# CORNERS
# The derivative is built on the updated kit, whose rules carry 12% more wire
# capacitance on M1 to M7.
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# LAYOUT
[files]
synth = "build/lane_w4/synth.v"
def = "build/lane_w4/lane_final.def"
gds = "build/lane_w4/lane_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# The bench runs the lane inside the whole top, whose memories need their
# models too.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the eight chains are stitched after global placement"

# PORT BUDGETS
# Lane inputs go straight into flops and outputs come from flops. On the
# channel path from a top flop to a lane flop the top takes 60% of the period
# and the lane keeps 40%.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

