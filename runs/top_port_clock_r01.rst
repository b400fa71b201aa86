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

4. Sign-off
===========

``signoff run signoff/tracery_dwc.toml -j 7 --record`` on the stage's
database took 42 minutes with the top's ECO sharing the cores, and gave
SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, faults and
record not applicable; levels reads slice run 12's PASS). Excerpts of its
report:

.. code-block:: text

   pass setup/func/SS  0.014585 ns, in_valid to u_encoder/count_word[7]$_SDFFE_PN0P_/D
   pass hold/func/SS   0.029099 ns, u_encoder/a_data[115]$_DFF_P_/QN to u_encoder/a_data[77]$_DFF_P_/SI
   pass setup/func/FF  0.21166 ns, out_ready to u_gather/out_data[71]$_DFFE_PP_/D
   pass hold/func/FF   0.01202 ns, u_queue/cmd_delta[20]$_DFF_P_/QN to u_queue/g_slot[7].stored_delta[33]$_DFF_P_/SI
   pass setup/shift/SS 0.50119 ns; hold/shift/FF 0.01202 ns
   pass port_skew/func/SS/clk 0.026009 ns (at most 0.05); 0 of 340 port registers over
   pass slew/func/TT 56.601 ps (at most 60); 0 of 3758 clock pins over
   pass slew/func/SS 0 pins over; worst g_link[1].u_link/_253_/Y 0.2887 ns (at most 0.32)
   pass drop/VDD 1.4106 % (at most 2.1), 9.87 mV at u_slice3 (394.652, 90.585)
   pass drop/VSS 1.3153 % (at most 2.1), 9.21 mV at u_slice3 (393.66, 90.585)
   pass routing: 0 of 22751 signal nets open, 0 violations, 0 shorts
   pass deck ran 258 rules; lvs 7 of 7; power 170.7 mW
   SIGNOFF PASS tracery_dwc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

5. Project checks
=================

``make -k signoff-scripts`` on both sign-off runs (slice run 12 and this
one) took 24 minutes. SLVT share (slice 15.7%, top 14.2%, no SLVT state
cell), utilization (51.8%) and channels (10.908 um), flat timing in both
modes at SS and FF, the memory clock pins of both levels, the scan shift
(16 slice chains, 88 top chains of 17,242 flops) and the four-state reset
check passed. The clock report failed at both corners:

.. code-block:: text

   Flat tracery_dwc, mode func, corner SS
     insertion, latest      594.9 ps  limit 600  pass  g_link[1].u_link/slice_cmd_delta[28]$_DFF_P_/CLK
     insertion, earliest    344.7 ps                  g_link[1].u_link/cfg_rdata[22]$_DFF_P_/CLK
     skew, midpoint arrivals 231.3 ps limit 100  FAIL
     input stream   318 registers, mean 531.7 ps (520 +/- 40), farthest 34.1 ps from it   pass
     output stream  133 registers, mean 515.1 ps (520 +/- 40), farthest 50.0 ps from it   pass
   Flat tracery_dwc, mode func, corner FF
     insertion, latest      400.9 ps; earliest 228.6 ps; skew 159.7 ps  limit 100  FAIL
     input stream mean 351.1 ps, output stream mean 339.1 ps (340 +/- 30)   pass

Flat timing read setup +1.0 ps and hold +29.1 ps at func SS, setup +227.6
ps and hold +3.0 ps at func FF, hold +29.1 ps at shift SS and +1.9 ps at
shift FF.

The earliest register's clock runs from the corner pin through the trunk to
``clock_top_root``, then through ``clkbuf_0_clock_top_root_net``,
``clkbuf_1_1_0_clock_top_root_net`` and ``clkbuf_leaf_2_clock_top_root_net``,
whose net drives only that register and ``wire5362``, a buffer that feeds
the clocks of two clock gates (``u_queue/g_slot[3].u_slot_gate`` and
``g_link[1].u_link/u_cfg_gate``). The register tree hangs from the same root
net through ``clkbuf_regs_0_`` and six more levels to the latest register.
This one register thus sits on the clock gates' branch. Top repair
run 4 (top run 9, before the slice's obstruction was drawn to its outline)
measured 90.8 ps of skew; the clock report was not run on top runs 10 to 12
before this run. Not yet done: a check after the tree stage that fails when
a register sits on the clock gates' branch, and the move of that register to the
nearest register leaf, or, on the routed top, the port-clock step extended
to every register of the hierarchy.
