# Superion-FBC top level after its ECOs: the specification's limits, the same as the top level's
kind = "block"
kit = "ihp-sg13g2"
cells = 80000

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
name = "host_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.80]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.80]

[[timing.port]]
name = ["gram_*", "line_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["sd_*"]
modes = ["func"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_line_cycles"
max = 396

[[goal]]
figure = "bench_strobe_latency_cycles"
max = 16

[[goal]]
figure = "bench_recompress_px_per_kcycle"
min = 892

# Outline of the block: within 7 mm2 at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 7000000
