r04: both levels routed to GDS, first pass
============================================

The lane went from synthesis to GDS with its own clock trees and stitched
scan chains (``make gds-lane abstract-lane``, the flow of commit 941d1a0), and the top was routed with the routed lane's first abstract through
its own trunk, regional gates and trees. The top's global-route gate (no
overflow, setup no worse than -20 ps at SS) stopped the make flow, and the
stages after it were run past the gate by hand to see the whole picture. The
figures are from the two final databases, extracted, at SS with 5% OCV. The
project's own checks (clocks, SLVT, flat timing) ran on a frozen copy of both.

.. image:: r04-top-route.png
   :width: 600

.. image:: r04-lane-route.png
   :width: 160

============================  ===============  ===================
figure                        ``vtm_lane``     ``vtm_top``
============================  ===============  ===================
cells                         33,598           72,283 own cells
setup WNS, SS                 +13.5 ps         -133.3 ps
setup TNS, SS                 0                -1,841 ps
hold, FF                      +6.7 ps          -8.0 ps
router violations             0                0
wire length                   168,680 um       not read
core_clk insertion, SS        118 to 140 ps    406.8 ps (limit 380)
skew, SS                      22 ps            47.7 ps (limit 60)
spread at the 16 gate inputs  n/a              3.8 ps (limit 20)
SLVT share                    3.11%            3.12% (chip 3.11%)
============================  ===============  ===================

The lane meets its targets, and sign-off's ``slack, clocks, electrical,
placement, grid, routing`` checks pass on it. The top misses setup at SS on
four groups of paths::

    scan_out[*]                -133 ps  chains end near lane 7, ports on the west edge
    scan hops core <-> ring     -58 ps  long hops against the crossing bound
    u_core_reset_sync -> u_gate_ctl*.gated  -51 ps  reset fans out across the die
    ro_data[*]                  -39 ps  one select flop drives 134 port muxes

The last two were fixed in the RTL right after this run (a local reset flop
in each gate control, and a copy of the readout select for each port bit).
The first two go to the scan stitching, and hold at FF to hold repair.

The trunk takes 221 to 225 ps from the root to the gate inputs, against the
plan's 170 ps, which is why the insertion to the top's flops and memories
reaches 406.8 ps at SS. The trunk report at the final database::

    gate                       lane      input   mean ins    max ins     skew   sinks
    u_sram_gate5.u_cell           5      224.4      397.1      406.8     42.0    1360
    u_sram_gate3.u_cell           3      224.2      379.0      384.3     14.5    1360

Flat timing across the hierarchy (the project's script, both netlists, each
lane's parasitics by path) gives -121.9 ps setup at SS and -3.0 ps hold at FF
in the functional mode, and -224.7 ps hold at SS in the shift mode. The shift
misses lie inside the lanes, between rx and ring flops, because the top's
``scan_clk`` reaches each lane's rx, ring and core clock pins at different
times (about 250 and 570 ps at SS). Lane flops see 416.6 ps of insertion from
the ``core_clk`` port (limit 650) and 66.1 ps of skew across the hierarchy
(limit 120).

What failed or was not run: the top's make flow stopped at its own gate, and
the stages after it ran by hand. No whole sign-off ran. Antenna, DRC, LVS, IR
and power were not checked on either level.
