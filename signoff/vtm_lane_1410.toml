# Paonia-VTM lane partition, release 1.5 at the 1.41 GHz clock: the 1.5 GHz
# grade's layout timed at 0.709 ns against the specification's limits
include = "signoff/vtm_lane.limits.toml"
design = "designs/vtm_lane_1410.json"

[files]
synth = "build/grade1500/synth/vtm_lane_w64/vtm_lane.v"
def = "build/grade1500/lane/final/vtm_lane.def"
gds = "build/grade1500/lane/final/vtm_lane.gds"

# The timing ECO works on the routed lane before fill, and may only insert
# buffers and delay cells and resize cells in place. Fill comes after it.
[frozen]
start = "build/grade1500/lane/eco/start.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/grade1410/vtm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade1410/vtm_lane.shift.sdc"]

# Port budgets of the partition, the project's own: the limits set none for it.
# The memory, histogram, gate, north and scan ports are register to register
# with the top. The lane keeps its 270 ps of the split, so the top takes
# 417.7 ps of the 0.709 ns cycle for its wire and register.
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.2, 1.33]
against = "pin"

[[timing.port]]
name = ["bk_*", "hs_*", "gate_*", "fb_*", "ro_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4177]
output_ns = [0.0, 0.4177]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4177]
output_ns = [0.0, 0.4177]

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
model = ["build/grade1500/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/grade1500/src/tb/models/fakeregfile_128x64.v"]

# Scan is added after synthesis: the chains' lockup latches and the scan ports
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "each raw reset enters only its own domain, through that domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_core_reset.stage2", "u_resets.u_rx_reset.stage2", "u_resets.u_ring_reset.stage2", "u_resets.clear_idle", "u_resets.clear_ack"]
reason = "each domain's released reset, and the FIFO clear request and acknowledge, reach the other domains through two-flop synchronizers, so a running domain takes them on one of its edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo0.read_gray", "u_fifo0.write_gray", "u_fifo1.read_gray", "u_fifo1.write_gray"]
gated_by = ["u_resets.fifo_rx_reset_n", "u_resets.fifo_core_reset_n", "u_resets.clear_idle", "u_resets.u_clear_ack_rx.stage2", "u_resets.u_clear_idle_core.stage2"]
reason = "Gray-coded FIFO pointers, one bit changing per step, cleared by the crossing's reset on each side (on the rx side also while the clear request or its acknowledge is up)"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo0.ready_core", "u_fifo1.ready_core"]
gated_by = ["u_resets.fifo_rx_reset_n", "u_resets.clear_idle", "u_resets.u_clear_ack_rx.stage2"]
reason = "lane ready level, taken into the rx side before words are accepted"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.xfer_toggle", "u_ring_node.xfer_toggle_core", "u_ring_node.u_core_snapshot.src_toggle", "u_ring_node.u_core_snapshot.dst_toggle", "u_ring_node.u_fifo_snapshot.src_toggle", "u_ring_node.u_fifo_snapshot.dst_toggle"]
gated_by = ["u_resets.xfer_ring_reset_n", "u_resets.xfer_core_reset_n", "u_resets.snap_rx_reset_n", "u_resets.snap_ring_reset_n"]
reason = "request and acknowledge toggles of the pending-set transfer and of the counter snapshots"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.xfer_busy_ring"]
gated_by = ["u_resets.xfer_ring_reset_n", "u_resets.xfer_core_reset_n"]
reason = "transfer busy level, a ring-side register taken into the core side through a two-flop synchronizer; the core side only waits on it after ungating"

[[crossing]]
scheme = "qualified"
from = ["u_fifo0.entries", "u_fifo1.entries"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_sets"]
reason = "pending sets held stable from the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_fifo_snapshot.held_value", "u_ring_node.u_core_snapshot.held_value"]
reason = "counter and status snapshots held stable from the request toggle until the acknowledge returns"

# The committed abstracts equal the ones rebuilt from this layout
[[rebuilt]]
committed = "views/grade1500/vtm_lane/*.lef"
built = "build/grade1500/views/vtm_lane/*.lef"

[[rebuilt]]
committed = "views/grade1500/vtm_lane/*.lib"
built = "build/grade1500/views/vtm_lane/*.lib"
