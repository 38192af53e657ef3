include = "signoff/lane.limits.toml"
design = "designs/lane.json"

# MODES
# One constraints file serves both modes; it reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane.sdc"]

# LAYOUT
[files]
synth = "build/lane/synth.v"
def = "build/lane/lane_final.def"
gds = "build/lane/lane_final.gds"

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
