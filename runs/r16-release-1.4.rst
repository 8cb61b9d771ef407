r16: release 1.4, the 1.5 GHz grade
===================================

Release 1.4 runs release 1.3's design with ``core_clk`` at 0.666 ns. Both
levels were laid out anew from synthesis at that clock, in release 1.3's
outlines and with its pins. The record gives the bench's fix for the new
period, the timing of release 1.3's layouts at the new clock, the
synthesis, the layout runs that led to the released one, and one
``make signoff SIGNOFF_FLAGS=--record`` of the release from a clean checkout
of the commit that holds the grade's views.

The bench at 0.666 ns
---------------------

Sign-off's bench of release 1.3, run on release 1.3's two configurations with
only the core period set to 0.666 ns in the design description
(``signoff run --only design,bench``), failed at both levels in the two
sweeps runs::

    FAIL  bench        15 of 17 items passed, 60 s
            fail run/test=sweeps,transfer_edge,transfer_reset,seed=1,...: BENCH FAIL: 6 errors
    ERROR at 54952.900 ns: transfer_reset trial 0: no ring edge lies clear of the core edges

Run ``transfer_reset`` looks for a ring edge that puts the transfer's start
at least 240 ps from both core edges. A ring period is 15 core periods and
10 ps at 0.666 ns, so each ring edge moves the phase by only 10 ps, and the
twelve edges that the run tried swept 120 ps, less than the 186 ps window.
The grade's bench patch (``grade1500/bench.patch``, applied after release
1.3's patches) tries as many ring edges as one core period needs, 68 at
0.666 ns and 11 at 0.709 ns, and fails with a message of its own where the
ring period is a whole number of core periods and every edge has one phase.
It keeps the 240 ps clearance and every check of the run.

=====================================  ============  ============
bench, ``--only design,bench``         vtm_lane      vtm_top
=====================================  ============  ============
release 1.3's bench at 0.666 ns        FAIL, 15/17   FAIL, 23/25
grade's bench at 0.666 ns              PASS, 17/17   PASS, 25/25
grade's bench at 0.709 ns              PASS, 17/17   PASS, 25/25
grade's bench at 0.4 ns, sweeps and    FAIL, 0/1     not run
``transfer_reset`` alone
=====================================  ============  ============

At 0.4 ns, where no phase can lie 240 ps from both core edges, the run
fails with its message (``+test=sweeps,transfer_reset`` alone)::

    ERROR at 42582.900 ns: transfer_reset trial 0: no ring edge lies clear of the core edges in 18 edges 25 ps of phase apart

At 0.625 ns a ring period is exactly 16 core periods, and the one phase that
every ring edge has happens to lie clear in this bench, so the run passes
there (sweeps and ``transfer_reset`` alone, PASS). The sweeps entries at
0.625 ns fail earlier, in ``transfer_edge`` ("the release ... was planned too
late"), which this release does not change. The bench times are in the
sign-off section below.

Release 1.3's layouts at 0.666 ns
---------------------------------

Before the first layout we timed release 1.3's final layouts with the
grade's constraints at SS with OCV (``make first-timing
FIRST_TIMING_FROM=`` release 1.3's build, ``scripts/endpoint_classes.tcl``).
With the released constraints the same sessions give +15.1 ps in the lane,
+14.9 ps in the top and +14.9 ps flat, sign-off's figures.

================  ========  =========  =========  ==========================================
level             WNS (ps)  TNS (ps)   failing    what fails
================  ========  =========  =========  ==========================================
lane              -26.6     -414.7     51         lane logic (all 51)
top, lane views   -26.8     -1,289.1   114        readout 93, scan 14, lane ports 3,
                                                  memory wrappers 2, other 2
flat              -26.8     -4,987.2   567        lane logic 456, readout 92, scan 12,
                                                  lane ports 3, memory wrappers 2, other 2
================  ========  =========  =========  ==========================================

The bank and histogram crossings in both directions, the gate enables and
the ring met (flat: banks +109.5 and +74.9 ps, histograms +180.4 and
+134.6 ps, gate enables +64.0 ps, ring +210.1 ps). Each failing class's worst
path, flat:

- lane logic, -26.8 ps: ``u_bank_sched.stage_die[1]`` into
  ``u_pattern.g_half[0].g_page[2].g_round[0].low_sum[14]``, 16 cells, mostly
  full-adder carries, 98% of the delay in cells (logic depth);
- readout, -23.8 ps: ``u_readout.ro_valid`` into the arbiter's
  ``lane_ro_ready[0]``, with the lane's registers clocked 81 ps after the
  arbiter's; from ``ro_ready`` 134 endpoints at about -25 ps, limited by the
  320 ps input budget;
- scan, -21.2 ps: ``scan_stage_in_13`` into ``scan_relay_in_13``, limited by
  51 ps of clock skew between the two stages;
- lane ports, -17.7 ps: ``gate_idle`` into ``u_gate_ctl6.gated``, 69 ps of
  skew;
- memory wrappers, -3.9 ps, and other, -26.6 ps: the core reset
  synchronizer's fanout into ``memory_ce`` and ``u_ring_head.gate_request``.

No failing path was limited by a memory's access time or by a long wire.
Wires were at most 22% of any failing path. That sized the job at about
27 ps at every level, most of it in lane logic that thresholds and sizing
can take, and none of it in the crossings that the split sets.

Synthesis
---------

=======================================  ==========  ==========  ================
lane at 0.666 ns                         cells       area (um2)  miss, estimate
=======================================  ==========  ==========  ================
default search                           29,592      4,524.3     21 ps
area goal                                29,140      4,500.8     26 ps
longer search                            28,584      4,471.2     35 ps
longest search                           28,538      4,466.2     27 ps
four seeds at the default effort         29,090      4,495.9     28 ps
longer search from four seeds (taken)    28,531      4,470.6     3 ps
=======================================  ==========  ==========  ================

The kept lane core holds 4,495.6 um2 at 68%, so only the three longer
searches fit (four seeds at the default effort came 0.3 um2 over), and the
last came closest to the clock. The top took the same search: 29,258
cells and 5,022.7 um2 of its own (release 1.3: 30,072 and 5,041.3), 61.9%
of the kept outline with the memories and lanes. Release 1.2's synthesis
gives the same netlists as before, byte for byte, and the released DEFs are
unchanged (below).

The layout runs
---------------

The lane closed in its first run: +21.0 ps of setup at SS and +8.1 ps of
hold at FF on its extracted wires, with nothing for the ECO stage to do. The
top took ten builds, each started from the stage that its change touched.
Slacks are the flow's, at SS for setup and FF for hold, in ps.

.. csv-table::
   :header: run, change, global route, "routed, setup / hold", what the run showed
   :widths: 5, 30, 9, 13, 43

   t1, the released flow at 0.666 ns, +33.3, +28.5 / +12.9, the pin placer moved 693 of the top's pins
   t2, "pins from release 1.3's abstract (``place_pin``)", n/a, +9.3 / +8.3, "52 west pins 0.070 um wide, not 0.069"
   t3, pins by their shapes' corners, +2.0, +3.8 after the ECO, "``fb_data[490]``'s flop also drove a 106 um scan hop (clock-to-output 169 ps)"
   t4, buffers on scan hops of 40 um or more, +3.4, stopped, "a delay cell from hold repair on ``u_ro_arbiter.choice[8]`` (setup 4.9 ps)"
   t5, hold repair keeps the setup margin, -15.7, +8.9 / +12.6, the second global route took a repaired readout path from +30 to -15.7
   t6, repair on the second route's wires, +29.6, +6.1 / +12.7, threshold recovery stopped at 5.6 ps
   t7, threshold recovery puts back what costs the worst path, +29.6, +6.1 / +12.7, "sign-off: 443 ps of slew at ``u_gate_ctl7.gated/SE``; 32 readout ports driven by OAI22 gates without a buffer"
   t8, "test trees with half the slew limit in hand, readout port buffers", +41.1, +15.0 / +12.5, the slew rose to 466 ps
   t9, a repeater half-way to far test tree loads, n/a, +7.2 / +11.2, "sign-off's electrical, slack and clocks pass; flat -1.9 ps at ``ro_data[92]`` through its BUFx2, no parasitics on 135 nets"
   t10, "BUFx4 readout port buffers, driver nets named apart", +41.2, +22.4 / +10.9, flat +21.0 / +8.1; every project check passes

t3's path was the flip-bitmap register's own output::

    341.7 ^ fb_data[490]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    168.9  510.6 ^ fb_data[490]$_DFF_P_/QN
    102.1  612.7 v _41939_/Y (INVx1_ASAP7_75t_SL)
              2.0   slack (MET)

Its output also fed the scan input of ``u_gate_ctl7.gate_req`` in the gate
strip, 106 um south, so the hop's wire loaded a north port path. The grade
gives such a hop a buffer beside its driver (100 of them in t4). In t5 the
global route's hold repair had put a delay cell before
``u_ro_arbiter.choice[8]``, whose tree comes 49 ps before its launching
register's, and left 4.9 ps of setup against the 15 ps margin. Hold repair
now keeps the setup margin. The second global route, whose guides detailed
routing follows, then took ``u_lane6/ro_valid`` into
``u_ro_arbiter.u_pair3.beat[64]`` from +30 ps after repair to -15.7 ps, so
the grade repairs once more on that route's wires (t6).

The threshold recovery of t6 moved 1,519 SLVT cells and lost 0.5 ps on the
worst path, which starts at ``ro_ready`` and counts from the clock of a
reference register. No swap sat on the path's nets: a swapped register
moves the reference register's arrival too. The recovery now puts back the
swaps on the worst path's nets, and all of them where that is not enough,
and reports the start's figures when no swap stays (t7).

Sign-off's slew of 443 ps at ``u_gate_ctl7.gated/SE`` was on the
``scan_en`` tree, which the flow's own timer read at 285 ps. The flop stood
280 um from its ``INVx4`` driver, and a wider slew margin on the test trees
alone made it 466 ps (t8), so the far loads of those trees take a repeater
half-way (12 in t9). The grade's synthesis drives 31 ``ro_data`` ports and
``ro_last`` from OAI22 gates, which release 1.3's netlist drove through
inverters, and sign-off wants a buffer at every port, so the readout
outputs take port buffers. Flat timing then read ``ro_data[92]`` at -1.9 ps
through a BUFx2 of 109 ps, and no parasitics on the 135 nets between the
readout drivers and their buffers, which kept the ports' names. The
buffers are BUFx4 and those nets are named apart (t10).

The grade's figures
-------------------

Flat timing by endpoint class on the layouts of r16 (``make first-timing``
with the grade's build as its input), SS, setup:

======================  ========  ==================================================================
class                   worst ps  worst path and what limits it
======================  ========  ==================================================================
lane logic              +21.0     ``u_pattern`` carry chain, 14 cells, all of the delay in cells
readout                 +22.0     ``ro_ready`` into ``u_ro_arbiter.port_select[84]``: the 320 ps
                                  budget counts from a register 51 ps after the arbiter's
scan                    +22.9     ``scan_in[2]`` into ``scan_stage_in_2``, the same budget
other                   +45.9     ``fb_data[85]``'s register to its port
lane ports              +74.4     ``gate_idle`` into ``u_gate_ctl7.gated``, 90 ps of clock skew
gate enables            +82.8     ``bk_ce[2]`` into an access gate's enable
bank lane-to-top        +86.9     ``u_flip.bk_wdata[487]`` into ``memory_wdata[103]``
memory wrappers         +105.1    the core reset's fan-out into ``memory_ce``, 13 cells
bank top-to-lane        +112.0    ``rdata[105]`` into ``u_flip.read_data[361]``
histograms              +187.4    writes and address; read data +198.9
ring                    +240.3    ``ring_rst_n`` into the lanes' reset synchronizers
======================  ========  ==================================================================

The plan's table of the crossings (1.5 GHz speed grade) comes from the same
session. The lane's own sign-off reads +21.4 ps at SS and the top's
+23.0 ps, so no level and no crossing class is within 20 ps of failing.

Hold delay cells by the loads at the end of each delay chain (the final
DEFs, this record's own count):

=========================  ===========  ===========  ===========  ===========
loads                      top, 1.3     top, 1.4     lane, 1.3    lane, 1.4
=========================  ===========  ===========  ===========  ===========
memory inputs              5,464        5,607        n/a          n/a
scan inputs                783          1,111        74           58
lane pins                  476          410          n/a          n/a
register data inputs       162          254          1,857        2,230
other cells, ports, mixed  231          332          74           78
all                        7,116        7,714        2,005        2,366
=========================  ===========  ===========  ===========  ===========

The top's scan inputs took 328 more and the lane's register data inputs
373 more. Hold does not depend on the period, so these follow from the new
placements and trees; which paths took them was not traced.

SLVT and power: the lane has 5.55% SLVT (1,919 of 34,572 cells), the top
6.76% (3,348 of 49,506) and the chip 5.73%, against 3.68%, 2.61% and 3.52% in
release 1.3, all under the ceiling of 28%. On the workload at TT the lane
draws 16.87 mW (release 1.3: 16.02 mW at 0.709 ns), of it 0.031 mW leakage
(0.027 mW). The top draws 592.6 mW with the lanes at that figure and the
memories by their typical-only models (estimate), 33.2 mW of it in its own cells
(release 1.3: 567.3 and 30.3 mW).

make signoff
------------

The grade's views were committed in 514f1c0 from a build of the scripts
that 514f1c0 holds. ``make signoff SIGNOFF_FLAGS=--record`` then ran from a clean
checkout of 514f1c0 with ``build/`` empty, at eight threads, in 60 minutes,
beside a rebuild of the released layouts and a CI run. The clone stood
beside the locked files, so ``lock`` ran at both levels. Its final DEFs
equal those of the build that the views came from:

===========  ================================================================
level        SHA-256 of the final DEF, r16
===========  ================================================================
vtm_lane     a037f3e0bc4fb1b07af10200425f012ff97bae7ef4d56182438fe0971b12e82e
vtm_top      182c1bc3bac3ada9168c27e968727310edd8cd35ab81042a452a48f86ac7ab14
===========  ================================================================

=================================  ============================================
run                                result
=================================  ============================================
``vtm_lane_1500``                  SIGNOFF PASS, 29 checks passed; not
                                   applicable: macros, antenna, levels,
                                   faults, record
``vtm_top_1500``                   SIGNOFF PASS, 31 checks passed; not
                                   applicable: antenna, faults, record
project checks                     all pass
scan shift, lane and top           pass (2 and 16 chains, each rejecting its
                                   damaged netlist)
floorplan                          pass (lane 72.2% placed against 68 -1 +5,
                                   top 62.5% against 62 -1 +3)
power by kind                      written
equivalence, lane and top          ``Verdict: EQUIVALENT`` at both levels
abstracts against release 1.3's    PASS at both levels, 1,723 and 1,641 pins
=================================  ============================================

Lines from the reports::

    SIGNOFF PASS vtm_lane_1500: 29 passed; not applicable: macros, antenna, levels, faults, record
    SIGNOFF PASS vtm_top_1500: 31 passed; not applicable: antenna, faults, record
    pass  core_clk skew in the top                                54.3  limit 60
    pass  core_clk skew across the hierarchy                      93.1  limit 120
    func.SS: setup worst 21.0 ps, total 0.0 ps
    func.FF: hold  worst 8.1 ps, total 0.0 ps
    compare_abstracts: PASS vtm_top, 0 differences, 0 of 0 listed pins moved (allowed), 1641 pins compared

=======================================  ===============  ===============
figure, sign-off                         release 1.3      release 1.4
                                         (r15)            (r16)
=======================================  ===============  ===============
core clock                               0.709 ns         0.666 ns
lane setup at SS / hold at FF            +15.1 / +9.8 ps  +21.4 / +8.1 ps
top setup at SS / hold at FF             +14.9 / +4.7 ps  +23.0 / +10.9 ps
flat setup at SS / hold at FF            +14.9 / +5.6 ps  +21.0 / +8.1 ps
lane / top cell area                     5,644 / 7,652    5,637 / 7,847
                                         um2              um2
lane power on the workload, TT           16.02 mW         16.87 mW
top power on the workload, TT            567.3 mW         592.6 mW
lane / top IR drop (top estimate)        0.29% / 1.09%    0.27% / 1.31%
mutants, lane / top                      30 / 29 of 30    30 / 29 of 30
lines / branches, lane                   100 / 99.6%      100 / 99.6%
bench, sign-off's time, lane / top       33.7 / 41.8 s    25.0 / 34.9 s
=======================================  ===============  ===============

The bench times are sign-off's ``rtl_simulation_s``, beside sign-off's other
checks and the runs named above. In the bench demonstrations of this record
the fixed bench took 31.1 s (lane) and 32.3 s (top) at 0.666 ns and 32.1 s
and 29.9 s at 0.709 ns, with four benches running at once. Run alone
afterwards on the quiet machine (``--only bench``, each in its own folder):

=====================  ===============  ===============
configuration          release 1.3      release 1.4
=====================  ===============  ===============
lane                   26.0 s           28.4 s, 25.2 s
top                    not run          27.5 s, 25.6 s
=====================  ===============  ===============

Both are within the 40 s aim. Release 1.3's bench took 42.9 s and 44.6 s
alone in r15's session and 26.0 s in this one, so the miss listed in r15
was the machine's.

Releases 1.2 and 1.3 from the same commit
-----------------------------------------

A clean clone of 514f1c0 built release 1.2 and release 1.3's patch with
``make flow eco-lane`` at eight threads. Its final DEFs equal run r15's:

=========================  ================================================================
DEF                        SHA-256, r15 and this build of 514f1c0
=========================  ================================================================
release 1.2's lane         451ff92359c0f861adf1a9f5ea119a6e12dfb884fc6bce51cfdb0096be45ab18
release 1.2's top          4465e97944a800beb6964abd915e930e100b5e0a4a0ed007fc971bd9adbb9f3d
release 1.3's patched      21d82d22bbaf926d90ed52ab0d8350b4e136aecd2c079067f9fc8987241fc847
lane (r15's clean build
of 5fc9895)
=========================  ================================================================

Release bars and hand-off
-------------------------

After the recorded run, on the same build and checkout:

=================================  ============================================
run                                result
=================================  ============================================
``signoff run --release``,         SIGNOFF PASS, 30 checks passed, ``record``
                                   among them (22 of 22 figures within 2%)
``vtm_lane_1500``
``signoff run --release``,         SIGNOFF PASS, 32 checks passed, ``record``
                                   among them (22 of 22 figures within 2%)
``vtm_top_1500``
``make handoff-timing-1.4``        FAIL, 23 of 24 slacks within 1 ps of
                                   sign-off's
``make handoff``                   written, with the manifest of release 1.4
=================================  ============================================

The hand-off timing's report::

    level     mode   corner check    sign-off   hand-off difference
    vtm_lane  func   FF     setup     134.006    133.638     -0.368
    vtm_lane  shift  FF     setup    4146.057   4144.776     -1.281
    vtm_top   func   SS     setup      23.006     22.544     -0.462
    vtm_top   func   TT     setup     106.983    107.741     +0.758
    vtm_top   shift  FF     setup    4245.941   4245.146     -0.795
    FAIL  vtm_lane shift FF setup: -1.281 ps

The lane's shift-mode port budgets count from one reference register in the
hand-off SDC. It is sign-off's own pick at SS and TT
(``u_pattern...high_sum[7]``), but at FF its arrival lies 1.12 ps after the
mean of the 8,581 registers, where sign-off picks a spare flop that sits on
the mean::

    clock      corner      mean registers       pin session pick
    scan_clk   FF        86.608      8581    87.731       86.608

One register cannot lie on every corner's mean, so the miss stays, listed in
``signoff/pending`` (release 1.2's hand-off missed the same way by 1.04 ps at
SS). Every hold slack and every functional setup slack of both levels lies
within 0.8 ps. The manifest notes that the checkout's ``runs/signoff.csv``
differed from the commit, since the recorded run had just renewed it.


CI
--

``.ci/run`` on a clean clone of 514f1c0 with an empty ``HOME`` passed in
952 s (16 minutes): the tests and sign-off's source checks on the grade's
configurations beside the grade's two levels laid out side by side, the
floorplan, reset-domain and early sign-off checks, the equivalence check and the judge
(``judge: 20 passed, 0 failed``). The recorded sign-off and the rebuild of
the released layouts ran beside it. On a clean clone of 5a84748, which adds
documents, the run table and the pending row, it passed again in 1,066 s
(18 minutes), with the top's release sign-off running beside it::

    ci: 8 passed, 0 failed, in 1066 s

Not run or open
---------------

- The trunk report reads 68.9 ps of skew among the top's sinks at SS, over
  the 60 ps limit, while the project's clock check reads 54.3 ps and
  sign-off's clock check passes; the cause of the difference was not traced.
- The split table was checked by flat timing after routing only; the
  project's flat timing needs both levels' extracted parasitics.
- The timing ECO's cross-mode guard had nothing to undo: neither level's
  shift session changed a cell. Its judgement was seen on figures made by
  hand, once undoing (a setup of 3.2 ps where the functional session had
  10 ps) and once keeping.
- The released builds' scripts changed only behind settings of the grade;
  the equal DEFs above are the check of that.
- The open items of release 1.3 stand (README).
