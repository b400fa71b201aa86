..
   ===========================================================================
   slice_r03_placement.rst  Slice placement timing at SS
   ===========================================================================

===================================
Slice run 3: placement timing at SS
===================================

1. First placement
==================

The first placement ran on the draft RTL (``REQUANT_COUNT`` 2) in a
78.084 x 180.090 um outline, with a temporary SDC of 500 ps port budgets,
5% OCV, 10% on the memories and 30 ps of setup uncertainty. The scan swap then
ran after the floorplan's setup repair, and the place stage had no setup
repair of its own. The worst paths ended in the requantizers.

.. code-block:: text

   worst slack max -74.43
   tns max -6315.73
   g_requantizer[0].u_requantizer.product_low[39]$_DFF_P_/D  942.05 1016.48  -74.43 (VIOLATED)
   g_requantizer[1].u_requantizer.biased[30]$_DFF_P_/D       942.07 1015.66  -73.59 (VIOLATED)

The path started at a channel register of one requantizer lane that
synthesis had shared with the other, ran through the selection of the
channel's multiplier over three port-buffer stages and ended in the first
multiply stage. The bank's sum registers (accumulate step) were at -56 ps and
its product registers (multiplier) at -39 ps.

2. Fix
======

The scan swap moved ahead of the floorplan's repair, so that repair sizes
the scan flops, and ``place_repair.tcl`` runs ``repair_timing -setup`` on the
global placement before legalization. Setup fell to -30.9 ps before
legalization on the same RTL. Chains are stitched by location right after
global placement, so their nets are buffered with the rest.

3. Placed slice
===============

The committed RTL (``REQUANT_COUNT`` 1) was then placed in the derived
71.172 x 180.090 um outline with the project's SDCs (190 ps input and
120 ps output budgets). The first such run had its test and configuration
pin groups swapped against the plan (test ports next to the clock) and ended
at -7.3 ps. With test ports at the west end and configuration next to the
clock, the figures are as below, from ``make slice-report`` in functional
mode with scan_en and test_mode held at 0, at SS with ideal clocks and
placement parasitics. Runs of the place stage and of the whole flow on the
same inputs gave the same figures.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Setup WNS, SS                      -2.7 ps
Setup TNS, SS                      -10.0 ps
Hold WNS, SS and FF, ideal clocks  -3.5 ps
Global route overflow              0 (M3 41% used, M6 0.1%)
Standard cells                     28,664
Scan flops                         3,371 in 16 chains of 206 to 211
SLVT share                         12.2% of cells
Utilization                        51.7% (cells 3,905, taps 51, memories
                                   2,528 um2 over 12,547 um2)
Standard-cell density              39.5% outside the memories
Run time, 8 threads                synthesis 77 to 86 s, floorplan 57 to
                                   72 s, placement 176 to 206 s, CI checks
                                   71 to 77 s, 5.4 to 7.4 min in all
=================================  ===========================================

The worst path of each unit is listed in the following table.

=============  ========  ===============================================  ===============================================
Unit           Slack     Endpoint                                         Path
=============  ========  ===============================================  ===============================================
Accumulate     -2.7 ps   ``g_bank[0].u_bank.sum[63]``                     memory read (240 ps with derate), operand
                                                                          mux, 32-bit add, 24 cells
Requantizer    -2.4 ps   ``g_requantizer[0].u_requantizer.biased[32]``    channel-buffer read mux from
                                                                          ``u_buffer.read_pointer``, bias select,
                                                                          33-bit add (DR-3, first stage)
Multiplier     +2.0 ps   ``g_bank[2].u_bank.product[33]``                 shared delta register, two buffers,
                                                                          9x8 multiply (DR-8)
Configuration  +82.0 ps  ``u_config.cfg_rdata[3]``                        read mux to the output register
=============  ========  ===============================================  ===============================================

In the first run the requantizer's worst path ended in its multiply stage
(``scaled[48]``, -2.8 ps, from ``channel_2``, through the selection of the
channel's multiplier) and the multiplier's ran from ``g_bank[2]`` to
``g_bank[5]`` (-2.5 ps), across the slice.

4. Placement
============

The placement picture (``build/dwc_slice/place_report/placement.png``)
shows each bank's registers against its memory's pin edge, the requantizer
in the north-east corner next to ``res_data``, and the configuration and
channel-buffer registers in the middle. No region or blockage was needed, so
the flow sets none.

5. Open points
==============

Three paths need RTL attention before the clock tree, and go back to the RTL
owner with these reports:

* Synthesis merges the nine banks' delta registers into one set of 18 flops
  (all named ``g_bank[2].u_bank.delta_now``), so each bit drives multipliers
  in both memory columns, about 50 um apart, through buffers. One copy per
  bank, kept from merging, would take that wire out of the multiplier cycle.
* The requantizer's first stage holds the channel buffer's read mux, the
  bias selection and the 33-bit add, and its second multiply stage the
  selection of the channel's multiplier. Both end within 3 ps of the limit.
* The accumulate step is at -2.7 ps before the clock tree, as the plan's
  600 ps estimate expected, with no margin for the tree's skew.

Hold is repaired after the clock tree, which this run does not reach.
