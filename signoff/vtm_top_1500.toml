# Paonia-VTM top level, release 1.5 at the 1.5 GHz clock (0.666 ns): sign-off configuration
include = "signoff/vtm_top_1500.limits.toml"
design = "designs/vtm_top_1500.json"

[files]
synth = "build/grade1500/synth/vtm_top/vtm_top.v"
def = "build/grade1500/top/final/vtm_top.def"
gds = "build/grade1500/top/final/vtm_top.gds"

# The timing ECO works on the routed top before fill, and may only insert
# buffers and delay cells and resize cells in place. Fill comes after it.
[frozen]
start = "build/grade1500/top/eco/start.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/grade1500/vtm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade1500/vtm_top.shift.sdc"]

# Scan ports in functional mode: scan_en holds every flop on its functional input,
# so the chain ends take the north ports' budget and no port is left open
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# Shift mode: the requirements give no budget, so the specification sets 5 ns
# against scan_clk on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["build/grade1500/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/grade1500/src/tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "vtm_lane"
lef = "build/grade1500/lane/abstract/vtm_lane.lef"
gds = "build/grade1500/lane/final/vtm_lane.gds"
lib = { slow = "build/grade1500/lane/abstract/vtm_lane_ss.lib", typical = "build/grade1500/lane/abstract/vtm_lane_tt.lib", fast = "build/grade1500/lane/abstract/vtm_lane_ff.lib" }
report = "build/signoff/vtm_lane_1500/report.json"

# Scan is added after synthesis: the chains' lockup latches and the scan ports
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Clock-domain crossings of the top's own logic
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "the top's own regions take each reset through a reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_gate_ctl*.gated", "u_ring_head.gate_req_register"]
reason = "gate request and gate status levels between the ring head and each lane's gate control"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "rx_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.ring_rst_n", "u_lane*.rx_rst_n"]
reason = "raw resets handed to the partitions, which release them through their own reset synchronizers in each region; the partition's crossing check holds those"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_*"]
to = ["u_lane*.scan_in"]
reason = "scan data behind a lockup latch into a lane's chain, read only in shift mode, where every flop runs on scan_clk"

# The committed abstracts equal the ones rebuilt from this layout
[[rebuilt]]
committed = "views/grade1500/vtm_top/*.lef"
built = "build/grade1500/views/vtm_top/*.lef"

[[rebuilt]]
committed = "views/grade1500/vtm_top/*.lib"
built = "build/grade1500/views/vtm_top/*.lib"

# The handed-off SDCs and the trunk reports equal the ones rebuilt from this
# layout
[[rebuilt]]
committed = "views/grade1500/constraints/*.sdc"
built = "build/grade1500/views/constraints/*.sdc"

[[rebuilt]]
committed = "views/grade1500/trunk/*.txt"
built = "build/grade1500/views/trunk/*.txt"
