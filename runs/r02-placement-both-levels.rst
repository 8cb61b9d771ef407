r02: both levels placed at full size, at the real clock
=========================================================

Commit 6f41a61, from a clean clone, ``make flow check-floorplan`` with four
threads. Timing is at the slow corner with ideal clocks, scan flops in place of
every plain flop, 5% OCV and the specification's uncertainty. The top is placed
with the placed lane's abstract, so its figures that cross into a lane rest on
that abstract and are estimates.

.. image:: r02-top-place.png
   :width: 600

.. image:: r02-lane-place.png
   :width: 160

===========================  ==================  ==================
figure                       ``vtm_lane``        ``vtm_top``
===========================  ==================  ==================
outline                      64.0 x 107.46 um    599.1 x 296.2 um
utilization at floorplan     68%                 62%
utilization after placement  71.4% (check)       63.9% (check)
placed cells (no taps)       31,841              about 67,000 with
                                                 ``scan_en`` tree
worst setup slack, SS        +14.1 ps            +121.6 ps
total negative slack         0                   0
worst hold slack, SS         +19.1 ps            +18.1 ps
global route                 not run             clean (trial)
run time                     about 35 s          about 55 s
===========================  ==================  ==================

The lane's ten worst paths are all inside the pattern generator, from one hash
round's registers to the carry-select sum of the next (17 to 18 logic levels,
+14.1 to +26.1 ps). The top's worst path runs from the readout arbiter's
``shown`` flop to ``ro_data[78]`` against the 320 ps output budget::

    core_clk   121.6  ro_data[78]
    path delay 152.4  u_lane7/ring_rst_n
    asynchronous 345.2 u_core_reset_sync.stage2/RESETN
    rx_clk_4  1235.8  u_lane4/rx_die
    ring_clk  4116.5  ring_out_reg[5]

Two earlier placements of the top decided RTL and constraint changes before
this one:

- The ring head kept the per-lane gate request, ``gate_req`` and both enable
  flops at the west end, while the floorplan puts the enable flops beside
  their gates above each lane. The paths to lanes 5 to 7 crossed the die and
  missed by up to 194 ps. Each lane now has its own gate control beside its
  gates (``top_gate_control``), and the request reaches it through flops.
- The scan clock muxes were written as one expression, which synthesis built
  with a redundant term, so holding ``test_mode`` low did not block
  ``scan_clk`` in timing and the clock-gating checks on the muxes missed by
  514 ps. The mux is now two named kit cells, and the miss is gone.

What failed or was not checked: the floorplan check failed on the top (pin
sides missing from the top's settings, and a utilization band of one point
that the placed 63.9% overshoots). Clock trees, routing and hold repair were
not run. The early sign-off was not run on these DEFs.
