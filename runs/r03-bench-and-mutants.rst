r03: testbench at both widths, mutants at the top
===================================================

The top-level bench was run on the RTL at W = 64 and W = 32 through the
simulator's Verilator front end (``make test``, commit b929154), and sign-off's
mutant check ran on the top's configuration. All six runs pass at both widths.

=============  ===========  ==============  ===============
run            core cycles  beats checked   records checked
=============  ===========  ==============  ===============
workload       34,764       10,752          32
throughput     18,158       6,140           16
resets         53,286       17,429          60
errors         34,468       1,771           34
gating         32,623       5,606           32
ring           22,116       1,024           16
=============  ===========  ==============  ===============

The throughput run prints ``FIGURE core_cycles_per_word 2.00`` at both
widths. A build and all six runs take about 26 s, the runs alone about 5 s.

The errors run first held back the last word of a wordline whose previous
last word had been dropped at a full FIFO, because the FIFO kept a single
pending-last flag and merged a second dropped last word into the first. With
the last word sent, die 1 of lane 1 stopped with 60 words waiting and the
run failed. The FIFO now counts pending last words (up to three), the case
sends the last word, and the run passes. The same case fails on the old RTL.

Mutants (``signoff run signoff/vtm_top.toml --only mutants``, 6 min 38 s)::

    PASS  mutants      2 of 2 items passed, 395 s
          note: survivor 109 (control): rtl/lane_rx_fifo.v:102: 'drop & wr_last'
          inverted, in the logic of u_lane2.u_fifo1.take_last_tags

The survivor changes only the step and column stored for a tag-only entry.
No port shows them (a tag-only entry gives no flip bitmap and its record
carries no tags), so no bench run can catch it. This is listed as a weakness
of the design: those stored tags serve no output.

Not run here: coverage (a trial with a private configuration gave 100% of
lines and branches), gate-level runs, and the mutants of the lane's own
configuration.
