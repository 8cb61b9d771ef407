Runs
====

Each row is a run that decided something. Slack is setup at the slow corner in
ps, hold likewise; overflow is global-route overflow; DRC is the router's
count. Area is the placed standard-cell area of the level, scan flops at their
own size (at the top, its own cells with taps and buffers, from the floorplan
check's utilization less the memories and lanes).

.. csv-table::
   :header: run, commit, level, stage, WNS, TNS, hold, overflow, DRC, area um2, record

   r01, RTL of 19:00, lane, synthesis, est. -3, n/a, n/a, n/a, n/a, "4,416", r01-first-synthesis.rst
   r01, RTL of 19:00, top, synthesis, not read, n/a, n/a, n/a, n/a, "4,930", r01-first-synthesis.rst
   r02, 6f41a61, lane, placement, +14.1, 0, +19.1, not run, n/a, "5,254", r02-placement-both-levels.rst
   r02, 6f41a61, top, placement, +121.6, 0, +18.1, 0 (trial), n/a, "about 9,400", r02-placement-both-levels.rst
   r03, b929154, top, bench and mutants, n/a, n/a, n/a, n/a, n/a, n/a, r03-bench-and-mutants.rst
   r04, 941d1a0, lane, GDS, +13.5, 0, +6.7 (FF), 2 edges at derated capacity, 0, n/a, r04-first-routing-both-levels.rst
   r04, by hand past the gate, top, GDS, -133.3, "-1,841", -8.0 (FF), 3 edges, 0, n/a, r04-first-routing-both-levels.rst
   r05, 941d1a0 and ddba58f, lane, sign-off, +13.5 then +32.6, 0, +5.8, n/a, 0, "5,445", r05-lane-signoff.rst
   r06, 231753d, top, GDS, 0.0, 0, +9.6 (FF); shift -1.7 (FF), 0, 0, n/a, r06-top-closure.rst
   r07, f3ef4f2, lane, whole sign-off, +13.5, 0, +5.8, 0, 0, "5,445", r07-whole-signoff-both-levels.rst
   r07, f3ef4f2, top, whole sign-off, 0.0, 0, -9.1 (shift FF), 0, 0, "9,735", r07-whole-signoff-both-levels.rst
   r08, e7f00dd, lane, whole sign-off, +33.2, 0, +3.3 (shift FF), 0, 0, "5,543", r08-second-reading.rst
   r08, e7f00dd, top, whole sign-off, 0.0, 0, +6.6 (FF), 0, 0, "10,295", r08-second-reading.rst
   r09, 2591a3d, top, whole sign-off, 0.0, 0, +0.8 (FF), 1 edge (cleared by the router), 0, "9,894", r09-top-grid.rst
   r09, 2591a3d, top, "whole sign-off, second run: PASS", 0.0, 0, +0.8 (FF), 1 edge (cleared by the router), 0, "9,894", r09-top-grid.rst
   r10, 3f7c10f to ba901ef, top, "builds a to q, project checks", +10.8 (flow, build l), 0, +8.7 (FF), 0 (from 5 edges), 0, n/a, r10-closure.rst
   r11, cb5c1a3, lane, "one make signoff, clean checkout", +25.6, 0, +9.4 (FF), 0, 0, "5,581", r11-whole-signoff.rst
   r11, cb5c1a3, top, "one make signoff, clean checkout", +10.7, 0, +8.7 (FF), 0, 0, "10,224", r11-whole-signoff.rst
   r12, "n, e1 to e16", top, "clock tree builds, global route or GDS", "see record", n/a, n/a, "0 to 1 edge", "0 to 516", n/a, r12-release-1.1.rst
   r12, 97dc568, both, "clean build, views committed", +43.7 (top flow), 0, +12.2 (FF), 1 edge (cleared by the router), 0, n/a, r12-release-1.1.rst
   r12, 6641c94, both, "make signoff, stopped: lane FAIL on spare tie net names", n/a, n/a, n/a, n/a, n/a, n/a, r12-release-1.1.rst
   r12, 49554fc, top, "clean build and sign-off of the top: one crossing entry matched nothing", n/a, n/a, n/a, n/a, n/a, n/a, r12-release-1.1.rst
   r12, 422de2a, lane, "one make signoff, clean checkout: PASS", +23.4, 0, +9.6 (FF), 0, 0, "5,631", r12-release-1.1.rst
   r12, 422de2a, top, "one make signoff, clean checkout: PASS", +43.5, 0, +12.2 (FF), 1 edge (cleared by the router), 0, "10,279", r12-release-1.1.rst
   r13, 00e2df1, both, "clean build, views committed as 2d71b04", +15.1 (top flow), 0, +12.3 (FF), 0, 0, n/a, r13-release-1.2.rst
   r13, 2d71b04, both, "make signoff, clean checkout: lane PASS, top FAIL on clock pins at TT (64.8 ps, limit 60)", +15.3, 0, +12.3 (FF), 0, 0, n/a, r13-release-1.2.rst
   r13, 83106d1, top, "clean build, second layout for the clock aims", +15.4 (top flow), 0, +12.1 (FF), 0, 0, n/a, r13-release-1.2.rst
   r13, 0c9c110, both, "clean build, views committed as 7eb4b59", +15.1 (top flow), 0, +5.6 (FF), 0, 0, n/a, r13-release-1.2.rst
   r13, 7eb4b59, lane, "one make signoff, clean checkout: PASS", +22.5, 0, +9.8 (FF), 0, 0, "5,644", r13-release-1.2.rst
   r13, 7eb4b59, top, "one make signoff, clean checkout: PASS", +14.9, 0, +4.7 (FF), 0, 0, "7,652", r13-release-1.2.rst
   r14, "first RTL patch, not committed", lane, "patch built: window counters stopped on a whole-count compare, setup -152.1 ps at SS; RTL patch changed", -152.1 (flow), n/a, n/a, n/a, 0, n/a, r14-release-1.3.rst
   r14, 0def492, both, "make signoff, clean checkout: lane PASS, top FAIL on rebuilt (no committed top views with the patched lane)", +17.5, 0, +9.8 (FF), n/a, 0, "5,644", r14-release-1.3.rst
   r14, a7ed4c8, top, "whole sign-off again on the same build, top views committed: PASS", +14.9, 0, +4.7 (FF), n/a, 0, "7,652", r14-release-1.3.rst
   r15, "trials before ecf7dc3", lane, "patch routed with every other net held: 40 nets rerouted, M6 and V5 unchanged; five variants", +14.9 (flow), 0, n/a, n/a, 0, n/a, r15-release-1.3.rst
   r15, 5fc9895, lane, "one make signoff, clean checkout: PASS; signoff run --release: PASS", +15.1, 0, +9.8 (FF), n/a, 0, "5,644", r15-release-1.3.rst
   r15, 5fc9895, top, "one make signoff, clean checkout: PASS; signoff run --release: PASS", +14.9, 0, +4.7 (FF), n/a, 0, "7,652", r15-release-1.3.rst
   r16, "657ca63, release 1.3's bench", both, "bench at 0.666 ns: release 1.3's bench FAIL in the two sweeps runs, the grade's PASS at 0.666 and 0.709 ns", n/a, n/a, n/a, n/a, n/a, n/a, r16-release-1.4.rst
   r16, "release 1.3's layouts (5fc9895)", both, "timed at 0.666 ns by endpoint class: lane, top and flat", -26.8 (flat), "-4,987.2 (flat)", n/a, n/a, n/a, n/a, r16-release-1.4.rst
   r16, "22dac77 to 48e5c47", top, "the grade's top, builds t1 to t10 (table in the record)", "-15.7 to +41.2 (global route)", 0, n/a, 0, 0, n/a, r16-release-1.4.rst
   r16, 514f1c0, lane, "one make signoff, clean checkout: PASS", +21.4, 0, +8.1 (FF), 0, 0, "5,637", r16-release-1.4.rst
   r16, 514f1c0, top, "one make signoff, clean checkout: PASS", +23.0, 0, +10.9 (FF), 0, 0, "7,847", r16-release-1.4.rst
   r17, "dfbb0fb, unmended and mended sources", both, "bench run gated_commit: FAIL without the hold, PASS with it, W = 64 and 32", n/a, n/a, n/a, n/a, n/a, n/a, r17-release-1.5.rst
   r17, 948cc23, lane, "one make signoff, clean checkout: PASS at 0.666 and at 0.709 ns", "+23.4 (0.666), +45.9 (0.709)", 0, +9.3 (FF), 0, 0, "5,606", r17-release-1.5.rst
   r17, 948cc23, top, "one make signoff, clean checkout: PASS at 0.666 and at 0.709 ns", "+21.8 (0.666), +63.5 (0.709)", 0, +12.0 (FF), 0, 0, "7,746", r17-release-1.5.rst
   r17, 948cc23, both, "releases 1.2 and 1.3 rebuilt: final DEFs equal to r15's", n/a, n/a, n/a, n/a, n/a, n/a, r17-release-1.5.rst
