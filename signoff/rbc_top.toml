include = "signoff/rbc_top.limits.toml"
design = "designs/rbc_top.json"

[files]
synth = "build/rbc_top/1_synth.v"
def = "build/rbc_top/6_final.def"
gds = "build/rbc_top/6_final.gds"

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

# The hardened lane, by the views written from its own layout
[[macro]]
name = "rbc_lane"
lef = "build/rbc_lane/views/rbc_lane.lef"
gds = "build/rbc_lane/6_final.gds"
lib = { slow = "build/rbc_lane/views/rbc_lane_SS.lib", typical = "build/rbc_lane/views/rbc_lane_TT.lib", fast = "build/rbc_lane/views/rbc_lane_FF.lib" }

# Scan flops and chains come in after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
