include = ["signoff/rbc_top_f.limits.toml", "signoff/rbc_top.bumps.toml"]
# Revision F: release 1.5's final layout with the STATUS mend made in metal alone, as revision G's change is
design = "designs/rbc_top_f.json"

[files]
synth = "build/rbc_top_f_mend/1_synth.v"
def = "build/rbc_top_f_mend/6_final.def"
gds = "build/rbc_top_f_mend/6_final.gds"

# Metal only: against release 1.5's final layout, base layers, ports, pins, outline and clock tree are kept,
# and so is every wire and via from M5 and V4 up
[frozen]
start = "build/rbc_top_f/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbc_top.shift.sdc"]

# The revision F lane, by the views written from its own layout, and its whole run
[[macro]]
name = "rbc_lane"
lef = "build/rbc_lane_f/views/rbc_lane.lef"
gds = "build/rbc_lane_f/6_final.gds"
lib = { slow = "build/rbc_lane_f/views/rbc_lane_SS.lib", typical = "build/rbc_lane_f/views/rbc_lane_TT.lib", fast = "build/rbc_lane_f/views/rbc_lane_FF.lib" }
report = "build/signoff/rbc_lane_f/report.json"

# Scan flops and chains come in after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = [
  "ev_data[0]", "ev_data[1]", "ev_data[2]", "ev_data[3]", "ev_data[4]", "ev_data[5]", "ev_data[6]", "ev_data[7]",
  "ev_data[8]", "ev_data[9]", "ev_data[10]", "ev_data[11]", "ev_data[12]", "ev_data[32]", "ev_data[33]", "ev_data[34]",
  "ev_data[35]", "ev_data[36]", "ev_data[37]", "ev_data[38]", "ev_data[39]", "ev_data[40]", "ev_data[41]", "ev_data[42]",
  "ev_data[43]", "ev_data[44]", "ev_data[64]", "ev_data[65]", "ev_data[66]", "ev_data[67]", "ev_data[68]", "ev_data[69]",
  "ev_data[70]", "ev_data[71]", "ev_data[72]", "ev_data[73]", "ev_data[74]", "ev_data[75]", "ev_data[76]", "ev_data[96]",
  "ev_data[97]", "ev_data[98]", "ev_data[99]", "ev_data[100]", "ev_data[101]", "ev_data[102]", "ev_data[103]", "ev_data[104]",
  "ev_data[105]", "ev_data[106]", "ev_data[107]", "ev_data[108]"
]
reason = "reserved bits of each event slot, ignored by the specification"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers sit at word addresses and hold at most 16 written bits"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
reason = "core reset, asserted asynchronously and released through its synchronizer in clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_presetn"]
to = ["u_apb_reset_sync.stage1_n", "u_apb_reset_sync.stage2_n"]
reason = "APB reset, asserted asynchronously and released through its synchronizer in pclk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_apb_reset_sync.stage2_n", "u_core_reset_sync.stage2_n"]
reason = "each domain's synchronized reset reaches the other domain's handshake controller through a plain two-flop synchronizer, both edges"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["core_ready", "u_apb_regs.config_ack", "u_apb_regs.config_request", "u_apb_regs.snapshot_ack", "u_apb_regs.snapshot_request"]
reason = "status level and the request and acknowledge of the two four-phase handshakes"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_apb_regs.hold_rule", "u_apb_regs.hold_clear"]
to = ["u_apb_regs.core_rule", "u_apb_regs.counter_clear"]
reason = "configuration held unchanged while a transfer is in flight and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
modes = ["func"]
from = ["u_apb_regs.snapshot"]
to = ["u_apb_regs.copy"]
reason = "counter snapshot held while its request is up and copied when the synchronized request rises"
