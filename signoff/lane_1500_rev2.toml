include = "signoff/lane_1500.limits.toml"
design = "designs/lane_1500_rev2.json"

# MODES
# One constraints file serves both modes and both grades; it reads
# SIGNOFF_MODE and CLK_CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/lane.sdc"]
vars = { CLK_CORE_PERIOD = "666" }

[[mode]]
name = "shift"
sdc = ["constraints/lane.sdc"]
vars = { CLK_CORE_PERIOD = "666" }

# CORNERS
# The grade is built on the updated kit, whose rules carry 12% more wire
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
synth = "build/rev2/lane/synth.v"
def = "build/rev2/lane/lane.def"
gds = "build/rev2/lane/lane.gds"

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

# REVISION 2: METAL ONLY
# Release 1.1's routed lane_1500, as make rebuilds it, is the start, and the
# change may alter signal wires and vias alone. eco/rev2/lane_1500.base
# holds release 1.1's base layers, which the start is checked against first.
# The lane routes signals on M2 to M6 and its supply ends on M6, so nothing
# may change on M7 to M9 and the vias to them.
[frozen]
start = "build/rev2/lane/start/6_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
