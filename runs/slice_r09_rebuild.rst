..
   ===========================================================================
   slice_r09_rebuild.rst  Slice rebuilt from the committed files
   ===========================================================================

======================================
Slice run 9: rebuild on a new machine
======================================

1. Run
======

The slice was rebuilt from an empty build folder with ``make slice-final``
(flow of commit 853cb85, whose slice inputs are those of slice run 8) and
judged by ``signoff run signoff/dwc_slice.toml -j 4``. Synthesis to the
routed database took 2 hours and 14 minutes at 7 threads, detailed routing
most of it. The sign-off run took 43 minutes.

2. Result
=========

Every figure of the sign-off run equals that of slice run 8, so the flow
repeats exactly at a fixed thread count. The run gave SIGNOFF PASS.

.. code-block:: text

   pass  setup/func/SS: 0.000971 ns (at least 0), g_bank[7].u_bank.u_sram.u_macro/rdata_out[32] to g_bank[7].u_bank.sum[63]$_DFF_P_/D
   pass  hold/func/FF: 0.007244 ns (at least 0), scan_in[12] to u_config.g_channel[1].g_weight[3].weight[1]$_DFF_P_/SI
   pass  drop/VDD: 0.13443 % (at most 0.4), 0.941 mV at g_bank[5].u_bank.u_sram.u_macro (66.452, 17.52)
   pass  drop/VSS: 0.13757 % (at most 0.4), 0.963 mV at g_bank[4].u_bank.u_sram.u_macro (4.72, 157.536)
   SIGNOFF PASS dwc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are given in the following table.

==============================  ==================
Figure                          Run 9
==============================  ==================
Setup WNS func, SS              +1.0 ps
Hold WNS func, SS / FF          +10.2 / +7.2 ps
Cell area                       4,260.5 um2
Wire length                     178,360 um
Power, workload at TT           38.96 mW
IR drop VDD / VSS               0.134 / 0.138%
DRC, LVS, router markers        pass, pass, 0
==============================  ==================
