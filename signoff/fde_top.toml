include = "signoff/fde_top.limits.toml"
design = "design.json"

# The lane's views are "final", from the routed lane, or "placed", from the
# placed lane for the early checks in CI, which routes nothing. The database
# that sign-off reads is "7_eco", after the ECO stage (the default), or "6_final", straight
# from routing.
[vars]
lane_views = "final"
stage = "7_eco"

[files]
synth = "build/fde_top/1_synth.v"
odb = "build/fde_top/$stage.odb"
gds = "build/fde_top/$stage.gds"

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
gds = "build/fde_lane/$stage.gds"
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

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_reset_sync.stage1_reg", "u_reset_control.u_reset_sync.stage2_reg"]
modes = ["func"]
reason = "The chip reset pin, asserted asynchronously and released through the top's two-flop reset synchronizer."

[[crossing]]
scheme = "other"
from = ["u_lane*.scan_out"]
to = ["u_scan_pipe*.port_out[*]_reg"]
reason = "Chain 0 of each lane holds its fclk flops and leaves through a clk_core pipeline register. It carries data only in shift mode, where every flop runs on scan_clk, and the SDC bounds it as a crossing in functional mode."

[[crossing]]
scheme = "other"
from = ["u_scan_pipe*.lane_in[*]_reg"]
to = ["u_lane*.scan_in"]
reason = "The pipeline register ahead of each lane's chain 0 feeds fclk flops. The path carries data only in shift mode, where every flop runs on scan_clk, and the SDC bounds it as a crossing in functional mode."

[[crossing]]
scheme = "static"
from = ["u_lane*.stat_sample_count"]
to = ["u_registers*.access_data_out[*]_reg"]
reason = "Only bit 0 of the lane's sample count crosses untimed, and the lane ties it low, because its counter counts sample pairs."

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
