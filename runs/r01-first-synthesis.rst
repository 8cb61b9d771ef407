r01: first synthesis at full size, and the choice of CELLS_PER_WORD
=====================================================================

Both levels were synthesized from the first complete RTL, at the slow corner
with all three thresholds, the real clock (0.709 ns) and every register kept
under its own name. The lane was synthesized at both widths of the cell
datapath. The top was synthesized with ``vtm_lane`` as a black box, so its
count is the top's own cells.

========================  =======  ========  ========  =======  ==============
netlist                   cells    area um2  flops     SLVT     estimated miss
========================  =======  ========  ========  =======  ==============
``vtm_lane``, W = 64      28,904   4,416     8,326     4.8%     3 ps
``vtm_lane``, W = 32      24,247   3,692     7,131     7.3%     11 ps
``vtm_top`` (own cells)   29,183   4,930     13,557    3.2%     not read
========================  =======  ========  ========  =======  ==============

The aim is a placed lane nearest 33,000 cells, with W between 32 and 64. Taps,
port buffers and repair buffers add cells at placement, so the widest setting
lands nearest: at W = 64 the placed lane is counted in r02, while W = 32 would
end about 5,000 cells further away. ``CELLS_PER_WORD`` stays at 64. Nothing was
padded or cut to move the count.

The estimated misses are synthesis's own estimate of the layout. The path it
named at W = 64 is inside one round of the pattern hash, which the RTL had
already split into 16-bit halves with a carry select. Placement, not this
estimate, decides (r02).

Commands: ``make synth-lane CELLS_PER_WORD=64``, ``make synth-lane
CELLS_PER_WORD=32``, ``make synth-top``. Figures come from the cell reports in
``build/synth/*/summary.txt``.
