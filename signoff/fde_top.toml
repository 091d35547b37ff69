include = "signoff/fde_top.limits.toml"
design = "design.json"

[files]
synth = "build/fde_top/1_synth.v"
odb = "build/fde_top/6_final.odb"
gds = "build/fde_top/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/fde_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_top.shift.sdc"]

# MACROS

# The hardened lane, by the views written from its placed database. They are
# estimates until the lane is routed.
[[macro]]
name = "fde_lane"
lef = "build/lane_views/fde_lane_placed.lef"
lib = { slow = "build/lane_views/fde_lane_placed_ss.lib", typical = "build/lane_views/fde_lane_placed_tt.lib", fast = "build/lane_views/fde_lane_placed_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL ties scan_out low"
