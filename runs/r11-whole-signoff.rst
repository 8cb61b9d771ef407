r11: one make signoff from a clean checkout
===========================================

Commit cb5c1a3 was cloned into an empty folder, with ``build/`` a link to an
empty folder, and built with ``make signoff SIGNOFF_FLAGS=--record
TOOL_THREADS=8``: synthesis, both levels to GDS, the top's abstracts and the
views, the sign-off command at both levels, the project's checks, the scan
shift simulation and the floorplan check. ``runs/signoff.csv`` is the record
of that run.

A first run of the same kind at ba901ef gave the same layouts (equal DEFs,
SPEFs equal but for the date, and views equal to the committed ones). Its
lane passed, and its top failed one check: a lockup latch on the ring clock's
tree before the relay flop at the end of chain 4 was a crossing that no
``[[crossing]]`` entry named. It carries scan data, read only in shift mode,
as the entry for the lockup latches before the lanes' chains says, and that
entry now names the relay flops too. Nothing else changed.

.. image:: r11-top-final.png
   :width: 600

.. image:: r11-lane-final.png
   :width: 300

Sign-off
--------

The verdict lines of the run::

    SIGNOFF PASS vtm_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS vtm_top: 30 passed; not applicable: frozen, antenna, faults, record

Figures of sign-off (the flow's own final timing, on the same extraction, in
brackets):

======================================  ======================  ======================
figure                                  vtm_lane                vtm_top
======================================  ======================  ======================
setup, functional, SS                   +25.6 ps (+25.2)        +10.7 ps (+10.8)
hold, functional and shift, FF          +9.4 ps (+9.4)          +8.7 ps (+8.7)
hold, functional, SS                    +22.1 ps                +35.5 ps
static drop (share of the rail)         0.41% (0.5%)            1.06% (1.5%), estimate
power on the workload, TT               15.8 mW                 579.2 mW without the
                                                                lanes, of which the
                                                                memories 535.3 (estimate)
mutants caught, all / control           100% / 95%              100% / 100%
coverage, lines and branches            100%                    100%
router violations, DRC, LVS             0, pass, pass           0, pass, pass
placed cells                            34,513                  78,681 (own cells)
die                                     64.0 x 109.08 um        601.3 x 297.8 um
                                        (6,981 um2)             (179,086 um2)
======================================  ======================  ======================

Project checks
--------------

``make project-checks``, ``make check-scan`` and ``make check-floorplan`` in
the same run::

    FAIL  core_clk and scan_clk clock-path slew 116.9 ps at one pin (SS), limit 100
    pass  core_clk insertion to top flops and memories           372.4  limit 380
    pass  core_clk skew in the top                                45.1  limit 60
    pass  core_clk insertion to lane flops from the port         406.9  limit 650
    pass  core_clk skew across the hierarchy                      79.6  limit 120
    pass  rx_clk_N insertion 137.4 to 138.5, skew 12.8            limits 380, 60
    pass  clock slew lane: worst 69.4 ps (SS), 53.8 ps (FF)
    pass  SLVT share: lane 3.31%, top 2.66%, chip 3.17%
    pass  xprop on rtl, resets (both levels)
    flat  func: setup +12.6 ps SS, hold +8.7 ps FF; shift: hold +22.1 ps SS, +8.7 ps FF
    scan  2 lane chains and 16 top chains pass; each damaged netlist is rejected
    floorplan  lane PASS; top PASS (2.019 wide to tall, 7 channels of 11.168 um)

The flat timing's clock-tree item fails on the same pin as the slew checks.
The pin stands in the pending list with the three attempts of r10. The
flow's own final timing, read on the same extraction, agreed with sign-off's
to within 0.4 ps at both levels (table above). The whole run took 88 minutes
on eight threads beside other work.

What was not run
----------------

Nothing of ``make signoff`` was left out. After it, on the same build,
``make handoff`` wrote the views and their manifest, and ``make
handoff-timing`` timed both levels in both modes at SS, TT and FF with the
handed-off SDCs: all 24 worst slacks came within 1 ps of sign-off's (largest
difference 0.79 ps). ``signoff run --release`` passed at both levels on the
first clean build, whose layouts equal these (release document).
