..
   ===========================================================================
   top_repair_r04.rst  Post-route repair of the rebuilt top, signed off
   ===========================================================================

=================================================================
Top repair run 4: one M2 mark left beside the slice's obstruction
=================================================================

1. Run
======

``make top-repair-final`` repaired the routed top of top run 9 with the flow
of commit 662fb89: the flow of top repair run 3 (keep-outs beside the wide
trunk, no ``BUFx2`` or ``BUFx3`` in the electrical repair) and the reroute of
the nets at the router's last marks. ``signoff run signoff/tracery_dwc.toml
-j 8 --record`` judged it.

The repair matched run 3 step for step. It added 6 ties, 35 buffers in 38
nets at a 20% slew margin and 123 hold buffers, resized 43 cells, held 385
clock nets fixed, kept new wires off 49 wide wire segments and rerouted 404
nets. Its detailed route went from 1,335 violations after the first pass to
150, 108, 24, 2, 2 and 1, and kept that one from the 7th pass until it
stopped at the 49th:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_slice0 net:net4920
   	bbox = (112.8470, 117.2520) - (112.8600, 117.2700) on Layer M2

The reroute took the wires off net4920 and routed the design once more. It
went from 19 violations to 2 and stayed there for 43 passes, the same mark
reported twice. The stage took 112 minutes, 110 of them in the two routes,
and the final report and GDS 3 more.

2. Cause of the mark
====================

net4920 joins two ``BUFx3`` repeaters, one at the north edge of ``u_slice0``
and one west of it. The router took it down an M3 track at x = 112.833 um,
63 um long, inside the slice's outline (from x = 112.320 um), where the
slice's abstract leaves a 0.54 um strip without obstruction. The M2 end of
its via reaches 0.013 um from the obstruction, where the kit asks 0.018 um.
The rerouted net came back to the same track. A scan of the database's DEF
found 47 net and layer pairs on M2 to M4 with wire in such strips, most of
them beside ``u_slice0``, all legal but that one. The flow's own route of
top run 9 ended with no violation.

The next attempt draws the slice's obstruction to its outline on every layer
that holds no slice pin (M1 to M4 and M6), in the slice's views
(flow/tracery_dwc/slice_views.tcl), so that no top wire runs inside the
slice. That change is an input of the top's views, so it rebuilds the top
and repeats the repair. It was not run at this record.

3. Result
=========

SIGNOFF OPEN, 28 checks passed, with routing the one open item, in
signoff/pending. Electrical passes now: the repair's buffers of ``BUFx4`` and
up left no pin over the slew limit.

.. code-block:: text

   pass  setup/func/SS: 0.018061 ns (at least 0), u_encoder/b_bank[0]$_DFF_P_/QN to u_encoder/entry_event$_SDFF_PN0_/D
   pass  hold/func/SS: 0.03025 ns (at least 0), g_link[0].u_link/cfg_rdata[2]$_DFF_P_/QN to u_queue/g_slot[5].stored_delta[99]$_DFF_P_/SI
   pass  hold/func/FF: 0.004896 ns (at least 0), u_queue/cmd_delta[87]$_DFF_P_/QN to g_link[2].u_link/slice_cmd_delta[15]$_DFF_P_/D
   pass  hold/shift/FF: 0.004896 ns (at least 0), u_queue/cmd_delta[87]$_DFF_P_/QN to g_link[2].u_link/slice_cmd_delta[15]$_DFF_P_/D
   pass  slew/func/SS: 0 pins over; worst u_encoder/_5589_/B 0.2767 ns (at most 0.32)
   pass  drop/VDD: 1.4103 % (at most 2.1), 9.87 mV at u_slice3 (394.652, 90.585)
   pass  drop/VSS: 1.315 % (at most 2.1), 9.21 mV at u_slice3 (393.66, 90.585)
   pass  port_skew/func/SS/clk: 0.037429 ns (at most 0.05), 0 of 341 port registers over
   pass  slew/func/TT: 56.817 ps (at most 60), 0 of 3758 pins over
   open  rules/Metal_Spacing/M2: 1 in routing/violations.txt: inst:u_slice0 and net4920 at 112.853 117.261 um
   pass  deck: ran 258 rules
   SIGNOFF OPEN tracery_dwc (not signed off): 28 passed; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

The figures are given in the following table.

==============================  ======================  ======================
Figure                          Top repair run 2        Top repair run 4
==============================  ======================  ======================
Setup WNS func, SS              +7.2 ps                 +18.1 ps
Hold WNS func, SS / FF          +30.2 / +9.3 ps         +30.3 / +4.9 ps
Pins over the slew limit, SS    3                       0
Routing marks                   24 (M6, M7, trunk)      1 (M2, slice edge)
DRC deck, LVS                   pass, pass              pass, pass
IR drop VDD / VSS               1.41 / 1.32%            1.41 / 1.32%
Power, workload at TT           170.7 mW                170.7 mW
Mutants                         27 of 30, 20 of 20      28 of 30, 20 of 20
==============================  ======================  ======================

The run took 28 minutes at 8 threads, with the top ECO sharing the cores.
