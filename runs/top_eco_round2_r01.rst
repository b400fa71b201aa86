..
   ===========================================================================
   top_eco_round2_r01.rst  Second round of the top's kit-update ECO
   ===========================================================================

=============================================
Top ECO round 2 run 1: the ECO on its result
=============================================

1. Run
======

``make top-eco-round2-final`` (flow/top_eco_round2.mk, commit daa18f1) ran
flow/eco/top_eco_round2.tcl on the routed result of top ECO run 4 at 8
threads: 42 minutes for the ECO (40 of them in the detailed route) and 4
for the final stage. Two attempts before it stopped in the repair and are
not counted as runs:

- The hold repair to 14 ps ran first, at the repair's first incremental
  global route; the electrical repair after it then stopped with RSZ-0074
  on a net that the hold repair had split, whose global route was gone.
  The margin now applies to the repair's own last hold repair.
- The capture clock step stopped creating ``eco_clock_delay_0_net``, a
  name that the first round had taken; added cells and nets now take the
  prefix ``r2_`` where a name is taken.

2. Steps and repair
===================

.. code-block:: text

   FLW-0935 0 stream registers moved (means 544.7 and 526.7 ps at SS)
   FLW-0938 clkbuf_leaf_32: clock pins at 72.9 ps at SS, BUFx8 -> BUFx12f (bound 68 ps)
   FLW-0986 answer_rdata[2]: clock delayed through r2_eco_clock_delay_0
            (setup -14.7 ps, launch 716.0 ps, hold 27.4 ps)
   repair: 10 slew pins (1 resized, 5 buffers in 10 nets); setup 1 cell to a faster Vt;
           hold to 14 ps: 205 endpoints, 190 hold buffers
   summary: 196 cells added, 3 resized, 1 moved, 392 nets rerouted with 434 clock
            nets held, 0 route DRC

=============================  ========  ========
Figure (ECO's extraction)      before    after
=============================  ========  ========
setup WNS at SS                -14.7 ps  +10.0 ps
setup TNS at SS                -14.7 ps  0.0 ps
setup WNS at FF                +206.6 ps +206.9 ps
hold WNS at FF                 +3.6 ps   +6.3 ps
hold WNS at SS                 +21.3 ps  +24.2 ps
slew misses                    0         0
=============================  ========  ========

3. Sign-off
===========

``signoff run signoff/tracery_dwc_eco.toml -j 12 --record`` took 22 minutes
and gave SIGNOFF FAIL: 28 checks passed, routing and LVS failed on two
shorts.

.. code-block:: text

   pass setup/func/SS 0.007498 ns, in_valid to u_encoder/count_word[7]
   pass hold/func/FF 0.006257 ns, u_queue/cmd_delta[46] to u_queue/g_slot[3].stored_delta[63]/SI
   pass clocks slew/func/TT 59.844 ps (at most 60), g_link[0].u_link/result_data[26]; 0 pins over
   pass port_skew/func/SS/clk 0.0282 ns; electrical slew 0 pins over, worst 0.284 ns
   pass drop/VDD 1.415 %, drop/VSS 1.3193 %; power 171.3 mW; DRC deck 258 rules 0
   fail lvs shorts: clknet_4_15_0_u_queue/slot_clock[6] to net11484,
                    clknet_4_11__leaf_u_gather/slot_clock[3] to net11373 (both on M2)
   fail routing shorts: the same two

Each short is a held clock wire and the output of one of the round's hold
buffers, the failure that the frozen top's short repair took away; the
router reported none. Flat timing on this run, read before the shorts
were known (``scripts/flat_sta.tcl`` in func mode only): hold +4.3 ps at
FF, setup +2.8 ps at SS, both passing. The clock slew at TT passes by
0.16 ps on a leaf that the round's bound of 68 ps left as it was (65.7 ps
at SS).

The ECO's short repair (``runs/top_eco_short_repair_r01.rst``) follows.
