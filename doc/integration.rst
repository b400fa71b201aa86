..
   ===========================================================================
   integration.rst  Hard macro data for chip integration
   ===========================================================================

===============================
Tracery-DWC integration notes
===============================

1. Block
========

Tracery-DWC is the depthwise 3x3 convolution engine of the NPU's
person-detection network, delivered as the hard macro ``tracery_dwc``. It
takes input positions on a 128-bit stream from the activation buffer,
computes the convolution from temporal deltas, and returns each output frame
on a second 128-bit stream. An APB3 slave holds its weights and settings.
The macro contains four hardened copies of the partition ``dwc_slice``
(``u_slice0`` to ``u_slice3`` along the south edge, west to east) and the
shared logic, which lies in a west column with the three reference memories
and in a band along the north edge.

The macro is handed over twice. The frozen design is closed on the installed
kit. The ECO design absorbs the kit update of section 13 of the Tracery-DWC
specification on the frozen database, with the same outline, pins and macro
placement. Both states carry the same views and reports (section 9).

The main figures of the macro are given in the following table.

==============================  ====================================================
Item                            Value
==============================  ====================================================
Technology                      ASAP7
Outline                         430.272 x 215.136 um (92,567 um2), long side east-west
Partitions                      4 x ``dwc_slice``, 71.172 x 180.090 um, R0, at
                                x = 112.32, 194.40, 276.48 and 358.56 um, y = 0.54 um
Memories                        36 ``fakeregfile_128x64`` in the slices,
                                3 ``fakeram_256x128`` in the top
Signal routing                  M1 to M7 (M1 to M6 inside the slices)
Supply grid and pins            M8 and M9, pins on M9
Supplies                        one domain, ``VDD`` and ``VSS``
Clocks                          ``clk`` 1.0 GHz, ``pclk`` 100 MHz, asynchronous
Timing corners                  SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
Signal pins                     526
==============================  ====================================================

Both memories have a typical-only Liberty model, so their timing carries a
10% derate at every corner. Every timing figure and view that rests on them
is an estimate (Tracery-DWC specification, section 6).

2. Signal pins
==============

Signal pins are placed on the die boundary by ``flow/tracery_dwc/pins.tcl``,
each on its own routing track. Pins on the north and south edges are
0.024 x 0.240 um on M5, pins on the east and west edges 0.240 x 0.024 um on
M4. Within a group the pins follow the order of the table, and buses run
from bit 0 upward. The pin centers below were read from the routed top
database.

The pin groups are given in the following table.

=====  =====  ===================================================  ======================
Edge   Layer  Pins, in order                                       Centers (um)
=====  =====  ===================================================  ======================
north  M5     ``in_valid``, ``in_ready``, ``in_last``,             x = 1.980 to 72.012
              ``in_data[127:0]``, west to east
north  M5     ``out_data[127:0]``, ``out_last``, ``out_valid``,    x = 358.284 to 428.268
              ``out_ready``, west to east
east   M4     ``pclk``, ``presetn``, ``apb_sel``, ``apb_enable``,  y = 182.124 to 213.132
              ``apb_write``, ``apb_addr[11:0]``,
              ``apb_wdata[31:0]``, ``apb_rdata[31:0]``,
              ``apb_ready``, ``apb_slverr``, ``irq``,
              south to north
west   M4     ``test_mode``, ``scan_en``, ``scan_in[87:0]``,       y = 9.996 to 109.980
              ``scan_out[87:0]``, south to north
south  M5     ``clk``, ``rst_n``                                   x = 1.500 and 2.988
=====  =====  ===================================================  ======================

The function of each port is specified in section 2 of the Tracery-DWC
interface specification.

3. Clocks and port timing
=========================

3.1 Clocks
----------

The clocks are defined in the following table. They are asynchronous in both
modes.

=========  ========  ==============  ===============  ===========================================
Clock      Pin       Period, func    Period, shift    Domain
=========  ========  ==============  ===============  ===========================================
``clk``    ``clk``   1.0 ns          5.0 ns           everything but the APB slave
``pclk``   ``pclk``  10.0 ns         5.0 ns           APB slave, its half of the bridge, ``irq``
=========  ========  ==============  ===============  ===========================================

In ``func`` the pins ``test_mode`` and ``scan_en`` are held at 0, and in
``shift`` both are held at 1. Setup is timed at SS with 30 ps of
uncertainty, hold at SS and FF with 8 ps, with a 5% derate early and late on
cells and nets.

3.2 Port budgets
----------------

Port delays count from the mean arrival of their clock at the block's own
registers, not from the clock pin. The SDC takes the clock pin of the
register nearest that mean as the reference of each delay
(``-reference_pin``). A budget therefore holds between the NPU's registers
and the block's port registers only when both see ``clk`` at the same
insertion, which section 4 fixes for each corner.

The port delays of both modes are given in the following table, in ps as
maximum and minimum.

.. list-table::
   :header-rows: 1
   :widths: 40 14 8 19 19

   * - Ports
     - Clock
     - Mode
     - Input delay
     - Output delay
   * - ``in_data``, ``in_last``, ``in_valid``
     - ``clk``
     - func
     - 400 and 0
     -
   * - ``in_ready``
     - ``clk``
     - func
     -
     - 400 and 0
   * - ``out_data``, ``out_last``, ``out_valid``
     - ``clk``
     - func
     -
     - 450 and 0
   * - ``out_ready``
     - ``clk``
     - func
     - 450 and 0
     -
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``,
       ``apb_wdata``
     - ``pclk``
     - func
     - 5,000 and 0
     -
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``, ``irq``
     - ``pclk``
     - func
     -
     - 5,000 and 0
   * - ``scan_out``
     - its chain's
     - func
     -
     - 200 and 0
   * - ``scan_in``
     - none
     - func
     - held at 0
     -
   * - every functional port
     - its own
     - shift
     - 2,000 and 0
     - 2,000 and 0
   * - ``scan_in``, ``scan_out``
     - its chain's
     - shift
     - 2,000 and 0
     - 2,000 and 0

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it and every
output with a 10 fF load. A scan port takes the clock of the chain that
starts or ends on it, ``clk`` or ``pclk``. The stream and APB budgets and the
port environment are limits of the specification, and the sign-off
configuration of the top adds ``scan_out`` in ``func`` and every port in
``shift``. The SDC files are ``constraints/tracery_dwc_func.sdc`` and
``constraints/tracery_dwc_shift.sdc``.

3.3 Resets and crossings
------------------------

``rst_n`` and ``presetn`` are asynchronous and reach only their two-flop
reset synchronizers. Each is bounded to 1,000 ps from its pin, without clock
latency, and has no hold check. Paths between ``clk`` and ``pclk`` pass
synchronizers or held data and are bounded to 1,000 ps in the same way. In
``shift`` both resets are held at 1, because the tester keeps them inactive
while it shifts.

4. Clock insertion
==================

``clk`` enters at the south-west corner pin. The trunk and the trees of both
levels are balanced so that every register in the hierarchy sees ``clk``
within 100 ps of every other, and no later than 600 ps after the corner pin.
The frozen design keeps its latest register within 570 ps at SS, so that the
wire capacitance of the kit update leaves the ECO inside 600 ps
(Tracery-DWC specification, section 9).

4.1 Targets of the stream port registers
----------------------------------------

The stream port registers are built to the insertion of the NPU's
neighboring blocks (Tracery-DWC specification, section 9.2). The input group
captures ``in_data``, ``in_last``, ``in_valid`` and ``out_ready``, and the
output group launches ``out_data``, ``out_last``, ``out_valid`` and
``in_ready``. The mean arrival of each group, measured from the corner pin
``clk``, must lie in the range of its corner, and every register of a group
within 50 ps of the group's mean.

The targets agreed with the NPU are given in the following table.

======  ===========  ==========  ==============
Corner  Target (ps)  Tolerance   Range (ps)
======  ===========  ==========  ==============
SS      520          +/- 40 ps   480 to 560
TT      420          +/- 35 ps   385 to 455
FF      340          +/- 30 ps   310 to 370
======  ===========  ==========  ==============

4.2 Measured insertion and skew
-------------------------------

Insertion and skew are measured on the sign-off runs by
``scripts/clock_report.tcl`` (``make signoff-clocks``), in flat timing of
both levels. The measured figures of each state are given in the following
table, in ps. The frozen figures come from top port-clock run 1, the last of
the post-route stages on top run 12 with slice run 12 (commit 337b21b). The
post-route stages hold every clock wire as it is, apart from the three
buffers that top port-clock run 1 adds to one port register's clock. TT is
not part of the script's corners, and the ECO top has not been judged. The
skew fails the 100 ps target at both corners, and the latest register is
24.9 ps over the 570 ps reserve at SS: the earliest register,
``g_link[1].u_link/cfg_rdata[22]``, hangs on the branch of the tree that
feeds the clock gates (section 10).

.. list-table::
   :header-rows: 1
   :widths: 10 8 16 16 16 17 17

   * - State
     - Corner
     - Input group, mean
     - Output group, mean
     - Largest distance from a group mean
     - Latest register
     - Skew across the hierarchy
   * - frozen
     - SS
     - 531.7
     - 515.1
     - 50.0 (output group)
     - 594.9
     - 231.3 (fails)
   * - frozen
     - TT
     - not run
     - not run
     - not run
     - not run
     - not run
   * - frozen
     - FF
     - 351.1
     - 339.1
     - 38.6 (output group)
     - 400.9
     - 159.7 (fails)
   * - ECO
     - SS
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ECO
     - TT
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ECO
     - FF
     - not run
     - not run
     - not run
     - not run
     - not run

5. Resets
=========

Each clock domain has one active-low reset input, sampled by two-flop
synchronizers, and every other flop is reset synchronously from them. A domain
is in reset from the second rising edge of its clock after its reset input
falls until the second rising edge after it rises. The minimum lengths count
periods of running clocks.

The resets are given in the following table.

===========  ======  ===========================  ===================================================
Reset        Domain  Minimum low                  While low
===========  ======  ===========================  ===================================================
``rst_n``    clk     4 ``pclk`` periods           ``in_ready`` and ``out_valid`` at 0, accesses to
                     (40 ``clk`` cycles)          core and slice registers end with ``apb_slverr``,
                                                  the frame and any readout are abandoned
``presetn``  pclk    4 ``pclk`` periods           ``apb_ready`` and ``irq`` at 0, the core goes on
                                                  with its frame
===========  ======  ===========================  ===================================================

After ``rst_n`` rises, the block clears its accumulators and references, and
``in_ready`` can rise 199 cycles after the first ``clk`` edge that samples
``rst_n`` high. Both resets may be asserted together, and each keeps its own
minimum. Every output is undefined from power-up until the first reset of
its domain has reached the logic. With ``test_mode`` at 1 the synchronizers
are bypassed, so the scan controller governs reset directly, and a core
reset of one ``clk`` edge resets the core and the slices. The observable
behavior of each reset is specified in section 4 of the Tracery-DWC
interface specification.

6. Scan
=======

Every flop is a scan flop, and clock gates take ``scan_en`` as their test
enable. Chains stay within one level and one clock and never end on a
synchronizer's first stage. The chains were stitched on the placed database,
so the RTL and the synthesized netlist hold the scan ports without chains,
and the handed-off netlists hold the chains.

The scan structure is given in the following table.

==========================  ==================================================
Item                        Status
==========================  ==================================================
Skew across the hierarchy   231.3 ps at SS and 159.7 ps at FF against 100 ps:
                            ``g_link[1].u_link/cfg_rdata[22]`` is clocked
                            from the clock gates' branch at 344.7 ps
                            at SS (top port-clock run 1)
Insertion reserve           594.9 ps at SS, within 600 ps and 24.9 ps over
                            the 570 ps kept for the kit update (top
                            port-clock run 1)
Stream port registers       the output group's farthest register is 50.0 ps
                            from its mean at SS, at the limit
Top ECO                     setup -0.137 ps at SS, 1 slew pin, clock slew
                            60.3 ps at TT (top ECO run 3); signoff/pending
==========================  ==================================================

The causes and the next fix of each are recorded in the repository's run
records and in ``signoff/pending``.
