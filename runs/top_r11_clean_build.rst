..
   ===========================================================================
   top_r11_clean_build.rst  Top of the clean build at commit 7c7e3e5
   ===========================================================================

=============================================
Top run 11: clean build at commit 7c7e3e5
=============================================

1. Run
======

Top run 11 is the flow of top run 10 (commit e1a70ab, the slice obstructed
to its outline on M1 to M4 and M6), rebuilt with ``make top-final`` from an
empty build folder on slice run 11, at 8 threads with the slice's ECO and
sign-off sharing the cores. The views, synthesis, floorplan, placement and
tree took 10 minutes, global routing 11 and detailed routing 52.

2. Result
=========

Global routing ended with no overflow and 310,632 um of wire, as in top
run 10. The detailed route went from 7,365 violations after its first pass
and 1,106 after its second (as top run 10) to 2 after its 9th, and held 2
to its 49th and last pass. Both are one mark, reported as an M4 spacing and
an end-of-line spacing violation between ``net10038`` and ``u_slice0``:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_slice0 net:net10038
     bbox = (112.3070, 148.6080) - (112.3200, 148.6320) on Layer M4
   (pass 30: the same mark at y 162.816 to 162.840)

``net10038`` runs up the channel west of ``u_slice0`` on M5 at x 112.188,
jogs on M4 at y 148.62 to the M5 track at x 112.284, the last track before
the slice's west edge at x 112.320, and runs on that track to y 183.756.
On M5 the abstract keeps its own obstruction 0.54 um inside the outline,
since the slice's pins are there, so the track is free on M5. On M4 the
obstruction now reaches the outline, and the M4 end of the jog's via lies
0.013 um from it. The router moved the jog along the edge from pass to pass
and never took the net off the edge track.

The extraction that opens the post-route repair read setup +12.1 ps at SS,
hold -14.8 ps at FF (TNS -27.2 ps) and 13 slew misses on this database.

3. Next
=======

The post-route repair (top repair run 5) closes the two M5 tracks and the
two M7 tracks outside each slice's west and east edges for its routes, which
takes ``net10038`` and any other wire there off the edge track, closes the
track at each mark that is left for the reroute of the marked nets, and stops
each detailed route at 30 passes (commit of this record).
