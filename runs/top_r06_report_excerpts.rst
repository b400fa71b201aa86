..
   ===========================================================================
   top_r06_report_excerpts.rst  Report lines of top run 6 and slice run 8
   ===========================================================================

===================================
Top run 6: excerpts of the reports
===================================

1. Sign-off command
===================

The verdict line and the items that failed, from ``signoff run
signoff/tracery_dwc.toml -j 8`` on top run 6 (the pending rows of hold,
crossings and DRC failed only because nothing was left under them).

.. code-block:: text

   fail drop/VDD: 3.3741 % (at most 2.1), 23.6 mV at clkbuf_leaf_53_clock_top_root_net_regs (413.802, 181.17)
   pass drop/VSS: 1.315 % (at most 2.1), 9.21 mV at u_slice3 (393.66, 90.585)
   fail port_skew/func/SS/clk: 0.052228 ns (at most 0.05), u_gather/g_slot[1].stored_data[9]$_DFF_P_/CLK at 0.5698, mean 0.5175
   fail slew/func/TT: 77.496 ps (at most 60), u_queue/cmd_delta[45]$_DFF_P_/CLK; 7 of 3758 pins over
   fail slew/func/SS: 32 pins over; worst wire5164/A 0.9189 ns (at most 0.32)
   fail port_buffers: 64 ports meet logic with no buffer or pad between: scan_in[24], scan_in[25], ...
   pass setup/func/SS: 0.011829 ns, u_encoder/b_bank[1]$_DFF_P_/QN to u_encoder/entry_event$_SDFF_PN0_/D
   pass hold/func/FF: 0.000202 ns, g_link[3].u_link/cfg_rdata[9]$_DFF_P_/QN to g_link[2].u_link/slice_cfg_wdata[17]$_DFF_P_/SI
   pass deck: ran 258 rules
   pass opens: 0 of 22716 nets open
   figures: power_mw=170.84 setup_slack_ns=0.011829 hold_slack_ns=0.000202
   SIGNOFF FAIL tracery_dwc (not signed off): 22 passed; failed: crossings, drc, slack; open: ir, clocks, electrical, levels, record

2. Flat timing, worst paths
===========================

From ``make signoff-flat-sta`` on top run 6 with slice run 8.

.. code-block:: text

   func SS   setup WNS 1.0 ps     u_slice1/g_bank[7].u_bank.u_sram.u_macro to u_slice1/g_bank[7].u_bank.sum[63]
             hold  WNS 21.4 ps
   func FF   hold  WNS 0.2 ps     g_link[3].u_link/cfg_rdata[9] to g_link[2].u_link/slice_cfg_wdata[17]/SI
   shift SS  setup WNS 489.2 ps   u_queue/engine_busy to u_regfile/u_busy_sync/stage1 (crossing bound)
   shift FF  hold  WNS -0.8 ps    in_data[29] to u_encoder/a_data[29] (FAIL)

3. Clock report
===============

.. code-block:: text

   insertion, latest              610.4 ps   limit   600   FAIL   u_gather/g_slot[1].stored_data[7]$_DFF_P_/CLK
   insertion, earliest            489.0 ps                  u_queue/cmd_delta[45]$_DFF_P_/CLK
   skew, midpoint arrivals        112.3 ps   limit   100   FAIL
   u_slice0 .. u_slice3  pin 316.0 to 326.7 ps, own 252.1 to 252.6 ps (budget 300)
   input stream        318     512.5     540.9     576.6      520 +/- 40   pass
   output stream       133     512.5     522.5     576.3      520 +/- 40   pass
   output stream from mean   53.8 ps   limit 50   FAIL   u_input_reset/stage2$_DFF_P_/CLK
   clock_report FF: PASS (387.5 ps, skew 69.7 ps)

4. Slice run 8
==============

.. code-block:: text

   pass setup/func/SS: 0.000971 ns, g_bank[7].u_bank.u_sram.u_macro/rdata_out[32] to g_bank[7].u_bank.sum[63]$_DFF_P_/D
   pass hold/func/FF: 0.007244 ns, scan_in[12] to u_config.g_channel[1].g_weight[3].weight[1]$_DFF_P_/SI
   pass drop/VDD: 0.13443 % (at most 0.4), 0.941 mV at g_bank[5].u_bank.u_sram.u_macro
   pass drop/VSS: 0.13757 % (at most 0.4), 0.963 mV at g_bank[4].u_bank.u_sram.u_macro
   pass total: 38.96 mW on the run test=workload, mode func, corner TT
