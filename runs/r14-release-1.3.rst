r14: release 1.3, drop counters that stop at 65,535, in metal on the lane's spares
=================================================================================

Release 1.3 makes one functional change to release 1.2: each lane's four drop
counters stop at 65,535 and hold that value until their own domain's reset.
It is made as a metal-only ECO on the released lane, on the lane's spare
cells, with every cell of both levels where release 1.2 put it. This record
gives the patch, how it was found and routed, the attempt that missed the
core clock, and the ``make signoff`` of the release.

.. image:: r14-lane-final.png
   :width: 300

The picture is the patched lane. The top's layout is release 1.2's
(``r13-top-final.png``).

The base
--------

``make signoff`` builds release 1.2 first, from the same scripts. Its final
DEFs equal those of the clean build of 7eb4b59 (run r13):

===========  ====================================================================
level        SHA-256 of the final DEF, this run and 7eb4b59
===========  ====================================================================
vtm_lane     451ff92359c0f861adf1a9f5ea119a6e12dfb884fc6bce51cfdb0096be45ab18
vtm_top      4465e97944a800beb6964abd915e930e100b5e0a4a0ed007fc971bd9adbb9f3d
===========  ====================================================================

The patch
---------

``scripts/eco_patch.py`` compared the released lane's routed netlist with the
patched RTL's synthesized netlist on 16,384 random register states and
inputs, some of them weighted towards ones so that full counters occur. The
next state of 66 registers differed: the 64 counter bits and the two new stop
flags. Each register bus was mended at one net with the fewest spare gates
found:

==========================  =============  ============================================================  =====
bus                         net replaced   new function (spare gates)                                    pins
==========================  =============  ============================================================  =====
``u_fifo0.drop_count``      ``_14322_``    AOI21(``_14369_``, NOR2(``_02489_``, ``_02490_``), ``_10297_``)   1
``u_fifo1.drop_count``      ``_14385_``    AO22(``_14385_``, ``_02505_``, ``_14385_``, NAND2(``_14431_``, ``_14205_``))   1
``u_window.window_drops0``  ``net3527``    AO22(flag 0, ``_01428_``, flag 0, ``_01428_``)                  1
``u_window.window_drops1``  ``net3522``    AO22(flag 1, ``net3516``, flag 1, ``net3516``)                  1
``u_window.window_top0``    tie net (D)    NOR2(``_14257_``, NAND2(``_14101_``, NOR2(``_02458_``, ``net1925``)))   1
``u_window.window_top1``    tie net (D)    NOR2(``_14314_``, NAND2(``_14133_``, NOR2(``_02474_``, ``net1925``)))   1
==========================  =============  ============================================================  =====

The FIFO counters' enables gain the counter's own top bits and carry
(``_14369_`` and ``_14431_`` are existing carries). The window counters'
enables take the stop flag's output, and each flag's D is the counter's
existing carry of its low 14 bits (``_14257_``, ``_14314_``) with the top two
bits and the core reset. An AO22 with both pairs on the same nets serves as a
two-input AND, since the spares have none.

Spares taken, all in the lane's one region:

===============================  ============  =================  ============================================================================
spare                            kind          place (um)         nets
===============================  ============  =================  ============================================================================
``spare_band0_c3_nor2_1``        NOR2x1        55.566, 10.530     A ``_02489_``, B ``_02490_``, Y ``eco_u_fifo0_drop_count_0``
``spare_band0_c7_aoi21_0``       AOI21x1       55.188, 27.540     A1 ``_14369_``, A2 ``eco_u_fifo0_drop_count_0``, B ``_10297_``, Y ``eco_u_fifo0_drop_count``
``spare_band0_c3_nand2_0``       NAND2x1       55.242, 10.530     A ``_14431_``, B ``_14205_``, Y ``eco_u_fifo1_drop_count_0``
``spare_band0_c7_mux2_0``        AO22x1        56.214, 27.540     A1, B1 ``_14385_``, A2 ``_02505_``, B2 ``eco_u_fifo1_drop_count_0``, Y ``eco_u_fifo1_drop_count``
``spare_band0_c6_mux2_0``        AO22x1        39.798, 27.000     A1, B1 ``eco_u_window_window_top0_q``, A2, B2 ``_01428_``, Y ``eco_u_window_window_drops0``
``spare_band0_c3_mux2_0``        AO22x1        56.538, 9.180      A1, B1 ``eco_u_window_window_top1_q``, A2, B2 ``net3516``, Y ``eco_u_window_window_drops1``
``spare_band0_c7_nor2_1``        NOR2x1        54.864, 28.350     A ``_02458_``, B ``net1925``, Y ``eco_u_window_window_top0_0``
``spare_band0_c7_nand2_1``       NAND2x1       55.620, 27.270     A ``_14101_``, B ``eco_u_window_window_top0_0``, Y ``eco_u_window_window_top0_1``
``spare_band0_c7_nor2_0``        NOR2x1        54.864, 27.540     A ``_14257_``, B ``eco_u_window_window_top0_1``, Y ``eco_u_window_window_top0``
``spare_band0_c11_nor2_1``       NOR2x1        55.080, 45.900     A ``_02474_``, B ``net1925``, Y ``eco_u_window_window_top1_0``
``spare_band0_c7_nand2_0``       NAND2x1       55.350, 28.350     A ``_14133_``, B ``eco_u_window_window_top1_0``, Y ``eco_u_window_window_top1_1``
``spare_band0_c3_nor2_0``        NOR2x1        54.756, 9.990      A ``_14314_``, B ``eco_u_window_window_top1_1``, Y ``eco_u_window_window_top1``
``spare_band0_c7_flop_0``        SDFHx1        58.428, 27.810     CLK ``clknet_leaf_61_core_clk``, D ``eco_u_window_window_top0``, QN ``eco_u_window_window_top0_q``
``spare_band0_c7_flop_1``        SDFHx1        59.616, 27.540     CLK ``clknet_leaf_61_core_clk``, D ``eco_u_window_window_top1``, QN ``eco_u_window_window_top1_q``
===============================  ============  =================  ============================================================================

The two flops keep SE and SI on their cluster's tie net and stay off the scan
chains. Four pins moved to the patch's nets: the sinks of ``_14322_``,
``_14385_``, ``net3527`` and ``net3522`` in the counters' enables. No net was
cut apart otherwise, and none was removed. The 14 new nets hold 257.7 um of
wire.

Routing
-------

``flow/eco_spares.tcl`` joined the spares and routed again the 40 nets whose
pins changed (the 14 new nets, the 22 nets that gained or lost a pin, and the
tie nets of clusters 3, 6, 7 and 11). The router moved 586 neighbouring nets
as well, so 622 nets have new wires, with 619.7 um more wire in all (536 um
on the 40 nets, 84 um on the neighbours). Shapes changed on M1 to M6 and V1 to
V5; M7 to M9 and V6 to V8 are unchanged, with the power grid and every cell.

The first routing attempts stalled. The router rerouted the 31 nets of an
earlier patch in one call of up to 64 rounds, which spread shorts into the
full lane (689 violations after the first round, 1,040 at the end, up to
64,745 in further calls), and a full reroute of the lane from the released
database ended at 147,600. Alone, each counter's patch ended with only its
own nets open at their pins. The cure was one round per call with the tools'
marker repair between calls: 45, 19 and then 0 violations in three calls,
in 35 s.

The first patch missed the core clock
-------------------------------------

The first RTL patch stopped the window counters on a compare of the whole
count. Mended on spares, that compare put the counters' 14-bit carry and two
spare gates in front of the enable of all 16 bits: setup at SS fell to
-152.1 ps (``u_window.window_drops1[0]`` to ``[7]``, 19 levels), against
+22.1 ps released. The RTL patch now stops each window counter on a flag
registered one cycle late, which is exact because a window drop comes at
most every other core cycle (one pop a slot, in even cycles only). The flags
take two spare flops, and the enables one gate each. Setup at SS came back to
+17.5 ps.

Timing of the patched paths
---------------------------

Worst slack through any net of the patch (``make eco-patch-slacks``), on the
patched lane's extracted wires:

===========  ===========  ==========  ===========  ==========
mode         setup, SS    hold, SS    setup, FF    hold, FF
===========  ===========  ==========  ===========  ==========
functional   +138.9 ps    +128.3 ps   +407.9 ps    +56.4 ps
shift        +4,140 ps    +128.3 ps   +4,425 ps    +56.4 ps
===========  ===========  ==========  ===========  ==========

The lane's worst setup at SS is +17.5 ps, on ``u_bank_sched.stage_die[1]``,
whose output ``_01428_`` now also drives the window enable's AO22 (release
1.2: +22.5 ps by sign-off). Hold at FF is +9.8 ps as before. Both stay above
the plan's routed floor of 5 ps, so no timing repair was made.

In shift mode the patched logic only loads the flags and the counters from
their D pins as in functional mode, since the flags are off the chains and
the counters' scan flops take SI. The scan shift check passes on the patched
lane (``make check-scan-eco``: 2 chains, 4,258 and 4,259 flops).

Checks of the patch
-------------------

- ``eco_patch.py check``: the patched netlist and the patched RTL's agree on
  8,525 registers and 940 outputs over 16,384 random states.
- ``make equiv-eco-lane``: the equivalence checker proves the patched lane
  equal to the patched RTL, with the two taken flops named as the flags.
- ``make unit-counters-netlist``: the counter test passes on the patched
  lane's netlist, and fails on release 1.2's (its FIFO counter reads 999
  after 66,535 drops).
- ``make check-eco-patch-bad-input``: with a reach of 1 um the script stops
  (``no free NOR2x1_ASAP7_75t_R within 1.0 um of (61.1, 13.6) um, the nearest
  is 8.7 um away``).
- The spare check with the patch's list passes (``478 found ..., 14 taken by
  the patch``), and fails on a taken spare that the list leaves out
  (``make check-spares-bad-inputs``).

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of 0def492
with ``build/`` empty, at eight threads. It built release 1.2, then the patch,
and signed off release 1.3:

===============================  ==============================================
run                              result
===============================  ==============================================
``vtm_lane_eco``                 SIGNOFF PASS, 28 checks passed (``frozen``,
                                 ``rtl``, ``equiv``, ``goals`` among them); not
                                 applicable: lock, macros, antenna, levels,
                                 faults, record
``vtm_top_eco``                  SIGNOFF FAIL, 29 checks passed; failed:
                                 ``rebuilt`` (``there is no file
                                 build/views/vtm_top/*.lef``)
project checks                   all pass but cells by kind (224 cells of no
                                 known kind), since the check read the patched
                                 RTL's netlist, whose gates are named anew
scan shift, floorplan            pass
counter test on the patched      pass (``COUNTERS PASS on the netlist``)
netlist
``make equiv-eco-lane``          exit 0
===============================  ==============================================

The clone stood where the locked files were out of reach, so sign-off could
not compare them and gave ``lock`` as not applicable. The lane's
``lock`` was then run alone from the same checkout with the locked folder in
reach: PASS, 2 of 2 items. ``record`` is not applicable on a first run of a
configuration, and the run wrote the rows of both release 1.3 configurations
to ``runs/signoff.csv``.

Three fixes followed, none of which changes a layout:

- The top's configuration held its views to release 1.2's rebuilt views,
  which ``make signoff`` no longer builds. ``make eco-top-views`` now writes
  the top's views with the patched lane's timing views. The rx ports' arcs
  into the lanes moved (``rx_die[7]`` setup constraint at FF -57.07 ps in
  release 1.2, -43.09 ps now; 79 entries of the SS view differ by more than
  sign-off's 1%), so they are committed under ``views/eco/vtm_top`` (a7ed4c8)
  and the top is held to them.
- Cells by kind now read the netlist that a layout was made from (b8aa993),
  and the four-state reset check reads the patched RTL (b3ed934).
- The patch's routing takes its mending between calls from a hook in
  ``tools/`` (8b4fe40). The patched lane's DEF rebuilt with it is the same
  (SHA-256 31ba0d01...).

The top's whole sign-off then ran again on the same build from a7ed4c8, and
the project checks again from the same commit:

===============================  ==============================================
run                              result
===============================  ==============================================
``vtm_top_eco``, a7ed4c8         SIGNOFF PASS, 31 checks passed (``lock``,
                                 ``rebuilt``, ``levels``, ``frozen``,
                                 ``rtl``, ``equiv``, ``goals`` among them); not
                                 applicable: antenna, faults, record
project checks, a7ed4c8          all pass; cells by kind on the patched lane
                                 count 492 spares, 14 of them taken
power by kind                    pass
===============================  ==============================================

The top's ``frozen`` compared its layout cell by cell with release 1.2's
final DEF: no cell added, removed, resized or moved, and no net rerouted,
on every layer. The lane's: no cell added, removed, resized or moved, 622
nets rerouted, M7 to M9 and V6 to V8 unchanged. Sign-off's surviving top
mutant is 14 again (``test_mode`` held at 1 on the SE pin of lane 0's
SRAM-group gate), which the unit test of the top's clock gates catches
(``make unit-gating-mutant``).

With the patched lane's views the top times as in release 1.2: setup at SS
+14.9 ps, hold at FF +4.7 ps in both modes, to 0.1 ps.

Release 1.2 and 1.3
-------------------

======================================  ==============  ==============
figure                                  1.2 (r13)       1.3 (r14)
======================================  ==============  ==============
lane setup at SS, sign-off              +22.5 ps        +17.5 ps
lane hold at FF, sign-off               +9.8 ps         +9.8 ps
top setup at SS, sign-off               +14.9 ps        +14.9 ps
top hold at FF, sign-off                +4.7 ps         +4.7 ps
flat setup at SS / hold at FF           +15.1 / +5.6    +15.1 / +5.6
lane registers                          8,523           8,525
lane placed cells                       34,987          34,987
lane wire                               173,164 um      173,784 um
lane vias                               n/a             319,862
lane power on the workload, TT          16.02 mW        16.02 mW
top power on the workload, TT           567.2 mW        567.3 mW
lane IR drop                            0.29%           0.29%
top IR drop (estimate)                  1.09%           1.09%
SLVT share, lane / top                  3.68% / 2.61%   3.68% / 2.61%
clock-path transition, worst pin        88.2 ps         88.2 ps
lane branches covered                   100%            99.6%
mutants, lane / top                     30 / 29 of 30   30 / 29 of 30
bench runs, sign-off's time             n/a             46 s (lane)
======================================  ==============  ==============

The one branch that no bench run reaches is the window counter's hold at
its stop (``lane_window.v``, the stop flag's ``else``): none of sign-off's
twelve runs drives 65,535 drops. The bench's own run ``drop_stop`` does, in
about 20 s, outside sign-off's twelve, and the lane's counter test does at
RTL and gate level. Sign-off drew no mutant of the stop.

Not run or open
---------------

- ``signoff run --release`` was not run on release 1.3's configurations.
- ``make handoff-timing`` was not run again for release 1.3, and
  ``make handoff`` still writes release 1.2's views.
- The masks changed are not few: the router moved 586 neighbouring nets,
  so M1 to M6 and V1 to V5 of the lane change. Holding the other nets as
  special nets while the patch routes, as the kit's notes describe, was not
  tried.
- Sign-off's bench took 46 s against its 40 s aim on this machine under
  load; a quiet run took about 27 s.
- CI passed on a clean clone of 9627230 in 41 minutes beside the release
  sign-off run, and was not timed alone.
- The open items of release 1.2 stand (README).
