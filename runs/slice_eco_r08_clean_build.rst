..
   ===========================================================================
   slice_eco_r08_clean_build.rst  Slice ECO of the clean build at 337b21b
   ===========================================================================

==================================================
Slice ECO run 8: clean build at commit 337b21b
==================================================

1. Run
======

``make slice-eco-views`` (kit update, the ECO stage on the routed database
of slice run 12, the final stage and the slice's views under the updated
kit) ran at 8 threads beside the top's build, in 27 minutes. ``signoff run
signoff/dwc_slice_eco.toml -j 4 --record`` took 32 minutes, and ``make
memory-clock-check LEVEL=dwc_slice MEMORY_CLOCK_SUFFIX=_eco`` ran after it.

2. Result
=========

The ECO's summary equals that of slice ECO runs 5 to 7.

==========================  ========  ========
Figure (ECO's extraction)   before    after
==========================  ========  ========
setup WNS at SS             -2.3 ps   +2.8 ps
setup TNS at SS             -2.3 ps   0
hold WNS at FF              +8.7 ps   +8.8 ps
hold WNS at SS              +12.5 ps  +12.5 ps
slew and capacitance misses 0         0
==========================  ========  ========

It delayed 4 capture clocks by one buffer, resized 8 cells, moved 1 and
rerouted 46 nets with 0 route DRC. The sign-off run gave SIGNOFF PASS with
29 checks passed (antenna, rebuilt, levels, faults and record not
applicable), and every figure of slice ECO runs 5 to 7.

.. code-block:: text

   setup/func/SS  +2.813 ps     hold/func/FF  +7.974 ps    hold/func/SS  +13.338 ps
   drop/VDD 0.13443 %, drop/VSS 0.13757 % (at most 0.4 each)
   clock arrival 247.4 ps at SS, port skew 26.9 ps, clock slew 23.3 ps
   power 39.08 mW, router violations 0, DRC 0, LVS pass
   SIGNOFF PASS dwc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The memory clock check passed at SS and FF on all 18 clock pins.
