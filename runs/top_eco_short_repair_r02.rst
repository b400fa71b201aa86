..
   ===========================================================================
   top_eco_short_repair_r02.rst  Second short repair of the top ECO
   ===========================================================================

==============================================
Top ECO short repair run 2: the top ECO's end
==============================================

1. Run
======

``make top-eco-short-repair-final`` (flow/top_eco_short_repair.mk, commit
2854f72) ran the short repair once more on the routed result of top ECO
round 2 run 1, with the old sites of the moved drivers held while the
repair legalized (flow/eco/eco_short_repair.tcl), at 8 threads: 39 minutes
for the stage (32 of them in the detailed route) and 4 for the final stage.

.. code-block:: text

   FLW-0977 2 shorts in shorts_before.rpt
   FLW-0943 2 old sites of drivers at shorts to hold
   FLW-0949 hold11374 -> e2_eco_short_move_0, hold11485 -> eco_short_move_1
   FLW-0944 2 old sites held while the repair legalizes
   repair: 7 slew pins (1 resized, 1 buffer in 6 nets); no setup or hold violations
   FLW-0981 ECO rerouting 8 nets with 438 clock nets held; route: 69 violations
            after the first pass, 0 at the end
   FLW-0977 rule check after: 273 marks, 0 shorts
   summary: 3 cells added, 2 removed, 1 resized, 8 nets rerouted, 0 route DRC

=============================  ========  ========
Figure (ECO's extraction)      before    after
=============================  ========  ========
setup WNS at SS                +10.0 ps  +10.0 ps
setup WNS at FF                +206.9 ps +206.9 ps
hold WNS at FF                 +6.3 ps   +6.1 ps
hold WNS at SS                 +24.2 ps  +24.0 ps
shorts (router's rule check)   2         0
=============================  ========  ========

The two new cells stand on the same sites as in run 1, one row below the
old cells (``e2_eco_short_move_0`` at (414.828, 196.290) um,
``eco_short_move_1`` at (125.496, 194.670) um), so the held sites did not
decide the result: the route took another course than run 1's (69
violations after its first pass against 5) and ended with no short. Which
difference of input made the two routes differ is not known, and a repeat
of this stage on another database may need more than one run. After this
run the comment of flow/eco/eco_short_repair.tcl was corrected to say so;
the stage's inputs then changed in that comment only, so ``make`` runs the
stage once more, with the same commands.

2. Sign-off
===========

``signoff run signoff/tracery_dwc_eco.toml -j 12 --record`` on the stage's
database took 22 minutes alone on the machine and gave SIGNOFF PASS with
30 checks passed (antenna, rebuilt, faults and record not applicable;
levels reads the PASS of slice ECO run 8). Excerpts of its report:

.. code-block:: text

   pass setup/func/SS  0.007645 ns, in_valid to u_encoder/count_word[7]$_SDFFE_PN0P_/D
   pass hold/func/FF   0.006088 ns, u_queue/cmd_delta[46] to u_queue/g_slot[3].stored_delta[63]/SI
   pass hold/func/SS   0.024011 ns; setup/shift/SS 0.481 ns; setup/func/FF 0.20559 ns
   pass clocks slew/func/TT 59.838 ps (at most 60), g_link[0].u_link/result_data[26]; 0 of 3758 pins
   pass port_skew/func/SS/clk 0.028211 ns, TT 0.026448 ns, FF 0.025392 ns (at most 0.05)
   pass electrical slew/func/SS 0 pins over; worst g_link[1].u_link/_258_/Y 0.284 ns (at most 0.32)
   pass drop/VDD 1.415 %, drop/VSS 1.3193 % (at most 2.1); power 171.3 mW
   pass deck ran 258 rules; lvs 0 shorts, 0 opens of 23260 nets; routing 0 violations
   pass frozen: outline, pins, pin order, ports and logic 0 changes
   pass mutants 28 of 30 and 20 of 20; coverage 100 % lines, 99.62 % branches
   SIGNOFF PASS tracery_dwc_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The clock slew at TT passes by 0.16 ps, on the leaf that the first round
sized up and the second round's bound of 68 ps at SS left as it was.

3. Project checks
=================

``make -k signoff-scripts SIGNOFF_OUT=build/signoff_eco
SCRIPTS_OUT=build/signoff_scripts_eco MEMORY_CLOCK_SUFFIX=_eco
TOP_FINAL_CHECK=<this stage's 6_final.odb>`` on the sign-off runs of slice
ECO run 8 and this stage took 24 minutes beside the hand-off, and every
check passed:

.. code-block:: text

   flat_sta func SS: setup 2.8 ps, hold 24.0 ps; func FF: setup 220.2 ps, hold 4.9 ps
   flat_sta shift SS: setup 481.0 ps, hold 24.0 ps; shift FF: setup 694.2 ps, hold 3.6 ps
   clock_report SS: latest 579.2 ps (limit 600), skew 86.2 ps; streams 543.5 / 526.8 ps
   clock_report TT: latest 454.4 ps, skew 75.0 ps; streams 424.2 / 410.4 ps
   clock_report FF: latest 386.6 ps, skew 70.3 ps; streams 359.0 / 346.5 ps
   memory_clock_check dwc_slice and tracery_dwc, slow and fast: PASS
   check_slvt: top 13.9%, slice 15.7%, no SLVT state cell; check_floorplan_targets: PASS
   SCAN SHIFT PASS: 16 of 16 chains (slice), 88 of 88 chains, 17242 flops (top)
   reset_xcheck: PASS

``make handoff`` then wrote all four configurations (136 files in
build/handoff/MANIFEST.txt).

4. The top ECO, before and after
================================

The frozen column is the sign-off of top short-repair run 5 on the
installed kit. The column under the update is the ECO's own extraction of
that database with the updated kit, before any change (top ECO run 4). The
ECO column is this stage's sign-off and project checks.

==================================  =============  ==============  ============
Figure                              frozen         frozen, update  ECO
==================================  =============  ==============  ============
setup WNS at SS                     +19.2 ps       -23.1 ps        +7.6 ps
setup TNS at SS                     0              -54.8 ps        0
hold WNS at FF                      +10.5 ps       +11.2 ps        +6.1 ps
hold WNS at SS                      +29.1 ps       +29.0 ps        +24.0 ps
latest register at SS               565.2 ps       not run         579.2 ps
skew at SS / FF                     83.7 / 68.5    not run         86.2 / 70.3
clock slew at TT                    56.66 ps       not run         59.84 ps
IR drop VDD / VSS                   1.41 / 1.32 %  not run         1.415 / 1.319 %
power (workload, TT)                170.7 mW       not run         171.3 mW
cells added / resized / removed     -              -               231 / 22 / 2
==================================  =============  ==============  ============

The cells are the sum over the three stages (top ECO run 4: 32, 18, 0;
round 2 run 1: 196, 3, 0; this stage: 3, 1, 2).
