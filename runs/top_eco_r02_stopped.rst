..
   ===========================================================================
   top_eco_r02_stopped.rst  Top kit-update ECO on top repair run 4, stopped
   ===========================================================================

===============================================
Top ECO run 2: started on top repair run 4
===============================================

1. Run
======

``make top-eco-final`` started the kit-update ECO of the top from the
database of top repair run 4, timed on the views of slice ECO run 6, with
the flow of commit 662fb89.

Before its repair, the ECO's extraction with the updated rules read the
following figures at the installed kit's margins.

==============================  ==================
Figure                          Before the ECO
==============================  ==================
Setup WNS / TNS func, SS        -2.4 / -3.8 ps
Hold WNS func, FF / SS          +4.1 / +32.1 ps
Pins over the slew limit, SS    0
Open loads                      0
==============================  ==================

The repair left the clocks of two registers of the register file as they
were, resized 11 cells and added 29 buffers in 30 nets for slew at the 20%
margin, swapped the Vt of 3 cells for setup and added one hold buffer. It
rerouted 89 nets with 384 clock nets held fixed and 49 keep-outs beside the
wide trunk. Its detailed route went from 1,061 violations after the first
pass to 52, 13, 2, 2 and 1, and held the one through its 26th pass.

2. End
======

The run was stopped in its 26th routing pass. Its start carries the open
M2 mark of top repair run 4, which the ECO's route kept, and the next
attempt at that mark changes the slice's views, so the frozen top and this
ECO are both built again. The run was not judged, and it wrote no figures
after its repair.
