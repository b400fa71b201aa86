..
   ===========================================================================
   slice_r10_rebuild.rst  Slice rebuilt on a replaced machine
   ===========================================================================

==============================================
Slice run 10: rebuild on another new machine
==============================================

1. Run
======

The build folder was lost with the machine, so the slice was rebuilt from an
empty one with ``make slice-final`` (flow of commit caf6d03, whose slice
inputs are those of slice run 9) and judged by ``signoff run
signoff/dwc_slice.toml -j 8 --record``. Synthesis to the routed database
took 53 minutes at 7 threads with no other run sharing the cores, detailed
routing 36 of them. The sign-off run took 24 minutes.

2. Result
=========

Every figure of the sign-off run equals that of slice run 9. The run gave
SIGNOFF PASS. The ``record`` check is not applicable in a run that writes
runs/signoff.csv, so 28 checks passed, one fewer than in run 9.

.. code-block:: text

   pass  setup/func/SS: 0.000971 ns (at least 0), g_bank[7].u_bank.u_sram.u_macro/rdata_out[32] to g_bank[7].u_bank.sum[63]$_DFF_P_/D
   pass  hold/func/FF: 0.007244 ns (at least 0), scan_in[12] to u_config.g_channel[1].g_weight[3].weight[1]$_DFF_P_/SI
   pass  drop/VDD: 0.13443 % (at most 0.4), 0.941 mV at g_bank[5].u_bank.u_sram.u_macro (66.452, 17.52)
   pass  drop/VSS: 0.13757 % (at most 0.4), 0.963 mV at g_bank[4].u_bank.u_sram.u_macro (4.72, 157.536)
   SIGNOFF PASS dwc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make memory-clock-check LEVEL=dwc_slice`` passes at SS and FF on the
rebuilt slice, all 18 memory clock pins within their registers' window.
