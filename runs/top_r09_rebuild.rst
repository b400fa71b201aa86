..
   ===========================================================================
   top_r09_rebuild.rst  Top rebuilt on a replaced machine
   ===========================================================================

========================================
Top run 9: rebuild on another new machine
========================================

1. Run
======

``make top-final`` rebuilt the top from an empty build folder on the slice
of slice run 10 (flow of commit caf6d03, whose top inputs are those of top
run 8). The slice's views took 1 minute, synthesis 1, the floorplan 1,
placement 5, the tree 1, global routing 8 and detailed routing 44 at 8
threads, with the slice's sign-off and ECO sharing the cores. The final
report and GDS took 3 minutes.

2. Result
=========

The route went from 7,037 violations after the first pass to 1,048, 749,
20, 6, 6, 1, 1, 1 and 0. The post-route repair's extraction of this
database, with the installed kit, reads the figures that sign-off gave top
run 8, so the rebuild repeats it. It was not judged by the sign-off
command, since the top is signed off after the post-route repair.

The figures are given in the following table.

==============================  ==================  ==================
Figure                          Top run 8           Top run 9
==============================  ==================  ==================
Setup WNS func, SS              +2 ps (sign-off)    +2.1 ps (repair's)
Hold WNS func, FF               +2 ps (sign-off)    +0.5 ps (repair's)
Pins over the slew limit, SS    18 (sign-off)       18 (repair's)
Router violations               0                   0
==============================  ==================  ==================

The repair's own extraction of top run 8 was not kept, so the two columns
come from different timers. Setup and the slew count agree, and hold at FF
reads 1.5 ps lower in the repair's.
