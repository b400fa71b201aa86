..
   ===========================================================================
   slice_eco_r06_rebuild.rst  Slice ECO rebuilt on a replaced machine
   ===========================================================================

=================================================
Slice ECO run 6: rebuild, and the reroute stage
=================================================

1. Run
======

``make slice-eco-views`` repeated the kit-update ECO on the rebuilt slice of
slice run 10, and ``signoff run signoff/dwc_slice_eco.toml -j 8 --record``
judged it. The stage was then run again on the flow of commit 662fb89,
which adds the reroute of the nets at the router's last marks
(flow/eco/route_cleanup.tcl). The slice's detailed route ends with no
violation (186, 4 and 0 over three passes), so that step does nothing here,
and the DEF written from the second database equals the one judged, line
for line, apart from its date.

The ECO took 18 minutes at 8 threads, 16 of them in detailed routing.

2. Result
=========

Every figure equals that of slice ECO run 5. The run gave SIGNOFF PASS.

.. code-block:: text

   figures: power_mw=39.081 setup_slack_ns=0.002813 hold_slack_ns=0.007974 cell_area_um2=4260.8
   SIGNOFF PASS dwc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's own extraction reads setup -2.3 ps before and +2.8 ps after at SS,
and hold +8.7 and +8.8 ps at FF. It delayed 4 capture clocks, resized 8
cells and rerouted 46 nets, with 0 route DRC, 0 slew or load misses and no
open load. ``make memory-clock-check LEVEL=dwc_slice MEMORY_CLOCK_SUFFIX=_eco``
passes at SS and FF.
