include = "signoff/rbc_lane_g.limits.toml"
# Revision G: the patched RTL of the plan, Revision G, made on revision F's final layout by metal alone
design = "designs/rbc_lane_g.json"

[files]
synth = "build/rbc_lane_g/1_synth.v"
def = "build/rbc_lane_g/6_final.def"
gds = "build/rbc_lane_g/6_final.gds"

# Metal only: against revision F's final layout, base layers, ports, pins, outline and clock tree are kept,
# and so is every wire and via from M5 and V4 up
[frozen]
start = "build/rbc_lane_f/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rbc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbc_lane.shift.sdc"]

# Lane port budgets, derived from the top floorplan in Cardston-RBC plan, Budgets. Every
# lane-to-top signal is registered on both sides and gets half the period; the
# bus takes the top's budget plus 20 ps of top wire.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pt_in*"
modes = ["func"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = "ev_credit"
modes = ["func"]
output_ns = [0.0, 0.4715]

[[timing.port]]
name = "px_*"
modes = ["func"]
output_ns = [0.0, 0.4715]

[[timing.port]]
name = "swap_ready"
modes = ["func"]
output_ns = [0.0, 0.4715]

[[timing.port]]
name = "sat_event"
modes = ["func"]
output_ns = [0.0, 0.4715]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan flops and chains come in after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
