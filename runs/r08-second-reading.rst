r08: the second reading's four cases, and both levels rebuilt
==============================================================

A later reading of the plan found four cases (S1 to S4 in the review table).
Each was first shown failing on the lane of r07, then fixed in the lane's RTL
and the specification, and both levels were rebuilt from the new RTL with the
layout fixes of this round. Layouts of commit e7f00dd, built with
``make gds-lane abstract-lane`` and ``make final-top gds-top`` at eight
threads. The whole sign-off then ran on both levels with ``--record``.

.. image:: r08-top-final.png
   :width: 600

.. image:: r08-lane-final.png
   :width: 200

The four cases
--------------

========  ============================================  ===========================================
case      shown on the lane of r07                      after the fix
========  ============================================  ===========================================
S1        reset-domain check: 12 reset-synchronizer     0 of 6 flops flagged; crossings 10 of 10;
          flops of the lane take a foreign reset on      crossing unit test 6 seeds, latest release
          their asynchronous pin                          of the rx side 7 rx edges after rx_rst_n
S2        ``commit``: wordline 1 ran with a mixed set   ``commit`` passes at W = 64 and 32
          (record beat 30 differs from the model)
S3        ``abandon``: a probe word taken before the    ``abandon`` passes, with both dies of lane 0
          lane could be ready; ``resets``: record beat   abandoned at once
          36 carries the abandoned wordline's counts
S4        ``nostep0``, ``throughput``, ``errors`` and   all pass
          ``gating``: flips at later steps on entries
          that step 0 did not write
========  ============================================  ===========================================

``workload`` and ``ring`` passed on both lanes. The RTL change also removed two
registers that no port can show: the step and column kept for tag-only
entries, and the readout's record-age flag, which never decides because two
records of a lane never wait together.

Mutants of the lane: 30 of 30 caught, and 18 of 20 in the control draw. The
bench was given new checks for the survivors of the first draw (FIFO drop
counters of lane 0 read while counting, both dies abandoned together, readout
stalls at every beat boundary, the hazard across dies timed at the bitmap
port, an rx reset while gated). Two survivors are left, each with its reason:

- ``lane_ring_node.v:226``, the shadow load's condition inverted: the shadows
  then follow the holding register at once instead of after the handshake.
  The holding register changes only at a transfer's start, so the shadows
  differ only within the specification's 16 ring cycles after a commit, where
  either set is allowed. The crossings check judges this structure.
- ``lane_resets.v:91``, the acknowledge left out of the rx side's FIFO reset:
  the rx side then leaves reset a few rx cycles earlier, but its ready level
  still passes a two-flop synchronizer that the core side has cleared by then,
  at the specified clock periods.

The top's mutant run (quick sign-off) left one survivor, the core reset's
synchronized copy stuck at 1 in a lane's ring-side transfer reset: the
transfer's toggles then keep running through a core reset, and the handshake
still delivers the committed sets.

Layout changes
--------------

- Top taps are the lane's LVT tap. Sign-off's well check credited the lanes'
  1,560 n-wells with their taps only once the top's own taps were of that kind.
- Port buffers are placed by script beside each rx and ring input pin, in line
  with the lane pin that each one feeds (732 buffers).
- In shift mode scan_clk is delayed into each rx mux and before each lane's
  ring pin, so that the three clock pins of a lane meet within 8 ps, and
  inputs and the gate-request synchronizers that miss a hold margin in shift
  mode get delay cells beside their registers.
- The register files get a dense grid of their own with M7 straps to M8, the
  rail ends beside the memories are fed, and the channels between memories
  get M5 pairs. The lane gets inner M5 straps that stop 2 um short of its
  north edge, so its M5 pins keep their tracks.
- Every lane input meets a buffer: core_rst_n and ring_rst_n, which feed only
  their own reset synchronizers now, had none, and repair had removed one.

Figures
-------

=====================================  ===================  ===================
figure                                 r07                  r08
=====================================  ===================  ===================
lane cells, synthesized / placed       28,800 / 33,598      29,131 / 33,993
lane outline                           64 x 107.19 um       64 x 109.08 um
die                                    599.1 x 295.9 um     601.3 x 297.8 um
lane setup SS / hold (sign-off)        +13.5 / +5.8 ps      +33.2 / +3.3 ps
lane static drop VDD / VSS             0.61 / 0.64 %        0.35 / 0.34 %
top setup SS, flow                     0.0 ps               0.0 ps
top hold SS / FF, flow, functional     +28.7 / +9.6 ps      +26.5 / +9.6 ps
top hold FF, flow, shift               -1.7 ps              +9.6 ps
router violations, overflow            0, 0                 0, 0
insertion to top flops, SS (trunk)     369.3 ps             361.8 ps
skew in the top, SS (trunk)            37.3 ps              35.3 ps
spread at the 16 gate inputs, SS       4.9 ps               6.3 ps
flat shift hold SS / FF                -251.8 / -199.8 ps   -24.6 / -25.1 ps
flat func setup SS                     -4.3 ps              0.0 ps
=====================================  ===================  ===================

One earlier build of the same scripts, on a lane without the buffers at its
reset ports, routed clean but gave 402.3 ps of insertion to the top's flops:
its trees of the SRAM groups came out five levels deep and 25 ps later, and
the balance step brings every tree to the latest. Why the tree builder made
those trees deeper from a slightly different placement is not known. The
build recorded here meets the target with 18 ps in hand.

Project checks on the final layouts (``make project-checks``)::

    pass  core_clk insertion to top flops and memories           369.1  limit 380
    pass  core_clk skew in the top                                49.4  limit 60
    pass  core_clk insertion to lane flops from the port         384.7  limit 650
    pass  core_clk skew across the hierarchy                      64.9  limit 120
    pass  rx_clk_N insertion / skew                      at most 167.0 / 13.9
    pass  SLVT share: lane 4.01%, top 3.17%, chip 3.83%
    pass  xprop on rtl: 6674 samples, 0 unknown
    pass  resets vtm_lane: 6 flops with asynchronous pins, 0 fail
    pass  resets vtm_top: 4 flops with asynchronous pins, 0 fail
    flat  shift.SS: FAIL hold slack -24.6 ps (clear_ack into its rx synchronizer)
    flat  shift.FF: FAIL hold slack -25.1 ps (clear_idle into its core synchronizer)

The flat shift-mode misses are all on crossing paths inside the lanes, whose
D inputs are not used in shift mode: the lane's own shift hold at those
registers is a few picoseconds, and the three clock legs above each lane share
almost no path, so on-chip variation across them costs about 25 ps. The lane
needs that much more shift-mode hold on paths between registers of different
clock pins.

Sign-off
--------

Lane, the whole run::

    PASS  ir           drop/VDD 0.354 % (at most 0.5), drop/VSS 0.342 %
    PASS  slack        36 of 36, setup/func/SS +33.2 ps, hold/shift/FF +3.3 ps
    PASS  mutants      all 100 % (30 of 30), control 90 % (18 of 20)
    SIGNOFF PASS vtm_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top, the whole run::

    PASS  electrical   13 of 13 (port_buffers: 0 ports meet logic with no buffer)
    PASS  slack        42 of 43, setup/func/SS 0 ns, hold/func/FF +6.6 ps, hold/shift/FF +6.6 ps
           fail pending/hold/shift/FF: nothing fails under the pending row: remove the row
    PASS  lvs          7 of 7 (wells pass)
    PASS  mutants      all 100 % (30 of 30), control 95 % (19 of 20)
    OPEN  ir           drop/VDD 2.7724 % (at most 1.5), 19.4 mV at u_mem7.u_hist0.u_ram
                       drop/VSS 2.872 % (at most 1.5), 20.1 mV at u_mem7.u_hist0.u_ram
    FAIL  levels       vtm_lane's run says PASS; fail pending/*: nothing fails under the pending row vtm_top:levels
    SIGNOFF FAIL vtm_top (not signed off): 26 passed; failed: slack, levels; open: ir

The two failures are pending rows that no longer stood over a miss. They were
removed after the run, and the top is then open on its static drop alone
(``--only slack,levels,ir`` with the corrected list)::

    PASS  slack        42 of 42 items passed
    OPEN  ir           drop/VDD 2.7724 %, drop/VSS 2.872 % (at most 1.5) at u_mem7.u_hist0.u_ram
    PASS  levels       1 of 1 items passed

The register files' own grid took the drop
from 22.3% to 2.8%, but the register file of the easternmost column still
drops almost twice the top's share, and why is not found yet.
