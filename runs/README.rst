Runs
====

Each row is a run that decided something. Slack is setup at the slow corner in
ps, hold likewise; overflow is global-route overflow; DRC is the router's
count. Area is the placed standard-cell area of the level, scan flops at their
own size (at the top, its own cells with taps and buffers, from the floorplan
check's utilization less the memories and lanes).

=====  ==========  =========  ========  ========  ======  ========  ===  ==============  =============================
run    commit      stage      WNS       TNS       hold    overflow  DRC  area um2        record
=====  ==========  =========  ========  ========  ======  ========  ===  ==============  =============================
r01    (RTL of     synthesis  est. -3   n/a       n/a     n/a       n/a  4,416 lane,     r01-first-synthesis.rst
       19:00)                                                            4,930 top
r02    6f41a61     placement  +14.1     0         +19.1   not run   n/a  5,254           r02-placement-both-levels.rst
                   (lane)
r02    6f41a61     placement  +121.6    0         +18.1   0 (trial) n/a  about 9,400     r02-placement-both-levels.rst
                   (top)
=====  ==========  =========  ========  ========  ======  ========  ===  ==============  =============================
