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
