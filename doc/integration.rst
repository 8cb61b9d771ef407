Integration notes
=================

These notes are for the chip team that places ``vtm_top`` in the tester ASIC.
Ports, registers and behaviour are in the interface specification, and the
floorplan and clocking in the design plan.

Hand-off views
--------------

``make signoff`` builds every view from a clean checkout. The views are not
committed.

.. csv-table::
   :header: view, where ``make handoff`` puts it from

   "GDS of the top with the lanes merged, and of the lane", "``build/top/final/vtm_top.gds``, ``build/lane/final/vtm_lane.gds``"
   "netlists after routing", "``build/top/final/vtm_top.v``, ``build/lane/final/vtm_lane.v``"
   "parasitics of the top", "``build/top/final/vtm_top.spef`` (the lane's come from sign-off's own extraction)"
   "lane abstract", "``build/lane/abstract/vtm_lane.lef`` and one Liberty per corner (SS, TT, FF)"
   "constraints of both modes", "``constraints/vtm_top.func.sdc``, ``constraints/vtm_top.shift.sdc``"

Clocks and resets
-----------------

``core_clk`` must enter at the middle of the south edge, between the pins of
lanes 3 and 4, because the trunk rises from there. Each ``rx_clk[N]`` enters
under its lane. ``ring_clk`` enters on the west edge. The four clocks are
asynchronous to each other, and the constraints bound every crossing between
them. Each reset is active low, may be asserted at any time, and must stay low
for at least 20 ns with every clock running. An ``rx_rst_n[N]`` pulse abandons
the open wordlines of lane N, so software that resets an rx domain should send
each die's next wordline from its first step. Lane N's rx port takes words
again at most 12 rx cycles after the later of the pulse's end and 300 core
cycles after its start, or after ungating if the lane was gated.

Software
--------

A die's window base, seeds and tag take effect only when its ``COMMIT_d``
register is written. Write the whole set, then the commit, at least 16 ring
cycles before the wordline's first word.

Modes
-----

In the functional mode ``test_mode`` and ``scan_en`` are held low. In the shift
mode both are high and ``scan_clk`` clocks every flop through the scan muxes at
the clock roots. ``test_mode`` may change only while the clocks are stopped.
The shift-mode constraints give every port 5 ns against ``scan_clk``.

Pins
----

The lane's rx pins sit under each lane on the south edge, its flip-bitmap pins
above its memory column on the north edge, the readout port in the middle of
the north edge, and the ring, scan and test pins on the west edge. Inputs are
timed as driven by a ``BUFx4_ASAP7_75t_L`` and outputs as loaded by 5 fF.

Power
-----

The top carries VDD and VSS on M8 and M9 and joins them to each lane's M6
straps through M7. The IR-drop budget is 1.5% in the top and 0.5% in the lanes.
The supply feed points of the package are not known yet. Sign-off feeds each
level over its own supply pins, so its drop figures leave out the package and
the bumps.
