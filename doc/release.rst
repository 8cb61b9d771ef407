Release 1.5
===========

Release 1.5 is release 1.4's design with one change of function and one of
the hand-off. After ungating, a lane pops no word while a transfer of
committed sets is waiting or in flight, so a wordline that waited in the
FIFO while the lane was gated starts with the sets committed meanwhile
(interface specification, Gating). The trunk report counts the registers
behind every clock gate as sinks. Both levels are laid out anew at 0.666 ns
in release 1.4's outlines and with its pins, and the one layout is signed off
twice: at 0.666 ns for the 1.5 GHz grade and at 0.709 ns, the specification's
1.41 GHz, against the specification's limits. Release 1.5 is the layout of
commit 948cc23 (run record r17). It is the release offered for use at
either clock.

Build
-----

``make signoff`` builds release 1.5 in ``build/grade1500`` and signs it off at
both levels with the project's checks, first at 0.666 ns and then at
0.709 ns (``make grade1410-signoff-1410``, with ``constraints/grade1410``).
``make handoff`` writes the hand-off with the SDCs at 0.666 ns and ``make
handoff-1.5-1410`` the same views, netlists, SPEF and GDS with the SDCs at
0.709 ns; ``make handoff-timing-1.5`` and ``make handoff-timing-1.5-1410``
time each set of SDCs. ``make bench-1500`` runs the bench on release 1.5's
sources at both widths.

The changes
-----------

================================  ============================================
item                              release 1.5
================================  ============================================
lane RTL                          ``gating/rtl.patch``: the ring node keeps a
                                  busy level from each commit until the last
                                  transfer that carries it is acknowledged, a
                                  two-flop synchronizer takes it to the core
                                  side, and the bank scheduler opens no pop
                                  slot after ``gate_req`` falls while it is
                                  high; 4 flops and a few gates a lane
bench                             ``gating/bench.patch``: run
                                  ``gated_commit`` (one die's set or both
                                  dies' sets committed while gated, their
                                  wordlines waiting in the FIFO), joined to
                                  sign-off's two sweeps simulations
trunk report                      the registers behind the memories' access
                                  gates are sinks: 1,362 to 1,372 under each
                                  SRAM-group gate (release 1.4: 712 to 720)
constraints                       ``constraints/grade1500`` as release 1.4;
                                  ``constraints/grade1410`` the same at a
                                  709 ps period
outline and pins                  release 1.4's (``make check-abstracts``);
                                  both LEFs unchanged
================================  ============================================

Without gating the lane's cycle behaviour is release 1.4's: the hold only
acts after ``gate_req`` falls, and with no transfer waiting the first pop
comes in the same slot as before.

Verdicts
--------

================================  =============================================
run                               result
================================  =============================================
``make signoff`` of 948cc23,      SIGNOFF PASS, 29 checks passed (``lock``,
``vtm_lane_1410`` (0.709 ns)      ``rebuilt``, ``frozen``, ``rtl``, ``equiv``
                                  among them)
``make signoff`` of 948cc23,      SIGNOFF PASS, 31 checks passed (``lock``,
``vtm_top_1410`` (0.709 ns)       ``rebuilt``, ``levels``, ``frozen`` among
                                  them)
``make signoff`` of 948cc23,      SIGNOFF PASS, 29 checks passed
``vtm_lane_1500`` (0.666 ns)
``make signoff`` of 948cc23,      SIGNOFF PASS, 31 checks passed
``vtm_top_1500`` (0.666 ns)
project checks at both clocks,    all pass
scan shift, floorplan, power by
kind, equivalence, abstracts
``make handoff-timing-1.5-1410``  all 24 slacks within 1 ps of sign-off's
                                  (largest difference 0.90 ps)
``make handoff-timing-1.5``       23 of 24 within 1 ps; the top's functional
                                  setup at FF is 1.04 ps off (pending list)
``signoff run --release``,        SIGNOFF PASS, 30 checks passed (``record``
``vtm_lane_1410``                 among them)
``signoff run --release``,        SIGNOFF PASS, 32 checks passed (``record``
``vtm_top_1410``                  among them)
``signoff run --release`` at      not run in this session
0.666 ns
clean build of releases 1.2 and   final DEFs equal to run r15's
1.3 from 948cc23
================================  =============================================

Figures
-------

Figures of release 1.5 come from run r17, those of release 1.4 from r16.
Slacks are sign-off's, in ps.

======================================  ==============  ==============  ==============
figure                                  1.4 (r16)       1.5 at 0.709    1.5 at 0.666
======================================  ==============  ==============  ==============
lane setup at SS / hold at FF           +21.4 / +8.1    +45.9 / +9.3    +23.4 / +9.3
top setup at SS / hold at FF            +23.0 / +10.9   +63.5 / +12.0   +21.8 / +12.0
flat setup at SS / hold at FF           +21.0 / +8.1    +47.2 / +9.3    +5.5 / +9.3
lane cells, synthesized / placed        28,531 /        28,372 /        28,372 /
                                        34,572          34,196          34,196
top cells, synthesized / placed         29,258 /        29,258 /        29,258 /
                                        49,506          47,866          47,866
SLVT share, lane / top / chip           5.55 / 6.76 /   4.61 / 6.16 /   the same
                                        5.73%           4.84%
insertion to top flops and memories     351.4 ps        348.0 ps        the same
skew in the top / across the hierarchy  54.3 / 93.1 ps  46.1 / 81.0 ps  the same
insertion to lane flops (flat)          390.1 ps        383.0 ps        the same
power on the workload, TT, lane / top   16.87 /         16.08 /         17.05 /
                                        592.6 mW        576.3 mW        593.9 mW
IR drop, lane / top                     0.27% / 1.31%   0.33% / 1.11%   0.35% / 1.18%
======================================  ==============  ==============  ==============

The clock figures are the project's clock check's and do not depend on the
period. The flat setup at 0.666 ns is the top's ``ro_data`` outputs: the
handed-off SDC counts their 320 ps budget from a register at the mean clock
arrival, 323.1 ps late at SS, and the readout arbiter's output registers are
clocked at 350.2 ps. Sign-off of the top alone counts from another reference
and reads +50.3 ps on that path. At 0.709 ns the same path has 42 ps more.

Open items
----------

- The lane's hold after ungating ends at most 4 ring cycles and 4 core
  cycles after the last shadow load. The bound comes from the register
  stages, and no bench run measures it.
- The flat setup at 0.666 ns, +5.5 ps, holds the plan's routed floor of 5 ps
  by 0.5 ps.
- The skew in the top misses the plan's aim of 45 ps by 1.1 ps (46.1 ps,
  limit 60 ps).
- ``make handoff-timing-1.5-1410`` holds all 24 slacks within 1 ps of
  sign-off's (largest difference 0.90 ps). ``make handoff-timing-1.5`` holds
  23 of 24: the top's functional setup at FF (161.07 ps) is 1.04 ps under
  sign-off's with the handed-off SDC at 0.666 ns, and the cause was not
  traced (pending list).
- Sign-off's bench took 39.7 s alone under the lane's configuration and
  54.6 s under the top's, over the 40 s that sign-off asks of all runs
  together at the top's. Release 1.3's bench took 46.8 s on the same
  machine.
- Release 1.4's open items on the split table at placement, the ECO's
  cross-mode guard, mutant 14 and the counters' hold stand.

Release 1.4
===========

Release 1.4 is kept as an earlier build and is not offered for use, since it
has two faults that release 1.5 mends. A lane gated between wordlines starts
its next wordline with the sets committed before gating, not with those
committed while it was gated, when that wordline's first word waits in the
FIFO at ungating: its words are window drops and its record is empty
(review row D1). Its trunk report takes the memories' access gates as sinks
in place of their registers, so it reads 68.9 ps of skew in the top at SS,
where the report of the same layout with the registers reads 36.2 ps (review
row D2). Release 1.4 is built by ``make signoff`` at commit 514f1c0.

Release 1.4 is a speed grade of release 1.3: the same function, memories,
outline, pins and plan, with ``core_clk`` at 0.666 ns (1.502 GHz), five times
the ``rx_clk`` rate. Both levels are laid out anew from synthesis at that
clock, from release 1.3's patched sources (``make grade-sources`` applies
``eco/`` and the grade's bench patch to a copy). Releases 1.2 and 1.3 stay as
they are and are still built by their own targets. Release 1.4 is the layout
of commit 514f1c0 (run record r16).

Build
-----

``make signoff`` builds the grade in ``build/grade1500`` and signs it off at
both levels with the project's checks. Any target of the released flows runs
for the grade as ``make grade-TARGET`` (``make grade-flow``, ``make
grade-place-top``, ``make grade-project-checks``), with the grade's
constraints (``constraints/grade1500``), settings (``flow/grade1500.mk``,
``flow/lane/config_1500.mk``, ``flow/top/config_1500.tcl``) and folders.
``make signoff-1.3`` and ``make signoff-1.2`` sign off the earlier releases.
``make handoff`` writes release 1.4's hand-off and ``make handoff-timing-1.4``
times its SDCs. ``make handoff-1.3`` and ``make handoff-1.2`` write the
earlier ones.

The grade
---------

================================  ============================================
item                              release 1.4
================================  ============================================
core clock                        0.666 ns, setup uncertainty 20.0 ps, hold
                                  uncertainty 8 ps; every other clock, budget
                                  and limit as release 1.3
sources                           release 1.3's RTL and model; release 1.3's
                                  bench with one fix (transfer_reset's ring
                                  edge search, ``grade1500/bench.patch``)
constraints                       ``constraints/grade1500``: period, its
                                  uncertainty, the crossing and reset bounds
                                  and the lane's share computed once from the
                                  period and the plan's split
synthesis                         the longer search from four seeds, 4,470.6
                                  um2 in the lane (67.6% of the kept core)
outline and pins                  release 1.3's, read from its abstracts;
                                  ``make check-abstracts`` holds both levels
                                  to them
layout                            release 1.3's plan and flows, with the
                                  grade's settings (plan, 1.5 GHz speed grade)
views                             ``views/grade1500``: LEF and Liberty of both
                                  levels, the handed-off SDCs, the trunk
                                  report at both corners
================================  ============================================

No path report called for a timing change in RTL, so the grade's RTL is
release 1.3's as it stands, and the lane's pins did not move.

Verdicts
--------

================================  =============================================
run                               result
================================  =============================================
``make signoff`` of 514f1c0,      SIGNOFF PASS, 29 checks passed (``lock``,
``vtm_lane_1500``                 ``rebuilt``, ``frozen``, ``rtl``, ``equiv``
                                  among them)
``make signoff`` of 514f1c0,      SIGNOFF PASS, 31 checks passed (``lock``,
``vtm_top_1500``                  ``rebuilt``, ``levels``, ``frozen`` among
                                  them)
project checks, scan shift,       all pass on the grade's layouts
floorplan, power by kind,
equivalence, abstracts
``signoff run --release``,        SIGNOFF PASS, 30 checks passed (``record``
                                  among them)
``vtm_lane_1500``
``signoff run --release``,        SIGNOFF PASS, 32 checks passed (``record``
                                  among them)
``vtm_top_1500``
``make handoff-timing-1.4``       23 of 24 slacks within 1 ps of sign-off's;
                                  the lane's shift setup at FF is 1.28 ps off
                                  (pending list)
``make handoff``                  release 1.4's views, GDS, SPEF, SDCs and
                                  both sign-off reports, with the manifest
clean build of releases 1.2 and   final DEFs equal to run r15's: release 1.2's
1.3 from 514f1c0                  lane 451ff923..., top 4465e979..., release
                                  1.3's patched lane 21d82d22... (whole hashes
                                  in run record r16)
================================  =============================================

Figures
-------

Figures of release 1.4 come from run r16, those of release 1.3 from r15.

======================================  ==============  ==============
figure                                  1.3 (r15)       1.4 (r16)
======================================  ==============  ==============
core clock                              0.709 ns        0.666 ns
lane setup at SS / hold at FF           +15.1 / +9.8    +21.4 / +8.1
top setup at SS / hold at FF            +14.9 / +4.7    +23.0 / +10.9
flat setup at SS / hold at FF           +14.9 / +5.6    +21.0 / +8.1
lane cells, synthesized / placed        29,023 /        28,531 /
                                        34,987          34,572
top cells, synthesized / placed         30,072 /        29,258 /
                                        47,946          49,506
SLVT share, lane / top / chip           3.68 / 2.61 /   5.55 / 6.76 /
                                        3.52%           5.73%
insertion to top flops and memories     343.6 ps        351.4 ps
skew in the top / across the hierarchy  48.4 / 82.2 ps  54.3 / 93.1 ps
insertion to lane flops (flat)          377.5 ps        390.1 ps
power on the workload, TT, lane / top   16.02 /         16.87 /
                                        567.3 mW        592.6 mW
IR drop, lane / top                     0.29% / 1.09%   0.27% / 1.31%
======================================  ==============  ==============

The lane's setup is better at 0.666 ns than release 1.3's at 0.709 ns: the
grade's synthesis took the longer search, and repair could use SLVT, which
release 1.3's lane held to 3.68%. The top's hold at FF, 10.9 ps, is over the
plan's routed floor of 5 ps, which release 1.2's top missed by 0.3 ps, and
its timing ECO had nothing to repair in either mode. What limits the grade
now is logic depth in the lane's pattern unit (the carry chains of
``u_pattern``, +21.0 ps flat, 14 cells and no wire of note) and, in the top,
the readout arbiter's inputs from ``ro_ready`` (+22.0 ps flat), whose 320 ps
budget counts from a register 51 ps after the arbiter's.

Sign-off's bench meets its 40 s aim. Alone on the quiet machine after r16
it took 28.4 s and 25.2 s under the lane's configuration and 27.5 s and
25.6 s under the top's. Release 1.3's bench took 26.0 s under the lane's
configuration in the same session (42.9 s in r15's), so release 1.3's miss
was the machine's and not the bench's.

Open items
----------

- The trunk report reads 68.9 ps of skew among the top's sinks at SS, over
  the 60 ps limit, because it takes the memories' access gates as sinks in
  place of their registers (review row D2). The project's clock check, to
  which the plan holds the limits (review K4), reads 54.3 ps. The aim of
  45 ps is missed as in release 1.2.
- The flat timing by endpoint class of the plan's split table ran on the
  routed layouts only: the project's flat timing needs both levels'
  extracted parasitics. The top's timing with the lane's views stood in at
  placement.
- The timing ECO's guard, which undoes a shift session that breaks
  functional timing, had nothing to undo in r16, since neither level's ECO
  changed a cell in shift mode; it was seen to judge on figures made by
  hand (run record r16).
- The top's mutant 14 survives sign-off's bench as in release 1.3, and the
  window counters' hold at 65,535 lies beyond sign-off's twelve runs; both
  are caught by the project's own tests.
- ``make handoff-timing-1.4`` holds 23 of 24 slacks within 1 ps: the
  lane's shift setup at FF (4,146.1 ps) is 1.28 ps under sign-off's, since
  the hand-off SDC's one reference register lies 1.12 ps after the FF mean,
  where sign-off picks another register (pending list).
- Release 1.3's open items stand, but for the bench's time (above).

Release 1.3
===========

Releases 1.2 and 1.3 are kept as earlier builds and are not offered for use.
Both have the fault of review row D1: a lane gated between wordlines starts
its next wordline with the sets committed before gating when that
wordline's first word waits in the FIFO at ungating. The trunk report
script of release 1.4 and before takes the memories' access gates as sinks,
and on their top it reads 54.5 ps of skew at SS. ``make handoff-1.3`` and
``make handoff-1.2`` now write the report with the registers behind the
gates, which reads 31.1 ps at SS and 26.4 ps at FF on the same layout (run
record r17). Both releases still build, with final DEFs equal to run r15's,
from the targets below.

Release 1.3 is release 1.2 with one functional change, made in metal on the
lane's spare cells: each lane's four drop counters (``FIFO_DROPS_0`` and
``FIFO_DROPS_1`` on ``rx_clk``, ``WINDOW_DROPS_0`` and ``WINDOW_DROPS_1`` on
``core_clk``) stop at 65,535 and hold that value until the reset of their own
domain clears it (interface specification, Registers). Every other register,
cycle, port and reset effect is release 1.2's. The RTL, model and test
changes are patches in ``eco/``, which ``make eco-sources`` applies to a copy,
so ``rtl/``, ``tb/`` and ``tests/cases/`` stay as signed off in release 1.2 and
``make`` still builds release 1.2's database. Release 1.3 is the layout of
commit 5fc9895 (run record r15).

Build
-----

``make signoff`` builds release 1.2 from the repository's scripts, then the
patch on its final lane, and signs off release 1.3 at both levels.
``make signoff-1.2`` signs off release 1.2 alone, as in run r13. The patch's
steps can also run alone: ``make eco-sources``, ``make eco-lane`` (the
derivation, the routing, the patched lane's checks and timing),
``make eco-lane-views``, ``make eco-top``, ``make eco-patch-slacks``,
``make eco-pictures`` and ``make equiv-eco-lane``. ``make handoff`` writes
release 1.3's hand-off and ``make handoff-timing-1.3`` times its SDCs.

The change
----------

============================  ================================================
item                          release 1.3
============================  ================================================
FIFO drop counters            stop on the count itself (``rx_clk``, 3.333 ns);
                              two and three spare gates on the enables
window drop counters          stop on a flag registered one cycle late, exact
                              because a window drop comes at most every other
                              core cycle; one spare gate on each enable, and a
                              spare flop with three gates for each flag
spares taken                  14 of the lane's 492: 3 NAND2, 5 NOR2, 1 AOI21,
                              3 AO22, 2 SDFH on ``core_clk``
cells added, removed,         none (sign-off's ``frozen`` at both levels)
resized or moved
nets with new wires           the patch's 40 in the lane, none in the top;
                              every other net is held while the patch routes
masks changed (lane)          M1 to M5 and V1 to V4
masks unchanged               every base layer, M6 to M9 and V5 to V8 of the
                              lane, and every layer of the top
views                         the lane's Liberty and the top's Liberty; both
                              LEFs are release 1.2's
============================  ================================================

A stop on a compare of the whole count, tried first, missed the core clock by
152 ps on spare gates, and the registered flag took the lane back to
positive slack (run record r14). A first route of the patch left the
neighbouring nets free, and the router moved 586 of them, which changed M6
and V5 as well (run record r14). Release 1.3 is the route with them held.

Verdicts
--------

================================  =============================================
run                               result
================================  =============================================
``make signoff`` of 5fc9895,      SIGNOFF PASS, 29 checks passed (``lock``,
``vtm_lane_eco``                  ``frozen``, ``rtl``, ``equiv``, ``goals``
                                  among them)
``make signoff`` of 5fc9895,      SIGNOFF PASS, 31 checks passed (``lock``,
``vtm_top_eco``                   ``rebuilt``, ``levels``, ``frozen`` among
                                  them)
project checks, scan shift,       all pass on the patched layouts
floorplan, counters, equivalence
``signoff run --release``,        SIGNOFF PASS, 30 checks passed (``record``
``vtm_lane_eco``                  among them)
``signoff run --release``,        SIGNOFF PASS, 32 checks passed (``record``
``vtm_top_eco``                   among them)
``make handoff-timing-1.3``       all 24 slacks within 1 ps of sign-off's
                                  (largest difference 0.77 ps, the top's
                                  shift setup at SS)
``make handoff``                  release 1.3's views, GDS, SPEF, SDCs and
                                  both sign-off reports, with the manifest
================================  =============================================

Release 1.2 and 1.3
-------------------

======================================  ==============  ==============
figure                                  1.2 (r13)       1.3 (r15)
======================================  ==============  ==============
lane setup at SS, sign-off              +22.5 ps        +15.1 ps
lane hold at FF, sign-off               +9.8 ps         +9.8 ps
top setup at SS / hold at FF            +14.9 / +4.7    +14.9 / +4.7
flat setup at SS / hold at FF           +15.1 / +5.6    +14.9 / +5.6
placed cells, lane / top                34,987/47,946   34,987/47,946
lane wire                               173,164 um      173,719 um
power, lane / top, TT                   16.02/567.2 mW  16.02/567.3 mW
IR drop, lane / top                     0.29% / 1.09%   0.29% / 1.09%
SLVT share, lane / top                  3.68% / 2.61%   3.68% / 2.61%
======================================  ==============  ==============

The lane's setup fell by 7.4 ps because the window enable's spare gate loads
``net3516`` and ``_01428_`` on the lane's worst path. It stays above the
plan's routed floor of 5 ps. Every target that release 1.2 met is met by
release 1.3 (README).

Open items
----------

- The patch still changes the lane's M5 and V4: twelve of its nets run on
  M5, and the two nets that gain a pin are routed anew.
- The window counters' hold at 65,535 is reached by the bench's own run
  ``drop_stop`` and the lane's counter test, not by sign-off's twelve runs
  (one branch of 269 uncovered in sign-off).
- Sign-off's bench misses its 40 s aim: alone on a quiet machine it took
  42.9 s and 44.6 s under the lane's configuration and 34.8 s under the
  top's (release 1.2's: 36.9 s and 40.7 s).
- The ring reset just after a transfer is stated as a known limitation in the
  interface specification (Ring transfers) and checked by the bench; a fix is
  left for a release of its own.
- Release 1.2's open items stand.

Release 1.2
===========

Release 1.2 of Paonia-VTM is the layout of commit 7eb4b59: both levels as
one ``make signoff`` built and judged them from a clean checkout (run record
r13). It keeps release 1.1's outline, memories and their places, W = 64, the
function and every cycle of the interface specification, and the lane's
layout but for its spare flops. Later commits change only documents, run
records and the sign-off record, and no input of the layouts or of sign-off.

Changes from release 1.1
------------------------

=========================================  ====================================================
change                                     effect
=========================================  ====================================================
no buffering against crosstalk in the      placement's repair buffers on release 1.1's netlist
top's repairs                              fell from 38,212 to 6,721; no limit asks for it and
                                           sign-off times without crosstalk
memory wrappers: address registers load    the top's cell power fell from 44.5 to 30.3 mW at
on an access and write-data registers on   TT, most of it in scan flops and the clock tree;
a write, on gated clocks of 7 to 16        every cycle at the wrapper ports is unchanged
registers each (384 access gates)
access gates as leaves of the SRAM-group   the tree builder counts the time behind each gate;
trees, north trees of at most 700 flops,   a gate and a tree behind it had made every
balance by each tree's latest sink         SRAM-group tree 30 to 45 ps later
hold repair with the kit's delay cells     one cell where two to four buffers stood
``HB3xp67`` and ``HB4xp67`` only
threshold recovery after the ECO           SLVT cells off the clock trees go to RVT or LVT
                                           while every pin keeps 15 ps of setup and its hold;
                                           the top's SLVT share fell from 10.26% to 2.67%
port buffers on every listed port of the   sign-off's electrical check had found inputs meeting
top, and a slew margin of 20% on the test  logic unbuffered and a scan-enable buffer at 376 ps
port trees                                 once the crosstalk buffers were gone
spare flops on ``rx_clk`` and              four a clock in each lane and four on the top's
``ring_clk`` (review row K6)               ``ring_clk``, on those trees' leaves, listed with
                                           their clocks
access gates on long nets made larger,     sign-off's clocks check had found 24 register clock
no spare flop on a gated clock             pins at up to 64.8 ps at TT (limit 60) on the first
                                           candidate; none is over 55 ps now
every spare region gets a cluster          a region that placement left empty had got cells
                                           later and failed the spare check
the kit's hand-off timing drops the        the library copy is the supported route; no
``set_logic_dc`` variant                   exception on a gate pin
cell power by kind                         ``make power-by-kind`` splits sign-off's power
                                           listing into internal, switching and leakage for
                                           each kind of cell
=========================================  ====================================================

Targets
-------

On the final layouts of the release (run record r13), against release 1.1:

==================================  ============  ===========  ===========  ======
target                              limit         1.1 (r12)    1.2 (r13)    result
==================================  ============  ===========  ===========  ======
repair buffers in the top           20,000        41,030       7,321        met
placed cells in the top, spares     62,000        80,161       47,946       met
included
the top's standard-cell power, TT   40.0 mW       44.5 mW      30.3 mW      met
the top's SLVT share                3%            10.26%       2.61%        met
hold delay cells in the top         5,894         5,894        7,116        missed
==================================  ============  ===========  ===========  ======

The hold cells stand mostly before the memories' inputs (5,624), whose model
asks 50 ps of hold from wrapper registers on the memory's own tree; three
attempts are in r13.

Verdicts
--------

===============================  ==============================================
run                              result
===============================  ==============================================
``make signoff``, ``vtm_lane``   SIGNOFF PASS, 29 checks passed
``make signoff``, ``vtm_top``    SIGNOFF PASS, 31 checks passed
project checks                   all pass
scan shift, floorplan            pass at both levels
``signoff run --release``,       SIGNOFF PASS, 30 checks passed, the
``vtm_lane``                     record among them
``signoff run --release``,       SIGNOFF PASS, 32 checks passed, the
``vtm_top``                      record among them
===============================  ==============================================

The release runs were made on the build of that ``make signoff``, each with
an output folder of its own.

Every check of sign-off passed at both levels, so the design is signed off at
release 1.2. Of the project's own checks, ``make handoff-timing`` failed on
one slack of 24 (Hand-off below), and the open items below stand.

Clock figures
-------------

By the project's clock check on the final layouts (latest late and earliest
early arrival, derates off, SS), with the build of 83106d1, whose top layout
differs, beside it:

=====================================  =======  ========  ========  ========
figure                                 limit    aim       1.2       83106d1
=====================================  =======  ========  ========  ========
insertion to the top's flops and       380 ps   365 ps    343.6 ps  348.2 ps
memories
skew among them                        60 ps    45 ps     48.4 ps   52.7 ps
spread at the 16 gate inputs (trunk    20 ps    10 ps     2.4 ps    2.6 ps
report, SS)
clock-path transition, every pin,      100 ps   n/a       88.2 ps   89.3 ps
both levels, modes and corners
insertion to lane flops (flat)         650 ps   400 ps    377.5 ps  n/a
skew across the hierarchy (flat)       120 ps   80 ps     82.2 ps   n/a
=====================================  =======  ========  ========  ========

Open items
----------

=============================================  ==================================
item                                           figure
=============================================  ==================================
hold delay cells in the top                    7,116 against release 1.1's 5,894;
                                               three attempts in r13
skew in the top against the plan's aim         48.4 ps against 45 (limit 60);
                                               three attempts in r13
the top's hold by sign-off against the plan's  4.7 ps at FF against 5 ps (the
routed floor                                   flow reads 5.6 ps)
the top's mutant of lane 0's SRAM-group gate   survives the locked bench; by
enable                                         reasoning a change of power only
hand-off timing of the lane's shift setup      1.04 ps from sign-off's at SS,
                                               against the 1 ps that
                                               ``make handoff-timing`` allows
skew across the hierarchy against the plan's   82.2 ps against 80 (limit 120)
aim
throughput with readouts at W = 64             2.047 core cycles per word over a
                                               wordline pair (2.00 between
                                               readouts)
ring reset just after a transfer starts        the shadows keep the old set for
                                               the reset; not settled by the
                                               specification, no run
estimates                                      the top's timing through the
                                               memories, its power and static
                                               drop rest on the memories'
                                               typical-only models
=============================================  ==================================

The README and the pending list give the same items.

Hand-off
--------

``make handoff`` on the build of the release wrote the views listed in the
integration notes, with ``MANIFEST.txt`` (checksums and the commit) beside
both sign-off reports. The manifest names commit 7eb4b59 and the one file
that differed from it in the work tree, ``runs/signoff.csv``, which the run
had renewed. ``make handoff-timing`` timed both levels in both modes at SS,
TT and FF with the handed-off SDCs and failed on one of its 24 slacks: the
lane's shift setup at SS came 1.04 ps under sign-off's (3851.3 against
3852.3 ps), over the 1 ps that it allows. The path starts at the port
``ring_in_reg[3]``, whose budget counts in the hand-off SDC from one named
register, and sign-off's session took another register's arrival, about 1 ps
earlier, as its mean. The other 23 came within 0.8 ps. ``make
handoff-timing-kit`` passed: the kit's own libraries give every functional
figure of the copies, and in shift mode leave the registers behind all 400
gates without a rising clock (integration notes).


Release 1.1
===========

Release 1.1 of Paonia-VTM is the layout of commit 422de2a: both levels as
one ``make signoff`` built and judged them from a clean checkout (run record
r12). Later commits change only documents, run records and the sign-off
record, and no input of the layouts or of sign-off.

Changes from release 1.0
------------------------

=========================================  ====================================================
change                                     effect
=========================================  ====================================================
clock trees of the top built one net at    every SRAM-group tree has three levels below its gate;
a time, balanced by the flow in 14 ps      the builder had given three to five of them a fourth
steps of ``BUFx6f`` ahead of each leaf     or fifth to balance them against each other
buffer or beside a gate's first buffers
trunk of ``BUFx12f`` in place of           the 16 gate inputs 34 ps earlier at SS, since each
``BUFx24``                                 buffer loads its wire with less input capacitance
north trees fed from the trunk node above  no buffer drives the 100 to 180 um from the strip to
the taps, on repeaters to a root at the    the north flops; the clock slew pin of release 1.0
centre of their flops                      (116.9 ps) is gone
long clock edges held to M6-M7             listed by the clock stage and read back from the
                                           routed top by the project's clock layer check
timing ECO stage on each routed level      repairs setup and hold under 5 ps and slew and
before fill                                capacitance off the clock trees with every other cell
                                           held; in this release it found nothing to repair
spare cells at both levels                 480 in the lane, 1,260 in the top, in clusters of 20
                                           spread over every region, with a map and a check
bench run ``transfer_edge``                kills the lane mutant that only an RTL-only check
                                           killed before; the specification states the bound
                                           that the run holds the ring node to
labelled floorplan picture, cells by       the README opens with the placed top drawn and
kind, kit Liberty note                     named; each level's cells counted by kind; the
                                           integration notes give the hand-off timing with the
                                           kit's own sequential Liberty
=========================================  ====================================================

Verdicts
--------

===============================  ==============================================
run                              result
===============================  ==============================================
``make signoff``, ``vtm_lane``   SIGNOFF PASS, 29 checks passed
``make signoff``, ``vtm_top``    SIGNOFF PASS, 31 checks passed
project checks                   all pass
scan shift, floorplan            pass at both levels
``signoff run --release``,       SIGNOFF PASS, 30 checks passed, the
``vtm_lane``                     record among them
``signoff run --release``,       SIGNOFF PASS, 32 checks passed, the
``vtm_top``                      record among them
===============================  ==============================================

The release runs were made on the build of that ``make signoff``, each with
an output folder of its own.

Every check of the run passed, so the design is signed off at release 1.1.

Clock figures
-------------

By the project's clock check on the final layouts (latest late and earliest
early arrival, derates off, SS):

=====================================  =======  ========  ========
figure                                 limit    aim       measured
=====================================  =======  ========  ========
insertion to the top's flops and       380 ps   365 ps    338.0 ps
memories
skew among them                        60 ps    45 ps     43.2 ps
spread at the 16 gate inputs           20 ps    10 ps     2.2 ps
clock-path transition, every pin,      100 ps   n/a       86.5 ps
both levels, modes and corners
insertion to lane flops (flat)         650 ps   400 ps    379.3 ps
skew across the hierarchy (flat)       120 ps   80 ps     84.5 ps
=====================================  =======  ========  ========

The trunk report of the same layout reads 330.8 ps of insertion and 28.2 ps
of skew, each sink midway between its early and late arrival.

Open items
----------

=============================================  ==================================
item                                           figure
=============================================  ==================================
one gcell edge of the top's global route       6 of 5 tracks; the detailed router
over capacity                                  routes it clean (pending list)
skew across the hierarchy against the plan's   84.5 ps against 80 (limit 120)
aim
margin of the top's skew to its aim            1.8 ps; two earlier builds with
                                               the same trees missed the aim
throughput with readouts at W = 64             2.047 core cycles per word over a
                                               wordline pair (2.00 between
                                               readouts)
top's SLVT share                               10.26%, up from 2.66% (limit 28%),
                                               cause not looked into
spare flops of ``rx_clk`` and ``ring_clk``     none (review row K6)
ring reset just after a transfer starts        the shadows keep the old set for
                                               the reset; not settled by the
                                               specification, no run
estimates                                      the top's timing through the
                                               memories, its power (537.2 of
                                               581.7 mW in the memories) and
                                               static drop rest on the
                                               memories' typical-only models
=============================================  ==================================

The README lists the same items.

Hand-off
--------

``make handoff`` on the build of the release wrote the views listed in the
integration notes, with ``MANIFEST.txt`` (checksums and the commit) beside
both sign-off reports. ``make handoff-timing`` timed both levels in both
modes at SS, TT and FF with the handed-off SDCs, and all 24 worst slacks came
within 1 ps of sign-off's (the largest difference 0.65 ps, the lane's shift
setup at TT, on a port path). The manifest names commit 422de2a and the one
file that differed from it in the work tree, ``runs/signoff.csv``, which the
run had renewed.
