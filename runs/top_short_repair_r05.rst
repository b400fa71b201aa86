..
   ===========================================================================
   top_short_repair_r05.rst  Short repair of the top, run 5
   ===========================================================================

==========================================
Top short-repair run 5: the short mended
==========================================

1. Run
======

``make top-short-repair-final`` (``flow/top_short_repair.mk``,
``flow/eco/short_repair.tcl`` and ``flow/eco/short_check.tcl``, commit
3607e1e) ran on the routed database of top port-clock run 2: the router's
rule check over the whole die in a session of its own, the post-route
repair led by the step that places the driver of each signal net at a short
two rows higher, the extraction after, and the rule check once more in a
session of its own. It ran at 8 threads alone on the machine, in 39
minutes for the stage and 6 for the final report and GDS.

2. Result
=========

.. code-block:: text

   rule check before: 285 marks, 1 shorts
   [INFO FLW-0949] u_encoder/hold11171 (BUFx2_ASAP7_75t_R) at a short, now eco_short_move_0 2 rows higher
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0981] ECO rerouting 18 nets
   [INFO FLW-0982] ECO detailed route left 0 violations
   rule check after: 284 marks, 0 shorts

=============================  ========  ========
Figure (stage's extraction)    before    after
=============================  ========  ========
setup WNS at SS                +20.0 ps  +19.9 ps
setup WNS at FF                +214.8 ps +214.7 ps
hold WNS at FF                 +11.7 ps  +12.0 ps
hold WNS at SS                 +29.1 ps  +29.1 ps
slew misses                    0         0
open drivers                   0         0
router violations              0         0
=============================  ========  ========

8 cells added (the moved buffer and 7 hold buffers), 1 removed, 1 resized,
18 nets rerouted, all 434 clock nets held, 0 route DRC. The stage's
database is the frozen top that sign-off, the hand-off and the top ECO
take.

3. Sign-off
===========

``signoff run signoff/tracery_dwc.toml -j 14 --record`` on the stage's
database took 23 minutes alone on the machine and gave SIGNOFF PASS with
29 checks passed (frozen, antenna, rebuilt, faults and record not
applicable; levels reads slice run 12's PASS). Excerpts of its report:

.. code-block:: text

   pass setup/func/SS  0.019228 ns, in_valid to u_encoder/count_word[7]$_SDFFE_PN0P_/D
   pass hold/func/FF   0.010538 ns, in_data[106] to u_encoder/a_data[106]$_DFF_P_/D
   pass hold/func/SS   0.029105 ns; setup/shift/SS 0.50119 ns; setup/func/FF 0.21379 ns
   pass port_skew/func/SS/clk 0.026632 ns (at most 0.05); 0 of 340 port registers over
   pass slew/func/TT 56.66 ps (at most 60); 0 of 3758 clock pins over
   pass slew/func/SS 0 pins over; worst g_link[1].u_link/_236_/Y 0.2757 ns (at most 0.32)
   pass drop/VDD 1.4106 %, drop/VSS 1.3153 % (at most 2.1), worst at u_slice3
   pass lvs shorts 0; opens 0 of 23031 nets; routing 0 violations, 0 shorts
   pass deck ran 258 rules; power 170.7 mW
   SIGNOFF PASS tracery_dwc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

4. Clock report
===============

``scripts/clock_report.tcl`` on that run passes at SS and FF:

.. code-block:: text

   corner SS: insertion, latest 565.2 ps (limit 600, reserve 570), skew 83.7 ps (limit 100)
              input stream mean 531.2 ps, farthest 34.0 ps; output stream mean 514.6 ps,
              farthest 50.0 ps (u_input_reset/stage2, at the limit)
   corner FF: insertion 377.5 ps, skew 68.5 ps; stream means 350.6 and 338.6 ps
   clock_report SS: PASS; clock_report FF: PASS

5. Project checks
=================

``make -k signoff-scripts`` on the sign-off runs of slice run 12 and this
stage (code of commit 3607e1e) took 31 minutes beside the top ECO's route,
and every check passed:

.. code-block:: text

   flat_sta func SS: setup WNS 1.0 ps, hold WNS 29.1 ps     PASS
   flat_sta func FF: setup WNS 228.1 ps, hold WNS 2.6 ps    PASS
   flat_sta shift SS: setup WNS 501.2 ps, hold WNS 29.1 ps  PASS
   flat_sta shift FF: setup WNS 707.2 ps, hold WNS 1.6 ps   PASS
   clock_report SS: PASS; clock_report FF: PASS
   memory_clock_check dwc_slice and tracery_dwc, slow and fast: PASS
   check_slvt: top 22,256 cells, SLVT 14.0%, 0 SLVT state cells; slice 15.7%, 0   PASS
   check_floorplan_targets: slice 51.8% (52 +/- 2); channels 10.908 um   PASS
   SCAN SHIFT PASS: 16 of 16 chains (slice), 88 of 88 chains, 17242 flops, longest 211 (top)
   reset_xcheck: PASS

The flat hold at FF (+2.6 ps in func, +1.6 ps in shift) is on the same
path as sign-off's (``in_data[106]`` to ``u_encoder/a_data[106]``) and
reads 7.9 ps less than sign-off's +10.5 ps; it stands above zero, with
little margin.
