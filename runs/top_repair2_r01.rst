..
   ===========================================================================
   top_repair2_r01.rst  Second round of the post-route repair
   ===========================================================================

==========================================================
Top repair round 2, run 1: the last setup and slew misses
==========================================================

1. Run
======

``make top-repair2-final`` (``flow/top_repair2.mk``, commit 539d07d) ran the
post-route repair script a second time, on the routed database of top
repair run 5, with the same settings: extraction, slew repair, setup repair
by sizing and Vt swap only, hold repair to the 12 ps margin, incremental
route with the 385 clock nets fixed and the keep-outs beside the trunk and
the slice edges, fill, extraction. At 8 threads alone on the cores it took
33 minutes, 31 of them in the detailed route, and the final report and GDS
4 more.

2. Result
=========

The slew repair found 12 pins within its 20% margin (2 cells resized, 4
buffers in 10 nets). The setup repair resized 2 cells on the path to
``u_encoder/count_word[7]`` (one upsized, one to a faster Vt), which took
its estimated slack from -17.6 to +13.7 ps. The hold repair added 33
buffers at 32 endpoints under the margin. The summary counts 37 cells
added, 4 resized, 1 moved and 83 nets rerouted. The route went from 338
violations after its first pass to 15, 9, 3, 3 and 0 after its 6th, with no
reroute round.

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

Its database is the top as signed off (top sign-off on it recorded in the
README) and the start of the top's ECO.
