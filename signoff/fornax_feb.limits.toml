# Fornax-FEB top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the top's own estimate of 13,000; lanes are hardened blocks

[limits]
ir_drop_pct = 1.0                  # top's share of 1.6% at workload power (2% at 1.25 times), lane takes 0.6%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock: 117.5 MHz at slow, scan shift at 20 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# AHB-Lite fabric clock, shifted at 20 MHz in scan
[[timing.clock]]
name = "hclk"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# port budgets by interface; each applies to both directions of its interface
[[timing.port]]
name = ["s_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["m_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["h*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["tms", "tdi", "tdo*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["clk", "hclk", "tck"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained four-packet workload: most cycles that any lane spends on one window
[[goal]]
figure = "bench_symbol_cycles"
max = 6000

# sustained four-packet workload: workload cycles times four lanes over windows processed
[[goal]]
figure = "bench_window_cycles"
max = 6000

# outline at RTL freeze: 2:1, lanes at 52% utilization, 40 um channels (4431.28 x 2217.52 um)
[[goal]]
figure = "die_area_um2"
max = 9830000
