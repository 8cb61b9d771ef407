r12: release 1.1, the top's clock trees at their cause, ECO stage and spares
============================================================================

Release 1.0 (r11) passed the sign-off command at both levels, but one pin of
the top's clock trees read 116.9 ps at SS against the SDCs' 100 ps, and the
top's insertion and skew kept only 7.6 and 14.9 ps under their limits, short
of the plan's aim of 15. This run record covers the work that found the
causes, the builds that tried each fix, the timing ECO stage and the spare
cells that the layouts now carry, and the one ``make signoff`` of the release.

.. image:: r12-top-plan.png
   :width: 600

.. image:: r12-top-final.png
   :width: 600

.. image:: r12-lane-final.png
   :width: 300

Causes
------

Reading the paths of the r11 layout gave four causes.

The failing pin was the input of a first-level buffer of lane 3's north tree.
The north leaf buffer sat at the tap in the gate strip, and the balance step
had put a ``BUFx4`` on its output net, so the small buffer drove the 140 um
wire to the tree's first buffers. The balance now puts its buffers ahead of a
leaf buffer, or beside the first buffers of a gate's tree, so the leaf buffer
or the gate always drives the long edge.

The insertion was set by the latest tree, nearly always one behind an
SRAM-group gate. Built in one call, the trees were balanced against each
other by the tree builder, which gave three to five of the eight SRAM-group
trees a fourth or fifth level of about 30 ps. Built one net at a time, every
SRAM-group tree had three levels, and the latest tree on the global route
fell from 370.2 to 343.4 ps on the same placement (builds n and e8).

Each trunk stage took about 40 ps at SS, 30 of it in the cell. Swapping the
17 trunk buffers of a routed top from ``BUFx24`` to ``BUFx12f`` in the timer
moved every gate input 34 ps earlier (229.7 to 195.9 ps at ``u_sram_gate0``,
late arrival with derates), since ``BUFx12f`` loads each wire with less
input capacitance. ``BUFx16f`` gave 23 ps, ``BUFx10`` 14 ps, and ``BUFx8`` and
``BUFx12`` were slower than ``BUFx24``.

The north trees' flops lie 10 to 180 um north of the strip. Their tree now
starts at the trunk node above the two taps of its lane pair and runs on
``BUFx12f`` repeaters at most 80 um apart to a root at the centre of its
flops. The long tree edges, the north chains and ``scan_clk``'s buffers are
held to M6 and M7 (``clock_layers.tsv``), and the project's clock layer check
reads 99.6% of their 14,709 um of wire back on those layers.

Builds
------

All builds of the top but the last two start from r11's placement (lanes of
r11). Figures are the latest tree mean on the global route (GR, printed by the
balance step), and the clock check on the extracted routed top (latest late
arrival, skew from the earliest early one, SS), where the build went that far.

=====  ==========================================================  =========  ========  ========  ========
build  change                                                      latest     check     check     worst
                                                                   tree, GR   insert.   skew      clock slew
=====  ==========================================================  =========  ========  ========  ========
r11    release 1.0                                                 348.7      372.4     45.1      116.9
n      north chains from the node, balance ahead of the leaf,      370.2      n/a       n/a       n/a
       long edges on M6-M7
e1     as n, tree skew 0 (no balance by the builder)               364.4      n/a       n/a       n/a
e2     as n, tree skew 60                                          372.0      n/a       n/a       n/a
e3     as n, clusters of 30 sinks within 80 um                     361.2      n/a       n/a       n/a
e4     as n, clusters of 24 sinks within 60 um                     370.9      n/a       n/a       n/a
e5     as n, clock wires estimated as M6-M7 for the builder        375.4      n/a       n/a       n/a
e6     as n, trunk repeaters every 150 um                          376.3      n/a       n/a       n/a
e7     as n, trunk of ``INVx13`` pairs                             375.7      n/a       n/a       n/a
e8     as n, one tree a net                                        343.4      366.9     41.4      158.4
e10    as e8, ``BUFx12f`` trunk                                    n/a        n/a       n/a       n/a
e12    as e10, placed anew with spares                             313.1      339.0     49.4      85.4
e13    as e12, balance step 12 ps with ``BUFx4``                   313->363   stopped   stopped   stopped
e14    as e13, tree skew 10 ps                                     339->380   stopped   stopped   stopped
e15    as e12, balance in 14 ps steps of ``BUFx6f``                313.7      340.8     47.3      87.6
e16    as e15, tree skew 12 ps                                     340.0      stopped   stopped   stopped
cand.  97dc568, clean build, lanes with spares                     311.3      336.2     41.4      86.5
=====  ==========================================================  =========  ========  ========  ========

Builds e1 to e7 kept the one-call tree build, and the builder's extra levels
outweighed every other change (e3's 361 ps was within their spread). The
inverter trunk (e7) brought the gate inputs only 13 ps earlier, because
``INVx13`` drives less than ``BUFx24`` and its input loads the mux: a trunk
input reached 96 ps of transition, and the trees behind it came later. Build
e8's 158.4 ps was at ``scan_clk_root``, which a variable clash in the new
north-tree code had moved 200 um north; its routed top also kept 260 router
violations at the top of the channel between lanes 3 and 4. With the clash
fixed (e9) the route was clean. Build e10 left 516 router violations at the
same place, where the repairs of the global route crowd the channel with
buffers; placed anew (e12 on) the route was clean. A placement with the
placer's own repair turned off (e11) gave 36,181 repair buffers against
37,309, so the placer is not their source (see the plan, Budgets), and it
left -1.7 ps of setup that the ECO stage could not mend, so it was not kept.

Balancing in finer steps with ``BUFx4`` ratcheted (e13, e14): a buffer adds
22 ps ahead of a leaf buffer, and each round the latest tree rose by the
overshoot. ``BUFx6f`` adds 14 ps, and a 14 ps step held the latest tree
(e15). Tighter skew inside each tree (e16) made every tree about 27 ps later.

The skew in the top moved between 41.4 and 49.4 ps over the three routed
builds with the final trees (e12, e15 and the candidate), with insertion
between 336.2 and 340.8 ps; the spread comes from the placement and the
global route's estimate of single trees, which differ from the extracted
wires by 4 to 12 ps a tree.

ECO stage
---------

Each level now has a scripted ECO stage between detailed routing and fill
(``flow/eco.tcl``, ``flow/eco.mk``). In this run both levels met every floor
and the stage wrote each database as read (``build/*/eco/eco.txt``)::

    func mode: worst setup 22.6 ps (floor 5), worst hold 9.6 ps (floor 5)
    func mode: nothing to repair, the database is written as read
    Result: no change. No cell was inserted, resized or moved and no wire was
    rerouted, and the DEF of eco.odb equals that of the start.

The stage was also run on copies of the r11 layouts with stricter targets, to
see it repair:

=====  ==========================  ===========================  ==========================  ==========
level  target                      changes                      before -> after             route
=====  ==========================  ===========================  ==========================  ==========
lane   hold floor 15, aim 20 ps    1,550 buffers inserted, 0    func hold FF 9.4 -> 19.5,   0 violations
                                   start cells moved, 3,269     shift hold FF 8.6 -> 15.5,
                                   nets rerouted                setup SS 25.2 -> 15.0
top    hold floor 12, aim 25 ps    20,995 buffers inserted      hold FF 8.7 -> 25.2         0 violations
top    120 fF on two north ports   3 cells resized              setup SS -332.7 -> +15.3    n/a
=====  ==========================  ===========================  ==========================  ==========

Sign-off's ``frozen`` check held the final layouts to the stage's start DEF
(ports, logic, clock tree, placement, pins, pin order, outline).

Spares, cells by kind
---------------------

Spare cells were added after global placement at both levels, in clusters of
20 at 1.5% of each region's cells (the plan, Spare cells). The project's
spare check lists them by region from the final databases.

=========================  ==================  ================================
kind                       vtm_lane            vtm_top
=========================  ==================  ================================
logic from synthesis       20,434              15,603
scan and lockup            8,520               13,837
clock tree                 164                 777
repair buffers             1,578               41,030
hold delay cells           1,987               5,894
port buffers               1,717               732
tie cells                  6                   1,028
spares                     480 (24 clusters)   1,260 (63 clusters, 46 regions)
placed cells               34,886              80,161
=========================  ==================  ================================

Taps, fill and decap are left out of the placed count. The top's repair
buffers, about half of its placed cells, are the plan's Budgets paragraph. Of
the top's hold cells, about 3,600 sit before the memories' inputs, whose model
asks 50 ps of hold, and its 1,027 added tie cells tie the register files'
write masks. The lane's hold cells sit mostly behind its bank and histogram
read inputs.

Other findings
--------------

The lane's control-draw mutant of the ring node's shadow load survived in
sign-off's draw because only a bench check inside the RTL killed it. The
bench run ``transfer_edge`` now aims a wordline's first pop at the last slot
before the shadows' load edge, which the specification states, and fails on
the mutant from the ports alone. On a scratch copy of the project, sign-off's
mutant check caught 30 of 30 and 20 of 20 with the run listed.

The hand-off timing reads a copy of the kit's sequential Liberty without the
clock gate's conditional falling arc. ``make handoff-timing-kit`` gave the
figures each way on the release 1.0 layouts: in shift mode the kit's own
libraries leave 10,880 of the top's clock pins without a rising edge. The
integration notes give the figures and the alternative.

The README's picture of the top is the placed top with its lanes, memories,
bands, trunk, gates and north trees named (``flow/top/plan_picture.py``,
``make build/top/cts_plan.png``), beside the routed one.

Sign-off
--------

Commit 422de2a was cloned into an empty folder, with ``build/`` a link to an
empty folder, and built with ``make signoff SIGNOFF_FLAGS=--record
TOOL_THREADS=8`` in 69 minutes: synthesis, both levels to GDS with the ECO
stage, the top's abstracts and the views, the sign-off command at both
levels, the project's checks, the scan shift simulation and the floorplan
check. ``runs/signoff.csv`` is its record. Its layouts equal, DEF for DEF,
those of the clean builds of 97dc568 (whose views were committed) and of
49554fc. The verdict lines::

    SIGNOFF PASS vtm_lane: 29 passed; not applicable: macros, antenna, levels, faults, record
    SIGNOFF PASS vtm_top: 31 passed; not applicable: antenna, faults, record

Two earlier attempts did not pass. In the ``make signoff`` of 6641c94 every
check that reads the netlist stopped at the first spare tie cell, whose
output net bore the cell's name; the lane gave SIGNOFF FAIL and the run was
stopped during the top's sign-off (the tie nets now take names of their own).
On a clean build of 49554fc, sign-off of the top failed its crossing check on
an entry whose second pattern, a lockup latch into a relay flop, matched
nothing in the new layout; the entry now names the lanes' chains alone, and
the ``make signoff`` of 49554fc was stopped before its sign-off began.

=======================================  ======================  ======================
figure (sign-off, SS unless noted)       r11                     r12
=======================================  ======================  ======================
setup, lane / top                        +25.6 / +10.7 ps        +23.4 / +43.5 ps
hold at FF, both modes, lane / top       +9.4 / +8.7 ps          +9.6 / +12.2 ps
insertion to the top's flops and         372.4 ps                338.0 ps
memories (clock check)
skew in the top (clock check)            45.1 ps                 43.2 ps
spread at the 16 gate inputs             4.8 ps                  2.2 ps
worst clock-path transition, top         116.9 ps (over 100)     86.5 ps
insertion to lane flops, flat            406.9 ps                379.3 ps
skew across the hierarchy, flat          79.6 ps                 84.5 ps
static drop, lane / top (estimate)       0.41% / 1.06%           0.34% / 1.34%
power, lane / top without lanes          15.8 / 579.2 mW         16.0 / 581.7 mW
(TT, top an estimate)
mutants, control draw, lane              19 of 20                20 of 20
placed cells, lane / top                 34,513 / 78,681         34,886 / 80,161
SLVT share, lane / top                   3.31% / 2.66%           2.83% / 10.26%
flat timing, functional setup / hold     +12.6 / +8.7 ps         +22.6 / +9.6 ps
flat timing, shift hold FF / SS          +8.7 / +22.1 ps         +9.6 / +24.3 ps
=======================================  ======================  ======================

The flow's own final timing on the same extraction agreed with sign-off's to
within 0.9 ps (lane setup +22.6 against +23.4 ps; top +43.7 against +43.5).

Project checks of the same run::

    pass  clocks: lane and top, both modes, SS and FF, 0 failed items
    pass  clock slew lane: worst 71.6 ps (SS), 42.7 ps (FF)
    pass  clock slew top: worst 86.5 ps (shift, SS), 81.4 ps (shift, FF)
    pass  clock layers: 148 nets, 1 of them under 20 um, 99.6% of 14,709 um on M6-M7
    pass  SLVT share: lane 2.83%, top 10.26%, chip 4.49%
    pass  xprop on rtl, resets (both levels)
    flat  func: setup +22.6 ps SS, hold +9.6 ps FF; shift: hold +24.3 ps SS, +9.6 ps FF
    pass  spares: lane 480 in 1 region, top 1,260 in 46 of 46 regions
    pass  cell kinds at both levels
    scan  2 lane chains and 16 top chains pass; each damaged netlist is rejected
    floorplan  lane PASS; top PASS (2.019 wide to tall, 7 channels of 11.168 um)

What was not run or is open
---------------------------

The skew aim of 45 ps holds on this layout with 1.8 ps to spare; builds e12
and e15, with the same trees, gave 49.4 and 47.3 ps, so the figure moves by
several ps with the placement. Skew across the hierarchy is 84.5 ps against
the plan's aim of 80 (limit 120). The top's global route leaves one gcell edge
over capacity, which the detailed router routes clean (pending list). The top's
SLVT share rose to 10.26%, and its cause was not looked into. The hand-off's
kit-Liberty comparison was made on the release 1.0 layouts only, and its
``set_logic_dc`` variant leaves the gates' 16 SE pins unconstrained, which
the comparison reports as a miss. Spare flops exist only on ``core_clk``.
