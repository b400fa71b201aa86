..
   ===========================================================================
   top_port_clock_r02.rst  Clock steps of the repaired top for the clock report
   ===========================================================================

=====================================================
Top port-clock run 2: early registers and a far buffer
=====================================================

1. Cause
========

On top port-clock run 1 the project's clock report failed at both corners:
231.3 ps of skew across the hierarchy at SS (159.7 ps at FF) against 100 ps,
and the latest register at 594.9 ps at SS, within the 600 ps limit but
24.9 ps over the 570 ps kept for the kit update. The ECO of that top (top
ECO run 3) read 612.3 ps of insertion, over the limit. Reading the
distribution of clock arrivals over the 17,139 register and 75 memory
clock pins of that run gave two causes:

- ``g_link[1].u_link/cfg_rdata[22]`` at 344.7 ps, on a leaf three buffers
  below the root beside the buffer feeding two clock gates, and the 40
  registers under ``g_link[1]``'s configuration clock gate at 459.7 to
  461.2 ps. The next earliest were the slices' own read registers at
  470.9 ps, which the top cannot move.
- ``clkbuf_3_1_1_clock_top_root_net_regs`` stood at (110.6, 135.1) um, 37 um
  below its eight leaf buffers (y 172 to 184 um), while its own driver
  stood at (111.8, 181.2) um. Its net ran down and back up on M6 and M7,
  its four far leaves saw a 143.6 ps slew and 516.9 to 520.2 ps, and their
  125 registers were the latest of the level (583.0 to 594.9 ps).

On placement estimates of the same database, moving that buffer to its
loads' centroid took the far leaves' input from 716.8 to 636.7 ps and their
slew from 274.9 to 61.1 ps.

2. Run
======

``make top-port-clock-final`` (``flow/top_port_clock.mk`` and
``flow/eco/port_clock.tcl``, commit 41b62de) ran the post-route repair on
the routed database of top repair round 2, led by three steps: the port
register step of run 1, a floor step that gives each register of ``clk``
in the top seen before 485 ps at SS one ``BUFx2_ASAP7_75t_R`` for each
25 ps it is early (clock gates and memories excluded), and a step that
replaces each clock buffer standing more than 30 um outside its loads'
bounding box, and farther from their centroid than its own driver, by the
same cell at that centroid. It ran at 8 threads with a sign-off run
sharing the cores, in 37 minutes, 35 of them in the detailed route.

.. code-block:: text

   [INFO FLW-0966] 343 port registers of clk, mean clock arrival 531.7 ps
   [INFO FLW-0965] g_link[1].u_link/slice_cfg_addr[7]$_DFF_P_: clock 460.1 ps
                   at 71.6 ps before the mean, now through 3 BUFx2_ASAP7_75t_R
   [INFO FLW-0963] 41 registers' clocks delayed toward 485 ps
   [INFO FLW-0969] clkbuf_3_6_0_clock_top_root_net_regs: 46.1 um outside its loads, left (its driver is farther)
   [INFO FLW-0969] clkbuf_3_2_0_clock_top_root_net_regs: 43.8 um outside its loads, left (its driver is farther)
   [INFO FLW-0974] clkbuf_3_1_1_clock_top_root_net_regs (BUFx12f_ASAP7_75t_L, 8 loads) 37.3 um
                   outside its loads at (110.6, 135.1) um, now eco_clock_move_0 at (126.5, 180.3) um

The repair's session has no parasitics for the nets that the steps made or
changed, and it read 176 hold misses on them; its hold repair added 228
buffers.

=============================  ========  ========
Figure (stage's extraction)    before    after
=============================  ========  ========
setup WNS at SS                +17.5 ps  +20.0 ps
setup WNS at FF                +212.3 ps +214.8 ps
hold WNS at FF                 +12.0 ps  +11.7 ps
hold WNS at SS                 +29.1 ps  +29.1 ps
slew misses                    0         0
router violations              0         0
=============================  ========  ========

278 cells added, 1 removed (the moved buffer), 404 nets rerouted, 0 route
DRC.

3. Sign-off
===========

``signoff run signoff/tracery_dwc.toml -j 7 --record`` on the stage's
database gave SIGNOFF FAIL on one short. Every timing, clock, electrical,
IR, DRC deck, bench, gate-level, mutant and power check passed:

.. code-block:: text

   pass setup/func/SS  0.019229 ns, in_valid to u_encoder/count_word[7]$_SDFFE_PN0P_/D
   pass hold/func/FF   0.010537 ns, in_data[106] to u_encoder/a_data[106]$_DFF_P_/D
   pass port_skew/func/SS/clk 0.026634 ns (at most 0.05); 0 of 340 port registers over
   pass slew/func/TT 56.66 ps (at most 60), g_link[0].u_link/result_data[26]$_DFF_P_/CLK
   pass drop/VDD 1.4106 %, drop/VSS 1.3153 % (at most 2.1)
   fail lvs shorts: 1 shorts: clknet_4_0_0_u_queue/slot_clock[5] to u_encoder/net11170
   fail routing rules/Short/M2: 1, at 92.403 175.005 um

``u_encoder/net11170`` is the output of ``u_encoder/hold11171``, one of the
hold buffers, placed under an M2 wire of the clock net that the repair's
route held fixed; the repair's router reported no violation. The
short-repair stage (top short-repair run 1) was added for it.

4. Clock report
===============

``scripts/clock_report.tcl`` on that sign-off run (the short does not
touch the clock arrivals it reads):

.. code-block:: text

   corner SS: insertion, latest   565.2 ps  limit 600  pass  u_encoder/a_data[2]$_DFF_P_/CLK
              insertion, earliest 470.4 ps  u_slice3/g_bank[1].u_bank.u_sram.u_macro/wclk
              skew, midpoint      83.7 ps   limit 100  pass
              input stream  mean 531.2 ps, farthest 34.0 ps from it   pass
              output stream mean 514.6 ps, farthest 50.0 ps from it   pass (u_input_reset/stage2)
   corner FF: insertion 377.5 ps, skew 68.5 ps  pass; stream means 350.6 and 338.6 ps  pass

The latest register is now 4.8 ps inside the 570 ps reserve, and the
earliest clock pin is a slice's own memory. The output stream's farthest
register stays at the 50 ps bound; the top ECO's second round moves it.
