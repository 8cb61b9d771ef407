r10: shift legs, trunk, extraction and tree margins
===================================================

The layouts of r08 and r09 passed the sign-off command at both levels but
missed the project's own checks on flat shift hold and on the top's skew, and
several figures sat at their limits. This record covers the builds that went
after those misses class by class, from commit 2591a3d to the layout of r11.
Builds were made with ``make final-top gds-top`` (and the lane's targets) at
eight threads, each into a folder of its own, and judged with
``make project-checks``. Figures marked "check" come from the project's clock
check (latest late arrival, derates off), "trunk" from the trunk report
(arrivals midway between early and late), both at SS.

Flat shift hold
---------------

The flat failures of r09 (-19.1 ps SS, -21.0 ps FF) were paths between
registers of different clock pins inside the lanes, such as
``u_ring_node.held_sets`` into the shadow registers. The lane alone timed
them with its three pins at the same instant. In the top, the ring leg reached
lane 1's registers 59 ps before the core leg, where the lane alone had 19 ps:
the legs shared nothing below ``scan_clk``'s port, and the balance of the
legs, made on a global route, drifted by up to 40 ps once the trunk was
extracted. The RTL now takes each lane's rx and ring scan clock from its own
partition gate (one mux a lane for the ring pin), so the legs share the
trunk, and the lane repairs shift hold between registers of different pins
against a range of 20 ps (``flow/lane/shift_repair.sdc``, 424 hold buffers).

=====================================  ==================  ==================
figure                                 r09                 this work
=====================================  ==================  ==================
lane legs after the core pin, SS / FF  -46 to +16 ps       -4 to +4 ps
flat shift hold, SS / FF               -19.1 / -21.0 ps    +22.1 / +9.4 ps
flat functional hold, FF               +8.1 ps             +9.4 ps
=====================================  ==================  ==================

Correlation with sign-off
-------------------------

The top's flow gave +9.6 ps of hold at FF on ``u_ro_arbiter.u_quad0`` scan
hops where sign-off gave +0.8. Stage by stage, the launch and capture clock
paths differed on the trunk, by 25 to 35 ps at FF. The trunk's wires were
0.16 um wide under a non-default rule, and the two extractions of the same
layout disagreed on them (one trunk net of about 150 um):

====================================  ==============  ==============
extraction                            capacitance     resistance sum
====================================  ==============  ==============
the router's, as the flow used it     44.6 fF         643 ohm
the router's, with via resistance     44.6 fF         643 ohm
sign-off's (OpenROAD, from the DEF)   22.7 fF         2,121 ohm
OpenROAD, without via resistance      22.7 fF         1,879 ohm
====================================  ==============  ==============

Sign-off reads the trunk at the least width, and the router's extraction took
no via resistance. The trunk now keeps the least width (with a repeater every
80 um), and both flows extract with OpenROAD and the kit's via resistance, as
sign-off does (``flow/extract.tcl``). Timing the r09 layouts with the
handed-off SDC on that extraction gave sign-off's worst slacks to within
0.83 ps at both levels, modes and corners.

Setup at 0.0 ps
---------------

The top's setup of 0.0 ps came from lockup latches that borrowed time: the
chain's input stage sat by its port, and the hop to the first latch crossed
the die (87 ps borrowed). A relay flop of the stages' tree now stands beside
each chain's first element. The latch behind each lane's chain then showed
the same borrow at 2.2 ps, since it hung on the lane's pin, about 110 ps
before the lane's registers launch; it now hangs on the leaf of the top's
flops by the lane. Functional setup at SS went from 0.0 to +33.9 ps in the
flow (build k).

Global-route overflow
---------------------

The overflow moved to the edges of the gcells under the lanes' south pins,
where the delay cells that hold the rx inputs in shift mode stood in a row
(1,144 cells, 5 edges). The rx ports now have a delay cell as their port
buffer, which left 434 cells in build i and 0 edges over capacity.

Clock trees
-----------

The project's clock check of r09 gave 61.0 ps of skew in the top and 377.1 ps
of insertion. With the trunk extracted as sign-off does, the flow saw the
trunk 30 ps slower than before, and the first build of this work read 403.6
ps. The builds then varied by up to 40 ps on nearly the same inputs. Counting
the buffer levels below each SRAM-group gate found the cause: the tree
builder gives each tree three levels, but repairs of long clock wires after
the tree added a fourth and fifth to some of them, each about 15 ps, and the
latest tree sets the insertion delay. The global route also placed single
trees up to 15 ps early against the extracted wires.

=====  =====================================================  ========  ========  =======
build  change                                                 latest    check     check
                                                              tree GR   insert.   skew
=====  =====================================================  ========  ========  =======
a      legs from the gate, buffers behind gate and muxes      384.5     403.6     n/a
a2     muxes drive the lane pins, ICGx4 gates                 370.0     385.4     52.6
b      trees aimed at 50 ps edges                             363.3     378.3     43.4
c      taps as nets, ICGx5, gate drives the lane pin          375.7     400.7     65.0
e      buffer behind the gate again, ICGx4                    349.5     371.7     53.7
f      clusters of 32 sinks (stopped early)                   371.7     n/a       n/a
g      balance step 10 with a smaller buffer                  357->425  stopped   stopped
h      rx port delay buffers, repair margins 15 ps            358.0     380.0     47.8
i      latch on the leaf, reset budgets, repair_clock_nets    356.9     386.5     45.0
j      north leaf buffers BUFx12f                             377.7     n/a       n/a
k      no repair_clock_nets, buffer sizing instead            358.4     381.8     44.5
l      trees aimed at 40 ps, tree skew 20 ps                  348.7     372.4     45.1
m      as l with ICGx5 and a 50 ps aim                        372.8     n/a       n/a
=====  =====================================================  ========  ========  =======

Three kinds of attempt did not help and were dropped: larger leaf clusters
(a trial at 40 sinks within 50 um made the latest tree 404 ps), a finer
balance (a 10 ps step ratcheted, since a buffer on a root with a long wire
added up to 40 ps and made that tree the latest) and larger gates (ICGx5 gave
later SRAM-group trees in both builds that tried it). Taps as nets took
15 ps off the trunk (gate inputs at 207 ps instead of 222), and a 40 ps aim
with 20 ps of tree skew gave the lowest trees.

Clock-path slew
---------------

Every SDC now limits clock paths to 100 ps. The lane's trees reach 69 ps at
SS. In the top, long wires inside the ring clock's tree and the north leaves
reached 111 to 117 ps on extracted wires. ``repair_clock_nets`` fixed them but
added levels (builds i and j), so tree buffers that drive a slow edge are now
sized up, and the north leaves start from a repeater among their flops.

What was not checked here
-------------------------

No whole sign-off was run on these builds; r11 has the run of the final
commit. The handed-off SDC comparison was made on the r09 layouts.
