r15: release 1.3 with the patch's neighbours held
=================================================

Release 1.3 is the drop-counter change of run r14, made on the same 14
spares of the released lane. In r14 the router moved 586 neighbouring nets
while it routed the patch, so the lane's M1 to M6 and V1 to V5 changed. For
this run the patch's route holds every other net, and only the patch's 40
nets have new wires. M6 and V5 are now unchanged as well. The record gives
the routing trials, the patch's timing and one ``make signoff`` of the
release from a clean checkout of the commit that holds its views.

.. image:: r15-lane-patch.png
   :width: 520

The picture shows the patch around its spares (``make eco-pictures``): the
40 nets by layer over their release 1.2 wires in grey, the taken spares in
magenta and the four rewired loads in pink. The whole patched lane is in
``r15-lane-final.png``, and the top's layout is release 1.2's
(``r13-top-final.png``).

Holding the other nets
----------------------

``flow/eco_spares.tcl`` joins the spares and moves the rewired pins as in
r14. Before routing, each of the 36,176 other routed nets gets a special wire
with its shapes, vias included, which the router treats as fixed. The net's
own wire is detached until routing ends and then attached again, so those
nets leave the patch as they came. The patch's own nets keep their wires,
and the router cuts the branch to a pin that a net lost (``net3522`` keeps
its M5 trunk as it was, and ``net3527`` has its trunk 0.8 um longer).

We tried five variants on the released lane before settling on one. Each
routed only the patch's nets.

=============================================  ===========  ==========  =============  ============
variant                                        violations   wire added  layers         lane setup,
                                               at the end   (um)        changed        SS (flow)
=============================================  ===========  ==========  =============  ============
special copies, nets keep their own wire       318,459      n/a         n/a            n/a
patch wires removed, global route M2 to M4     8 shorts     n/a         n/a            n/a
patch wires removed, global route M2 to M5     0            569.8       M1-M5, V1-V4   not timed
patch wires kept, global route M2 to M4        0            566.9       M1-M5, V1-V4   +11.0 ps
patch wires kept, global route M2 to M5        0            554.5       M1-M5, V1-V4   +14.9 ps
=============================================  ===========  ==========  =============  ============

The first variant failed because the router reads a special net's own
regular wire as well, which put a second copy of every via on top of the
first (cut shorts on V1 to V5). With the patch's wires removed and the
global route held to M4, eight long M3 shorts stayed after twelve calls.
With the wires kept, the router took M5 even with a global route held to
M4, and gave ``net3516`` 50.6 um of wire against 40.6 um, which cost the
lane 3.9 ps of setup. The last variant is the flow's (``flow/eco_route.mk``). It
closed in three calls, with the marker repair between them.

M5 and V4 still change. Twelve of the patch's nets take M5 for their
vertical runs, and ``net1925`` and ``net3516``, which gain pins, are routed
anew, their M5 trunks included. No variant kept the patch off M5.

The patch
---------

``make eco-lane-plan`` derived the same patch as in r14, spare for spare and
net for net (the plan's files are equal). It takes 14 spares (3 NAND2,
5 NOR2, 1 AOI21, 3 AO22, 2 SDFH on ``core_clk``), rewires 4 pins and routes
40 nets again: the 14 new nets, the 20 existing nets that gain or lose a
pin and the six tie nets of clusters 3, 6, 7 and 11 (r14 gave 22 and four;
the nets are the same). The 14 new nets hold 262.7 um of wire, and
the patch adds 554.5 um in all.

=======================  ========================  ========================
figure                   r14                       r15
=======================  ========================  ========================
nets with new wires      622                       40
wire added               619.7 um                  554.5 um
layers changed, lane     M1-M6, V1-V5              M1-M5, V1-V4
layers unchanged, lane   M7-M9, V6-V8              M6-M9, V5-V8
=======================  ========================  ========================

Timing of the patched paths
---------------------------

``make eco-patch-slacks`` now takes every net that a spare's pin joins and
both nets of each rewired pin, so the nets that the patch reads count as
well as its own. In r14 it took only the patch's own nets (worst setup
+138.9 ps), which left out the lane's worst path through ``_01428_``.

===========  ===========  ==========  ===========  ==========
mode         setup, SS    hold, SS    setup, FF    hold, FF
===========  ===========  ==========  ===========  ==========
functional   +14.9 ps     +78.3 ps    +319.0 ps    +32.1 ps
shift        +3,894 ps    +78.3 ps    +4,310 ps    +32.1 ps
===========  ===========  ==========  ===========  ==========

The worst is the lane's worst path, from ``u_bank_sched.stage_die[1]``
through ``rebuffer3518`` (its output ``net3516`` now also drives the window
enable's AO22) to ``u_pattern...low_sum[14]``, at +14.9 ps by the flow and
+15.1 ps by sign-off (release 1.2: +22.5 ps). It stays above the plan's
routed floor of 5 ps, so no timing repair was made.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
5fc9895, which holds the views of this patch, with ``build/`` empty, at
eight threads, in 79 minutes. The clone stood beside the locked files, so
``lock`` ran at both levels.

===========  ================================================================
level        SHA-256 of the final DEF, this run and 7eb4b59
===========  ================================================================
vtm_lane     451ff92359c0f861adf1a9f5ea119a6e12dfb884fc6bce51cfdb0096be45ab18
vtm_top      4465e97944a800beb6964abd915e930e100b5e0a4a0ed007fc971bd9adbb9f3d
===========  ================================================================

The patched lane's DEF (SHA-256 21d82d22...) equals the one that the views
of 5fc9895 were written from.

=================================  ============================================
run                                result
=================================  ============================================
``vtm_lane_eco``                   SIGNOFF PASS, 29 checks passed; not
                                   applicable: macros, antenna, levels,
                                   faults, record
``vtm_top_eco``                    SIGNOFF PASS, 31 checks passed; not
                                   applicable: antenna, faults, record
project checks, patched layouts    all pass
scan shift, patched lane and top   pass (2 and 16 chains)
floorplan, power by kind           pass
counter test on the netlist        ``COUNTERS PASS on the netlist``
``make equiv-eco-lane``            ``Verdict: EQUIVALENT``
=================================  ============================================

Lines from the reports::

    PASS  frozen       14 of 14 items passed, 124 s      (vtm_lane_eco)
    PASS  goals        7 of 7 items passed, 0 s          (vtm_lane_eco)
    PASS  slack        36 of 36 items passed, 111 s      (vtm_lane_eco)
    PASS  frozen       25 of 25 items passed, 335 s      (vtm_top_eco)
    PASS  levels       1 of 1 items passed, 0 s          (vtm_top_eco)
    lane: list_spares: PASS, 492 spares in the map, 478 found in 1 of 1 regions, 14 taken by the patch

``frozen`` gave no cell added, removed, resized or moved at either level,
40 nets rerouted in the lane (the goal's bound is 40) and none in the top.
The lane's M6 to M9 and V5 to V8 and every layer of the top are held.
``record`` is not applicable on a run that writes the record, and the run
renewed the rows of both release 1.3 configurations in ``runs/signoff.csv``.

Release bars and hand-off
-------------------------

After the recorded run, on the same build and checkout:

=================================  ============================================
run                                result
=================================  ============================================
``signoff run --release``,         SIGNOFF PASS, 30 checks passed, ``record``
``vtm_lane_eco``                   among them (22 of 22 figures within 2%)
``signoff run --release``,         SIGNOFF PASS, 32 checks passed, ``record``
``vtm_top_eco``                    among them (22 of 22 figures within 2%)
``make handoff-timing-1.3``        PASS, all 24 slacks within 1 ps of
                                   sign-off's
``make handoff``                   written, with the manifest of release 1.3
=================================  ============================================

The largest differences of the hand-off timing::

    level     mode   corner check    sign-off   hand-off difference
    vtm_top   func   FF     setup     191.448    190.765     -0.683
    vtm_top   shift  SS     setup    3745.020   3744.246     -0.774
    vtm_top   shift  TT     setup    4058.721   4059.358     +0.637
    vtm_lane  shift  SS     setup    3851.903   3851.958     +0.055
    PASS  all 24 slacks within 1 ps of sign-off's

The lane's shift setup at SS, 1.04 ps off in release 1.2's hand-off timing,
is 0.055 ps off here.

Release 1.2 and 1.3
-------------------

======================================  ==============  ==============  ==============
figure                                  1.2 (r13)       1.3 (r14)       1.3 (r15)
======================================  ==============  ==============  ==============
lane setup at SS, sign-off              +22.5 ps        +17.5 ps        +15.1 ps
lane hold at FF, sign-off               +9.8 ps         +9.8 ps         +9.8 ps
top setup at SS, sign-off               +14.9 ps        +14.9 ps        +14.9 ps
top hold at FF, sign-off                +4.7 ps         +4.7 ps         +4.7 ps
flat setup at SS / hold at FF           +15.1 / +5.6    +15.1 / +5.6    +14.9 / +5.6
lane placed cells                       34,987          34,987          34,987
lane wire                               173,164 um      173,784 um      173,719 um
lane vias                               n/a             319,862         319,279
lane nets with new wires                n/a             622             40
lane power on the workload, TT          16.02 mW        16.02 mW        16.02 mW
top power on the workload, TT           567.2 mW        567.3 mW        567.3 mW
lane IR drop                            0.29%           0.29%           0.29%
top IR drop (estimate)                  1.09%           1.09%           1.09%
SLVT share, lane / top                  3.68% / 2.61%   3.68% / 2.61%   3.68% / 2.61%
mutants, lane / top                     30 / 29 of 30   30 / 29 of 30   30 / 29 of 30
bench, sign-off's time (lane / top)     n/a             46 s / n/a      33.7 s / 41.8 s
======================================  ==============  ==============  ==============

The bench times are sign-off's ``rtl_simulation_s``, taken while sign-off
ran its other checks beside the bench. Run alone afterwards on the quiet
machine (``--only bench``, each in its own folder), the bench took:

=====================  ===========  ===========
configuration          release 1.2  release 1.3
=====================  ===========  ===========
lane                   36.9 s       42.9 s, 44.6 s
top                    40.7 s       34.8 s
=====================  ===========  ===========

The figure moves by several seconds between runs, and the lane's is over
the 40 s aim in both of release 1.3's runs.

Not run or open
---------------

- M5 and V4 of the lane still change: twelve of the patch's nets run on M5,
  and the two nets that gain a pin are routed anew. Routing only the new
  branch of such a net was not found in the router.
- The lane's setup at SS fell from +22.5 ps (release 1.2) to +15.1 ps, above
  the plan's routed floor of 5 ps.
- Sign-off's bench misses the 40 s aim under the lane's configuration
  (42.9 s and 44.6 s alone). The bench was not shortened, since that would
  change the signed-off bench.
- The open items of release 1.2 stand (README).
