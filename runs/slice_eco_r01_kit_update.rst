..
   ===========================================================================
   slice_eco_r01_kit_update.rst  First kit-update ECO of the frozen slice
   ===========================================================================

==========================================
Slice ECO run 1: kit update on slice run 8
==========================================

1. Run
======

``make kit-update`` wrote the updated kit (132 banned cells, none of them in
the frozen netlists; capacitance 12% higher on M1 to M3 and 7% on M4 to M7),
and ``make slice-eco-views ECO_THREADS=4`` repaired the frozen routed slice of
run 8 with it (commit 6ab584b): extraction with the updated rules, repair by
sizing with every unchanged cell locked, incremental global routing and
detailed routing, fill, the flow's report and GDS with the updated layer RC,
and the slice's views again. ``flow/eco/check_eco.py`` passed: no banned
cell, and every memory in its frozen place and orientation. The LEF written
from the ECO slice has the same pins.

The first attempt stopped in setup repair with RSZ-0074: rebuffering reads
the incremental global routes, which hold no route for a net that only its
detailed wires carry. Setup is now repaired by sizing, pin swapping and
cloning (``-skip_buffering``).

2. Result
=========

The ECO's own extraction before and after the repair gives the figures of
the following table.

==============================  ==================  ==================
Figure, updated kit             Frozen slice        After the ECO
==============================  ==================  ==================
Setup WNS / TNS at SS           -2.3 / -2.3 ps      -2.3 / -2.3 ps
Hold WNS at FF                  +10.5 ps            +10.5 ps
Hold WNS at SS                  +18.4 ps            +18.0 ps
Slew and capacitance misses     0 / 0               0 / 0
Cells added / resized / moved   -                   0 / 11 / 1
Nets rerouted                   -                   52
Route DRC                       -                   0
Runtime                         -                   47 min (44 in detailed route)
==============================  ==================  ==================

The kit update costs the slice 3.3 ps on its worst path, the read-accumulate
step of bank 7 (+1.0 ps frozen). Repair reached +10.4 ps on the extracted
parasitics, but the detailed router reworks every net in a fresh session, and
the routed result returned to -2.3 ps. The same happened on a copy of slice
run 7, where the repaired slack came out 6 to 13 ps below what repair saw.

``signoff run signoff/dwc_slice_eco.toml -j 6`` judged the ECO slice with the
updated extraction rules at every corner. It passed 28 checks, frozen among
them (outline, pins, their order, ports and logic unchanged), and failed on
setup and on the record, which holds no ECO figures yet.

.. code-block:: text

   fail setup/func/SS: -0.002315 ns (at least 0), g_bank[7].u_bank.u_sram.u_macro/rdata_out[32] to g_bank[7].u_bank.sum[63]$_DFF_P_/D; 1 of 7534 endpoints miss
   pass hold/func/SS: 0.011881 ns
   pass total: 39.08 mW on the run test=workload, mode func, corner TT
   SIGNOFF FAIL dwc_slice_eco (not signed off): 28 passed; failed: slack, record

3. Open
=======

Setup at SS is 2.3 ps short after the update. A second repair on the ECO's
own routed output, or a repair margin that covers the router's rework, is the
next step; each costs another 45 minutes of detailed routing.
