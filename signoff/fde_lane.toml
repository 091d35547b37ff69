include = "signoff/fde_lane.limits.toml"
design = "designs/fde_lane.json"

[files]
synth = "build/fde_lane/1_synth.v"
odb = "build/fde_lane/6_final.odb"
gds = "build/fde_lane/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/fde_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_lane.shift.sdc"]

# PORT BUDGETS

# The lane's own budgets, derived from the top's in the lane SDC: 15 ps of top
# route on the ADC bundle, 60% of the period for the top's band registers, 40 ps
# of pin buffer and route on the north edge, and 50 ps of clock offset between the
# top and the lanes.

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.365, 0.771]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk_core"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "fclk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "sym*"
modes = ["func"]
input_ns = [-0.04, 0.42]
output_ns = [-0.04, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.04, 0.565]
output_ns = [-0.04, 0.565]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.04, 4.0]
output_ns = [-0.04, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL ties scan_out low"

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
