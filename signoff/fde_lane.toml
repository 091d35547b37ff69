include = "signoff/fde_lane.limits.toml"
design = "designs/fde_lane.json"

# The database that sign-off reads: "7_eco" after the ECO stage (the default), or
# "6_final" straight from routing.
[vars]
stage = "7_eco"

[files]
synth = "build/fde_lane/1_synth.v"
odb = "build/fde_lane/$stage.odb"
gds = "build/fde_lane/$stage.gds"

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
# top and the lanes. The band inputs' least delay counts the top's fastest launch
# at FF (33 ps) against that offset. The ADC bundle's driver is the top's pin
# buffer, a BUFx4f_L (record 16).

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.365, 0.771]
both_edges = true
against = "pin"
driver = "BUFx4f_ASAP7_75t_L"

[[timing.port]]
name = "clk_core"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "fclk"
modes = ["func", "shift"]
driver = "BUFx4f_ASAP7_75t_L"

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
input_ns = [-0.017, 0.565]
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

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.count_gray[*]_reg", "u_capture.pair_count[22]_reg", "u_capture.count_running_reg",
        "u_capture.restart_ack_reg", "u_capture.start_toggle_seen_reg", "u_control.restart_req_reg",
        "u_control.start_toggle_reg", "u_fifo.read_gray[*]_reg", "u_fifo.write_gray[*]_reg"]
reason = "Two-flop synchronizers: the Gray sample count (its top bit is merged with the binary count's by synthesis), the count-running flag, the restart request and acknowledge, the start toggle and its echo, and the FIFO's Gray pointers."

[[crossing]]
scheme = "reset"
from = ["u_control.capture_chip_rst_n_reg", "u_control.core_rst_n_reg"]
modes = ["func"]
reason = "The chip and lane resets of the fclk side, asserted asynchronously and released through the capture domain's two reset synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_control.start_count[*]_reg"]
to = ["u_capture.start_value[*]_reg"]
reason = "START_COUNT is held in clk_core registers, and the fclk side loads it only on the start toggle after its synchronizer, which the clk_core side sends after the value is written."

[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory[*][*]_reg"]
to = ["u_fifo.read_mark_reg", "u_fifo.read_sample[*]_reg"]
reason = "FIFO words, read only at addresses below the write pointer after its synchronizer into clk_core."

[[crossing]]
scheme = "other"
from = ["u_fifo.memory[*][*]_reg"]
to = ["scan_out"]
reason = "The last flop of the fclk chain drives scan_out[0], which carries data only in shift mode, where every flop runs on scan_clk. In functional mode scan_en is 0 and the SDC bounds the path as a crossing."

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches that the scan stitch puts where a chain passes to another clock branch. They are transparent while the launching clock is low, so the next flop on the chain takes the bit a half period late."

[[allow]]
what = "constant_output"
names = ["stat_sample_count[0]"]
reason = "The fclk counter counts DDR sample pairs, so the sample count is always even and its lowest bit is tied low."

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
