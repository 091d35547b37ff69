# Pochard-FDE top level (fde_top) with eight fde_lane partitions.
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the planned 16,000 top-level cells

[limits]
ir_drop_pct = 2.0              # top share of the 3% static drop on each rail

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 4.0 }   # the lanes' SRAMs count in the lanes' own runs

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz from the PLL
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fclk*"
modes = ["func"]
period_ns = 2.272              # 440 MHz forwarded ADC clocks fclk0 to fclk7, DDR
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz, shift only
uncertainty_ns = [0.008, 0.028]

# PORTS, FUNCTIONAL MODE

[[timing.port]]
name = "adc*_data*"            # valid 380 ps before and after each fclk edge at the pins
modes = ["func"]
input_ns = [0.380, 0.756]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "sym*"                  # demapper streams, north edge
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["cfg_*", "sts_*"]      # controller packet streams, west edge
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12

[[timing.port]]
name = "*"                     # reset and test pins, west edge
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# PORTS, SHIFT MODE

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_sustained_msps"   # ADC samples per microsecond carried through each lane, least over lanes
min = 880

[[goal]]
figure = "bench_latency_cycles"   # last sample of a block at the pins to its first symbol out, most over blocks
max = 700

# OUTLINE

[[goal]]
figure = "die_area_um2"           # 732.3 x 288.3 um, fixed at RTL freeze from 52% starting utilization in the lanes
max = 211110
