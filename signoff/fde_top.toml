include = "signoff/fde_top.limits.toml"
design = "design.json"

# The lane's views: "final" from the routed lane, "placed" from the placed
# lane for the early checks in CI, which routes nothing.
[vars]
lane_views = "final"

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

# The hardened lane, by the views written from its routed database with
# extracted parasitics, one corner in each session.
[[macro]]
name = "fde_lane"
lef = "build/lane_views/$lane_views/fde_lane.lef"
gds = "build/fde_lane/6_final.gds"
lib = { slow = "build/lane_views/$lane_views/fde_lane_ss.lib", typical = "build/lane_views/$lane_views/fde_lane_tt.lib", fast = "build/lane_views/$lane_views/fde_lane_ff.lib" }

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

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches that the scan stitch puts where a chain passes to another clock branch. They are transparent while the launching clock is low, so the next flop on the chain takes the bit a half period late."

# COVERAGE

[[coverage.exclude]]
module = "lane_control"
text = ["default:"]
reason = "The restart state register only takes its three named states, because the lane reset and every transition lead to one of them."

[[coverage.exclude]]
module = "tag_queue"
text = ["if (load_new)"]
reason = "Only the IFFT, which holds 511 samples, lies between the weighting that pushes a tag at each block start and the tracker that pops it, so the tracker takes the tag of block N before the weighting reaches block N+2. At most two tags are queued, and the fourth slot is never written."

[[coverage.exclude]]
module = "twiddle_rom"
text = ["7'd71:", "7'd79:", "7'd83:", "7'd109:", "7'd113:", "7'd121:"]
reason = "No twiddle exponent reaches these indices, because every exponent is an offset below 64 times a digit below 8 (times 8 in the second group), and no such product modulo 128 is 71, 79, 83, 109, 113 or 121."
