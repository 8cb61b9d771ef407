r07: whole sign-off of both levels
=====================================

``signoff run`` ran on both routed levels, the lane first (its run is read by
the top's level check), with ``--record``. Layouts of commit 231753d, the top
rebuilt at f3ef4f2 with its trunk nets named apart from their cells (the
first top run stopped in seven checks on 58 cells and nets of one name).

Lane (26 passed, open on ``ir`` alone)::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 0.60857 % (at most 0.5), at clkbuf_leaf_180_core_clk (61.722, 72.63)
            fail drop/VSS: 0.64114 % (at most 0.5), at u_flip.written0[116] (62.127, 72.36)
    SIGNOFF OPEN vtm_lane (not signed off): 26 passed; open: ir

Top (21 passed)::

    FAIL  crossings    1 of 2 items passed        (entries added after the run: passes, see below)
    OPEN  electrical   12 of 13 items passed      port_buffers: 724 ports meet logic with no buffer
    FAIL  slack        41 of 42 items passed      hold/shift/FF: -9.1 ps, ro_ready to u_ro_arbiter.port_select
    FAIL  equiv        5 of 6 items passed        lane scan_in pins rewired by stitching (held at 0 after the run: passes)
    FAIL  rtl          5 of 6 items passed        the same lane scan_in pins (passes after the run)
    FAIL  lvs          6 of 7 items passed        wells: 1,560 n-wells reach no tap, inside the lanes' areas
    FAIL  ir           0 of 2 items passed        drop/VDD 22.3%, drop/VSS 23.5% at the 128x64 register files
    OPEN  levels       0 of 1 items passed        vtm_lane's run is OPEN
    SIGNOFF FAIL vtm_top (not signed off): 21 passed

Passing at the top, among others: bench, gatesim (three random starts and all
ones, on the final netlist), coverage (100%), mutants, structure, parasitics,
corners, setup and functional hold at both corners, clocks (13 of 13, port
skew within 5% of the period at every port register), sdc, constrained,
exceptions, routing, drc (360 of the 1,800 windows), grid, macros, placement
and power (589.9 mW at TT on the workload).

After the run, the top's configuration got its crossing entries (a run of
``--only crossings`` then passed 6 of 6) and holds the lanes' ``scan_in`` pins
at 0 for the netlist comparisons, as scan stitching rewires them after
synthesis (``--only equiv`` and ``--only rtl`` then passed 6 of 6 each). The remaining misses stand in
``signoff/pending`` with these figures.

Not found yet: why the top's run sees n-wells without taps inside the lanes'
areas, which the lane's own run passes, and why the register files see more
than 20% of drop. The lane's drop has a known fix that moves its pins (r05).
