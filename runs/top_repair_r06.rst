..
   ===========================================================================
   top_repair_r06.rst  Post-route repair of top run 12
   ===========================================================================

=====================================================
Top repair run 6: post-route repair of top run 12
=====================================================

1. Run
======

``make top-repair-final`` (flow/eco.mk, commit 337b21b) ran the post-route
repair on the routed database of top run 12 at 8 threads, in 75 minutes
with the hand-off of the slice configurations and a slice sign-off run
sharing the cores for part of it. Its inputs are those of top repair run 5.

2. Result
=========

Every figure of its summary equals that of top repair run 5.

=============================  ========  ========
Figure (stage's extraction)    before    after
=============================  ========  ========
setup WNS at SS                +12.1 ps  -17.6 ps
setup TNS at SS                0         -17.6 ps
setup WNS at FF                +212.4 ps +211.9 ps
hold WNS at FF                 -14.8 ps  +7.2 ps
hold TNS at FF                 -27.2 ps  0
hold WNS at SS                 +20.4 ps  +29.1 ps
slew misses                    13        1
router violations              2         0
=============================  ========  ========

It added 264 cells (6 of them tie cells), resized 33, moved 2 and rerouted
583 nets, with 0 route DRC. The setup miss is again at
``u_encoder/count_word[7]`` (-17.55 ps in the stage's report). The stage's
log counts one slew miss and does not name its pin. The second repair round
(top repair round 2, run 2) takes both.
