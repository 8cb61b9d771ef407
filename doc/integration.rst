Integration notes
=================

These notes are for the chip team that places ``vtm_top`` in the tester ASIC.
Ports, registers and behaviour are in the interface specification, and the
floorplan and clocking in the design plan. Release 1.5 is the release to use
(run record r17). The figures of the later sections come from the layout of
release 1.2's final ``make signoff`` (run record r13) unless they say
otherwise. Figures that rest on the memories' typical-only timing model, or
on the lane's abstract, are estimates, and are marked so.

Release 1.5
-----------

Release 1.5 is one layout of both levels, signed off with ``core_clk`` at
0.709 ns (1.41 GHz) and at 0.666 ns (1.502 GHz). It has release 1.3's
function with one change: after ungating, a lane starts no wordline while a
transfer of committed sets is waiting or in flight (interface specification,
Gating). It drops into the slot of releases 1.3 and 1.4: both LEFs have the
same outline and every pin on the same layer, place and size (``make
check-abstracts``). For the chip:

- Take the SDCs of the chip's clock: ``views/grade1410/constraints`` (and
  ``make handoff-1.5-1410``) at 0.709 ns, or ``views/grade1500/constraints``
  (and ``make handoff``) at 0.666 ns. The period, its uncertainty (21.3 or
  20.0 ps), the reset and crossing bounds and the lane's port budgets follow
  from the period. ``rx_clk[N]``, ``ring_clk``, ``scan_clk``, the shift
  mode and every port budget of the specification are the same in both
  (north ports 320 ps, rx ports 1.33 ns and 0.2 ns, ring 5 ns).
- Both levels are new layouts, so every view is new: the lane's and the
  top's LEF (equal to release 1.3's in outline and pins), Liberty at SS, TT
  and FF, netlists, SPEF and GDS. One set of views serves both clocks: the
  lane's timing views written at 0.709 ns differ only in the minimum period
  arc, by 1.3 ps. The lane's clock pin reaches its flops in 140.4 ps at SS,
  which the views carry.
- Insertion from the ``core_clk`` port at SS is 348.0 ps to the top's flops
  and memories and 383.0 ps to the lane flops, with 46.1 ps of skew in the
  top and 81.0 ps across the hierarchy; chip CTS balances to these.
- Power on the workload at TT: 16.08 mW in each lane and 576.3 mW for the
  top with its lanes and memories at 0.709 ns; 17.05 and 593.9 mW at
  0.666 ns (estimates).
- ``make signoff`` builds and signs off release 1.5 at both clocks in
  ``build/grade1500``.

Releases 1.2, 1.3 and 1.4 are not for use: a wordline that waits in its
FIFO while the lane is gated starts there with the sets committed before
gating (review row D1). ``make signoff-1.3``, ``make handoff-1.3``, ``make
signoff-1.2`` and ``make handoff-1.2`` still build releases 1.3 and 1.2, and
release 1.4 is built at commit 514f1c0.

Release 1.3
-----------

Release 1.3 changes each lane's four drop counters, which now stop at 65,535
(interface specification, Registers), and every later release keeps that.
The change is in metal on the lane's spare cells, so every cell of both
levels stands where release 1.2 put it, and the top's own layout is release
1.2's. For the chip:

- The lane's GDS changes on M1 to M5 and V1 to V4, in the 40 nets of the
  patch alone. M6 to M9, V5 to V8, every base layer and every other net are
  release 1.2's. The top's GDS takes the patched lane and is otherwise
  unchanged.
- The lane's LEF is unchanged. Its Liberty views are written again from the
  patched layout (``views/eco/vtm_lane/``), and the top's Liberty views are
  written again with them (``views/eco/vtm_top/``), since the rx ports' arcs
  into the lanes move.
- The top's own LEF, netlist, DEF and SPEF are release 1.2's.
- ``make signoff-1.3`` builds both releases and signs off release 1.3; the
  patched lane's files are in ``build/eco/lane/final``, its views in
  ``build/eco/lane/abstract``, and the top's DEF and GDS of release 1.3 in
  ``build/eco/top/final``. ``make signoff-1.2`` signs off release 1.2 alone.
- ``make handoff-1.3`` writes release 1.3's hand-off, and ``make
  handoff-1.2`` release 1.2's.

Hand-off views
--------------

``make signoff`` and then ``make handoff`` build every view of release 1.5
from a clean checkout into ``build/handoff`` with the SDCs at 0.666 ns, and
``make handoff-1.5-1410`` into ``build/handoff-1410`` with the SDCs at
0.709 ns (``make handoff-1.3`` and ``make handoff-1.2`` write the earlier
releases), with a manifest (``MANIFEST.txt``) that gives
each file's size and SHA-256, the commit, and whether the work tree differed
from it, beside a copy of each level's sign-off report. The LEF and Liberty of
both levels are also committed under ``views/``, and sign-off's ``rebuilt``
check holds them equal to the ones rebuilt from the layout.

.. csv-table::
   :header: view, files, notes

   "GDS", "``vtm_top.gds`` (lanes merged), ``vtm_lane.gds``", "the memories are abstracts of the kit and have no layout"
   "netlists after routing", "``vtm_top.v``, ``vtm_lane.v``", "without tap, fill and decap cells"
   "parasitics", "``vtm_top.spef``, ``vtm_lane.spef``", "one file serves SS, TT and FF, since the kit has one set of extraction rules; extracted as sign-off extracts, with the kit's via resistance"
   "abstracts", "``vtm_top.lef``, ``vtm_lane.lef``", "from the routed layouts"
   "timing views", "``vtm_top_SS.lib``, ``_TT``, ``_FF``, and the lane's", "each corner written in a session of its own, from the SDC without ``set_driving_cell``; ``-through`` and ``-to`` exceptions are not carried, so the views can be tighter than the layout; the top's views rest on the memories' typical-only model and are estimates"
   "constraints", "``vtm_top.func.sdc``, ``vtm_top.shift.sdc`` and the lane's", "self-contained: they source no file of this machine, and name the register whose clock arrival each port budget counts from"
   "trunk report", "``vtm_top_trunk_SS.txt``, ``_FF.txt``", "for each of the 16 regional gates its input arrival, its region's insertion and skew over the registers and memories behind it, and the spread of the gate inputs"

The handed-off SDCs time the layouts as sign-off did: ``make
handoff-timing-1.5`` and ``make handoff-timing-1.5-1410`` time every level,
mode and corner with them and hold the worst setup and hold slacks to within
1 ps of sign-off's.

Clock gates and the kit's sequential Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock reaches the lanes and the memories through 16 regional
gates, ``u_partition_gate0.u_cell`` to ``u_partition_gate7.u_cell`` and
``u_sram_gate0.u_cell`` to ``u_sram_gate7.u_cell``, each an
``ICGx4_ASAP7_75t_SL`` with ``test_mode`` at its SE pin. In the kit's
sequential libraries every ``ICG`` cell has three timing groups from CLK to
GCLK: a falling arc when ``(ENA) + (!ENA * SE)``, a falling arc when
``(!ENA * !SE)``, and an arc without a condition that carries both edges.
OpenROAD's timer (OpenSTA) takes the arc without a condition as the default
and disables it wherever case analysis makes another arc's condition
constant 1. In shift mode SE is held at 1, so each gate passes only the
falling edge of ``scan_clk``, and every register behind it loses its rising
clock. The timer's own unclocked check does not see this, because the clock
still reaches the register pins. In functional mode SE is 0, and no gate
loses its rising edge.

The hand-off timing therefore reads a copy of each kit sequential library in
which the first falling arc has no condition, which ``make handoff-timing``
makes. ``make handoff-timing-kit`` times the layouts of release 1.2 (run r13)
with the handed-off SDCs both ways at SS and FF:

.. csv-table::
   :header: "level, mode, corner", "setup, copy / kit (ps)", "hold, copy / kit (ps)", "clock pins without a rising edge, copy / kit", "unconstrained endpoints, copy / kit"

   "``vtm_top`` func SS", "14.9 / 14.9", "39.5 / 39.5", "0 / 0", "0 / 0"
   "``vtm_top`` func FF", "190.8 / 190.8", "4.7 / 4.7", "0 / 0", "0 / 0"
   "``vtm_top`` shift SS", "3792.6 / 4165.0", "39.5 / 39.5", "0 / 10,940", "0 / 34,621"
   "``vtm_top`` shift FF", "4254.1 / 4457.1", "4.7 / 14.5", "0 / 10,940", "0 / 34,621"
   "``vtm_lane``, both modes, SS and FF", "equal", "equal", "0 / 0", "0 / 0"

With the kit's libraries all 400 clock gates of the top pass no rising edge
in shift mode: the 16 regional gates and the memory wrappers' 384 access
gates, each with ``test_mode`` at its SE pin. The 10,940 clock pins behind
them are the flops and memories of ``u_mem0`` to ``u_mem7`` and the
``core_clk`` and ``ring_clk`` pins of the eight lanes, out of 13,923 register
clock pins. The lane holds no clock gate, so its own timing does not depend
on the library. With the kit's libraries the shift slacks look better than
they are. The worst shift hold at FF, 4.7 ps from
``u_mem3.u_bank2.memory_wdata[51]`` into its memory's data input, starts
behind a gate and is not reported, so the kit's libraries give 14.5 ps.

An integrator who times the top should make the same copies, deleting the
condition ``when : "(ENA) + (!ENA * SE)"`` from the first falling CLK to GCLK
arc of each ``ICG`` cell in the kit's sequential libraries. The copies are
the supported route. With the kit's own libraries the functional mode times
exactly as with the copies, which ``make handoff-timing-kit`` checks at both
corners, but shift mode leaves every register behind the 400 gates without
a rising clock, as in the table above, and its slacks cannot be used. The
project adds no timing exception on the gates' pins to cover this.

Pins
----

=========  ========  =====================================================
edge       layers    pins
=========  ========  =====================================================
south      M5        the eight rx ports in lane order, each under its lane,
                     with its ``rx_clk[N]`` and ``rx_rst_n[N]``;
                     ``core_clk``, ``core_rst_n`` and ``scan_clk`` at the
                     middle, between lanes 3 and 4
north      M5        each lane's flip-bitmap port above its memory column,
                     and the readout port within 120 um of the middle
west       M4, M6    the register ring in and out, ``ring_clk``,
                     ``ring_rst_n``, the scan ports, ``scan_en`` and
                     ``test_mode``
=========  ========  =====================================================

Inputs are timed as driven by a ``BUFx4_ASAP7_75t_L`` and outputs as loaded
by 5 fF. Every switching input has a buffer at its pin, the rx inputs a delay
cell (``HB4xp67``) that holds them in shift mode.

Clocks
------

=============  ==============  ==================================================
clock          enters          reaches
=============  ==============  ==================================================
``core_clk``   south middle    the scan mux, a trunk of placed buffers up the
                               channel between lanes 3 and 4, then east and west
                               along the gate strip to 16 regional gates
``rx_clk[N]``  south, lane N   a mux under lane N and the lane's rx pin
``ring_clk``   west            a mux by the port, the ring head and one mux a
                               lane by its partition gate
``scan_clk``   south middle    the core and ring muxes, in shift mode only
=============  ==============  ==================================================

Insertion at the slow corner, from the port, for chip CTS to balance to
(latest late arrival, derates off):

=====================================  ========  ========  ========
figure                                 limit     SS        FF
=====================================  ========  ========  ========
``core_clk`` to the top's flops and    380 ps    338.0 ps  237.8 ps
memories (latest)
skew among them                        60 ps     43.2 ps   33.6 ps
``core_clk`` to lane flops (flat)      650 ps    379.3 ps  258.9 ps
skew across the hierarchy (flat)       120 ps    84.5 ps   54.7 ps
``rx_clk[N]`` to lane flops (flat)     380 ps    148.3 ps
``rx_clk[N]`` skew (flat)              60 ps     13.8 ps
spread at the 16 gate inputs           20 ps     2.2 ps
=====================================  ========  ========  ========

Memory clock pins are estimates, since the memories have a typical-only
model that the constraints derate by 10% each way. The trunk report in the
hand-off gives each gate's figures, read midway between early and late
arrival. The clock paths are held to 100 ps of transition in the SDCs, and
every clock-tree pin of both levels meets it in both modes at SS and FF
(worst 86.5 ps, at the ring clock's mux in shift mode at SS).

Resets
------

Each reset is active low, may be asserted at any time and in any order, and
must stay low for at least 20 ns with every clock running, which is two
periods of ``ring_clk``. ``core_rst_n`` enters at the south middle,
``ring_rst_n`` on the west edge and each ``rx_rst_n[N]`` under its lane. Each is released into each
clock domain through a synchronizer, and its path to the synchronizers is
bounded (``core_rst_n`` 1,029 ps, ``rx_rst_n[N]`` 2,039 ps, ``ring_rst_n``
5,709 ps from the clock's edge at its port, external delay included; at the
1.5 GHz grade 986, 1,996 and 5,666 ps, the port budget plus one core
period). An
``rx_rst_n[N]`` pulse abandons the open wordlines of lane N, so software that
resets an rx domain should send each die's next wordline from its first
step. Lane N's rx port takes words again at most 12 rx cycles after the later
of the pulse's end and 300 core cycles after its start, or after ungating if
the lane was gated.

Software
--------

A die's window base, seeds and tag take effect only when its ``COMMIT_d``
register is written. Write the whole set, then the commit, at least 16 ring
cycles before the wordline's first word, counted from the ring cycle in which
the commit's write enters at ``ring_in_*`` to the rx cycle in which that word
is at the rx port. A die's next wordline must not start within 10,560 core
cycles (7.5 us at 0.709 ns, 7.0 us at 0.666 ns) of its ``rx_last``, or its
words may wait for the readout and be dropped at a full FIFO.

Modes and port budgets
----------------------

============  =================  =====================================================
mode          controls           port budgets
============  =================  =====================================================
functional    ``test_mode``      rx ports 1.33 ns max and 0.2 ns min after
              and ``scan_en``    ``rx_clk[N]`` at its pin; north ports 320 ps in and
              low                out of ``core_clk``; ring ports 5 ns of ``ring_clk``;
                                 scan ports the north ports' budget
scan shift    both high          every port 5 ns against ``scan_clk``, 0 ps hold
============  =================  =====================================================

Budgets count from the mean clock arrival at the top's registers, which the
handed-off SDCs name as a reference register. ``test_mode`` may change only
while the clocks are stopped. In shift mode each lane's three clock pins take
``scan_clk`` from the lane's partition gate, and every flop shifts.

Spare cells
-----------

Both levels carry spare cells for metal-only fixes, about 1.5% of each
level's cells, in clusters of 20 spread evenly over every region of standard
cells, and a few spare flops on each of the slower clocks. The design plan
(Spare cells) lists a cluster and says where the other flops stand. Each
spare's name starts with ``spare_``, and each level writes a map of its
spares with their cells, regions, clusters and clocks (``spares.tsv`` in the
level's build folder).

=================  ========  ========  ======================================  ================================
level              clusters  spares    spare flops                             regions
=================  ========  ========  ======================================  ================================
``vtm_lane``       24        492       48 ``core_clk``, 4 ``rx_clk``,          one, the whole core
                                       4 ``ring_clk``
``vtm_top``        49        986       98 ``core_clk``, 4 ``ring_clk``         strips, channels and side spaces
=================  ========  ========  ======================================  ================================

A fix disconnects the spare's inputs from its tie net and connects them to the
nets that it needs, connects its output to the load, and routes those nets
alone. Every spare flop is on a leaf of its clock's tree already, so a
register fix needs only D and QN. None is behind a memory wrapper's access
gate, whose clock runs only on an access. ``scripts/list_spares.tcl`` lists the
spares of a database or DEF by region, and each spare flop with its clock and
clock net. It fails when a spare of the map is missing, renamed, resized,
unplaced, out of its region or joined to logic, when a region with cells has
none, when a spare flop's clock pin does not lead back to its clock's port,
or when a clock that must have spare flops has none (``core_clk``, ``rx_clk``
and ``ring_clk`` in the lane, ``core_clk`` and ``ring_clk`` in the top).
``make check-spares`` runs it on both levels.

The lane's ``rx_clk`` and ``ring_clk`` flops are added at the start of the
tree step, so the map and the database of the placed lane do not have them
yet.

After a fix, the map stays as placement wrote it, and the fix's patch report
lists each spare that it took with the net of every pin.
``make check-spares CHECK_SPARE_TAKEN_lane=FILE`` (or
``CHECK_SPARE_TAKEN_top``) gives the report to the check, which then holds
each listed spare to exactly those nets and every other spare apart from
logic, as before. A spare that the fix took and the report leaves out fails
as joined to logic.

Power
-----

The top carries VDD and VSS on M8 and M9 (1.6 um straps at a 10.8 um pitch)
and joins them to each lane's M6 straps through M7. Each memory has a grid of
its own on M5 and M6. Static drop is budgeted 1.5% in the top and 0.5% in the
lanes, within the 2% of each rail, with 4 mW taken for each 256x128 memory
and 2 mW for each 128x64 register file, as the requirements state. The
package's feed points are not known yet: sign-off feeds each level over its
own supply pins, so its drop figures leave out the package and the bumps,
and those of the top rest on the memories' fixed power figures (estimates).
In the final run (r13) the lane dropped 0.29% and the top 1.09% (estimate),
1.38% together against the rail's 2%. At the typical corner the workload
took 16.0 mW in each lane. Sign-off's figure for the top, 567.2 mW, counts
the eight lanes at that figure and the memories from their Liberty and the
fixed figures above: 537.0 mW for the lanes and memories together and
30.3 mW for the top's own standard cells (estimate).
