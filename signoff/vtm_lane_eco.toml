# Paonia-VTM lane partition, release 1.3: sign-off configuration of the
# metal-only patch on the released lane
include = "signoff/vtm_lane.limits.toml"
design = "designs/vtm_lane_eco.json"

[files]
synth = "build/eco/synth/vtm_lane/vtm_lane.v"
def = "build/eco/lane/final/vtm_lane.def"
gds = "build/eco/lane/final/vtm_lane.gds"

# The patch joins spare cells to logic and routes only their nets again, on
# the released lane's final layout, with every other net held. Its nets use
# M1 to M5 and V1 to V4 (the run record gives them), so M6 and up and V5 and
# up are held.
[frozen]
start = "build/lane/final/vtm_lane.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.3 changes metal and vias only, on the spares of release 1.2"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Only the patch's own nets are routed again: the 14 new nets, the 20 that
# gain or lose a pin and the six tie nets of the four spare clusters it takes
# (the patch's report, build/eco/lane/route/summary.txt)
[[goal]]
figure = "nets_rerouted"
max = 40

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
model = ["build/eco/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/models/fakeregfile_128x64.v"]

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
committed = "views/eco/vtm_lane/*.lef"
built = "build/eco/views/vtm_lane/*.lef"

[[rebuilt]]
committed = "views/eco/vtm_lane/*.lib"
built = "build/eco/views/vtm_lane/*.lib"
