..
   ===========================================================================
   top_eco_r03.rst  Top kit-update ECO on top port-clock run 1
   ===========================================================================

==================================================
Top ECO run 3: kit update on the signed-off top
==================================================

1. Run
======

``make top-eco-final`` (flow/eco.mk, commit 337b21b) ran the kit-update ECO
of the top on the database of top port-clock run 1, the frozen top as
signed off, timed on the views of slice ECO run 8. It ran at 8 threads with
the frozen top's sign-off sharing the cores, in 58 minutes: 50 of them in
the detailed route, and 5 in the final stage.

2. Result
=========

=============================  ========  ========
Figure (ECO's extraction)      before    after
=============================  ========  ========
setup WNS at SS                -23.6 ps  -0.1 ps
setup TNS at SS                -53.7 ps  -0.1 ps
setup WNS at FF                +203.7 ps +203.4 ps
hold WNS at FF                 +9.6 ps   +9.0 ps
hold WNS at SS                 +29.0 ps  +29.0 ps
slew misses                    0         1
router violations              0         0
=============================  ========  ========

The updated kit's wire capacitance took 38 ps of setup at SS from the
frozen top (+14.6 ps at sign-off, +13.7 ps on the stage's extraction). The
ECO delayed the clocks of two capturing registers by one buffer each
(``u_regfile/u_core_registers/answer_rdata[4]`` at -23.6 ps, and
``answer_rdata[1]``), left the others as they were, where hold or a port
budget forbade it, and mended the 34 pins within the 20% slew margin by
resizing 7 cells and adding 21 buffers in 27 nets. Setup repair by sizing
resized 8 cells (3 up, 5 to a faster Vt) and took its estimate from -21.8 to
+12.2 ps. The summary counts 23 cells added, 14 resized, 75 nets rerouted
with 386 clock nets fixed, and 0 route DRC after the detailed route went
from 943 violations after its first pass to 0.

The stage's own extraction after the route reads -0.1 ps at SS and one pin
over the slew limit, so the ECO is not closed on its own figures. The sign-off
command's reading of it is recorded in the README where it ended before this
record's commit.
