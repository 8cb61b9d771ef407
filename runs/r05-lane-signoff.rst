r05: first whole sign-off of the lane, and its static drop
============================================================

``signoff run signoff/vtm_lane.toml`` ran on the routed lane of commit
941d1a0 (13 minutes on a loaded machine). Every check passed but two::

    FAIL  ir           0 of 2 items passed, 780 s
            fail drop/VDD: 0.60857 % (at most 0.5), 4.26 mV at clkbuf_leaf_180_core_clk (61.722, 72.63)
            fail drop/VSS: 0.64114 % (at most 0.5), 4.49 mV at u_flip.written0[116] (62.127, 72.36)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vtm_lane: run once with --record, and commit it
    SIGNOFF FAIL vtm_lane (not signed off): 26 passed; failed: ir, record

The passing checks include bench, gatesim (three random starts and all ones),
coverage (100% of lines and branches), mutants, equiv, rtl, crossings,
structure, slack (+13.5 ps setup at SS, +5.8 ps hold), clocks, electrical, sdc,
constrained, exceptions, routing, drc (36 of 77 windows, as the deck draws
them) and lvs (metal and vias traced to every pin; ASAP7 has no device deck).
The lane draws 16.8 mW on the workload at TT.

Both worst points lay at the lane's east edge. The M5 straps started half a
pitch in from the west edge, so the last one stood 5 um short of the east
edge, and the M1 and M2 rails beyond it hung out alone. Centring the straps
took VSS to 0.48% and VDD to 0.60%, now under a clock buffer in the middle of
the lane. Halving the M5 pitch to 2.7 um (M6 unchanged at 5.4 um) then gave:

==========  ============  ============  ============
figure      before        centred       2.7 um M5
==========  ============  ============  ============
VDD drop    0.609%        0.597%        0.339%
VSS drop    0.641%        within limit  0.385%
setup, SS   +13.5 ps      not read      +32.6 ps
power       16.8 mW       16.9 mW       17.1 mW
==========  ============  ============  ============

The last two columns come from ``--only power,ir`` (and ``slack,routing`` for
the last) on a clean clone. Both grids moved the lane's M5 north pins, since
those keep clear of the straps. With the 2.7 um grid the top then routed with
144 violations, almost all at the lanes' north edges (end-of-line keep-outs,
spacing and shorts on V3 to V5 around the pins), -29.5 ps setup at SS and
-1.8 ps hold at FF. The lane went back to the first grid, which the top routes
cleanly, and the drop stays open in the pending list at 0.61% with this cause.
A next grid has to keep the M5 pin tracks where they are, for example by
adding the extra straps only away from the north edge.
