..
   ===========================================================================
   top_short_repair_r01_r04.rst  Short repair of the top, runs 1 to 4
   ===========================================================================

=============================================================
Top short-repair runs 1 to 4: the rule check beside the route
=============================================================

Sign-off of top port-clock run 2 found one short on M2, between the clock
net ``clknet_4_0_0_u_queue/slot_clock[5]`` and ``u_encoder/net11170``, the
output of the hold buffer ``u_encoder/hold11171`` that the repair had placed
under that clock wire. The first form of the short-repair stage was a
session of its own: the router's rule check over the whole die, the wires
taken off the nets at each short (the clock net included), a detailed
route with every other clock wire held fixed and the marked track closed,
and the check once more.

Run 1 (commit 6bffc05)
======================

The rule check took 4 minutes and found 285 marks, one of them a short.
The two nets were routed again in 30 router passes (46 minutes: each pass
works through every marker of the die) and the check after found no short
(287 marks); the router left one M2 spacing mark between the trunk net
``net5362`` and ``VDD``. Sign-off of its database, started with the top ECO
beside it, failed its parasitics check at once:

.. code-block:: text

   fail SS: 1 of 23017 loaded nets have no or partial parasitics (unrouted or open?): clock_fork_0_net

The stage had held the clock wires fixed before the incremental global
route began, and the route had moved the trunk net ``clock_fork_0_net``
(324 wire entries before, 270 after, its tapers gone). Both runs were
stopped. The top ECO started beside it (8 threads, 19.5 GB) had been ended
by the kernel's out-of-memory killer 35 minutes in, while this stage's
route held 23 GB: two detailed routes of the top do not fit the machine
together.

Runs 2 and 3 (commits 16cb084 and 26804f4)
==========================================

The stage took the wires off first and then held every clock wire, as the
repair does, with a check that fails on a held clock wire that the route
changed. Run 2, at five router passes, took 10 minutes a pass and was
stopped in its second pass, since its reroute rounds would then have taken
up every signal net named at a stock marker. Run 3, at one pass (the
router ran passes 0 and 1, 22 minutes), ended on its check:

.. code-block:: text

   [ERROR FLW-0928] the route changed held clock wires: clknet_2_1__leaf_g_link\[2\].u_link\/cfg_clock
                    clk pclk g_link\[0\].u_link/cfg_clock clknet_3_6__leaf_pclk clock_trunk_2_net ...

A comparison of the databases of top repair round 2 and top port-clock run
2 shows that the repair's own route left all 378 held clock nets entry for
entry as they were, and changed only the 7 it took up. The cause of the
difference in the stage's own session was not found. The stage was
therefore made a step ahead of the repair itself (top short-repair run 4).

Run 4 (commit a4e7c58)
======================

The stage became a step ahead of the post-route repair (eco.tcl): the rule
check at the repair's first incremental global route, and the driver of
each signal net at a short, ``u_encoder/hold11171``, placed two rows
higher for the repair's legalizer and route. The check after the repair
found no short (287 marks), and the repair added 7 hold buffers and
rerouted 18 nets with all 434 clock nets held. Its extraction after the
route then failed:

.. code-block:: text

   Error: extract.tcl, 146 ECO after: 1 drivers do not reach all their loads: clock_fork_0/Y

The one thing runs 1, 3 and 4 share, and the repair's own runs never did,
is the router's rule check in the routing session before the route: the
check loads the design into the router, and the route that follows starts
from that load. Run 5 runs the check in sessions of its own
(``flow/eco/short_check.tcl``).
