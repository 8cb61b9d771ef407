r17: release 1.5, the hold after ungating and the trunk report's sinks
======================================================================

Release 1.5 mends two faults of release 1.4: a wordline that waits in the
FIFO while its lane is gated started with the sets committed before gating,
and the trunk report took the memories' access gates as sinks. Both levels
were laid out anew with the mended lane, and the one layout was signed off at
0.666 ns and at 0.709 ns in one ``make signoff SIGNOFF_FLAGS=--record`` from
a clean checkout of 948cc23, with ``build/`` empty.

The fault at the ports
----------------------

The core side of the ring node's set transfer (the request synchronizer, the
toggle and the shadows) runs on the lane's gated clock. Counting core edges
from the one on which the enable flops rise, the lane's clock runs again from
edge 1, its registered ``gate_req`` falls after edge 2, the request passes
the synchronizer on edges 1 and 2 and the shadows load on edge 3. The waiting
die's active set is copied from the shadows in the odd cycle that ends at
edge 3, before that load shows, and the pop comes in the next cycle. A second
die's commit waits for the first transfer's acknowledge on ``ring_clk`` and
lands about 25 ns after ungating.

The bench run ``gated_commit`` (``gating/bench.patch``) gates four lanes,
commits set B for one die or for both dies six ring cycles apart, sends each
die's next wordline 20 ring cycles after the last commit so that it waits in
the FIFO, and ungates. It stops each lane's clock in a chosen slot phase,
since in one of the two phases the first pop happened to take the new set.
On the sources without the mend it fails at both widths, at 0.709 and
0.666 ns and on seeds 1 to 4; trial 0 (one die, the lucky phase) passes and
trials 1 to 3 lose six words each. From the unmended sources at W = 64::

    ERROR at 73332.900 ns: gated_commit lane 0 die 0: 6 of the 6 words at offsets 88 to 90 of set B's window (base 2672) gave no flip bitmap after ungating; under set A (base 1555) column 2760 is at offset 1205
    ERROR at 73332.900 ns: gated_commit lane 0: STATUS shows tag 0 for die 0, the tag of set A, not of set B
    ERROR at 73332.900 ns: gated_commit lane 0: WINDOW_DROPS_0 went from 0 to 5 over the wordline on set B

The mend (``gating/rtl.patch``) gives the ring node a register that is high
from each commit until the last transfer that carries it is acknowledged
(``commit | copy_due | ack != toggle``), with no gap between a transfer and
one that waits for it. A two-flop synchronizer takes it to the core side, and
the bank scheduler opens no pop slot while it is high after ``gate_req_q``
falls. The synchronizer has taken edges 1 and 2 by then, so its first reading
is fresh, and without a transfer waiting the first pop comes in the same slot
as in release 1.4. Without gating nothing changes. The bound of 4 ring
cycles and 4 core cycles from the last shadow load to the first pop, which
the interface specification gives, is derived from the register stages and
not measured by a run.

================================================  ==========  ==========
``gated_commit``, seeds 1 to 4, 0.709 and 0.666   unmended    mended
================================================  ==========  ==========
W = 64                                            FAIL        PASS
W = 32                                            FAIL        PASS
whole bench, every other run                      n/a         PASS
================================================  ==========  ==========

``make bench-gated-commit-unmended`` keeps the first column in ``make test``:
it removes the mend from a copy of the sources and requires the run to fail
on its own checks at both widths.

The trunk report
----------------

The clock step puts a tree buffer or a balance buffer ahead of every one of
the 384 access gates, and the report walked through a gate only when another
gate's output drove it directly. It stopped at each access gate's pin, one
gate delay ahead of its registers, so the gates set each region's earliest
sink. The report now traces a gate's clock pin back through buffers to the
gate that drives it and walks through every gate to the registers.

======================================  ============  ============  ===========
figure at SS (FF)                       r16, before   r16, after    r17
======================================  ============  ============  ===========
sinks under each SRAM-group gate        712 to 720    1,364 to      1,362 to
                                                      1,372         1,372
skew in the top                         68.9 (51.2)   36.2 (32.0)   28.9 (20.3)
insertion to top flops and memories     341.2         341.9         340.1
clock check, skew in the top            54.3 (41.0)   54.3 (41.0)   46.1 (31.3)
======================================  ============  ============  ===========

Each SRAM region holds 652 registers on the group clock, 700 behind the 48
access gates, the six memories (eight clock pins) and 4 to 12 spare flops.
The report and the clock check read the same sinks and the same two extreme
pins. The report takes each pin midway between its early and late arrival,
the check the earliest early against the latest late arrival with the
derates off, and those differ by 13 to 21 ps a pin at SS, so the report reads
about 17 ps lower. Read the check's way, the report's sinks give 54.3 and
41.0 ps on r16's layout. On release 1.2's top, rebuilt at 948cc23 with a
final DEF equal to r15's, the old script read 54.5 ps at SS and the mended
one 31.1 ps at SS and 26.4 ps at FF.

Layout
------

Synthesis of the mended lane gave 28,372 cells and 4,462.3 um2 (release 1.4:
28,531 and 4,470.6); the top's netlist is release 1.4's (29,258 cells). Both
levels ran once with the grade's settings, in release 1.4's outlines and with
its pins, and both LEFs came out equal to release 1.4's. The timing ECO had
nothing to repair at either level.

===================================  ==============  ==============
figure                               vtm_lane        vtm_top
===================================  ==============  ==============
setup at global route, SS            +15.7 ps        +31.9 ps
global route overflow                0               0
setup / hold after routing, flow     +23.0 / +9.3    +16.0 / +12.0
setup at SS / hold at FF, sign-off   +23.4 / +9.3    +21.8 / +12.0
placed cells                         34,196          47,866
final DEF, SHA-256                   720c0eaa...     fe1131a7...
===================================  ==============  ==============

A build in the working tree and the clean build gave the same final DEFs
(lane 720c0eaafa1a205117839fd9ce2d2543ae93718a35a8e35ed8f98855dbfcd795, top
fe1131a748e21c14b3cb18c0cc807b93a8cb29c76602fa1f00c0ee7620a9609f).

The lane's timing views written with the SDC at 0.709 ns differ from those at
0.666 ns only in the ``core_clk`` minimum period arc (644.27 against
642.97 ps at SS), by the 1.3 ps of extra setup uncertainty, so both
sign-offs read the grade's views.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout of 948cc23, with
``build/`` empty, at eight threads, took 8,886 s (148 minutes) and ended with
status 0; CI ran beside its first half. Sign-off's verdicts::

    SIGNOFF PASS vtm_lane_1500: 29 passed; not applicable: macros, antenna, levels, faults, record
    SIGNOFF PASS vtm_top_1500: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS vtm_lane_1410: 29 passed; not applicable: macros, antenna, levels, faults, record
    SIGNOFF PASS vtm_top_1410: 31 passed; not applicable: antenna, faults, record

==================================  ==============  ==============
figure, sign-off                    0.709 ns        0.666 ns
==================================  ==============  ==============
lane setup at SS / hold at FF       +45.9 / +9.3    +23.4 / +9.3
top setup at SS / hold at FF        +63.5 / +12.0   +21.8 / +12.0
flat setup at SS / hold at FF       +47.2 / +9.3    +5.5 / +9.3
power on the workload, TT, lane     16.08 mW        17.05 mW
power, top (estimate)               576.3 mW        593.9 mW
IR drop, lane / top                 0.33% / 1.11%   0.35% / 1.18%
mutants, lane / top                 30 of 30 /      30 of 30 /
                                    29 of 30        29 of 30
==================================  ==============  ==============

Every project check passed at both clocks (``build/grade1500/checks`` and
``checks1410``): flat timing in both modes and corners, clocks, clock-path
slew (lane 72.8 ps, top 86.5 ps), clock layers, SLVT share (lane 4.61%, top
6.16%, chip 4.84%), four-state reset, reset domains, spare cells and cells by
kind, with scan shift, the floorplan check, power by kind, equivalence and
the abstracts against release 1.3's at 0.666 ns. The top's mutant 14
survives as in r16 (``test_enable`` held at 1 on lane 0's SRAM-group gate).

The flat setup at 0.666 ns is the top's ``ro_data`` outputs::

    350.2  350.2   clock network delay (propagated)
      0.0  350.2 ^ u_ro_arbiter.port_select[80]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
    ...
    298.0  964.0   clock network delay (propagated)
            950.3 ^ u_mem7.u_hist1.memory_wdata[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -320.0  630.3   output external delay
              5.5   slack (MET)

The handed-off SDC counts the 320 ps budget from the register at the mean
clock arrival of the top's 13,740 registers (323.1 ps late at SS, 298.0 ps
early with the derate), and the arbiter's output registers are clocked
27 ps after that mean. Sign-off of the top alone reads +50.3 ps on the same
path. In r16 flat and top setup were within 2 ps, so this build's
placement put the arbiter's registers later on their tree; nothing was
changed for it, since the path meets the plan's floor of 5 ps.

Sign-off's bench alone on this session's machine (``signoff run --only
bench``) took 39.7 s under ``vtm_lane_1500`` and 54.6 s under
``vtm_top_1500``; release 1.3's bench took 46.8 s under ``vtm_lane_eco`` on
the same machine, against 26.0 s in r16's session.

Hand-off
--------

``make handoff-timing-1.5`` and ``make handoff-timing-1.5-1410`` on the same
build timed both levels in both modes at SS, TT and FF with the handed-off
SDCs::

    vtm_top   func   FF     setup     161.072    160.032     -1.040
    FAIL  vtm_top func FF setup: -1.040 ps                 (0.666 ns)
    PASS  all 24 slacks within 1 ps of sign-off's          (0.709 ns)

At 0.666 ns 23 of 24 slacks lie within 1 ps; the top's functional setup at
FF is 1.04 ps under sign-off's. The SDC's reference register lies 0.09 ps
from the FF mean of the top's registers, so the rest of the difference comes
from elsewhere, and its cause was not traced (pending list). At 0.709 ns the
largest difference is 0.90 ps, the lane's shift setup at SS.

Release bars
------------

``signoff run --release`` on the same build, one level at a time::

    SIGNOFF PASS vtm_lane_1410: 30 passed; not applicable: macros, antenna, levels, faults
    SIGNOFF PASS vtm_top_1410: 32 passed; not applicable: antenna, faults

They took 2,135 s and 3,032 s, with CI beside them. The release runs of
``vtm_lane_1500`` and ``vtm_top_1500`` were stopped before they began, to
leave the machine to CI before landing, and were not made.

Releases 1.2 and 1.3
--------------------

A clean build of releases 1.2 and 1.3 at 948cc23 (``make flow eco-lane
eco-top``, 1,278 s) gave final DEFs equal to r15's: lane 451ff923...,
top 4465e979..., patched lane 21d82d22.... Their top's trunk report, written
by the script before release 1.5, reads 54.5 ps of skew at SS (716 sinks
under ``u_sram_gate2``), and by the mended script 31.1 ps at SS and 26.4 ps
at FF, with 335.2 and 238.0 ps of insertion.

CI
--

``.ci/run`` on a clean clone of 948cc23 with an empty ``HOME`` passed in
1,705 s (28 minutes), beside the recorded sign-off: 8 steps, 0 failed. On a
clean clone of cf3675e it passed in 2,087 s (35 minutes), beside the top's
release sign-off, and on a clean clone of b65ab8c with nothing beside it in
1,398 s (23 minutes); its sources stream is now the longer one (the layout
stream took 1,140 s). The
new steps of ``make test`` took 353 s with a sign-off running beside them (release 1.5's
bench at both widths and ``make bench-gated-commit-unmended``).

Not run or not measured
-----------------------

- No bench run measures the bound of 4 ring and 4 core cycles from the last
  shadow load to the first pop after ungating.
- The flat timing by class at placement was not run, as in r16.
- The ECO's cross-mode guard had nothing to undo at either level.

