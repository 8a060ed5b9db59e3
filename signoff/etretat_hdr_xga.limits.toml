kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "clk_axi_en"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[goal]]
figure = "bench_max_latency_cycles"
max = 28

[[goal]]
figure = "bench_min_pixels_per_clock_pct"
min = 100

[[goal]]
figure = "die_area_um2"
min = 3159300
max = 3161400

[[goal]]
figure = "power_mw"
max = 36.0
