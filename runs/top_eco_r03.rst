..
   ===========================================================================
   top_eco_r03.rst  Top kit-update ECO on top port-clock run 1
   ===========================================================================

==================================================
Top ECO run 3: kit update on the signed-off top
==================================================

1. Run
======

``make top-eco-final`` (flow/eco.mk, commit 337b21b) ran the kit-update ECO
of the top on the database of top port-clock run 1, the frozen top as
signed off, timed on the views of slice ECO run 8. It ran at 8 threads with
the frozen top's sign-off sharing the cores, in 58 minutes: 50 of them in
the detailed route, and 5 in the final stage.

2. Result
=========

=============================  ========  ========
Figure (ECO's extraction)      before    after
=============================  ========  ========
setup WNS at SS                -23.6 ps  -0.1 ps
setup TNS at SS                -53.7 ps  -0.1 ps
setup WNS at FF                +203.7 ps +203.4 ps
hold WNS at FF                 +9.6 ps   +9.0 ps
hold WNS at SS                 +29.0 ps  +29.0 ps
slew misses                    0         1
router violations              0         0
=============================  ========  ========

The updated kit's wire capacitance took 38 ps of setup at SS from the
frozen top (+14.6 ps at sign-off, +13.7 ps on the stage's extraction). The
ECO delayed the clocks of two capturing registers by one buffer each
(``u_regfile/u_core_registers/answer_rdata[4]`` at -23.6 ps, and
``answer_rdata[1]``), left the others as they were, where hold or a port
budget forbade it, and mended the 34 pins within the 20% slew margin by
resizing 7 cells and adding 21 buffers in 27 nets. Setup repair by sizing
resized 8 cells (3 up, 5 to a faster Vt) and took its estimate from -21.8 to
+12.2 ps. The summary counts 23 cells added, 14 resized, 75 nets rerouted
with 386 clock nets fixed, and 0 route DRC after the detailed route went
from 943 violations after its first pass to 0.

The stage's own extraction after the route reads -0.1 ps at SS and one pin
over the slew limit, so the ECO is not closed on its own figures.

3. Sign-off
===========

``signoff run signoff/tracery_dwc_eco.toml -j 12 --record`` took 24 minutes
and gave SIGNOFF FAIL: 26 checks passed (frozen among them: outline, pins,
pin order, ports and logic as frozen; LVS, DRC deck of 258 rules, routing,
bench, gatesim, mutants, coverage, power 171.3 mW), and four failed:

.. code-block:: text

   fail setup/func/SS -0.000137 ns, u_regfile/u_core_registers/command_word[0]$_DFFE_PP_/QN
        to u_regfile/u_core_registers/answer_rdata[2]$_DFFE_PP_/D; 1 of 8290 endpoints
   fail slew/func/SS 1 pins over; worst wire5287/A 0.4012 ns (at most 0.32), likewise at TT and FF
   fail clocks slew/func/TT 60.272 ps (at most 60), g_link[0].u_link/result_data[26]$_DFF_P_/CLK;
        4 of 3758 pins over
   error drop/VDD power.sources: ['M9', 38.04, 21.568] lies on no wire of VDD

Hold passed at +9.0 ps at FF and +29.0 ps at SS. The IR check could not
run: the ECO configuration still gave the bump feed points of the top's
earlier grid, which ``scripts/bump_sources.py`` had written before the grid
got its added M9 straps, and the frozen configuration had been regenerated
since. The ECO configuration now carries the frozen one's points (the same
bumps on the same grid). ``signoff run signoff/tracery_dwc_eco.toml --only
ir -j 8`` on it took 8 minutes and passed: drop/VDD 1.4149% (9.9 mV at
``u_slice3``) and drop/VSS 1.3193% (9.23 mV), against 2.1%, 0.004 points
over the frozen top's. The whole ECO run was not repeated with the
corrected points. The other three misses are listed in
``signoff/pending``; a second ECO round aimed at them (a clock leaf buffer
resized for the clock slew, the net into ``wire5287`` buffered, the
``answer_rdata[2]`` path sized) was not run.
