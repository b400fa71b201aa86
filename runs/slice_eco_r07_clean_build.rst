..
   ===========================================================================
   slice_eco_r07_clean_build.rst  Slice ECO of the clean build at 7c7e3e5
   ===========================================================================

==================================================
Slice ECO run 7: clean build at commit 7c7e3e5
==================================================

1. Run
======

``make slice-eco-views`` (kit update, the ECO stage on the routed database
of slice run 11, the final stage and the slice's views under the updated
kit) ran at 8 threads beside the top's build, in 21 minutes, of which the
ECO stage took 18 (its detailed route 930 s). ``signoff run
signoff/dwc_slice_eco.toml -j 6 --record`` took 12 minutes.

2. Result
=========

The ECO's summary equals that of slice ECO runs 5 and 6: setup -2.3 ps
before and +2.8 ps after at SS on its own extraction, hold +8.7 ps before
and +8.8 ps after at FF, 4 capture clocks delayed by one buffer, 8 cells
resized, 1 cell moved, 46 nets rerouted, 0 route DRC. The sign-off run gave
SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels, faults and
record not applicable), and every figure of slice ECO runs 5 and 6.

.. code-block:: text

   setup func SS  +2.813 ps     hold func FF  +7.974 ps    hold func SS +13.338 ps
   drop VDD 0.134 %, VSS 0.138 %      power 39.081 mW
   clock arrival 247.4 ps at SS, port skew 26.9 ps, clock slew 23.3 ps
   router violations 0, DRC 0, frozen: outline, pins, pin order, ports, logic 0 changes
   SIGNOFF PASS dwc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make memory-clock-check LEVEL=dwc_slice`` and the same with
``MEMORY_CLOCK_SUFFIX=_eco`` pass at SS and FF on slice runs 11 and ECO
run 7: all 18 memory clock pins lie within their registers' window.

3. Rerun on the flow of the edge keep-outs
==========================================

The ECO's route script then gained the keep-outs beside the partitions'
edges and the closed tracks at marks (commit of top repair run 5). Both act
only where a partition stands or where the route leaves a mark, and the
slice has neither, so ``make slice-eco-views`` ran the ECO again (46 nets
rerouted, 0 violations) and wrote a DEF equal to this run's, line for line
apart from its header, and the same LEF and Liberty views. ``signoff run
signoff/dwc_slice_eco.toml -j 6 --record`` on it gave SIGNOFF PASS again
with the same figures.
