..
   ===========================================================================
   top_r10_slice_outline.rst  Top rebuilt with the slice obstructed to its edge
   ===========================================================================

=====================================================
Top run 10: slice obstructed up to its outline
=====================================================

1. Run
======

Top repair run 4 left one M2 mark where the router ran ``net4920`` along
the 0.54 um strip inside ``u_slice0``'s outline that the slice's abstract
leaves open. Top run 10 rebuilds the top with the flow of commit e1a70ab,
whose slice views draw the obstruction to the outline on M1 to M4 and M6,
the routing layers that hold no slice pin. The slice's pins on M5 and its
supply pins on M7 keep the abstract's own obstruction.

The views, synthesis, floorplan, placement and tree took 10 minutes and
global routing 13, at 8 threads with the CI run sharing the cores. Global
routing ended with no overflow on any layer, and 310,632 um of wire against
308,795 um in top run 9. The repair after global routing found 71 slew
misses and added 689 hold buffers, against 70 and 777 in top runs 8 and 9.

2. State at this record
=======================

At this record the detailed route was running, with 7,365 violations after
its first pass and 1,106 after its second (top run 9: 7,037 and 1,048),
so the run is not judged.
Its result, the post-route repair on it, the sign-off and the top's ECO are
the next steps.
