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
