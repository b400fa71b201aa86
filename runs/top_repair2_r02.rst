..
   ===========================================================================
   top_repair2_r02.rst  Second round of the post-route repair, clean build
   ===========================================================================

===========================================================
Top repair round 2, run 2: clean build at commit 337b21b
===========================================================

1. Run
======

``make top-repair2-final`` (``flow/top_repair2.mk``, commit 337b21b) ran the
second round of the post-route repair on the routed database of top repair
run 6, at 8 threads alone on the cores, in 31 minutes. Its inputs are those
of top repair round 2, run 1.

2. Result
=========

Every figure of its summary equals that of round 2, run 1.

=============================  ========  ========
Figure (stage's extraction)    before    after
=============================  ========  ========
setup WNS at SS                -17.6 ps  +17.5 ps
setup TNS at SS                -17.6 ps  0
setup WNS at FF                +211.9 ps +212.3 ps
hold WNS at FF                 +7.2 ps   +12.0 ps
hold WNS at SS                 +29.1 ps  +29.1 ps
slew misses                    1         0
router violations              0         0
=============================  ========  ========

It added 37 cells, resized 4, moved 1 and rerouted 83 nets, with 0 route
DRC. Its database is the start of the port-clock stage (top port-clock run
1). The sign-off command, run on it without recording, failed only the port
skew of one register at SS and TT, as on run 1; its DRC deck was stopped
unfinished. Top port-clock run 1 gives the figures.
