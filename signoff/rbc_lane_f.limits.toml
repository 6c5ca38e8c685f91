kind = "block"
kit = "asap7"
cells = 12000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload"
macro_mw.fakeregfile_128x64 = 1.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
min = 6415.1
max = 6415.3

[[goal]]
figure = "power_mw"
max = 50.39

[[goal]]
figure = "bench_cycles"
max = 2389

[[goal]]
figure = "bench_pixels_per_cycle"
min = 15.769
