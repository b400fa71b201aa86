..
   ===========================================================================
   top_r01_constraints.rst  Constraint checks of both levels by mode
   ===========================================================================

=========================================
Constraints run 1: both levels, both modes
=========================================

1. Run
======

The four SDC files of ``constraints/`` were read by OpenSTA on quick Yosys
netlists of the top (slices as empty modules) and of the slice, both mapped
to the LVT SS libraries, and then by ``signoff run --early`` on those
netlists, on the top's ORFS netlist and on both placed databases. The slice's
budgets were first checked in a scratch configuration that added the port
entries below, which the slice configuration now holds.

2. Slice port budgets
=====================

Commands, configuration accesses and the reset reach the slice from repeater
registers of the top in the north band above it, and results and read data
return to such registers. The budgets count from the slice's mean clock
arrival and are derived from the figures in the following table.

==================================================  ==========
Term                                                Value (ps)
==================================================  ==========
Skew, top register against the slice's mean         50
Clock to output, SDFHx1 LVT into 12 fF, SS, +5%     125
Clock to output, FF, -5%                            53
Wire of up to 60 um to the slice pin, +5%           15
Setup of the top register, SS                       50
Hold of the top register                            about 0
==================================================  ==========

The skew is half of the 100 ps allowed across the hierarchy. The clock to
output and setup are OpenSTA's figures for SDFHx1 LVT (119 ps and 48 ps at SS
into 12.5 fF, 56 ps at FF). The wire is 60 um at the platform's 32 ohm/um and
0.173 fF/um. The resulting budgets are given in the following table.

=====================================  ===========  ===========
Ports                                  -min (ps)    -max (ps)
=====================================  ===========  ===========
rst_n, cmd_*, cfg_* inputs             0            190
res_*, cfg_rdata outputs               -50          120
scan_in, scan_out, func                0            500
scan_in, scan_out, shift               0            2,300
=====================================  ===========  ===========

The slice's scan pins connect straight to the top's, which keep 200 ps in
functional mode and 2,000 ps in shift, and up to 300 ps of buffered wire
across the top is added.

3. Results
==========

The tool's summary lines were as follows.

.. code-block:: text

   slice, scratch netlist, limits without port entries
   FAIL  sdc          12 of 20 items passed
           fail input_delay/func: cfg_addr[0], ... no [[timing.port]] gives input_ns
   slice, scratch netlist, with the port entries
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   slice, placed database of the slice flow, committed configuration
   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          20 of 20 items passed
   top, ORFS netlist 1_2_yosys.v
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  12 of 12 items passed
   PASS  sdc          23 of 23 items passed
   top, placed database
   PASS  placement    2 of 2 items passed
   PASS  sdc          23 of 23 items passed

OpenSTA's ``check_setup`` reports ``rst_n`` and ``presetn`` as inputs without
an input delay, and the two reset synchronizers' first stages as
unconstrained endpoints. Both are bounded by ``set_max_delay`` alone, as the
sign-off tool asks of an asynchronous input, and it counts them as timed. On
the placed top the other 3,753 unconstrained endpoints are the scan inputs of
flops whose chains are not stitched yet.

The first reading of the top SDC crashed OpenSTA: the scan port loop asked
for the cell of a top-level port returned by ``get_fanin``. The loop now
follows inputs forward and outputs backward and skips ports.

4. Open points
==============

In shift, OpenSTA leaves the registers behind a clock gate untimed, since
the gate's SE is held at 1 (64 outputs of the slice are listed as
unconstrained endpoints there). The sign-off tool times them. The top was
checked without a Liberty view of the slice, so no path into or out of a
slice was judged by the early runs.
