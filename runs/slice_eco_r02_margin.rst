..
   ===========================================================================
   slice_eco_r02_margin.rst  Second kit-update ECO of the slice, 25 ps margin
   ===========================================================================

=================================================
Slice ECO run 2: a 25 ps setup margin, and why not
=================================================

1. Run
======

``make slice-eco-views ECO_THREADS=8`` repaired the frozen routed slice of
run 8 again under the updated kit, with the setup margin raised from 10 to
25 ps, since run 1's repaired slack had come back 12.7 ps lower once routed.
The first attempt stopped in setup repair with RSZ-0074 on a cloned gate, so
cloning and buffer removal were taken out of the setup moves as well, which
leaves sizing, Vt swapping and pin swapping. The flow files were those of
the working tree after commit 6dd9a81, with the two changes above.

2. Result
=========

==============================  ==================  ==================
Figure, updated kit             Frozen slice        After the ECO
==============================  ==================  ==================
Setup WNS / TNS at SS           -2.3 / -2.3 ps      -2.1 / -2.1 ps
Hold WNS at FF / SS             +10.5 / +18.4 ps    +10.5 / +18.2 ps
Slew and capacitance misses     0 / 0               0 / 0
Cells resized / pins swapped    -                   80 / 81
Nets rerouted                   -                   354
Route DRC                       -                   0
Runtime                         -                   25 min
==============================  ==================  ==================

Repair reported +20.6 ps at the end, and the routed result was -2.1 ps on the
same endpoint (bank 7, ``rdata_out[32]`` to ``sum[63]``).

3. Cause
========

Repair's iteration table shows the worst slack jumping from -30.9 ps to
+0.4 ps at one step with no move made. Once repair touches a net, it
estimates that net again from the incremental global routes, and a routed
database read back holds no global route for nets that only their detailed
wires carry (the same gap stops rebuffering with RSZ-0074, "found route to 1
pins, expected 8"). The touched nets then read almost no wire, and repair
stops on a path that has not changed.

With every wire taken off and the slice globally routed anew in a scratch
session (11 s), the same path read -14.1 ps on global-route parasitics, and
sizing left it there: the path is the memory's read (240 ps from ``rclk``,
with the memories' 10% derate) and a ripple of sixteen ``MAJx2`` stages that
are already SLVT. Bank 7's gated read clock reached its memory 0.9 ps before
the capturing register, the paths into that memory had 423.6 ps to spare,
and the paths out of ``sum[63]`` 635.5 ps.

4. Next
=======

The ECO feeds the clock gate of a memory whose launched paths miss the
margin from one level higher in the tree, where the paths into the memory
keep twice the margin after the move (``flow/eco/eco.tcl``); in a scratch
session this moved bank 7's read clock 42.2 ps earlier and left +0.4 ps as
the slice's worst setup on the extracted parasitics. The margin is back at
10 ps.
