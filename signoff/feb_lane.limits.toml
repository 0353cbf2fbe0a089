# Fornax-FEB estimator lane, hardened once and placed four times: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the lane's estimate of 17,000

[limits]
ir_drop_pct = 0.6                  # lane's share of 1.6% at workload power (2% at 1.25 times), top takes 1.0%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# outline at RTL freeze: 52% utilization (1052.08 x 1053.28 um)
[[goal]]
figure = "die_area_um2"
max = 1110000
