Paonia-VTM design plan
======================

Paonia-VTM builds a per-cell threshold-voltage map from the reads of a NAND
sweep. Each of its eight lanes serves one DUT channel. It regenerates the data
that was programmed into each cell, compares every read with the previous
step's read of the same cells, and records the step at which each cell first
flipped. Per-state histograms of those first flips are kept per wordline. Flip
bitmaps leave north at a fixed latency, and at each wordline end the code map
and the histograms leave on one shared readout port.

The lane logic is a hardened partition, ``vtm_lane``, placed eight times along
the south edge of the top, ``vtm_top``. The top holds the 48 memories, the
clock trunk with its 16 regional gates, the readout arbiter, the north-bound
flip-bitmap registers and the head of the register ring. What is seen at the
ports and registers is specified in the interface specification; this document
covers the structure, the floorplan, the clocking and the budgets behind it.

Data flow
---------

A lane takes 64-bit words from its PHY at up to 300 M words per second, each
tagged with die, step, column and a last flag. A word lands in its die's
8-entry asynchronous FIFO and is popped in the core clock domain at most once
per slot of two core cycles, which gives 705 M entries per second per lane.

===================  ==========================================================
unit                 job
===================  ==========================================================
``lane_rx_fifo``     one per die, rx_clk to core_clk, Gray pointers, drops counted
``lane_window``      column to offset within the die's 128-column window
``lane_pattern``     regenerates the three programmed page bits of each cell
``lane_flip``        flip, first flip, flags and codes of the entry
``lane_popcount``    eight popcounts of first flips, one per TLC state
``lane_hist``        read-modify-write of the bins, with forwarding
``lane_stream``      flip bitmap and tags to the ``fb_`` port
``lane_readout``     code map and histograms to the ``ro_`` port at wordline end
``lane_bank_sched``  pop choice, hazard hold and the bank bus schedule
``lane_ring_node``   ring registers, pending and committed sets, counter snapshots
===================  ==========================================================

Pipeline
--------

Bank reads use odd memory edges and bank writes even ones, so a single-port
memory sees at most one access per edge. Every partition crossing is a
flop-to-flop path of one whole cycle, because the top's wrappers register the
memory inputs and outputs. The cycle table is in the interface specification
(Memory timing). The flip bitmap reaches the top's north port 7 cycles after
the pop, which leaves 4 cycles of the 11-cycle bound for a register stage that
timing may ask for later.

An entry read at edge 3 is written at edge 8, so the same entry popped two or
four cycles later would read stale data. Within a sweep consecutive words of
one die always go to different entries, so the lane only holds the pop for
that case. Histogram bins ``{die, step}`` are read at edge 6 and written at
edge 11, so the two updates before the current one are still in flight and the
lane forwards the youngest matching sum.

Throughput and sizing
---------------------

The sizing parameter ``CELLS_PER_WORD`` (W) is the width of the cell datapath
(pattern generator and popcounts). At W = 64 a lane handles one 64-cell entry
per slot, 705 M entries per second against the line's 300 M, a margin of 2.35.
At W = 32 an entry takes two slots, 352.5 M entries per second, a margin of
1.175. In both cases a W-cell core word takes two core cycles, which is the
figure that the throughput run measures (``core_cycles_per_word``, limit 2.0).

The figure holds while no record of the lane is being read. A readout reads
its 128 code entries at every other bank read edge, so at W = 64 the other die
pops only every fourth cycle during those 512 cycles: 128 slots are lost per
record, and a window-only wordline pair averages about 2.03 core cycles per
word. The pops then still cover 352.5 M entries per second, 1.175 times the
line, so no word is lost. At W = 32 an entry needs every other slot anyway,
and a readout costs nothing unless both dies' records wait.

W is set from the first synthesis to the value, within 32 to 64, that brings a
placed lane nearest 33,000 cells. The run record of that synthesis gives the
counts and the choice.

Memories
--------

All 48 memories sit in the top behind the wrappers ``sram_256x128`` (kit macro
``fakeram_256x128``) and ``rf_128x64`` (kit macro ``fakeregfile_128x64``). The
kit ships no simulation model that fits, so the project has its own. Each
lane's six memories run on its SRAM-group gated clock.

============  ========  ===========  ===========================================
memory        per lane  entry        contents
============  ========  ===========  ===========================================
bank 0        1         die, offset  previous read and flags
banks 1 to 3  3         die, offset  6-bit codes of 64 cells, spread over three
histogram     2         die, step    four 16-bit bins each, states 0 to 3 and 4
                                     to 7
============  ========  ===========  ===========================================

A 16-bit bin holds the worst case of all 8,192 cells of a die's window flipping
at one step.

Each wrapper registers every memory input and output on its memory's clock.
The address and write-data registers load only when the memory reads them:
the address registers on an access (``ce``, or ``ren`` and ``wen`` for the
two addresses of a histogram memory), the data registers on a write. Their
clocks are gated by ``ICG`` cells with ``test_mode`` at SE, one for the
address and one for each 16 data bits, so that a gate drives 7 to 16
registers that lie together by their memory pins. The memory ignores these
inputs on every other edge, so every cycle at the wrapper's ports stays as it
was. On the sign-off workload a bank is accessed on 5 to 6% of the edges and
written on 2.5%, a histogram memory read and written on 3% each, and before
the gates the 5,600 address and data registers of the top took
9.5 mW of its 44.5 mW of cell power (run r12). The control and read-data
registers stay on the memory's clock, since they must change on edges on
which the memory is idle.

Clocking
--------

================  =========  ====================================================
clock             period     reaches
================  =========  ====================================================
``core_clk``      0.709 ns   trunk, 8 partition gates, 8 SRAM-group gates, top
``rx_clk[N]``     3.333 ns   write side of lane N's FIFOs
``ring_clk``      10 ns      ring head and the ring node of each lane
``scan_clk``      10 ns      every flop in shift mode, through one mux a root
================  =========  ====================================================

``core_clk`` enters at mid south in the channel between ``u_lane3`` and
``u_lane4``, passes the scan mux and rises in that channel to the gate strip.
A balanced binary trunk of placed ``BUFx12f`` buffers runs east and west to
eight taps at the lane centres, with a repeater every 80 um. At the slow
corner a trunk stage takes about 30 ps in the cell and 10 ps in the wire, and
most of the cell's share goes into charging the next cell's input, so the
trunk uses the buffer with the least input capacitance that still drives
80 um: with ``BUFx24`` every gate input came 34 ps later. The wires keep the
least width and double spacing, on M6 and M7, because sign-off's extraction
reads every wire at its layer's least width, and wider wires made the flow's
timing of the trunk 25 to 35 ps faster than sign-off's.

The net into each tap feeds the lane's partition gate, its SRAM-group gate and
the leaf buffer of the top's flops by the strip and the lanes, and the two
enable flops sit beside the gates. Their path into the gate loses the
difference between their leaf and the gate's clock pin (about 130 ps), but it
is a few microns long. The top's flops north of the strip, among the memories
and in the north strip, lie 10 to 180 um from it. Their tree starts one trunk
level earlier, at the node above the two taps of its lane pair, which the
clock reaches one trunk stage (about 30 ps) before the taps, and a chain of
``BUFx12f`` at most 80 um apart carries it to a root buffer at the centre of
those flops, so no buffer drives the whole way from the strip. The chain
costs more than the stage it saves, and the north roots' inputs come 20 to
90 ps after the taps, balance buffers included, but no north tree is the
latest one. Each node feeds two such chains besides its two branches, alike
at every node, so the trunk stays balanced.

Below the gates and leaf buffers the tree builder makes one tree for each SRAM
group, each leaf and the ring clock, one net at a time. Built together, the
trees were balanced against each other by the builder, which gave three to
five of the eight SRAM-group trees a fourth or fifth level of about 30 ps;
the latest tree sets the insertion delay, so that cost every build up to
30 ps. Built alone, each SRAM-group tree (1,360 sinks) has three levels below
its gate. The memory wrappers' 48 access gates of each lane are sinks of that
tree. Each drives its 7 to 16 registers directly, as a leaf buffer would, and
the builder counts the time behind each gate when it balances. Placement
leaves some gates 50 to 75 um from their farthest register, since the pin
channels where the registers stand are full, and those registers' clock pins
then reached 64 ps at the typical corner, over sign-off's 60. A gate whose
registers see an edge over 60 ps at the slow corner is made larger
(``ICGx5``, then ``ICGx8DC``) before the trees are balanced. Moved beside
its registers instead, a gate was legalized to the end of its channel, up to
114 um away. No spare flop stands by a gated register, since it would load
only when the gate opens. With one gate
for each memory's whole address and data (136 registers), the gate and its own
tree added 30 ps to every SRAM-group tree. The flow then delays the roots of
early trees until the latest sink of each lies within 14 ps of the latest
sink of all, on a global route, so no delay moves the latest sink, and an
access gate whose registers come more than 10 ps before the mean of its tree
takes a delay buffer before its clock pin. The delay buffers go ahead of a
leaf buffer, or beside the first buffers of a gate's tree, so that the gate
or leaf buffer still drives the tree's first edge. The gates are ``ICGx4`` in the fastest threshold, and the trees
aim at 40 ps edges at the slow corner with 20 ps of skew inside each. A north
tree takes at most 700 flops: the readout arbiter's 2,000 flops stand
between the middle columns, and a north tree that took 1,100 of them came out
with two levels in one placement and three, 30 ps later, in the next.

Clock paths are held to 100 ps of transition at both levels, at the slow
corner and in both modes. The trees aim at 40 ps on register pins (sign-off
holds those to 60 ps at the typical corner). Inside a tree the edges are
slower where one buffer drives a long wire: the lane's reach 69 ps, and in the
top the ring clock's tree spans the die. In the top, every clock net between
two cells of the trees whose pins span more than 40 um, with no register on
it, is held to M6 and M7, whose least-width wires have about 60% of the resistance of M4 and
M5, as are the trunk and the north chains. The clock stage writes the list of
these nets, every later stage keeps them there, and a project check reads
their layers back from the routed top. A tree buffer that drives an edge over
65 ps on the global route is sized up, and ``scan_clk`` takes a repeater
every 100 um on its way from its south port to the ring mux at the west edge.
The lane, which routes to M6, keeps the stock tree step's layers, and the
clock slew check holds its edges.

The aims and limits below are held to the project's clock check, which reads
the latest late and the earliest early arrival at each register with the
SDCs' derates taken off. The trunk report takes the same sinks, the
registers and memories behind every gate of a region (1,362 to 1,372 under
each SRAM-group gate), but reads each one midway between its early and late
arrival, which differ by 13 to 21 ps a pin at SS. Its insertion therefore
comes out about 8 ps and its skew about 17 ps lower on the same layout. The north and ring ports' budgets count from the mean
clock arrival at their port registers, which the SDCs name, so the tree's
insertion cancels out of them.

================================  ======  ======================================
figure                            limit   aim
================================  ======  ======================================
arrival spread at the 16 gates    20 ps   10 ps at about 185 ps of insertion
insertion to top flops, memories  380 ps  365 ps, 15 ps under the limit
insertion to partition flops      650 ps  400 ps (185 trunk, 70 gate, 125 tree)
skew in the top                   60 ps   45 ps, 15 ps under the limit
skew across the hierarchy         120 ps  80 ps
rx_clk skew and insertion         60 ps,  30 ps, 200 ps
                                  380 ps
clock transition                  100 ps  40 ps on register clock pins
================================  ======  ======================================

The trunk report of release 1.5's final layout (r17, ``final_trunk_SS.txt``
and ``_FF.txt`` in the hand-off) measured:

=====================================  ==============  ==============
figure                                 SS              FF
=====================================  ==============  ==============
arrival at the 16 gate inputs          180.0 to 184.5  131.4 to 135.4
spread at the gate inputs              4.5 ps          4.0 ps
insertion to top flops and memories    340.1 ps        237.7 ps
skew in the top                        28.9 ps         20.3 ps
=====================================  ==============  ==============

The project's clock check on the same layout gives 348.0 ps of insertion to
the top's flops and memories and 46.1 ps of skew among them at SS (243.1 and
31.3 ps at FF), 32.0 and 13.9 ps under the limits. The skew aim of 45 ps is
missed by 1.1 ps, and builds with the same trees have spread over 43 to
54 ps (run records r12 and r16), so the aim holds only on some placements.

**Shift mode.** Every flop runs on ``scan_clk``. The core mux puts it on the
trunk, and each lane's rx and ring muxes take it from that lane's partition
gate, so the three clock legs into a lane share the trunk and part only below
the gate. The core pin is reached through a buffer, and the rx and ring pins
through their mux, which the buffer matches. The top then delays an early rx
or ring leg until the registers behind each pin lie within 8 ps of those
behind the core pin, on a global route at both corners. The lane is closed
with its rx and ring pins up to 20 ps before or after its core pin, which
covers the 8 ps of that balance, the few ps by which extraction moves the
legs, and the 5% derate on the part of the legs that they do
not share (about 60 ps at the slow corner, 6 ps). The lane's flow repairs
hold on paths between registers of different pins against that range
(``flow/lane/shift_repair.sdc``), and the project's flat timing shows the
result across the hierarchy. The top's balance is of the registers, not of
the pins: the lane's rx tree is shorter than its core tree, so the rx pin
ends up later than the core pin by about that difference, and paths between
registers of different pins see only what the balance leaves.

**Timing margins and correlation.** The flows extract the routed levels with
the same tool, rules and via resistance as sign-off, so that the flow's final
timing and sign-off's agree to within 2 ps on the same constraints; in the
final run they agreed to within 0.9 ps at both levels (r12). Repairs keep
15 ps of setup and hold in hand at the top and 10 ps in the lane, for what
routing takes from the global route's figures, and the routed levels are held
to at least 5 ps of setup and hold at every corner and mode.

Gating follows a handshake: the ring head raises ``gate_req``, the lane empties
its pipeline, histogram writes and readout and raises ``gate_idle``, and both
enable flops then drop on one edge. The top masks the lane's valid outputs
with its registered enable. Gates pass the clock whenever ``test_mode`` is
high. The core side of the ring node's set transfer runs on the lane's gated
clock, so a commit made while the lane is gated lands only a few edges after
ungating. The ring node therefore keeps a busy level from each commit until
the acknowledge of the last transfer that carries it, and the lane takes it
through a two-flop synchronizer and opens no pop slot while it is high after
``gate_req`` falls. That synchronizer has had two running edges by then, so
its first reading after ungating is fresh.

Resets, scan and modes
----------------------

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer in each region. Logic behind the synchronizers uses
synchronous resets, so every other flop is an ordinary scan flop. A crossing
is reset as a unit by either side's reset. A domain sees another domain's
reset only through a two-flop synchronizer, never on an asynchronous input,
because its own logic keeps running and must take the reset on one edge. The
rx FIFOs' core side is cleared by a request from the rx side that is held
until the core acknowledges it, so a lane whose clock is gated takes the clear
once it runs again, and the rx port waits for it. In shift mode ``test_mode`` and
``scan_en`` are high, the muxes put ``scan_clk`` on every clock root, every
gate passes and the reset synchronizers' outputs are held inactive. Each lane
has two chains, which the top stitches with its own flops into 16 chains on
the west edge.

Floorplan
---------

Utilization is counted as the floorplan step counts it, instance area over
core area. In a lane that is its standard cells. At the top it is the top's
own cells, the 48 memories and the eight lanes as blocks.

With a lane of about 33,000 cells at about 0.14 um2 each (4,620 um2) at 68%,
the lane needs 6,800 um2. The memories take 32 x 1,404 + 16 x 281 = 49,440
um2. With about 30,000 top cells (4,200 um2), the top at 62% needs
(4,200 + 49,440 + 8 x 6,800) / 0.62 = 174,300 um2, so at 2:1 the die is about
590 x 295 um. Eight lanes at a pitch of 74 um fill the width, and each lane is
64 um wide (10 um channels), so 6,800 um2 makes it about 107 um tall.

================  ==============  ===============================================
band              height          contents
================  ==============  ===============================================
south strip       4 um            top port buffers, rx scan muxes
lane row          lane height     ``u_lane0`` to ``u_lane7``, 10 um channels
gate strip        8 um            trunk, 16 gates and their enable flops, ring
                                  head at the west end
macro rows        2 x 84 + 2 um   per lane column, two back-to-back pairs of
                                  256x128 and the two 128x64 beside the lower
                                  pair, wrapper registers in the pin channels
north strip       6.6 um          flip-bitmap registers, readout arbiter, ring
                                  return
================  ==============  ===============================================

The memories keep their kit orientation (R0, or MY for a mirrored copy), since
their pins are all on one side edge in M4. Each pair faces its pins into its
own 8 um channel. The lane's bank and histogram buses rise from its north edge
into those channels and over the memories on M5 to M7. About 1,530 of the
lane's pins leave its north edge, more than the 1,330 M5 tracks of 64 um, so
the north pins use M3 and M5 together, in the memories' pin order.

The floorplan scripts compute all of these from the measured cell areas. The
figures reached are in the run records.

Spare cells
-----------

A functional fix of a released layout is made in metal on spare cells, so
each level carries spares from placement on. They are added right after the
first global placement, before legalization, in clusters of 20 cells:

============  ======  ==================================================
cell          count   use
============  ======  ==================================================
INVx2         3       inversion, and the select of the mux below
BUFx2         2       buffering
NAND2x1       2       two-input logic
NOR2x1        2       two-input logic
AOI21x1       1       and-or logic
OAI21x1       1       or-and logic
AOI22x1       1       and-or logic
OAI22x1       1       or-and logic
XOR2x1        1       comparison
XNOR2x1       1       comparison
AO22x1        1       two-input mux, with one inverter on the select
SDFHx1        2       register
TIELOx1       1       low input of the cluster's spares
TIEHIx1       1       high input of the NAND and OAI spares
============  ======  ==================================================

The kit has no two-input mux, so AO22x1 takes its place. Every spare is of
the regular threshold, which most of the cells at both levels use. The
inputs of each cluster are tied to its own two tie cells and no output is
connected. Names start with ``spare_`` and give the region and cluster, for
example ``spare_band3_gap5_c12_nand2_1``.

The spares make up 1.5% of the cells of each region at insertion, and every
region with cells gets at least one cluster. A region is found from the
blocks and their halos. The core is cut into bands at the blocks' edges. A
band that no block crosses is one region (the south strip, the gate strip and
the north strip at the top), and a band of blocks gives one region for each
space between its columns (the lane row's channels and side spaces, and the
memories' pin channels and the spaces between memory columns). The lane is a
single region. Within a region the clusters stand on a grid of rows that
follows its shape, each row with an even share of them.

The two spare flops of a cluster stand beside the nearest flop of
``core_clk`` in the region that no memory wrapper's access gate clocks, and
share its clock net, so the tree gives them a
leaf as it does their neighbour. A fix then only has to connect D and QN.
Their D, SI and SE are tied low, and they stay out of the scan chains. Since
they are scan flops, the floorplan check counts them with the others.

Every spare gate, tie cell and tie net is held with dont_touch, so that no
repair sizes, moves or removes it. The flops are not held, because the tree
builder stops at a held sink. No repair touches them all the same, since
their data pins are on held nets and their outputs are open.

The slower clocks get spare flops of their own, so that a metal fix on the
write side of a receive FIFO or in the ring needs no flop moved to another
tree:

=========  ============  ======  ==============================================
level      clock         flops   placed by
=========  ============  ======  ==============================================
vtm_lane   ``rx_clk``    4       the receive FIFOs, one pair in the south half
                                 of their flops (by ``u_fifo1``) and one in the
                                 north half (by ``u_fifo0``)
vtm_lane   ``ring_clk``  4       the ring node, one pair in each half of its
                                 flops (about 7 and 35 um from the lane's south
                                 edge)
vtm_top    ``ring_clk``  4       the ring head at the west end of the gate
                                 strip, and the ring's return registers in the
                                 north strip
=========  ============  ======  ==============================================

Four flops are enough because a fix in these domains touches a register or
two, and both clocks are slow (3.333 ns for ``rx_clk`` and 10 ns for
``ring_clk``), so a spare some tens of microns from the logic that it serves
costs little of the cycle. The domain's flops are cut in two equal halves
along the longer side of their bounding box, and each half gets a pair on the
free sites nearest the flop closest to its centroid. Each pair is put on that
flop's clock net before the tree is built, so the tree builder takes both as
sinks, and its D, SI and SE go to a ``TIELOx1`` of its own, which is held like
the others. The flops stay free and out of the scan chains.

These pairs go in just ahead of the tree, after placement and its repairs
(in the lane at the start of the tree step, in the top after the port
buffers), and take free sites without moving any other cell. Added with the
clusters, they had shifted 434 of the lane's 480 cluster spares by up to
3.5 um and raised the lane's ``core_clk`` skew from 20.0 to 24.7 ps. Added
this late, the placed lane is the same as without them, and the tree's
legalization and repairs move 43 cluster spares by at most 3 um. In the top
the ring head's pair joins the ring head's cell group, so that legalization
treats it as it treats the registers beside it. Names give the region, clock
and pair, for example ``spare_band0_rx_clk_p1_flop_0``.

Timing ECO
----------

Each level's routed database goes through a scripted ECO stage before fill.
It extracts the layout as sign-off does and times it in each mode at SS and
FF. Where setup or hold falls under 5 ps, the floor that the routed levels
are held to, it repairs to the flow's margin (10 ps in the lane, 15 ps in the
top) by inserting and resizing cells with every other cell locked in place,
and it repairs slew and capacitance off the clock trees, which it leaves as
built. The changed nets are routed again incrementally, and the fill, the
final database and the views follow from the stage's database. With nothing
to fix, the database passes unchanged. Its report lists every change with the
figures before and after, and sign-off's ``frozen`` check holds the final
layout to the stage's start for ports, logic, clock tree, placement and pins.
A functional fix of a released layout uses the spare cells in the same way.

In the top a threshold recovery follows the ECO, still before fill, since
fill takes the threshold of the cells beside it. On the ECO's extracted wires
it moves every SLVT cell that drives no clock net to RVT, or to LVT where RVT
would leave its pins under the 15 ps setup margin at SS, and keeps it in SLVT
where neither holds the margin or its hold slack falls. The thresholds share
footprints and pins, so no wire changes. Clock cells keep SLVT. Its report
(``build/top/threshold.txt``) gives the counts and the worst slacks before
and after.

Functional ECO
--------------

A functional change to a released layout is made in metal on the spares,
with every cell where the release put it. The change is written as RTL and
synthesized as the release was, and ``scripts/eco_patch.py`` finds the patch
from the two netlists. It simulates both on the same random register states
and inputs, with some of the vectors weighted towards ones or zeros so that
wide conditions such as a full counter occur, and lists the registers whose
next state differs. For each group of them (one register bus) it takes the
cone of the routed netlist that feeds only that group, and tries each net of
the cone, or at its edge, as the one net to replace. A net can serve when,
over every value of the cone's inputs, one of its two values gives the new
next state. The new function of that net is then built from the fewest
spare gates, up to three, out of nets that do not depend on it, such as the
counter's own carries. A register that only the new RTL has takes a free
spare flop of its clock near the registers that it reads and feeds. Each
gate goes to the nearest free spare of its kind, within 60 um of the cells
that it joins. The script stops with an error where no net serves, where a
kind has no free spare in reach or where a new register has no spare flop of
its clock (``make check-eco-patch-bad-input`` gives it a reach of 1 um).

``flow/eco_spares.tcl`` then joins the spares to their nets on the released
database, moves the rewired pins, and routes only the nets whose pins
changed. Every other routed net is held while the router runs: its wire is
set aside, and a special wire with the same shapes stands in for it, which
the router takes as fixed. The wire goes back onto its net after routing, so
those nets leave the patch byte for byte as released. The patch's own nets
keep their wires, and the router cuts off the branch to a pin that a net
lost. We left neighbours free in a first version, and the router then moved
586 of them and changed M6 and V5 as well. The settings (global route on M2
to M5, 30 rounds a call) are in ``flow/eco_route.mk``, and the calls repeat
until the router reports no violation. No cell is added, moved or resized,
and the script fails where one is. The patched netlist is
then compared with the new RTL's on random states (``check``), proved equal
to the new RTL (``make equiv-eco-lane``), and signed off with a ``[frozen]``
table that holds it to the released layout.

Release 1.3 takes 14 of the lane's 492 spares:

============  ==========  =====  ============================================
kind          in the map  taken  for
============  ==========  =====  ============================================
NAND2x1       48          3      both stop flags, one FIFO counter
NOR2x1        48          5      both stop flags, the other FIFO counter
AOI21x1       24          1      a FIFO counter's enable
AO22x1        24          3      the window counters' enables, a FIFO counter's
SDFHx1        56          2      the window counters' stop flags (core_clk)
other kinds   262         0
============  ==========  =====  ============================================

The window counters' stop flags are registers of the new RTL, since a
compare of the whole count on the counter's own step missed the core clock
by up to 152 ps on spare gates. A flag follows the count one cycle late, which
is exact because a window drop comes at most every other core cycle. The FIFO
counters run on ``rx_clk`` and stop on the count itself.

1.5 GHz speed grade
-------------------

The grade is release 1.3's design at a faster clock, and release 1.5 is its
layout with the lane's hold after ungating; that one layout is also signed
off at 0.709 ns. The grade keeps release 1.3's RTL (its patched sources,
with the hold added in release 1.5), memories, outline, pins, bands, grid, trunk, trees, scan
chains, spare cells, ECO stage and threshold recovery, with ``core_clk`` at
0.666 ns (1.502 GHz), five times the ``rx_clk`` rate. Both levels are laid
out anew from synthesis at that clock. Each level keeps release 1.3's
outline, which the floorplans read from release 1.3's committed abstracts,
so the lane has 396 rows of 1,145 sites as before and the top is 601.344 x
297.81 um. The top's pins stand where release 1.3's abstract has them, and
the lane's pin script puts the lane's pins in the same places by itself. A
project check holds both abstracts to release 1.3's (``make
check-abstracts``).

The lane's synthesized cells must fit 68% of that core, 4,495.6 um2. At
0.666 ns the default search gave 4,524.3 um2 (68.4%), so the grade's
synthesis takes a longer search from four seeds, which gave 4,470.6 um2
(67.6%), and 4,462.3 um2 (67.5%) for release 1.5's lane. The speed then comes from the layout: thresholds, which share one
footprint, sizing and repair after placement.

**Clock budget.** The setup uncertainty is 3% of the period, 20.0 ps, and
the hold uncertainty 8 ps. OCV derates cells and wires by 5% each way, so a
path loses 5% of the clock branches that its two registers do not share,
which part at the gate inputs. The table gives the routed layouts at SS,
the gate inputs by the trunk report and the rest by the project's clock
check (latest late arrival, derates off). Release 1.3's record does not
give the rows marked n/a.

=======================================  ===========  ===========
figure at SS, ps                         0.709 (r15)  0.666 (r16)
=======================================  ===========  ===========
arrival at the 16 gate inputs            n/a          180.8-182.4
insertion to top flops and memories      343.6        351.4
lane partition pins                      n/a          254.3
lane flops, flat (pin plus lane tree)    377.5        390.1
skew in the top / across the hierarchy   48.4 / 82.2  54.3 / 93.1
=======================================  ===========  ===========

**Partition crossings.** A crossing is register to register through a
lane's north edge. The lane's SDC gives the lane 270 ps, from the mean clock
arrival at its registers to its pin, and the top the rest of the period
after the uncertainty, 376 ps, as the lane's port budget (the grade's SDC
computes both from the period). Each level is signed off to those budgets
alone. Across the hierarchy the two registers' clocks do not arrive
together: the lane's registers sit behind the partition pin and the lane's
own tree, and come about 100 ps after the top's capturing registers. So the
top's share of a lane-to-top crossing is what the period leaves after the
uncertainty, the lane's 270 ps, that offset and the OCV of the two unshared
branches. A top-to-lane crossing loses little, since the memories' read
registers are clocked on trees about as late as the lane's. The table gives
each class and direction from flat timing of run r16 at SS, the OCV as 5% of
each branch below the gate inputs, and the worst slack of the class.

=============================  ===========  ======  =======  ======  ====  =====  =====  =======
class                          direction    launch  capture  offset  OCV   lane   top    slack
                                            clock   clock                  share  share  (flat)
=============================  ===========  ======  =======  ======  ====  =====  =====  =======
bank writes and address        lane to top  404.3   307.0    97.3    17.5  270    261.2  86.9
bank read data                 top to lane  349.2   346.9    2.3     16.7  270    357.0  112.0
histogram writes and address   lane to top  402.8   294.2    108.6   16.8  270    250.6  187.4
histogram read data            top to lane  363.5   343.1    20.4    17.2  270    338.4  198.9
access gate enables            lane to top  400.0   278.7    121.3   15.8  270    238.9  82.8
gate status (``gate_idle``)    lane to top  400.7   303.9    96.8    17.1  270    262.1  74.4
=============================  ===========  ======  =======  ======  ====  =====  =====  =======

All figures are in ps. Each row sums to the period: 20.0 + offset + OCV +
lane share + top share = 666. Flat timing is the judge of the table, since
neither level's sign-off sees the other's clock. The project's flat timing
reads both levels' extracted parasitics, so it checks the table on the
routed layouts. Before the detailed route the top's own timing with the
lane's views (placement +25.1 ps, global route +41.2 ps at SS in the build
of r16) stood in for it.

**Gate enables.** Requirement 10's first risk is an enable launched from a
fully delayed top flop into a gate near a trunk tap. At 0.666 ns the gate
inputs see the edge at about 182 ps and the latest top flop at 351 ps, so
such an enable would start 169 ps late, a quarter of the cycle. The plan
avoids the case: each regional gate's enable flop sits beside its gate on
the tap's own leaf, and its path is a few microns long. In r16 the partition
gates' enables keep 255.9 ps and the SRAM-group gates' 298.7 ps (flat, SS).
The closest gate enables are the memory wrappers' access gates, whose
enables come from the lanes' bank schedulers (``bk_ce``, ``bk_we``) 121 ps
after the access gates' clock, at 82.8 ps.

**Thresholds.** SLVT goes where repair needs it: the clock trunk and trees,
which are built of SLVT buffers, and the cells that setup repair swaps on
paths short of the margin. The top's threshold recovery then moves every
SLVT cell that keeps its margin in RVT or LVT back. The ceiling is 28% of
the cells at each level and for the chip. In release 1.5 (r17) the lane has
4.61% SLVT, the top 6.16% and the chip 4.84%, against 3.68%, 2.61% and 3.52%
in release 1.3. On the workload at TT and 0.666 ns the lane draws 17.05 mW
(16.08 mW at 0.709 ns; release 1.3: 16.02 mW), of it 0.031 mW leakage, and
the top's own cells 33.0 mW (31.1 mW at 0.709 ns, estimates); most of the
difference is the clock's.

**Synchronizers.** Each two-flop synchronizer on ``core_clk`` is a pair of
flops that the placer puts by their connection, with no rule of its own. At
0.666 ns the first stage has the rest of the cycle after its clock-to-output,
the wire and the second stage's setup to settle (``scripts/sync_settling.tcl``,
the path's slack plus the setup uncertainty). In release 1.5 (r17) the
lane's 13 pairs stand 0.3 to 28.5 um apart and settle in 463 to 522 ps at SS;
the farthest and slowest is the transfer busy level's. In r16, of the top's
nine, the core reset's and three of the ring head's gate-request
synchronizers stand within 24 um and settle in 438 to 504 ps. The other five
gate-request pairs have their second stage by the gate control of the lane
that they serve, 70 to 152 um away, and settle in 270 to 365 ps.

**Layout.** The grade follows the released flows with its own settings
(``flow/grade1500.mk``, ``flow/lane/config_1500.mk``,
``flow/top/config_1500.tcl``): the kept outline and pins, buffers on long
scan hops from flops that also drive logic, hold repair that keeps the setup
margin, a second repair on the wires of the second global route, test port
trees with half the slew limit in hand and a repeater half-way to their far
loads, and BUFx4 port buffers on the readout outputs. Run record r16 gives
the path report behind each.

Budgets
-------

=====================  ========================================================
item                   figure
=====================  ========================================================
lane cells             about 33,000, ceiling 66,000
top cells              about 30,000, ceiling 60,000
memory area            49,440 um2
IR drop                2% per rail, 1.5% in the top and 0.5% in the lane
routing                lane M1 to M6, top to M7, power on M8 and M9
SLVT                   at most 28% of cells
throughput             at most 2.0 core cycles per W-cell core word
=====================  ========================================================

The cell budgets count synthesized cells, which is what sign-off's capacity
depends on. The layout adds cells of its own: scan flops and lockup latches,
clock trees, repair buffers, hold delay cells, port buffers, tie cells and
the spares. The lane grows by about 70%, mostly in scan and hold cells at its
bank inputs. The top of release 1.1 (run r12) placed 80,161 cells against
29,656 synthesized, with 40,672 repair buffers, 358 remapped gates and 5,894
hold delay cells. Every one of them was traced through its buffer tree to the
root driver and the final loads, and classed by the connection it serves
(``scripts/buffer_study.tcl`` and ``scripts/buffer_study.py``). Each class's
repair buffers were then taken out at once from the routed top, which was
routed globally again and timed at SS for setup and at FF for hold:

=====================  =======  =====  =====  ============  ===================  ============
class                  repair   hold   SLVT   length (um),  edge limit at the    nets that
                       buffers  cells  cells  median / max  loads (ps)           keep margin
=====================  =======  =====  =====  ============  ===================  ============
scan_en and test_mode  1,721    0      0      699 / 724     320, lane Liberty    1 of 2
resets                 134      0      82     3 / 546       315, lane Liberty    9 of 15
scan chains            387      124    227    100 / 707     320, cell Liberty    73 of 111
readout selects        365      27     221    79 / 256      320, cell Liberty    3 of 39
bank write data        10,566   0      1,919  72 / 191      320, cell Liberty    4,928 of 4,955
bank address           498      0      37     67 / 179      320, cell Liberty    125 of 176
bank controls          129      0      51     62 / 120      320, cell Liberty    94 of 94
wrapper to memory      8,574    4,534  213    13 / 155      227, memory Liberty  3,732 of 8,245
memory to wrapper      583      0      148    81 / 124      320, cell Liberty    565 of 565
read data to lanes     7,952    63     2,064  33 / 198      306, lane Liberty    6,653 of 6,740
flip bitmaps north     3,864    210    233    66 / 669      320, cell Liberty    1,907 of 1,946
readout                4,404    213    2,152  75 / 475      319, lane Liberty    1,290 of 1,853
ring                   1,387    195    47     15 / 426      268, lane Liberty    400 of 517
rx inputs              24       524    0      3.5 / 3.6     305, lane Liberty    540 of 540
clock gate controls    84       4      37     46 / 404      308, lane Liberty    21 of 40
clock network                          795
=====================  =======  =====  =====  ============  ===================  ============

A net keeps the margin with 15 ps of setup at SS and of hold at FF and every
edge within its limit. The long wires of the bank buses and read data run on
M5 and M7, those of the readout and ring on M2 to M4. The edge limits at the
loads come from the lane's timing view, the memories' Liberty (0.227 ns) and
the kit's cells (320 ps); the SDCs limit only clock paths. Placement had put
in 35,747 of the buffers, almost all by its timing-driven repair, and the
clock stage 4,925. On the bank buses and read data, 19,145 buffers served
neither timing nor edges: every net of those classes kept 15 ps without them,
and the worst setup of the top rose when the write data's buffers went. They
were the router's buffering against crosstalk on inputs of blocks and wires
over blocks, which no limit or sign-off check asks for. The buffers on the
wrapper-to-memory nets had come to carry hold, since the hold repair counted
on their delay: without them only 3,755 of those nets kept 15 ps of hold.
Losses add up over paths that cross several de-buffered nets: with every
class removed, 1,477 of 1,755 failing setup paths crossed two or more, and an
earlier count that timed one net at a time read 5 to 6 points better. Of the
top's 8,226 SLVT cells, the clock stage's setup repair had chosen 5,855,
resizing 41,335 cells for 33 failing endpoints, most of them on paths that
already met, and the global route's repair 1,697. The run record r13 gives
the tables in full.

Release 1.2 acts at these causes. The top's repairs no longer buffer against
crosstalk (``tools/``, hooks), hold repair takes the kit's delay cells, a
threshold recovery follows the ECO (Timing ECO), and the memory wrappers'
address and data registers idle on gated clocks (Memories). The run records
count each level's cells by kind (``scripts/cell_kinds.py``) and the top's
cell power by kind (``make power-by-kind``). The top of release 1.2 (run r13)
places 47,946 cells against 30,072 synthesized, with 7,321 repair buffers,
7,116 hold delay cells (5,624 of them before the memories' inputs) and 1,252
SLVT cells, and its standard cells draw 30.3 mW on the workload at TT.
