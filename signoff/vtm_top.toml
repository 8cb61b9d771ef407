# Paonia-VTM top level: sign-off configuration
include = "signoff/vtm_top.limits.toml"
design = "designs/vtm_top.json"

[files]
synth = "build/top/synth/vtm_top.v"
def = "build/top/final/vtm_top.def"
gds = "build/top/final/vtm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtm_top.shift.sdc"]

# Scan budgets: the requirements give none, so the specification sets 5 ns against scan_clk
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "vtm_lane"
lef = "build/lane/abstract/vtm_lane.lef"
gds = "build/lane/final/vtm_lane.gds"
lib = { slow = "build/lane/abstract/vtm_lane_SS.lib", fast = "build/lane/abstract/vtm_lane_FF.lib" }
