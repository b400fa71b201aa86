..
   ===========================================================================
   slice_eco_r04_capture_clocks.rst  Slice ECO with delayed capture clocks
   ===========================================================================

=================================================
Slice ECO run 4: capture clocks delayed by buffer
=================================================

1. Run
======

``make slice-eco-views`` repaired the frozen routed slice of run 9 under the
updated kit with the flow of commit 6e29271. Slice ECO run 3 had mended bank
7's read-accumulate path by feeding the memory's read gate one tree level
higher, but the memory clock check then read its ``rclk`` 60.2 ps ahead of
the earliest register that captures its data (limit 60). This run leaves
every memory clock as frozen. Before repair, on the extracted parasitics, a
register whose captured path is short of the 10 ps margin gets its clock
through one ``BUFx2`` where its own paths, its hold and the level's latest
arrival allow it. The ECO now reads the constraints after the parasitics,
and lifts the test inputs' case analysis for its electrical repair.

A first attempt judged the capture clocks after setup repair. Repair
re-estimates the nets that it touches and read +10.4 ps on bank 7's path, so
no clock was delayed, and the run was stopped in detailed routing. A second
attempt looked the registers up by name in the database, which failed on
every escaped name and delayed nothing. Both fixes are in 6e29271.

.. code-block:: text

   [INFO FLW-0986] g_bank[7].u_bank.sum[63]$_DFF_P_: clock delayed through eco_clock_delay_0 (setup -2.3 ps, launch 635.5 ps, hold 38.7 ps)
   [INFO FLW-0985] g_requantizer[0].u_requantizer.product_low[39]$_DFF_P_: clock left as it is (launch 427.9 ps, hold 20.5 ps, arrival 257.3 ps)
   [INFO FLW-0985] g_requantizer[0].u_requantizer.biased[30]$_DFF_P_: clock left as it is (launch 147.4 ps, hold 25.6 ps, arrival 262.0 ps)
   [INFO FLW-0986] g_bank[7].u_bank.sum[61]$_DFF_P_: clock delayed through eco_clock_delay_1 (setup 8.3 ps, launch 666.0 ps, hold 35.7 ps)
   [INFO FLW-0986] g_requantizer[0].u_requantizer.product_low[38]$_DFF_P_: clock delayed through eco_clock_delay_2 (setup 8.7 ps, launch 458.0 ps, hold 29.3 ps)
   [INFO FLW-0986] g_requantizer[0].u_requantizer.product_high[39]$_DFF_P_: clock delayed through eco_clock_delay_3 (setup 8.9 ps, launch 602.3 ps, hold 33.8 ps)

2. Result
=========

The ECO's own extraction gives the following figures, on the same database
before and after the repair.

==============================  ==============  ==============
Figure, updated kit             Frozen slice    After the ECO
==============================  ==============  ==============
Setup WNS / TNS at SS           -2.3 / -2.3 ps  +2.8 / 0 ps
Setup WNS at FF                 +304.2 ps       +304.5 ps
Hold WNS at FF / SS             +8.7 / +12.5    +8.9 / +12.7 ps
Slew and capacitance misses     0 / 0           0 / 0
Capture clocks delayed          -               4
Cells added / resized / moved   -               4 / 8 / 1
Nets rerouted, route DRC        -               46, 0
Runtime                         -               64 min
==============================  ==============  ==============

Detailed routing took 59 of the 64 minutes, with two other runs sharing the
cores. The memory clock check passes at SS and FF on the ECO slice, with
bank 7's ``rclk`` 33.0 ps before its earliest register at SS and the read-out
path at +8.2 ps.

.. code-block:: text

   g_bank[7].u_bank.u_sram.u_macro/rclk              227.5    80     260.5    288.3    525.3     89.0      8.2    160.1   pass
   memory_clock_check dwc_slice slow: PASS
   memory_clock_check dwc_slice fast: PASS

3. Sign-off
===========

``signoff run signoff/dwc_slice_eco.toml -j 4 --record`` gave SIGNOFF PASS
with 29 checks passed, the frozen outline, partition pins, pin order, ports
and logic among them. Sign-off reads setup +2.75 ps at SS, against +2.8 ps
on the ECO's own extraction, and the worst path is now in the requantizer.

.. code-block:: text

   pass  setup/func/SS: 0.00275 ns (at least 0), g_requantizer[0].u_requantizer.channel_1[1]$_DFF_P_/QN to g_requantizer[0].u_requantizer.product_low[39]$_DFF_P_/D
   pass  hold/func/FF: 0.00884 ns (at least 0), scan_in[12] to u_config.g_channel[1].g_weight[3].weight[1]$_DFF_P_/SI
   pass  drop/VDD: 0.13443 % (at most 0.4), 0.941 mV at g_bank[5].u_bank.u_sram.u_macro (66.452, 17.52)
   SIGNOFF PASS dwc_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The power at the workload is 39.08 mW and the cell area 4,260.8 um2.
