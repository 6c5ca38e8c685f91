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
macro_mw.fakeregfile_64x64 = 1.07
macro_mw.fakeram7_64x256 = 3.54

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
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
input_ns = [0.0, 0.361]
output_ns = [0.0, 0.361]

[[timing.port]]
name = "bm_*"
modes = ["func"]
input_ns = [0.0, 0.399]
output_ns = [0.0, 0.399]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.442]
output_ns = [0.0, 0.323]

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
max = 252.38

# Whole bench run, reset and APB checks included. These phases last a fixed
# time (about 459 ns), so at 800 ps they count 87 clk cycles more than at
# 943 ps; the workload window itself is held by the pixel rate goal above.
[[goal]]
figure = "bench_cycles"
max = 5256

[[goal]]
figure = "bench_pass_through_cycles"
max = 7
