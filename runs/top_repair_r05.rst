..
   ===========================================================================
   top_repair_r05.rst  Post-route repair of top run 11, with edge keep-outs
   ===========================================================================

=========================================================
Top repair run 5: edge keep-outs, clean route, one setup miss
=========================================================

1. Run
======

``make top-repair-final`` on top run 11, with the flow of commit b763406:
for its route, the two M5 and M7 tracks outside each slice's west and east
edges are closed (16 keep-outs), the 43 wide trunk segments keep their
keep-outs, the 384 clock nets are held fixed, and the route stops at 30
passes. At 8 threads, with the slice's ECO and its sign-off sharing the
cores for the first half hour, the stage took 56 minutes, 54 of them in the
detailed route, and the final report and GDS 4 more.

2. Result
=========

The detailed route went from 2,113 violations after its first pass, as the
wires on the closed tracks were taken up, to 163, 144, 60, 1, 1 and 0 after
its 7th pass. No reroute round was needed. ``net10038`` left the edge
track.

The repair found 67 slew misses (33 cells resized, 37 buffers in 38 nets),
no setup miss, and 207 hold endpoints under the 12 ps margin (124 hold
buffers), and gave 6 far loads of shared tie cells their own ties. The
summary counts 264 cells added, 33 resized, 2 moved and 583 nets rerouted.

The extraction after the stage, on the same rules as before it:

=============================  ========  ========
Figure                         before    after
=============================  ========  ========
setup WNS at SS                +12.1 ps  -17.6 ps
setup TNS at SS                0         -17.6 ps
hold WNS at FF                 -14.8 ps  +7.2 ps
hold TNS at FF                 -27.2 ps  0
hold WNS at SS                 +20.4 ps  +29.1 ps
slew misses                    13        1
=============================  ========  ========

The one setup miss:

.. code-block:: text

   Startpoint: in_last (input port clocked by clk)
   Endpoint: u_encoder/count_word[7]$_SDFFE_PN0P_ (SDFHx1_ASAP7_75t_L)
     939.5  clock network delay 539.5 + input external delay 400.0
     hold10797 (BUFx2, R) 50.3, input200 (BUFx2, L) 30.4,
     u_encoder/hold10872 (BUFx2, R) 29.0, INVx1 14.7, AND2x2 23.0,
     AO21x1 38.2, OR3x1 65.4, OR3x1 (SL) 58.3, OR2x2 36.2, OR3x1 55.0,
     XNOR2x2 48.3, AND2x2 29.2
     1442.7  data arrival; 1425.1 required (477.4 clock, 30 uncertainty,
     22.3 setup)
     -17.6   slack; next endpoint count_word[6] +25.7 ps

   max slew: wire5283/A  328.9 ps (limit 320.0)

The path runs from the ``in_last`` stream input into the encoder's word
count. Both hold buffers on it, ``hold10797`` at the port and
``u_encoder/hold10872``, were added by this stage's hold repair (the routed
database of top run 11 holds neither), for the hold paths that ``in_last``
also feeds. The repair timed them on its estimate of the new wires, with the
setup margin of 10 ps kept; the routed and extracted wires read 27.6 ps
more. The slew miss is at the input of ``wire5283``, a ``BUFx16f`` that the flow
put on a long wire, and it was not among the 13 misses before the stage.

3. Next
=======

A second round of the same script on this routed database (``make
top-repair2-final``, ``flow/top_repair2.mk``) repairs the slew miss, sizes
the path and keeps hold; its database becomes the top as signed off.
