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

# The lane's register files, which its RTL instantiates, since the bench
# simulates the lane from its RTL at this level too.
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
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in shift mode each reset reaches the other domain's flops directly; the tester holds both resets steady through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_event.ack", "u_ahb.u_snap.req", "u_ahb.u_snap_data.ack", "u_ahb.u_thresh.req",
        "u_cdc_core.u_event.req", "u_cdc_core.u_snap.ack", "u_cdc_core.u_snap_data.req", "u_cdc_core.u_thresh.ack",
        "u_cdc_core.core_active"]
reason = "four-phase requests and acknowledges and the core_active status bit, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_sync_core_reset.sync_out", "u_sync_fabric_reset.sync_out"]
reason = "each synchronized reset is echoed back to its own domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.thresh_payload"]
to = ["u_cdc_core.cfg_h0_bypass", "u_cdc_core.cfg_h1_strong", "u_cdc_core.cfg_rep_fast"]
reason = "the threshold set stays still while its request is up, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_core.snap_payload"]
to = ["u_ahb.stat"]
reason = "the snapshot stays still while its request is up, and the fabric loads it on the synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[7]", "ahb_hwdata[15]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite tells NONSEQ from SEQ by htrans[0], which a subordinate without wait states does not need, and no register has a field at write data bits 7, 15 or 27 to 31"
