r09: the top's M8 and M9 straps at half the pitch
==================================================

The top of r08 was open on static drop alone: 2.77% VDD and 2.87% VSS against
its 1.5% share. The drop map showed the cause by columns. The first register
file (``u_hist0``) of every odd column dropped 19.4 mV, and the same register
file of every even column about half as much, so the worst spot followed how
the 74.88 um column pitch falls against the 21.6 um pitch of the M8 and M9
straps. M8 and M9 carry no signals, so their straps went to 10.8 um
(``flow/top/config.tcl``), and the top was rebuilt at commit 2591a3d with
``make final-top gds-top`` at eight threads. The lane is the one of r08.

.. image:: r09-top-final.png
   :width: 600

=====================================  ===================  ===================
figure (top)                           r08                  r09
=====================================  ===================  ===================
static drop VDD / VSS (sign-off)       2.77 / 2.87 %        1.29 / 0.89 %
worst point                            u_mem7.u_hist0       core_trunk_east
setup SS, flow                         0.0 ps               0.0 ps
hold SS / FF, flow, functional         +26.5 / +9.6 ps      +27.1 / +10.1 ps
hold FF, flow, shift                   +9.6 ps              +10.1 ps
global-route overflow                  0                    1 edge
router violations                      0                    0
insertion to top flops, SS (trunk)     361.8 ps             371.2 ps
skew in the top, SS (trunk / check)    35.3 / 49.4 ps       48.4 / 61.0 ps
spread at the 16 gate inputs, SS       6.3 ps               6.1 ps
SLVT share of the top's cells          3.17 %               10.99 %
flat shift hold SS / FF                -24.6 / -25.1 ps     -19.1 / -21.0 ps
=====================================  ===================  ===================

The placement is not the same as in r08: the new grid changed the placer's
and the repairs' results, and with them the trees. Two figures got worse. The
project's clock check reads 61.0 ps of skew in the top, from the earliest
memory clock pin (316.2 ps) to the latest top flop (377.1 ps), against 60 ps;
the trunk report, which reads arrivals midway between early and late, gives
48.4 ps. And global routing left one edge over capacity (usage 6 of 5, two
clock leaf nets of an SRAM group beside a register file), which detailed
routing cleared. Both stand in the pending list. The repairs also used more
super-low threshold cells, still far under the 28% limit.

Project checks on this layout (``make project-checks``, ``make check-scan``)::

    pass  core_clk insertion to top flops and memories           377.1  limit 380
    FAIL  core_clk skew in the top                                61.0  limit 60
    pass  core_clk insertion to lane flops from the port         384.2  limit 650
    pass  core_clk skew across the hierarchy                      68.0  limit 120
    pass  SLVT share: lane 4.01%, top 10.99%, chip 5.53%
    pass  xprop, resets (both levels)
    flat  func: setup -0.0 ps, hold +8.1 ps; shift: hold -19.1 ps SS, -21.0 ps FF
    scan: 4 passed, 0 failed (2 lane chains, 16 top chains)

Sign-off, the whole top run::

    PASS  slack        42 of 42, setup/func/SS 0 ns, hold/func/FF and hold/shift/FF +0.8 ps
    PASS  electrical   13 of 13 (port_buffers: 0 ports meet logic with no buffer)
    PASS  lvs          7 of 7 (0 n-wells reach no tap)
    PASS  mutants      all 100 % (30 of 30), control 95 % (19 of 20)
    PASS  levels       vtm_lane's run says PASS
    FAIL  ir           drop/VDD 1.2899 % (at most 1.5), 9.03 mV at core_trunk_east
                       drop/VSS 0.89314 % (at most 1.5), 6.25 mV at clkbuf_1_1__f_core_leaf4_clock
                       fail pending/drop/VDD: nothing fails under the pending row vtm_top:ir:drop/VDD: remove the row
                       fail pending/drop/VSS: the same for drop/VSS
    SIGNOFF FAIL vtm_top (not signed off): 28 passed; failed: ir

Both drop items pass. The check failed only on the two rows for the drop of
r08, which the pending list still held when the run started; they were
removed during the run. With the corrected list every check of the top has
passed on this layout, but not in one run, so the top is not signed off until
a whole run gives SIGNOFF PASS. Functional hold at FF has only 0.8 ps left
(``u_ro_arbiter.u_quad0`` scan hops), against 9.6 ps in the flow's own timing.

A second whole run on the same layout, with the corrected list::

    PASS  ir           drop/VDD 1.2899 %, drop/VSS 0.89314 % (at most 1.5)
    PASS  slack        42 of 42 (hold +0.8 ps at FF)
    PASS  drc          3 of 3
    PASS  levels       1 of 1
    SIGNOFF PASS vtm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the lane's run of r08 (SIGNOFF PASS on the same lane layout), the command
passes at both levels. The project's flat timing in shift mode and its clock
check of the top's skew still miss, so the design is not signed off.
