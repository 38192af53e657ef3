include = "signoff/prescreen.limits.toml"
design = "designs/prescreen.json"

# MODES
# One constraints file serves both modes; it reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/prescreen.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prescreen.sdc"]

# RESETS
# Each reset is a synchronous reset in its own domain and is timed at that
# domain's interface budget.
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.321]

[[timing.port]]
name = "rst_fabric_n"
modes = ["func"]
input_ns = [0.0, 0.688]

# LAYOUT
[files]
synth = "build/prescreen/synth.v"
def = "build/prescreen/final.def"
gds = "build/prescreen/final.gds"

# MACROS
[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
gds = "build/lane/lane.gds"
lib = { slow = "build/lane/lane_slow.lib", typical = "build/lane/lane_typical.lib", fast = "build/lane/lane_fast.lib" }

# The lane's register files, which its model instantiates.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# The lane's banks are simulated inside its RTL at this level too.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "top flops become scan flops after the floorplan and chains 32 to 39 are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_sync_fabric_reset.*"]
modes = ["func"]
reason = "rst_fabric_n enters clk_core only through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_sync_core_reset.*"]
modes = ["func"]
reason = "rst_core_n enters clk_fabric only through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_fabric_n", "rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan controls both resets directly"
