..
   ===========================================================================
   top_r07_halo_trunk_gates.rst  Top with grid halo, long trunk, gate feeds
   ===========================================================================

=====================================================================
Top run 7: north halo, trunk every 200 um, gated branches re-fed
=====================================================================

1. Run
======

The top was rebuilt from its floorplan on the views of slice run 8 by ``make
top-final`` (flow of commit bdcbde3 without the channel change) and judged by
``signoff run signoff/tracery_dwc.toml -j 6`` and ``make signoff-clocks``.
Against run 6 it holds:

- a north halo of 0.27 um for the slices in the top grid;
- trunk buffers every 200 um (80 before), 11 placed buffers in all;
- a port buffer on each of the 64 scan inputs to the slices' chains;
- after the tree, each logic clock gate fed from the tree level that brings
  its registers nearest the leaves' mean, and registers on upper tree nets
  moved to leaves.

Placement took 5 minutes, the tree 1, global routing 8 and detailed
routing 38, with no violation left.

2. Result
=========

The figures of run 6 and run 7 are compared in the following table.

====================================  ===================  ===================
Figure                                Run 6                Run 7
====================================  ===================  ===================
Setup WNS func, SS                    +11.8 ps             +19.4 ps
Hold WNS func, SS / FF                +21.4 / +0.2 ps      +27.6 / +4.6 ps
Insertion, latest SS / FF             610.4 / 387.5 ps     601.9 / 420.5 ps
Skew SS / FF                          112.3 / 69.7 ps      110.9 / 104.3 ps
Trunk to slice pins, SS               316 to 327 ps        297 to 300 ps
Clock slew at TT, worst               77.5 ps (7 pins)     254.3 ps (23 pins)
Port skew at SS, worst                52.2 ps              within 50 ps
Output stream spread at SS            53.8 ps              54.7 ps
Signal slew at SS, pins over          32                   48
Unbuffered ports                      64                   0
IR drop VDD / VSS                     3.37 / 1.32%         1.41 / 1.31%
Power, workload at TT                 170.8 mW             170.7 mW
DRC markers, LVS                      0, pass              0, pass
====================================  ===================  ===================

The halo gave the first row above the slices its vias, and the VDD drop fell
to the slices' own share (1.41% at ``u_slice3``'s pins). Slack, crossings,
DRC, LVS, routing, gatesim, bench, mutants, coverage and the level check
passed. The verdict was FAIL on clocks, electrical and the record, which
lacks two new figures (``readout_cycle_product``, ``synth_cells``).

.. code-block:: text

   pass  drop/VDD: 1.4101 % (at most 2.1), 9.87 mV at u_slice3 (394.652, 90.585)
   fail  slew/func/TT: 254.28 ps (at most 60), u_encoder/c_data[44]$_DFF_P_/CLK; 23 of 3758 pins over
   fail  slew/func/SS: 48 pins over; worst wire5147/A 0.9435 ns (at most 0.32), wire5151/A 0.8809 ns (at most 0.32)
   SIGNOFF FAIL tracery_dwc (not signed off): 27 passed; failed: clocks, electrical, record

3. Misses and causes
====================

- One leaf of the top's tree gathered 31 registers on both sides of the
  third reference memory, 43 um apart, with its buffer in the gap between
  two memories. Its wire runs round the memory, giving 254 ps of clock slew
  and the latest insertion (601.9 ps at ``c_data[44]``). Run 6 had the same
  leaf with its buffer east of the memory.
- The scan inputs of the top's own chains and some link outputs to the
  slices kept repeaters in the channels between slices, which are reached
  only round the slices through the band (M7, the only layer over a slice,
  runs north and south). ``wire5148`` in the west channel drives
  ``wire5147`` in the channel between ``u_slice1`` and ``u_slice2``, 0.94 ns
  of slew. The new port buffers on the slices' scan inputs drive up to 370
  um at 0.33 to 0.42 ns, since function mode holds those inputs and repair
  after global routing did not see them.
- ``u_input_reset/stage2`` sits 54.7 ps from the output stream group's mean.

4. Next
=======

Run 8 cuts the rows out of the channels, lifts the case analysis of the
scan inputs for the repair after global routing, and moves every register
farther than the cluster diameter from its leaf's buffer to a leaf at least
10 um nearer.
