..
   ===========================================================================
   top_r06_gated_grid_trunk.rst  Top with gated memories, new grid and trunk
   ===========================================================================

=============================================================
Top run 6: gated memory clocks, wider grid, trunk at 3x width
=============================================================

1. Run
======

The top was rebuilt from synthesis on the views of slice run 8 by ``make
top-final`` and judged by ``signoff run signoff/tracery_dwc.toml -j 8`` and
``make signoff-scripts`` (flow at commit b7f2b65, including the grid of
3380d62; RTL a9f86d7). It holds these changes against run 5:

- each reference memory's ``clk`` behind its own clock gate (ICGx8DC);
- M8 and M9 straps of 2.0 um with 1.0 um spacing every 6 um per net, a VDD
  and a VSS M8 strap 0.5 um either side of the slices' middle row, and a VDD
  M9 strap centred under the first bump column;
- the trunk's rule at three times the width on M6 and M7;
- leaves of the top register tree at most 20 um across;
- the stitch guard that finds synchronizer first stages by their cells, and
  repair of the held scan inputs;
- hold margin 15 ps, and a clock balance that never delays the slices' side.

The first attempt of the run delayed both forks through one BUFx4 driving
140 um of wire, which added 87 ps to every slice, and was stopped after the
tree. A second attempt was killed in detailed routing by the kernel when
memory ran out beside another job. The third routed in 44 minutes with no
violation.

2. Result
=========

The figures of run 5 and run 6 are compared in the following table.

====================================  ===================  ===================
Figure                                Run 5                Run 6
====================================  ===================  ===================
Setup WNS func, SS                    +15.6 ps             +11.8 ps
Hold WNS func, SS / FF                +13.7 / -4.7 ps      +21.4 / +0.2 ps
Setup WNS shift, SS                   +469.5 ps            +489.2 ps
Flat setup func SS / hold FF          +5.8 / -4.7 ps       +1.0 / +0.2 ps
Flat hold shift FF                    -4.7 ps              -0.8 ps
Insertion, latest SS / FF             626.3 / 413.0 ps     610.4 / 387.5 ps
Skew SS / FF                          111.6 / 85.9 ps      112.3 / 69.7 ps
Trunk to slice pins, SS               321 ps               316 to 327 ps
Clock slew at TT, worst               142 ps (4 pins)      77.5 ps (7 pins)
Power, workload at TT                 332.9 mW             170.8 mW
IR drop VDD / VSS                     8.44 / 7.14%         3.37 / 1.32%
DRC markers                           6 (M6.W.3)           0
Scan chains                           88, longest 211      88, longest 211
====================================  ===================  ===================

Crossings, DRC, LVS, routing, slack, gatesim, bench, mutants and coverage
passed. ``make scan-sim`` passed 88 of 88 chains (17,242 flops), the
four-state reset check passed on both netlists, the memory clock check
passed at both levels and corners, and SLVT is 13.8% with no SLVT state cell.

3. Misses and causes
====================

- IR drop 3.37% on VDD, in the one cell row directly above the slices and
  east of x = 394 um only; a row higher the drop is about 1 mV. pdngen stops
  the top's M5 straps at the slices' 0.54 um halo, so the VDD M5 straps there
  begin at y = 181.687 um and the rail at y = 181.17 um has no via; it is fed
  along 30 to 40 um of M1 and M2 rail from the channel. The slices' pins see
  1.41%, so the new M8 and M9 and the doubled slice pins did their part.

  .. code-block:: text

     fail drop/VDD: 3.3741 % (at most 2.1), 23.6 mV at clkbuf_leaf_53_clock_top_root_net_regs (413.802, 181.17)
     pass drop/VSS: 1.315 % (at most 2.1), 9.21 mV at u_slice3 (393.66, 90.585)

- Insertion 610.4 ps and skew 112.3 ps at SS. The trunk still takes 316 to
  327 ps to the slice pins: its 14 BUFx12f every 80 um are the delay, and
  the wider wire changed it little. The top's own tree spreads from 489 ps
  (``u_queue`` ``cmd_delta``) to 610 ps (``u_gather`` slot registers behind
  their clock gates), because the tree builder does not balance gated
  branches against free ones when it is given the list of nets.
- Clock slew 77.5 ps at TT on 7 leaf pins of ``u_queue``, and one gather
  register 52.2 ps from the mean of the port registers.
- The 64 scan inputs that run to the slices' chains have no port buffer,
  because ``buffer_ports`` skips inputs held by case analysis, and repair with
  the case analysis lifted left wires at up to 0.92 ns of slew.
- Flat hold at shift FF -0.8 ps from ``in_data[29]`` to the input stream
  register ``u_encoder/a_data[29]``, which sees ``clk`` 65 ps after the mean.

4. Next
=======

A halo of 0.27 um on the slices' north side in the top grid, so the first
rail above them gets its vias; a trunk of fewer, wider-spaced buffers; the
gather's gated branches balanced by delay cells after the tree; and a port
buffer on every held scan input. Each changes the floorplan or the tree, so
they wait for the next full run of the top.
