# Scanout partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.4549
uncertainty_ns = [0.05, 0.20]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.80]

# Outline of one partition at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 1100000
