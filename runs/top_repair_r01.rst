..
   ===========================================================================
   top_repair_r01.rst  Post-route repair of the routed top
   ===========================================================================

=================================================================
Top repair run 1: shared ties split, slew and hold mended by ECO
=================================================================

1. Run
======

Top run 8 left 18 pins over the slew limit at SS and hold at the stream
inputs +2.4 ps at FF, which flat timing of the hierarchy read as -3.7 ps.
Rebuilding the top to mend them costs about 2.5 hours, so the routed top of
run 8 was repaired in place by ``make top-repair-final`` (flow of commit
134635e, check list of commit fab9386), with the kit as installed, by the
script that absorbs the kit update (``flow/eco/eco.tcl``). The script:

- extracts the routed top with the kit's rules, in a session of its own;
- gives each load of a tie cell that lies over 20 um from it a tie of its
  own;
- runs the flow's electrical repair with the case analysis of
  ``test_mode``, ``scan_en`` and ``scan_in*`` lifted;
- repairs setup by sizing and hold to a 12 ps margin, and delays no clock;
- legalizes only new and resized cells, takes the wires off every changed
  net and routes them again, incrementally;
- extracts the result, and checks that no macro moved and no banned cell
  was used.

The 12 ps hold margin is the 6 ps by which flat timing reads the input
ports lower, and 6 ps besides. Flat timing reads them lower because the
port budgets count from the register nearest the mean clock arrival, and
the flat session's mean counts the slices' registers: at FF the reference
arrives at 295.2 ps there and at 301.3 ps in the top's own run, whose
reference is ``g_link[2].u_link/result_data[19]``.

2. Changes
==========

The changes made by the repair are given in the following table.

====================================  =========================================
Item                                  Count
====================================  =========================================
Tie cells added                       6 (``slice_cfg_addr[6]`` and ``[7]`` of
                                      links 0 to 2)
Repair buffers added                  4 in 10 nets, 2 cells resized
Hold buffers added                    124 at 121 endpoints
Setup repair                          2 cells given a faster Vt
Nets rerouted                         266, 0 route DRC
Macros moved, banned cells            none, none
====================================  =========================================

The first pass of the check failed on the fill cells: the flow's pattern
``*xp*_ASAP7*`` also matches ``FILLERxp5``, which the flow places itself.
The list leaves them out from commit fab9386, and the stage's check was run
again on the same database, which passed.

Detailed routing took 82 minutes with another run sharing the cores, 33
iterations, the last 10 at 4 violations before it cleared them. The whole
stage took 86 minutes, and the final report and GDS another 8.

The repair's own extraction gives the figures in the following table, in ps.

====================================  ===================  ===================
Figure                                Top run 8            Repair run 1
====================================  ===================  ===================
Setup WNS, SS                         +2.1                 +10.1
Setup WNS, FF                         +234.7               +235.9
Hold WNS, FF                          +0.5                 +4.5
Hold WNS, SS                          +23.7                +22.8
Slew misses                           18                   6
Capacitance misses                    0                    0
====================================  ===================  ===================

The worst hold at FF after the repair is on scan inputs (``SI``) inside the
event queue, at +4.5 ps, and not on the stream ports. Six slew misses stay,
five of them on scan input port buffers and one on a link cell:

.. code-block:: text

   scan_in_block_buffer_31/Y             320.00  352.09  -32.09 (VIOLATED)
   g_link[3].u_link/_265_/Y              320.00  343.68  -23.68 (VIOLATED)
   scan_in_block_buffer_51/Y             320.00  340.71  -20.71 (VIOLATED)
   scan_in_block_buffer_53/Y             320.00  338.81  -18.81 (VIOLATED)
   scan_in_block_buffer_49/Y             320.00  332.44  -12.44 (VIOLATED)
   scan_in_block_buffer_38/Y             320.00  322.64   -2.64 (VIOLATED)

The electrical repair found 11 slew misses before its changes, against the
18 of the extraction. It times nets on global-route estimates, which is the
likely cause but has not been shown net by net. A slew margin for that
repair is the next step.

3. Sign-off and project checks
==============================

``signoff run signoff/tracery_dwc.toml -j 8 --record`` judged the repaired
top. DRC, mutants, levels, goals and the record had not finished when this
record was written, so the run's verdict is not given here. Slack, clocks, power, IR drop, constraints, placement, crossings, grid,
equivalence, bench, gate-level simulation and coverage pass. Setup is
+10.1 ps at SS (``u_encoder/entry_event``) and hold +4.5 ps at FF, on the
scan input of ``u_queue/g_slot[4].stored_delta[137]``; the stream ports are
no longer among the ten worst hold endpoints.

.. code-block:: text

   FAIL  parasitics   fail SS: 1 of 22556 loaded nets have no or partial parasitics (unrouted or open?): net5372
   OPEN  electrical   fail slew/func/SS: 6 pins over; worst scan_in_block_buffer_31/Y 0.3521 ns (at most 0.32)
   FAIL  lvs          fail opens: 1 of 22563 nets open: net5372 (wire5373/Y on M1 at 152.750 181.674 um does not reach clock_trunk_2/A)
   FAIL  routing      fail rules/Metal_Spacing/M6: clock_trunk_middle_net and u_regfile/u_core_registers/net10714 at 215.726 183.360 um
   FAIL  routing      fail rules/Min_Area/M6: net5372 at 153.804 181.520 um, net5372 at 159.632 181.520 um

The open net is the clock trunk between the repeater ``wire5373`` and
``clock_trunk_2``. No cell on it moved or changed, and its pins are the same
as in top run 8, so the repair did not take its wire off. The detailed
router ripped up and routed again its end near ``wire5373`` while it mended
the rerouted nets around it. It then reported 0 violations with the net
open. It also left two M6 minimum-area marks on that net's new end, and
one M6 spacing mark between the trunk net ``clock_trunk_middle_net`` and a
register file net. The trunk's wires carry a non-default rule, which the
incremental route does not keep clear. The check after the repair compares
macros and cells only, and does not see opens.

``make memory-clock-check LEVEL=tracery_dwc`` on the repaired top passes at
SS and FF: each reference memory's clock pin is 1.2 to 12.6 ps before its
earliest register at SS, and the smallest slack of its paths is +12.3 ps.
Flat timing (``scripts/flat_sta.tcl``) stops on the incomplete parasitics
of the open net, so it was not run on this top.

4. Next
=======

- Route ``net5372`` again and keep the clock nets' wires out of the
  repair's routing. Add a check for opens to the repair stage.
- Give the repair's electrical step a slew margin, for the six pins left.
- Then judge the repaired top again, run flat timing on it, and start the
  top's kit-update ECO from it.
