..
   ===========================================================================
   top_short_repair_r05.rst  Short repair of the top, run 5
   ===========================================================================

==========================================
Top short-repair run 5: the short mended
==========================================

1. Run
======

``make top-short-repair-final`` (``flow/top_short_repair.mk``,
``flow/eco/short_repair.tcl`` and ``flow/eco/short_check.tcl``, commit
3607e1e) ran on the routed database of top port-clock run 2: the router's
rule check over the whole die in a session of its own, the post-route
repair led by the step that places the driver of each signal net at a short
two rows higher, the extraction after, and the rule check once more in a
session of its own. It ran at 8 threads alone on the machine, in 39
minutes for the stage and 6 for the final report and GDS.

2. Result
=========

.. code-block:: text

   rule check before: 285 marks, 1 shorts
   [INFO FLW-0949] u_encoder/hold11171 (BUFx2_ASAP7_75t_R) at a short, now eco_short_move_0 2 rows higher
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0981] ECO rerouting 18 nets
   [INFO FLW-0982] ECO detailed route left 0 violations
   rule check after: 284 marks, 0 shorts

=============================  ========  ========
Figure (stage's extraction)    before    after
=============================  ========  ========
setup WNS at SS                +20.0 ps  +19.9 ps
setup WNS at FF                +214.8 ps +214.7 ps
hold WNS at FF                 +11.7 ps  +12.0 ps
hold WNS at SS                 +29.1 ps  +29.1 ps
slew misses                    0         0
open drivers                   0         0
router violations              0         0
=============================  ========  ========

8 cells added (the moved buffer and 7 hold buffers), 1 removed, 1 resized,
18 nets rerouted, all 434 clock nets held, 0 route DRC. The stage's
database is the frozen top that sign-off, the hand-off and the top ECO
take.
