r06: the routed top meets setup and functional hold
======================================================

Commit 231753d, ``make gds-lane abstract-lane`` and then ``make gds-top
pictures-top`` with eight threads (lane 2 min, top 7.5 min). Two rebuilds from
the same inputs gave identical routed and final databases. The lane is the
one of r04 and r05 (M5 straps at 5.4 um).

.. image:: r06-top-final.png
   :width: 600

=====================================  ================  ================
figure (top, extracted)                r04               r06
=====================================  ================  ================
setup, SS, functional                  -133.3 ps         0.0 ps, TNS 0
hold, SS / FF, functional              +2.7 / -8.0 ps    +28.7 / +9.6 ps
setup, FF, functional                  +58.6 ps          +34.2 ps
hold, SS / FF, shift                   not measured      +26.1 / -1.7 ps
router violations, overflow            0, 3 edges        0, 0
trunk to the gate inputs, SS           221 to 225 ps     191 to 196 ps
spread at the 16 gate inputs, SS / FF  3.8 / 3.3 ps      4.9 / 4.6 ps
insertion to top flops, memories, SS   406.8 ps          369.3 ps
skew in the top, SS / FF               47.7 / 36.3 ps    37.3 / 32.6 ps
=====================================  ================  ================

What changed, each from the paths of r04:

- Each top chain now starts and ends at a scan flop beside its ports on the
  core clock's tree, so the port wires end at flops (``scan_out`` from -133 ps
  to +189 ps in the functional mode). A relay flop follows a chain that ends
  on another tree, behind its lockup latch.
- The lockup latch behind each input stage sits beside the element it feeds,
  which cleared the scan hops between the core and ring trees.
- The trunk uses a faster root mux and wider M6 and M7 wires, and each
  column's top flops hang on two leaf trees, one by the gate strip and one for
  the north strip. Trees are balanced on a global route.
- ``scan_clk`` is buffered at its port towards the west and east muxes, and it
  enters the core mux late enough that the core trees come 10 ps after the
  ring tree in shift mode.
- Hold repair keeps 10 ps in hand, since hold lost up to 8 ps between global
  and detailed routing.

The one miss left in the flow's own timing is shift-mode hold at FF, -1.7 ps,
``ro_ready`` into ``u_ro_arbiter.port_select`` and ``ready_seen``, whose tree
comes about 45 ps after the mean arrival that the port budget counts from. A
shift-mode hold repair overfilled the rows by the ring head and failed
detailed placement, so it was taken out. The row stands in the pending list.

The project's checks on these two final layouts (``make project-checks``)::

    pass  core_clk insertion to top flops and memories   376.7  limit 380
    pass  core_clk skew in the top                        50.9  limit 60
    pass  core_clk skew across the hierarchy              58.4  limit 120
    pass  rx_clk_N insertion / skew                 151.9 / 12.9  limits 380 / 60
    pass  SLVT share: lane 3.11%, top 4.08%, chip 3.32%
    pass  four-state reset check, 6,674 samples, 0 unknown
    flat func SS setup  -4.3 ps (core_rst_n into u_lane0's reset synchronizers)
    flat shift hold     -251.8 ps at SS, -199.8 ps at FF (lanes' rx-to-core paths)

The check script reads the latest late arrival (376.7 ps) where the trunk
report takes the middle of early and late (369.3 ps). The flat shift misses
come from ``scan_clk`` reaching each lane's rx pin about 150 ps and its core pin
about 375 ps after the port. Both flat misses are in the pending list.

The earlier trial with the lane's denser M5 straps (r05) gave this same top
flow 144 router violations, -29.5 ps setup and -1.8 ps hold, and was taken
back.
