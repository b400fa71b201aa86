..
   ===========================================================================
   top_port_clock_r01.rst  Port registers' clocks of the repaired top
   ===========================================================================

=====================================================
Top port-clock run 1: the early port register
=====================================================

1. Cause
========

The sign-off command, run on the database of top repair round 2 (run 2,
and run 1 before it), failed only its ``clocks`` check, on the port skew of
one register:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.068966 ns (at most 0.05),
        g_link[1].u_link/slice_cfg_addr[7]$_DFF_P_/CLK at 0.4306, mean 0.4996;
        1 of 340 port registers over
   fail port_skew/func/TT/clk: 0.054432 ns (at most 0.05),
        g_link[1].u_link/slice_cfg_addr[7]$_DFF_P_/CLK at 0.334, mean 0.3884

That register is the last flop of scan chain 8 and drives ``scan_out[8]``,
so the command counts it as a port register. It sits on an early leaf of the
top's tree. Every other check of that run that ended passed (size,
structure, design, grid, equiv, parasitics, electrical, slack, crossings,
placement, corners, rtl, constrained, exceptions, sdc, lvs, coverage, power,
bench, macros, routing, ir, gatesim, mutants); its DRC deck was stopped
unfinished, to free the cores for this stage's sign-off.

2. Run
======

``make top-port-clock-final`` (``flow/top_port_clock.mk``, commit 337b21b)
ran the post-route repair once more on the routed database of top repair
round 2, led by the step of ``flow/eco/port_clock.tcl``: a port register is
one with a timed path from a non-clock input or to an output, and each
port register of ``clk`` more than 40 ps before the port registers' mean
arrival gets its clock through one ``BUFx2_ASAP7_75t_R`` for each 25 ps it
is early. It ran at 8 threads with a sign-off run sharing the cores, in 31
minutes, 15 of them in the detailed route.

3. Result
=========

.. code-block:: text

   [INFO FLW-0966] 343 port registers of clk, mean clock arrival 531.7 ps
   [INFO FLW-0965] g_link[1].u_link/slice_cfg_addr[7]$_DFF_P_: clock 460.1 ps
                   at 71.6 ps before the mean, now through 3 BUFx2_ASAP7_75t_R
   [INFO FLW-0964] 1 port registers' clocks delayed

The step's own arrivals read about 30 ps later than the sign-off command's,
since the stage times the clock on its own extraction; the difference to the
mean is what counts. The later clock cost the register's scan input 31 ps
of hold, and the hold repair added 3 buffers there. No setup or slew repair
was needed.

=============================  ========  ========
Figure (stage's extraction)    before    after
=============================  ========  ========
setup WNS at SS                +17.5 ps  +13.7 ps
setup WNS at FF                +212.3 ps +211.9 ps
hold WNS at FF                 +12.0 ps  +12.0 ps
hold WNS at SS                 +29.1 ps  +29.1 ps
slew misses                    0         0
router violations              0         0
=============================  ========  ========

6 cells added, none resized or moved, 8 nets rerouted, 0 route DRC. The
stage's database is the top as signed off and the start of the top's ECO.
