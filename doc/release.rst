Release 1.0
===========

Release 1.0 of Paonia-VTM is the layout of commit cb5c1a3: both levels as one
``make signoff`` built and judged them from a clean checkout (run record r11).
Later commits change only documents, run records and the aim that the trunk
report prints (365 ps, as the plan now states, where the report of the run
printed 330), and no input of the layouts or of sign-off.

Verdicts
--------

===============================  ==============================================
run                              result
===============================  ==============================================
``make signoff``, ``vtm_lane``   SIGNOFF PASS, 28 checks passed
``make signoff``, ``vtm_top``    SIGNOFF PASS, 30 checks passed
project checks                   all pass but the top's clock-path slew
                                 (116.9 ps at one pin against 100 ps)
scan shift, floorplan            pass at both levels
``signoff run --release``,       SIGNOFF PASS, 29 checks passed, the
``vtm_lane``                     record among them
``signoff run --release``,       SIGNOFF PASS, 31 checks passed, the
``vtm_top``                      record among them
===============================  ==============================================

The release runs were made on the first clean build of r11, whose layouts
and views equal those of cb5c1a3's run, each with an output folder of its
own. The design is not signed off, because one of the project's scripts
misses.

Open items
----------

=============================================  ==================================
item                                           figure
=============================================  ==================================
clock-path slew at one pin of the top          116.9 ps at SS against 100 ps,
                                               96.7 ps at FF (the input of a
                                               first-level buffer of lane 3's
                                               north leaf tree)
margin of the top's insertion to its aim       372.4 ps against 380, aim 365
margin of the top's skew to its aim            45.1 ps against 60, aim 45
surviving mutant of the lane's control draw    19 of 20 caught (bar 14); the
                                               bench's RTL-only check kills it
throughput with readouts at W = 64             2.047 core cycles per word over a
                                               wordline pair (2.00 between
                                               readouts)
estimates                                      the top's timing through the
                                               memories, its power (535.3 of
                                               579.2 mW in the memories) and
                                               static drop rest on the
                                               memories' typical-only models
=============================================  ==================================

Hand-off
--------

``make handoff`` on the build of the release writes the views listed in the
integration notes, with ``MANIFEST.txt`` (checksums and the commit) beside
both sign-off reports. ``make handoff-timing`` timed both levels in both
modes at SS, TT and FF with the handed-off SDCs, and all 24 worst slacks came
within 1 ps of sign-off's (the largest difference 0.79 ps, the lane's shift
setup at FF, on a port path). The manifest names commit cb5c1a3 and the one
file that differed from it in the work tree, ``runs/signoff.csv``, which the
run had renewed.
