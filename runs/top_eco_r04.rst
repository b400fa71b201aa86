..
   ===========================================================================
   top_eco_r04.rst  Top kit-update ECO with the clock steps, first round
   ===========================================================================

=====================================================
Top ECO run 4: kit update led by the two clock steps
=====================================================

1. Run
======

``make top-eco-clock-final`` (flow/top_eco_clock.mk, code of commit
3607e1e) ran the kit-update ECO of the top on the frozen top of top
short-repair run 5, timed on the views of slice ECO run 8, at 8 threads,
with the project's checks of the frozen top sharing the cores. It took 53
minutes for the ECO (50 of them in the detailed route) and 6 for the final
stage.

2. Steps and repair
===================

.. code-block:: text

   FLW-0932 input stream: 318 registers, mean clock arrival 544.0 ps
   FLW-0932 output stream: 133 registers, mean clock arrival 527.1 ps
   FLW-0934 u_input_reset/stage2: output stream at 577.9 ps, 50.8 ps from the mean;
            moved from clknet_leaf_22 to clknet_leaf_32
   FLW-0938 6 leaf buffers BUFx8 -> BUFx12f for clock pins over 62 ps at SS
            (leaf_34 71.1, leaf_58 67.6, leaf_49 64.5, leaf_1 63.7, leaf_53 63.2, leaf_47 63.1 ps)
   FLW-0986 capture clocks delayed: answer_rdata[4] (-23.0 ps), [7] (-8.8 ps), [1] (-8.0 ps)
   FLW-0985 answer_rdata[2] left as it is (hold 18.3 ps against 6 + 20 ps)
   repair: 35 slew pins (7 resized, 22 buffers in 28 nets); setup 6 cells resized
           (1 up, 5 to a faster Vt); 7 hold buffers
   summary: 32 cells added, 18 resized, 3 moved, 91 nets rerouted with 421 clock
            nets held, 0 route DRC

=============================  ========  ========
Figure (ECO's extraction)      before    after
=============================  ========  ========
setup WNS at SS                -23.1 ps  -14.7 ps
setup TNS at SS                -54.8 ps  -14.7 ps
setup WNS at FF                +206.8 ps +206.6 ps
hold WNS at FF                 +11.2 ps  +3.6 ps
hold WNS at SS                 +29.0 ps  +21.3 ps
slew misses                    0         0
=============================  ========  ========

3. Sign-off
===========

``signoff run signoff/tracery_dwc_eco.toml -j 12 --record`` took 24 minutes
and gave SIGNOFF FAIL: 27 checks passed, electrical failed only on its
pending row (the signal slew pin of top ECO run 3 is gone: 0 pins over,
worst 0.298 ns at SS), and two items stayed open:

.. code-block:: text

   fail setup/func/SS -0.014672 ns, command_word[3] to answer_rdata[2]; 1 of 8290 endpoints
   fail clocks slew/func/TT 61.429 ps (at most 60), u_input_reset/stage2/CLK; 1 of 3758 pins
   pass hold/func/FF 0.002173 ns, in_data[78] to u_encoder/a_data[78]
   pass drop/VDD 1.415 %, drop/VSS 1.3193 %; power 171.3 mW; DRC deck 258 rules 0;
        LVS 0 shorts, 0 opens of 23063 nets; routing 0 violations; frozen: 0 changes

The clock report on this run passes at both corners: insertion 579.2 ps at
SS and 386.6 ps at FF, skew 86.4 and 70.4 ps; the output stream's
farthest register is now u_encoder/in_ready_q, 39.5 ps from its mean.

4. Causes
=========

- Setup into ``answer_rdata[2]``: the clock slew step sized up leaf_49,
  whose pins were at 64.5 ps at SS, well inside the TT limit. Its registers,
  ``answer_rdata[2]`` among them, now see the clock earlier (capture at
  441.2 ps against 442.9 on the frozen top, where the kit update alone
  would make it later). The launch leaf (leaf_46) kept its BUFx8 and came
  14.8 ps later under the kit update. The setup repair swapped two cells of
  the path to SLVT, which rerouted their nets: the net of ``place4930``
  went from 22.4 to 31.7 fF, more than the kit's 12%, so the path lost the
  26 ps that the repair's estimate (+11.4 ps) had counted on.
- Clock slew at ``u_input_reset/stage2``: the stream step moved the
  register to leaf_32, whose other pins it lies far from; it became that
  leaf's worst pin (72.9 ps at SS, 61.4 ps at TT), and the slew step had
  read the slews before the move.
- A flat session of the project's timing scripts (``scripts/sta_common.tcl``;
  ``make signoff-scripts`` was not run on this round) reads hold at FF on
  the input stream paths 8 ps below sign-off's: -5.9 ps at ``in_data[78]`` against +2.2 ps. The
  port budgets refer to the register clock pin nearest the mean arrival;
  in the flat view that mean is taken over all 17,178 registers of the
  hierarchy, the slices' earlier ones with them, and the pin chosen at FF
  (a register in ``u_slice0`` at 343.7 ps) lies 14.6 ps before sign-off's
  (``u_queue/g_slot[2].stored_delta[19]`` at 358.3 ps).

Top ECO round 2 (``runs/top_eco_round2_r01.rst``) takes these on.
