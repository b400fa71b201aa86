..
   ===========================================================================
   slice_eco_r03_memory_clock.rst  Slice ECO with the read clock fed earlier
   ===========================================================================

==========================================================
Slice ECO run 3: bank 7's read clock fed one level higher
==========================================================

1. Run
======

``make slice-eco-views ECO_THREADS=8`` repaired the frozen routed slice of
run 8 under the updated kit with the flow of commit bdcbde3: a memory whose
launched paths miss the 10 ps margin has its clock gate fed from one tree
level higher, where the paths into it keep twice the margin, then repair by
sizing, Vt and pin swapping, routing, fill and the slice's views.
``signoff run signoff/dwc_slice_eco.toml -j 4 --record`` judged it.

.. code-block:: text

   [INFO FLW-0986] g_bank\[7\].u_bank.u_sram.u_macro/rclk: gate g_bank\[7\].u_bank.u_sram.u_read_gate.u_icg
                   fed from clknet_1_1_0_clk_regs, 42.2 ps earlier (launch slack -2.3 ps, into the memory 423.6 ps)

2. Result
=========

The ECO's own extraction gives the figures of the first two columns, the
sign-off run those of the third.

==============================  ==============  ==============  ==============
Figure, updated kit             Frozen slice    After the ECO   Sign-off
==============================  ==============  ==============  ==============
Setup WNS / TNS at SS           -2.3 / -2.3 ps  +3.1 / 0 ps     +3.1 ps
Hold WNS at FF / SS             +10.5 / +18.4   +10.5 / +18.0   +8.5 / +13.9 ps
Slew and capacitance misses     0 / 0           0 / 0           pass
Clock gates moved / resized     -               1 / 12          -
Cells added / moved             -               0 / 1           -
Nets rerouted, route DRC        -               54, 0           DRC 0, LVS pass
IR drop VDD / VSS               -               -               0.134 / 0.138%
Power, workload at TT           39.0 mW         -               39.1 mW
Runtime                         -               24 min          28 min
==============================  ==============  ==============  ==============

The run gave SIGNOFF PASS with 29 checks passed, the frozen outline, pins,
pin order, ports and logic among them. The worst setup path is now in the
requantizer (``channel_1[1]`` to ``product_low[39]``), and bank 7's read path
no longer appears among the worst.

.. code-block:: text

   pass  setup/func/SS: 0.003109 ns (at least 0), g_requantizer[0].u_requantizer.channel_1[1]$_DFF_P_/QN to g_requantizer[0].u_requantizer.product_low[39]$_DFF_P_/D
   pass  hold/func/FF: 0.00854 ns (at least 0), scan_in[12] to u_config.g_channel[1].g_weight[3].weight[1]$_DFF_P_/SI
   SIGNOFF PASS dwc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3. Open
=======

The ECO summary file does not list the moved clock gate; the stage log
does (above). The memory clock check of the project runs with the ECO set
of ``make signoff-eco``.
