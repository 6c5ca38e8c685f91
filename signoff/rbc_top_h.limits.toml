kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 0.9

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "bm_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 62.119

[[goal]]
figure = "lane_throughput_ratio"
value = "bench_pixels_per_cycle / (4 * bench_lane_pixels_per_cycle)"
min = 0.95

[[goal]]
figure = "power_mw"
max = 225.56

[[goal]]
figure = "bench_cycles"
max = 5169

[[goal]]
figure = "bench_pass_through_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 43000.0
