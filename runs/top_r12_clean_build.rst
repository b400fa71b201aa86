..
   ===========================================================================
   top_r12_clean_build.rst  Top of the clean build at commit 337b21b
   ===========================================================================

=============================================
Top run 12: clean build at commit 337b21b
=============================================

1. Run
======

Top run 12 is the top's flow at commit 337b21b, rebuilt with ``make
top-port-clock-final`` from an empty build folder on slice run 12, at 8
threads with the slice's ECO and both slice sign-off runs sharing the cores.
Its first stages (views to ``top-final``) are those of top runs 10 and 11.
The views, synthesis, floorplan, placement and tree took 21 minutes, global
routing 14 and detailed routing 55.

2. Result
=========

The detailed route ended on the same 2 violations as top run 11, one mark
reported twice between ``net10038`` and ``u_slice0``:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_slice0 net:net10038
     bbox = (112.3070, 148.6080) - (112.3200, 148.6320) on Layer M4

The extraction that opens the post-route repair (top repair run 6) read
setup +12.1 ps at SS, +212.4 ps at FF, and hold -14.8 ps at FF and +20.4 ps
at SS, the figures of top run 11. The post-route repair rounds that follow
are recorded with their own runs.
