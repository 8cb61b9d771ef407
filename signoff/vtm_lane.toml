# Paonia-VTM lane partition: sign-off configuration
include = "signoff/vtm_lane.limits.toml"
design = "designs/vtm_lane.json"

[files]
synth = "build/synth/vtm_lane_w64/vtm_lane.v"
def = "build/lane/final/vtm_lane.def"
gds = "build/lane/final/vtm_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtm_lane.shift.sdc"]

# Port budgets of the partition, the project's own: the limits set none for it.
# The memory, histogram, gate, north and scan ports are register to register
# with the top, which takes 400 ps of the cycle for its wire and register.
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.2, 1.33]
against = "pin"

[[timing.port]]
name = ["bk_*", "hs_*", "gate_*", "fb_*", "ro_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
