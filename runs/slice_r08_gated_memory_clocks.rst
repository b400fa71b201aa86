..
   ===========================================================================
   slice_r08_gated_memory_clocks.rst  Slice with gated memory clocks
   ===========================================================================

==========================================
Slice run 8: memory clocks gated by access
==========================================

1. Run
======

Slice run 7 drew 77.4 mW in the workload, 67.6 mW of it in the nine bank
memories, whose Liberty charges 1.345 pJ at every edge of each clock pin on
top of the specification's 2 mW. Each bank's ``rclk`` and ``wclk`` now pass
through a ``clock_gate`` of their own, enabled by the read and the write
enable (commit a9f86d7). The slice's M7 supply pins stand at 4.32 um pitch,
twice as many, for the top's vias onto them. ``make slice-final`` built the
slice from synthesis and ``signoff run signoff/dwc_slice.toml -j 4`` judged
it (commit c0e43cb flow, RTL a9f86d7).

The clock tree stage holds each gate's clock input off the tree, then sizes
the gate up, places it at the memory clock pin and feeds it two levels above
the nearest leaf, where the BUFx8 of run 7 stood.

2. First pass with ICGx4
========================

With the ICGx4 that the plan named, the bank's ``rclk`` had 86 ps of slew and
arrived at 271 ps, about 30 ps later than the BUFx8 of run 7, and the memory's
clock to output rose with the slew. After global routing the
read-accumulate path was 31.7 ps short and repair stalled there.

.. code-block:: text

   65.6    5.9  271.0 ^ g_bank[7].u_bank.u_sram.u_macro/rclk (fakeregfile_128x64)
    8.1  239.8  510.8 ^ g_bank[7].u_bank.u_sram.u_macro/rdata_out[32]
                -31.7   slack (VIOLATED)   ... g_bank[7].u_bank.sum[63]$_DFF_P_/D

The run was stopped in detailed routing, and the gate became an ICGx8DC
(commit c0e43cb), with the stage rerun from the clock tree.

3. Result
=========

The figures of run 7 and run 8 are compared in the following table.

================================  ==================  ==================
Figure                            Run 7               Run 8
================================  ==================  ==================
Setup WNS func, SS                +5.8 ps             +1.0 ps
Hold WNS func, SS / FF            +4.2 / +7.4 ps      +10.2 / +7.2 ps
Setup WNS shift, SS               +2,391 ps           +2,449 ps
Mean clock arrival, SS            237.6 ps            242.3 ps
Clock slew, TT                    21.3 ps             22.4 ps
Memory clock pins, SS             238 to 246 ps       219 to 241 ps
Power, workload at TT             77.4 mW             39.0 mW
IR drop, VDD / VSS                0.543 / 0.557%      0.134 / 0.138%
DRC, LVS, router markers          0, pass, 0          0, pass, 0
Cell area                         4,249.1 um2         4,260.5 um2
================================  ==================  ==================

The worst setup path is still the read-accumulate step of bank 7, from
``rdata_out[32]`` to ``sum[63]``, at +1.0 ps. The project's memory clock check
(``make memory-clock-check LEVEL=dwc_slice``) passed at both corners: every
memory clock pin arrives 14 to 40 ps before the earliest register around it,
read-out setup is at least +1.0 ps and hold at the memory inputs at least
+13.3 ps at FF. ``make scan-sim`` passed 16 of 16 chains (3,371 flops).

The command's verdict was FAIL for two reasons of bookkeeping only: the
pending row of the IR drop had nothing left to hold, and the recorded power
was still run 7's. The row is removed and the figures are recorded again.
Mutants were 30 of 30 and 19 of 20, gatesim 22 of 22 runs on both netlists,
and equivalence proved every register.

4. Open
=======

Setup has only 1.0 ps to spare at SS, and the kit update adds wire
capacitance, so the slice's ECO must repair this path.
