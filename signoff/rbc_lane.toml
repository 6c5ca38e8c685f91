include = "signoff/rbc_lane.limits.toml"
design = "designs/rbc_lane.json"

[files]
synth = "build/rbc_lane/1_synth.v"
def = "build/rbc_lane/6_final.def"
gds = "build/rbc_lane/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rbc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbc_lane.shift.sdc"]
