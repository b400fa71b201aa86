..
   ===========================================================================
   top_r08_channels_leaves.rst  Top with empty channels and nearer leaves
   ===========================================================================

=====================================================================
Top run 8: channel rows cut, far registers moved, scan nets repaired
=====================================================================

1. Run
======

The top was built from an empty build folder by ``make top-final`` (flow of
commit 853cb85) on the slice of run 9 and judged by ``signoff run
signoff/tracery_dwc.toml -j 8 --record`` and ``make signoff-clocks``. Against
run 7 it holds:

- no cell rows in the three channels between the slices, so that no
  repeater lands where only the band reaches it (a placement blockage there
  stopped placement with DPL-0033 in run 8a);
- every register farther than the cluster diameter from its leaf buffer
  moved to a leaf at least 10 um nearer (64 registers);
- the scan inputs' case analysis lifted for the repair after global routing
  and put back before the stage writes its constraints.

Placement took 11 minutes, the tree 3, global routing 19 and detailed
routing 101, with other runs sharing the cores, and ended with no violation.
The repair after global routing mended 70 slew misses and added 777 hold
buffers, most of them at the input strip in the north-west corner.

2. Result
=========

The figures of run 7 and run 8 are compared in the following table.

====================================  ===================  ===================
Figure                                Run 7                Run 8
====================================  ===================  ===================
Insertion, latest SS / FF             601.9 / 420.5 ps     573.8 / 385.5 ps
Skew SS / FF                          110.9 / 104.3 ps     89.1 / 74.5 ps
Trunk to slice pins, SS               297 to 300 ps        293.8 to 303.5 ps
Slice's own insertion, SS             252 ps               252.1 to 252.8 ps
Stream registers from mean, SS        54.7 ps              35.9 ps
Clock slew at TT, port skew           254.3 ps, pass       pass, pass
Signal slew at SS, pins over          48                   18
====================================  ===================  ===================

The clock checks of the command and the project's clock report pass at SS
and FF. The latest register sees ``clk`` 573.8 ps after the corner pin,
3.8 ps over the 570 ps that leave room for the kit update, and within the
600 ps limit.

.. code-block:: text

   insertion, latest              573.8 ps   limit   600   pass   g_link[0].u_link/result_data[1]$_DFF_P_/CLK
   skew, midpoint arrivals         89.1 ps   limit   100   pass   u_slice3/g_bank[1].u_bank.u_sram.u_macro/wclk to g_link[0].u_link/result_data[1]$_DFF_P_/CLK
   clock_report SS: PASS
   clock_report FF: PASS

3. Misses and causes
====================

Eighteen pins stay over the slew limit at SS. The worst are the D pins of
the links' ``slice_cfg_addr[6]`` and ``[7]`` registers, fed across the band
from the register file, and eight of the port buffers on the scan inputs,
which drive up to 370 um to the slices' chains.

.. code-block:: text

   g_link[0].u_link/slice_cfg_addr[6]$_DFF_P_/D    0.320000    0.525643   -0.205643 (VIOLATED)
   g_link[0].u_link/slice_cfg_addr[7]$_DFF_P_/D    0.320000    0.475614   -0.155614 (VIOLATED)
   scan_in_block_buffer_52/Y               0.320000    0.392403   -0.072403 (VIOLATED)
   scan_enable_trunk_7/A                   0.320000    0.347183   -0.027183 (VIOLATED)

4. Sign-off and project checks
==============================

The sign-off run passed lock,
size, design, structure, placement, equivalence, parasitics, slack, corners,
crossings, grid, bench, constraints, exceptions, SDC, RTL, coverage, LVS,
power, macros, gatesim, routing, IR, mutants, DRC, levels and goals, with
setup +2.1 ps at SS (``u_encoder/b_bank[0]`` to ``entry_event``), hold
+2.4 ps at FF (``in_data[17]`` to ``a_data[17]``), 0 router markers and
170.7 mW at the workload. Clocks failed only on the
pending row of top run 7, which this run made stale and which was removed.
Record failed only on the pending row that
named the two figures which this run recorded, also removed. Electrical
fails on the 18 pins above and stays open.

.. code-block:: text

   pass  setup/func/SS: 0.002078 ns (at least 0), u_encoder/b_bank[0]$_DFF_P_/QN to u_encoder/entry_event$_SDFF_PN0_/D
   pass  hold/func/FF: 0.00242 ns (at least 0), in_data[17] to u_encoder/a_data[17]$_DFF_P_/D
   SIGNOFF FAIL tracery_dwc (not signed off): 27 passed; failed: clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, faults

``make signoff-scripts`` on this run passed the SLVT share (14.1%), the
floorplan targets, the clock report and the slice's memory clock check, and
the top's memory clock check, the scan shift of all chains (16 in the slice,
88 with 17,242 flops at the top) and the four-state reset check, and
failed flat timing on hold at FF (-3.7 ps func, -5.0 ps shift) from
``in_data[17]`` to ``u_encoder/a_data[17]``, a path that the top's own run
passes at +2.4 ps.
