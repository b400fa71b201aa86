..
   ===========================================================================
   top_repair_r03.rst  Post-route repair of the top, keep-outs at the trunk
   ===========================================================================

================================================================
Top repair run 3: keep-outs beside the wide trunk, no BUFx2/x3
================================================================

1. Run
======

``make top-repair-final`` repaired the routed top of run 8 again, with the
flow of commit fa2ae69. Against top repair run 2:

- before the incremental detailed route, every M6 and M7 segment of a net
  whose non-default rule widens it gets an obstruction on its layer,
  widened by the kit's spacing for that width (0.072 um), and the
  obstructions are taken away after the route. On the database of run 2,
  the 49 keep-outs hold all 24 of sign-off's spacing marks. The router
  checks no rule between two fixed shapes, so the obstruction over the
  fixed trunk is no violation;
- the electrical repair may not use ``BUFx2`` or ``BUFx3``, whose buffers on
  long data wires gave run 2's three slew misses.

The repair held 385 clock nets fixed and kept new wires off 49 wide wire
segments. It added 6 ties, 35 repair buffers in 38 nets and 123 hold
buffers, and rerouted 404 nets. Its detailed route went from 1,335
violations after the first pass to 150, 108, 24, 2, 2 and 1. The 24 of the
fourth pass were spacing marks on M6 and M7, next to the keep-outs, which
the router then mended.

2. State at this record
=======================

At this record the route was in its 51st pass with one M2 spacing
violation left; top repair run 1 kept three to nine for 29 passes before
it cleared them at the 33rd. The stage has no result yet, so this run is not
judged, and the sign-off figures of the repaired top are those of top
repair run 2. The route stops at its 64th pass whatever is left, and the
stage then writes its database with the count of violations left; those
are for a scripted ECO on the routed database.

3. End
======

The machine was replaced before the route ended, and the run died with it,
so it was never judged. Top repair run 4 repeated it on the same flow with
one more step, and its route shows what run 3 would have ended with.
