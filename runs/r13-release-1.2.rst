r13: release 1.2, the top's buffers, hold cells, power and SLVT at their causes
===============================================================================

Release 1.1 (r12) placed 80,161 cells in the top against 29,656 synthesized,
41,030 of them repair buffers and remaps and 5,894 hold delay cells, with
44.5 mW of standard-cell power and 10.26% SLVT. This record gives the study of
where those cells came from, the builds that tried each fix, the three
attempts at each target that was missed, a first ``make signoff`` that failed
one check, and the ``make signoff`` of the release.

.. image:: r13-top-final.png
   :width: 600

.. image:: r13-lane-final.png
   :width: 300

Study of the r12 top
--------------------

Every repair buffer and hold cell of the routed r12 top (``eco/eco.odb``) was
followed through its buffer tree to its root driver and final loads, and its
net classed by the connection it serves (``scripts/buffer_study.tcl`` writes
the connectivity and times the top, ``scripts/buffer_study.py`` classes and
tabulates). Each class's repair buffers were then removed at once, with an
explicit list, and the top was routed globally again and timed, setup at SS
and hold at FF, one corner a session. The commands::

    STUDY_BUILD=R STUDY_OUT=O/dump STUDY_MODE=dump $PNR scripts/buffer_study.tcl
    python3 scripts/buffer_study.py classify --release R --dump O/dump --out O/study
    STUDY_BUILD=R STUDY_OUT=O/runs STUDY_MODE=time STUDY_TAG=CLASS_ss STUDY_CORNER=ss \
        STUDY_REMOVE=O/study/remove_CLASS.txt STUDY_TREES=O/study/timing_trees.tsv $PNR scripts/buffer_study.tcl
    python3 scripts/buffer_study.py report --study O/study --runs O/runs --out O/report.txt

``R`` is the r12 build, ``O`` an output folder and ``$PNR`` the router's
command line of ``tools/tools.mk``. The plan's Budgets section holds the table
by class. The main findings:

- Placement added 35,747 of the 40,672 repair buffers, the clock stage's setup
  repair 4,925. On the bank buses and the read data, 19,145 buffers on nets of
  33 to 72 um median served neither timing nor edges: every net of those
  classes kept 15 ps at both corners without them, and the top's worst setup
  rose from 34.2 to 35.6 ps when the write data's buffers went.
- The wrapper-to-memory nets held 8,574 repair buffers and 4,534 hold cells.
  The memories ask 50 ps of hold, and at FF the wrapper registers saw the
  clock 30 to 38 ps before the memory's pin. Without those buffers only 3,755
  of 8,245 nets kept 15 ps of hold, since the hold repair had counted on them.
- The readout, its selects, the resets, the scan chains and the ring need most
  of their buffers (487 and 1,203 endpoints under 15 ps without the readout's
  and the selects' buffers).
- Paths cross several buffered nets: with every class removed, 1,477 of 1,755
  failing setup paths crossed two or more, and a count one net at a time read
  5 to 6 points better than one by class.
- The clock stage's setup repair chose 5,855 of the 8,226 SLVT cells, resizing
  41,335 cells for 33 failing endpoints, and the global route's repair 1,697.
- The method's own offset: the unchanged top read 34.2 ps of setup at SS and
  13.3 ps of hold at FF on the global route, against 43.7 and 12.2 ps
  extracted.

Memory inputs have only the library's default slew limit (0.227 ns), which
the flow's own slew report leaves out. The study compared them itself: none
over on r12, 23 over at SS with the wrapper-to-memory buffers removed. This
release's layouts were not compared that way.

The study's timing is on global routes, with nothing repaired after a
removal; shift mode was not timed with buffers removed, hold cells and
remapped gates were never removed, and crosstalk was not looked at.

Causes and fixes
----------------

The buffers on the bank buses came from the router's buffering against
crosstalk, which its repairs do on inputs of blocks and wires over blocks by
default. No limit or sign-off check asks for it (sign-off times without
crosstalk). Turned off (``tools/hooks/top_estimates.tcl``), placement's repair
buffers on the r12 netlist fell from 38,212 to 6,721 (build e1), with the
worst setup at placement +46.5 ps and no overflow.

Standard-cell power was not in the buffers: sign-off's power listing of r12,
split by kind (``make power-by-kind``), gave 23.5 mW in scan flops and lockup
latches and 17.6 mW in the clock tree, against 2.2 mW in repair buffers. The
10,816 wrapper registers drew 1.7 uW each whatever their data did, that is
clock power, while a bank is accessed on 5 to 6% of the workload's edges. The
wrappers' address and write-data registers now load on gated clocks (the
plan, Memories), which keeps every cycle at the wrapper's ports. With one gate
for each memory's address and data, the gate and its own tree added about
30 ps to every SRAM-group tree (builds e4 to e11), so each gate now drives
7 to 16 registers itself, as a leaf buffer would, and the tree builder counts
the time behind it.

Hold repair takes the kit's delay cells ``HB3xp67`` and ``HB4xp67`` and no
plain buffers, so that one cell serves where two to four buffers stood.

A threshold recovery after the ECO moves SLVT cells that drive no clock net
to RVT or LVT while every pin keeps 15 ps of setup and its hold (the plan,
Timing ECO). The north trees take at most 700 flops each, since one that took
1,100 of the readout arbiter's flops came out with three levels instead of two
in some placements (e1, e15) and was then the latest tree by 30 ps.

Three more changes came from sign-off's electrical check on candidate cand4:
the scan-enable tree had 26 buffer inputs at up to 376 ps against 320 ps,
since fewer buffers now lay over the lanes, so the repair of the test port
trees keeps 20% of the limit in hand; ``ro_ready`` and the 16 scan outputs
had had crosstalk buffers beside their logic and now get port buffers; and a
region of the spare cells that placement had left empty got cells later and
failed the spare check, so every region gets a cluster.

Builds
------

Builds e1 to e24 are experiments on the top's flow, with r12's lanes. Latest
tree is the balance step's figure on the global route (mean arrival of the
latest tree up to e23, latest sink from e24 on); hold cells and repair
buffers are counted at the global route.

=====  =============================================================  ========  =====  =======
build  change                                                         latest    hold   repair
                                                                      tree      cells  buffers
=====  =============================================================  ========  =====  =======
r12    release 1.1                                                    311.3     5,894  39,859
e1     no buffering against crosstalk                                 345.0     8,946  7,239
e2     as e1, hold repair with ``HB1xp67`` to ``HB4xp67``             345.0     6,443  7,239
e3     as e1, hold repair with ``HB3xp67`` and ``HB4xp67``            345.0     6,150  7,239
e4     as e3, one access gate a memory, gated nets in the same tree   356.8     4,494  7,443
e9     as e4, two gates a bank, gated trees built first, ICGx4 SL     338.2     6,784  7,312
e10    as e9, gates fed by one buffer a lane from the root            334.7     7,320  7,328
e11    as e9, gates fed by one buffer a memory from the root          358.2     7,856  7,372
e15    one gate for 16 to 24 registers, no tree behind it             331.9     6,564  7,088
e20    as e15, north trees of at most 700 flops                       328.4     6,559  6,888
e21    as e20, address registers behind gates of their own            318.7     7,306  7,528
e22    as e21, no plain buffers in hold repair                        318.7     7,185  7,527
e23    as e22, access gates ``ICGx5``                                 324.1     7,142  7,480
e24    as e22, balance by each tree's latest sink                     329.2     7,132  7,129
=====  =============================================================  ========  =====  =======

Builds e5 to e8, e12 to e14, e16 to e19 tried the build order of gated trees,
gate cloning, tree edge aims of 50 and 60 ps and sink cluster sizes of 40 and
64 for the north trees; none made a tree earlier. Candidates cand3, cand4 and
cand5 are whole builds with this release's lanes, routed and checked:

=====  ==================================  =========  =======  ========  =========  ======
build  flow                                insertion  skew in  setup SS  hold FF    cell
                                           (check)    the top  (flow)    (flow)     power
=====  ==================================  =========  =======  ========  =========  ======
cand3  e22, balance by the mean            344.7      46.2     +32.8     +12.5      n/a
cand4  as cand3, balance by latest sink,   347.3      48.5     +15.1     +8.8       30.4 mW
       threshold recovery
cand5  as cand4, access gate balance       345.3      46.8     n/a       n/a        n/a
=====  ==================================  =========  =======  ========  =========  ======

Insertion and skew are the project's clock check at SS, in ps. cand4's
sign-off subset (slack, electrical, power, IR) passed slack and power and
failed electrical on the three items above, which this release then mended.

Later builds, each a clean clone with ``build/`` empty, at eight threads
(a build at four threads gave the same DEFs at both levels):

=======  =====================================  =========  =======  ========  =========  =====
commit   build                                  insertion  skew in  setup SS  hold FF    gate
                                                (check)    the top  (flow)    (flow)     inputs
=======  =====================================  =========  =======  ========  =========  =====
83106d1  before the port buffers of 146899c     348.2      52.7     +15.4     +12.1      2.6
         and 38e7860
2d71b04  views committed, then ``make           345.4      47.8     +15.1     +12.3      3.3
         signoff``: top FAIL on clock pins
0c9c110  access gates on long nets larger,      343.6      48.4     +15.1     +5.6       2.4
         no spare flop on a gated clock
=======  =====================================  =========  =======  ========  =========  =====

Gate inputs is the spread of the 16 gate inputs at SS by the trunk report
(aim 10 ps). Every clock-path transition of these three builds stayed under
100 ps at SS and FF in both modes (worst 89.3, 88.1 and 88.2 ps, at the ring
clock's mux in shift mode).

Clock pins at the typical corner
--------------------------------

The ``make signoff`` of 2d71b04 passed the lane (29 checks) and failed the
top's ``clocks`` check alone, with 30 checks passing::

    FAIL  clocks       11 of 13 items passed, 617 s
            fail slew/func/TT: 64.8 ps (at most 60), u_mem7.u_bank3.memory_wdata[108]$_DFF_P_/CLK; 24 of 13924 pins over
            fail slew/shift/TT: 64.8 ps (at most 60), u_mem7.u_bank3.memory_wdata[108]$_DFF_P_/CLK; 24 of 13924 pins over

The project's clock-path slew check holds every clock pin to the SDCs'
100 ps at SS and FF, and read 81.8 ps at the worst; sign-off also holds
register clock pins to 60 ps at the typical corner. All 24 pins, and the 15
more over 55 ps, were behind three access gates of the write data whose
registers lay 58 to 75 um from the gate: placement leaves the gates at the
south end of the memories' pin channels, which the registers fill. The worst
gate also drove two spare flops of each of two clusters, which had been put
beside the nearest ``core_clk`` flop, and so on a clock that runs only on a
memory write. Timed at TT on the same database, the gate as ``ICGx5`` read
60.3 ps and as ``ICGx8DC`` under 55 ps.

Two fixes followed (0c9c110). Spare flops no longer stand by a flop behind a
memory wrapper's gate, and an access gate whose registers see an edge over
60 ps at SS before the trees are balanced is made ``ICGx5``, then
``ICGx8DC`` (8 gates in the first round and 4 in the second). No register
clock pin of the top is over 55 ps at TT since. A first try that moved each
gate to the centre of its registers was not kept: the legalizer put the
gates at the ends of the full channels, up to 114 um away, and the pins came
to 109 ps. The worst hold at FF after routing came to 5.6 ps (12.3 ps on
2d71b04), above the routed floor of 5 ps: a write-data register into its
memory's data input, behind an ``ICGx4`` gate that was not resized, whose
clock reached the register 40 ps before the memory's pin at FF.

Targets
-------

Measured on the final layouts of the release build (the ``make signoff`` of
7eb4b59 below, whose DEFs equal those of the clean build of 0c9c110), against
release 1.1 (r12). Cells come from ``make check-cell-kinds``, the SLVT share
from the project's SLVT check and the power from sign-off's power listing at
TT split by ``make power-by-kind``:

==================================  ============  ===========  ===========  ======
target                              limit         r12          r13          result
==================================  ============  ===========  ===========  ======
repair buffers in the top           20,000        41,030       7,321        met
placed cells in the top, spares     62,000        80,161       47,946       met
included
the top's standard-cell power, TT   40.0 mW       44.5 mW      30.3 mW      met
the top's SLVT share                3%            10.26%       2.61%        met
hold delay cells in the top         5,894         5,894        7,116        missed
==================================  ============  ===========  ===========  ======

The top's standard-cell power is sign-off's power figure (567.2 mW on the
workload at TT) less its macros (537.0 mW: the lanes at 16.02 mW each and the
memories). Split by kind, in mW:

==========================  ========  =========  =======  ======
kind                        internal  switching  leakage  total
==========================  ========  =========  =======  ======
logic from synthesis        0.057     0.281      0.001    0.339
scan flops and lockups      14.084    0.161      0.006    14.251
clock tree                  6.803     8.098      0.045    14.946
repair buffers and remaps   0.053     0.364      0.001    0.418
hold delay cells            0.039     0.100      0.000    0.140
port buffers                0.003     0.004      0.000    0.007
spares                      0.168     0.000      0.000    0.168
standard cells              21.208    9.009      0.053    30.270
==========================  ========  =========  =======  ======

Release 1.1 drew 23.5 mW in scan flops and lockups and 17.6 mW in the clock
tree: the wrappers' 5,600 address and write-data registers now idle on gated
clocks.

The top's 7,116 hold delay cells by class, from the study's scripts run on
the release layout (``dump`` and ``classify`` on the ECO database of the
clean build of 0c9c110), with r12's count from the plan's Budgets table:

==================  =====  =====  ==========================================================
class               r12    r13    where the delay cells stand, and why
==================  =====  =====  ==========================================================
wrapper to memory   4,534  5,624  before the memories' data, address and enable inputs, whose
                                  model asks 50 ps of hold at every corner, from wrapper
                                  registers clocked on the memory's own tree (3,697 at the
                                  banks' write data, 1,012 at the histograms' write data);
                                  in r12, 8,574 repair buffers on these nets carried part of
                                  that delay
readout             213    587    on paths from one readout arbiter register to the next and
                                  into the ``ro_data`` ports' budget; r12 had 4,404 repair
                                  buffers on this class
rx inputs           524    476    between the top's ``rx_*`` ports and the lanes' pins,
                                  for the ports' hold budget (the input delay cells that the
                                  flow puts in after the global route)
read data to lanes  63     148    from the read-data registers into the lanes' bank read
                                  data pins and the next scan input
ring                195    118    on the ring's inputs into its registers
scan chains         124    66     at scan inputs and chain links between trees
flip bitmaps north  210    56     into the ``fb_data`` ports' budget and scan links
resets, other       31     41     reset inputs' budget and high fan-out nets
==================  =====  =====  ==========================================================

The r12 counts of the last row are its clock gate controls and readout
selects.

Targets missed, and three attempts each
---------------------------------------

**Hold delay cells, at most 5,894.** The top has about 5,700 memory input pins
whose paths start at a wrapper register of the memory's own tree and need
about 45 ps of delay at FF, so one delay cell a pin is the floor unless the
clock reaches the memory before its registers. (1) Delay cells in place of
buffers (e2, e3): 6,150 to 6,443 hold cells without the gating. (2) No plain
buffers in hold repair (e22): 7,185, the same count in smaller cells. (3)
Registers clocked after their memory by a gate and a tree behind it (e4):
4,494 hold cells, but every SRAM-group tree 30 to 45 ps later, which breaks
the insertion aim. The release keeps the delay cells: 7,116 in the top. Clocking the memories earlier than their registers
would cost the skew in the top the same way, since the memories and the
registers share the skew aim.

**Skew in the top, aim 45 ps on two builds.** (1) Balance by each tree's
latest sink rather than its mean (cand4): 48.5 ps. (2) A delay buffer before
an access gate whose registers come 10 ps before their tree (cand5): 46.8 ps.
(3) A clock trim on the routed top's extracted wires, which delayed the
earliest trees and access gates by a balance step and routed the new nets
again (0 router violations): 50.0 ps, since a gate taken off a leaf net made
that net's other registers earlier, and a first version that delayed whole
trees gave 55.9 ps; it was not kept. The skew of release 1.1's builds ranged
41.4 to 49.4 ps with the same balance, and the single trees' arrivals on the
global route differ from the extracted ones by up to 12 ps, which the balance
cannot see. Every build of this release met the limit of 60 ps.

Sign-off
--------

The views of the clean build of 0c9c110 were committed as 7eb4b59. Commit
7eb4b59 was then cloned into an empty folder, with ``build/`` a link to an
empty folder, and built with ``make signoff SIGNOFF_FLAGS=--record
TOOL_THREADS=8`` in 62 minutes: synthesis, both levels to GDS with the ECO
and threshold stages, the abstracts and views, the sign-off command at both
levels, the project's checks, the scan shift simulation, the floorplan check
and the power by kind. ``runs/signoff.csv`` is its record. Its DEFs equal
those of the clean build of 0c9c110 at both levels. The verdict lines::

    SIGNOFF PASS vtm_lane: 29 passed; not applicable: macros, antenna, levels, faults, record
    SIGNOFF PASS vtm_top: 31 passed; not applicable: antenna, faults, record

Every project check passed: flat timing in both modes and corners, clocks,
clock-path slew, clock layers, SLVT share, four-state reset, reset domains,
spare cells and cells by kind, and the scan shift of every chain (2 in the
lane, 16 in the top) and the floorplan check. The figures:

===========================================  ===========================  ======================
figure                                       r13                          r12
===========================================  ===========================  ======================
sign-off setup at SS, lane / top             +22.5 / +14.9 ps             +23.4 / +43.5 ps
sign-off hold at FF, lane / top              +9.8 / +4.7 ps               +9.6 / +12.2 ps
flat timing: setup SS, hold FF (both modes)  +15.1 ps, +5.6 ps            +22.6 ps, +9.6 ps
insertion to the top's flops and memories    343.6 ps                     338.0 ps
skew in the top (aim 45, limit 60)           48.4 ps                      43.2 ps
spread at the 16 gate inputs, SS / FF        2.4 / 2.5 ps                 2.2 / 2.1 ps
insertion to lane flops, flat                377.5 ps                     379.3 ps
skew across the hierarchy (aim 80)           82.2 ps                      84.5 ps
each rx_clk, skew and insertion (flat)       11.4 ps, 147.6 ps            13.8 ps, 148.3 ps
clock-path transition, lane / top            71.5 / 88.2 ps               71.6 / 86.5 ps
static IR drop, lane / top (estimate)        0.29% / 1.09%                0.34% / 1.34%
power, lane / top on the workload at TT      16.0 / 567.2 mW              16.0 / 581.7 mW
placed cells, lane / top                     34,987 / 47,946              34,886 / 80,161
SLVT share, lane / top / chip                3.68% / 2.61% / 3.52%        2.83% / 10.26% / 4.49%
mutants, all / control draw, top             29 of 30 / 20 of 20          30 of 30 / 20 of 20
mutants, all / control draw, lane            30 of 30 / 20 of 20          30 of 30 / 20 of 20
===========================================  ===========================  ======================

Flat timing and the top's IR drop and power rest on the lane's abstract or
the memories' typical-only models and are estimates.

Open after this run:

- Hold delay cells, 7,116 against 5,894, and the skew aim in the top, 48.4
  against 45 ps: the three attempts of each are above.
- The top's hold at FF is 4.7 ps by sign-off, under the plan's routed floor of
  5 ps; the flow's own extraction reads 5.6 ps (its ECO repairs under 5 ps).
  A rerun of the top's ECO on the same layout with a floor of 7 ps was tried:
  its shift-mode session put 1,531 buffers on paths under 15 ps of hold, and
  the functional setup at SS fell to -14.7 ps, since that session does not
  time the functional mode. It was not kept, and the ECO's hold repair in
  one mode without the other's setup is a weakness of the stage.
- The top's mutant 14 of sign-off's draw survived: ``test_mode`` held at 1 on
  the SE pin of ``u_sram_gate0.u_cell``, which keeps lane 0's SRAM-group gate
  open. By reasoning, not by a run, that changes only the power, since a
  gated lane's memories see no access; the locked bench sees the ports alone,
  and no better test was written in this release.
- Skew across the hierarchy, 82.2 ps, against the plan's aim of 80 ps.

Hand-off and release runs
-------------------------

On the build of that ``make signoff``: ``make handoff`` wrote the views and
their manifest (commit 7eb4b59, with ``runs/signoff.csv`` renewed in the work
tree). ``make handoff-timing`` failed on one of its 24 slacks::

    vtm_lane  shift  SS     setup    3852.302   3851.267     -1.035
    FAIL  vtm_lane shift SS setup: -1.035 ps

The path runs from the port ``ring_in_reg[3]`` to ``u_ring_node.ring_out_data[21]``.
In the hand-off SDC the port's budget counts from the clock arrival at
``u_pattern.g_half[1].g_page[0].g_round[1].high_sum[2]`` (137.7 ps in the
timing report), in sign-off's session from the register that its
``at_mean_arrival`` took, ``u_ring_node.shadow_seed_middle1[6]`` (136.6 ps).
The hand-off's own arrival session had put that pin 0.6 ps from its mean, so
the two sessions do not see the same arrivals; the cause was not found in
this release. The other 23 slacks came within 0.8 ps. ``make
handoff-timing-kit`` passed (the integration notes give its table).

``signoff run --release`` ran on the same build at each level, each with an
output folder of its own::

    SIGNOFF PASS vtm_lane: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS vtm_top: 32 passed; not applicable: antenna, faults
