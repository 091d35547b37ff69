# Pochard-FDE lane partition (fde_lane), placed eight times in fde_top.
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the planned 30,000 cells

[limits]
ir_drop_pct = 1.0              # lane share of the 3% static drop on each rail

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_128x64 = 2.5, fakeregfile_64x64 = 2.5, fakeregfile_32x46 = 2.5 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 2.272              # 440 MHz forwarded ADC clock, DDR
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz, shift only
uncertainty_ns = [0.008, 0.028]

# OUTLINE

[[goal]]
figure = "die_area_um2"           # 79.812 x 236.25 um, 52% starting utilization of the frozen RTL
max = 18860
