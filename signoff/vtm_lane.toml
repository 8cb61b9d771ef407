# Paonia-VTM lane partition: sign-off configuration
include = "signoff/vtm_lane.limits.toml"
design = "designs/vtm_lane.json"

[files]
synth = "build/lane/synth/vtm_lane.v"
def = "build/lane/final/vtm_lane.def"
gds = "build/lane/final/vtm_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtm_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
