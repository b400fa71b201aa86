..
   ===========================================================================
   top_eco_r01_kit_update.rst  First kit-update ECO of the frozen top
   ===========================================================================

========================================
Top ECO run 1: kit update on top run 6
========================================

1. Run
======

``make top-eco-final ECO_THREADS=8`` repaired the frozen routed top of run 6
under the updated kit, timed with the views written from slice ECO run 1
(commit 6ab584b): extraction with the updated rules, repair by sizing and
buffering with every unchanged cell locked, incremental global routing and
detailed routing, fill, then the flow's report and GDS merged with the ECO
slice. ``flow/eco/check_eco.py`` passed: no banned cell, and every slice and
memory in its frozen place and orientation.

2. Result
=========

The ECO's own extraction before and after the repair gives the figures of the
following table (the top alone, on the ECO slice's views).

==============================  ==================  ==================
Figure, updated kit             Frozen top          After the ECO
==============================  ==================  ==================
Setup WNS / TNS at SS           -13.2 / -31.2 ps    +16.2 / 0 ps
Hold WNS at FF                  -2.1 ps             +4.6 ps
Hold WNS at SS                  +23.3 ps            +23.6 ps
Slew misses                     52                  34
Capacitance misses              0                   0
Cells added / resized / moved   -                   19 / 16 / 1
Nets rerouted                   -                   71
Route DRC                       -                   0
Runtime                         -                   42 min (40 in detailed route)
==============================  ==================  ==================

The slew misses are the scan inputs to the slices' chains, held by case
analysis in function mode, which repair does not see (open in the frozen top
as well).

3. Not done
===========

``signoff run signoff/tracery_dwc_eco.toml`` and the project's checks on the
ECO pair were not run, so the top ECO is not judged. The insertion, skew and
IR drop of the frozen top (610.4 ps, 112.3 ps, 3.37% on VDD) are open and the
ECO does not touch them.
