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
   * - every functional port but the resets
     - its own
     - shift
     - 2,000 and 0
     - 2,000 and 0
   * - ``rst_n``, ``presetn``
     - its own
     - shift
     - 1,000 and 500
     -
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

With ``test_mode`` at 0, ``rst_n`` and ``presetn`` are asynchronous and
reach only their two-flop reset synchronizers. Each is bounded to 1,000 ps
from its pin, without clock latency, and has no hold check. Paths between
``clk`` and ``pclk`` pass synchronizers or held data and are bounded to
1,000 ps in the same way.

With ``test_mode`` at 1 the synchronizers are bypassed, and each reset pin
reaches every register of its domain, the slices' reset pins and, through
the output masks, ``in_ready``, ``out_valid``, ``apb_ready`` and ``irq``.
These paths are timed in ``shift`` at the 5 ns shift period. The tester
must therefore change a reset only while both clocks run at that period or
slower, between 500 ps and 1,000 ps after a rising edge of the reset's own
clock, counted as the other port budgets of section 3.2 are. The one path
from ``rst_n`` into the ``pclk`` domain ends at the first stage of the
CORE_RESET synchronizer, which takes the change asynchronously, and that
stage's data check is disabled in ``shift``. Both halves of the path are
bounded in ``func``.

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
table, in ps. The frozen figures come from the sign-off run of top
port-clock run 3 (commit 6129b0a), whose clock step delays the 41 registers
of the top seen before 485 ps at SS. Before that step the skew was
101.7 ps and the latest register 571.7 ps at SS. The ECO figures come
from the sign-off run of top ECO round 2 run 2, the kit-update ECO of that
frozen top, whose latest register stays inside 600 ps at SS.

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
     - 527.3
     - 514.6
     - 42.2 (input group)
     - 569.6
     - 87.6
   * - frozen
     - TT
     - 409.3
     - 398.4
     - 38.6 (input group)
     - 448.0
     - 74.3
   * - frozen
     - FF
     - 344.6
     - 334.6
     - 35.8 (input group)
     - 380.5
     - 67.6
   * - ECO
     - SS
     - 539.8
     - 528.1
     - 45.2 (input group)
     - 585.1
     - 91.7
   * - ECO
     - TT
     - 418.8
     - 408.6
     - 41.6 (input group)
     - 460.4
     - 77.9
   * - ECO
     - FF
     - 352.6
     - 343.1
     - 38.7 (input group)
     - 391.3
     - 70.6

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
reset of one ``clk`` edge resets the core and the slices, when the reset
keeps the window of section 3.3. The observable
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
Item                        Value
==========================  ==================================================
Chains                      88, chains 0 to 23 in the top and chain
                            24 + 16 s + k for chain k of slice s
Longest chain               211 flops, in a slice (the top's at most 159)
Chain clocks                ``clk`` or ``pclk`` in the top, ``clk`` in the slices
Shift clock                 5 ns (200 MHz) on ``clk`` and ``pclk``
Shift settings              ``test_mode`` and ``scan_en`` at 1, ``rst_n`` and
                            ``presetn`` at 1 while the chains shift
Test pins                   ``test_mode``, ``scan_en``, ``scan_in[87:0]``,
                            ``scan_out[87:0]``, west edge on M4
==========================  ==================================================

A full load of the chains takes 211 shift cycles, about 1.06 us.

7. Power
========

7.1 Supply pins
---------------

``VDD`` and ``VSS`` are pins on M9, formed by the straps of the top's grid.
The straps run north-south over the height of the core, 2.0 um wide with
1.0 um between them, ``VDD`` and ``VSS`` alternating, so each net has a strap
every 6.0 um. No signal uses M8 or M9. Inside the macro the M8 straps land on
the slices' M7 supply pins, which are 0.64 um wide at a pitch of 4.32 um.

7.2 Bump plan
-------------

The block is fed from the NPU's bump array, and IR drop is judged at feed
points every 4 um along each M9 strap where it runs under a bump of its
rail. Each bump lies over two or three straps of its rail.

The bump plan is given in the following table.

==============================  ==================================================
Item                            Value
==============================  ==================================================
Pad                             16 um
Pitch                           40 um in both directions
Array                           10 columns x 5 rows, centered on the die
First bump                      center at (35.136, 27.568) um
Rails                           ``VDD`` and ``VSS`` alternating like a
                                checkerboard, ``VDD`` at the first bump
Count                           25 ``VDD`` and 25 ``VSS``
==============================  ==================================================

7.3 Static IR drop
------------------

The static drop limit of 2.5% per rail is shared between the levels, because
their drops add (Tracery-DWC specification, section 10.2). The drop is
judged at the power of the testbench's sustained workload, with 2 mW added
for each 128x64 memory and 3 mW for each 256x128 memory. That power is given
in the table of targets in the README.

The shares and the measured drop are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Share
     - Limit
     - Measured, frozen
     - Measured, ECO
   * - inside the slice, M7 pins to cells
     - 0.4%
     - 0.134% VDD, 0.138% VSS (slice run 12)
     - 0.134% VDD, 0.138% VSS (slice ECO run 8)
   * - bumps to slice pins and top cells
     - 2.1%
     - 1.41% VDD, 1.32% VSS, worst at ``u_slice3`` (top port-clock run 3)
     - 1.415% VDD, 1.319% VSS, worst at ``u_slice3`` (top ECO round 2 run
       2)
   * - total per rail
     - 2.5%
     - 1.54% VDD and 1.45% VSS, the two shares added (within 2.5%)
     - 1.55% VDD and 1.46% VSS, the two shares added (within 2.5%)

8. Slice and top abstracts
==========================

8.1 Slice
---------

``dwc_slice`` is 71.172 x 180.090 um. Its 192 signal pins lie on the north
edge on M5, between x = 7.356 and 57.324 um of the slice, with ``clk`` at
x = 35.580 um. It routes signals on M1 to M6 and carries its supply pins on
M7. Its port budgets are derived in section 11.3 of the Tracery-DWC
specification.

The slice's views are written from its routed database by the top's flow,
before the top is synthesized, and the top is built and signed off on them.
The abstract LEF comes from ``write_abstract_lef -bloat_occupied_layers``,
which blocks every layer that the slice uses apart from its pins, up to
0.54 um inside the outline. On M1 to M4 and M6, which hold no slice pin, the
obstruction is then drawn to the outline, so that no wire of the top runs
along the slice's edge inside it. On M5 and M7, where the slice has pins
and straps, the top's post-route repairs close the two routing tracks just
outside each slice's west and east edges while they route, since a jog
from such a track onto the slice's M4 obstruction broke the spacing rule
(top run 11). The Liberty views come from ``write_timing_model``, one openroad session for
each corner, because with several corners loaded every view gets the slow
clock-to-output. Each session times the slice with its clock tree propagated
and its extracted parasitics, under the slice's functional SDC read as a
timing view. That SDC then sets no driving cell on the clock port, so the
driver is not counted into every arc. The ECO slice's views are written again
in the same way, with the same pins.

8.2 Top
-------

The top's LEF and Liberty views are written by ``scripts/handoff_views.tcl``
in the same way as the slice's, one session for each corner. Each session
reads the database and the SPEF of that corner from the sign-off run, with
the slices through their own Liberty views of the same state, and the
functional SDC. The top's SDC drives the clock pins too, so the script leaves
``clk`` and ``pclk`` out of ``set_driving_cell`` and stops if it sees no
clock port there. The Liberty views carry the insertion from each clock pin
as clock tree path arcs.

The top's SPEF declares ``|`` as its hierarchy divider, because some net
names hold a slash. A reader that takes the divider from its session rather
than from the file header (OpenSTA: ``sta::set_path_divider |``) must be set
to it, or those nets lose their parasitics. The top's netlist instantiates
``dwc_slice``, whose netlist and SPEF are the slice's files of the same
state. The top's GDS holds the slices' GDS merged in.

9. Hand-off files
=================

``make handoff`` gathers the views and reports of each configuration into
``build/handoff/LEVEL/STATE``, where LEVEL is ``slice`` or ``top`` and STATE
is ``frozen`` or ``eco``. ``HANDOFF_CONFIGS`` selects the configurations
(default ``slice-frozen top-frozen slice-eco top-eco``). The target builds
nothing of the design, so it runs after the flow and the sign-off runs of
every configuration that it names. It fails, and leaves that configuration's
earlier hand-off as it was, when a source is missing, or when the GDS, the
database or, for the top, the slice's views differ from the files that the
sign-off run recorded as its inputs. When every configuration named has
been written, ``build/handoff/MANIFEST.txt`` lists every file under
``build/handoff`` with its SHA-256 in the format of ``sha256sum``, so
``sha256sum -c MANIFEST.txt`` in that folder checks a copy.

Release 1.0 is the hand-off written from the release build of commit
7af5f7d. Its manifest lists the same 136 files as the kept build's, 116 of
them with the same SHA-256. Of the other 20, each SPEF differs only in its
date line, each sign-off report in its folders and times, and ``strmcmp``
finds each GDS equal in layout (Release 1.0 build, section 4).

The sources of each configuration are given in the following table, relative
to ``build/``. Each can be given on make's command line
(``HANDOFF_RESULTS_<configuration>``, ``HANDOFF_VIEWS_<state>``,
``HANDOFF_RUN_<configuration>``).

=============  ===============================================================  =========================  ===========================
Configuration  Routed results                                                   Slice views                Sign-off run
=============  ===============================================================  =========================  ===========================
slice-frozen   ``dwc_slice/results/asap7/dwc_slice/base``                       ``tracery_dwc/views``      ``signoff/dwc_slice``
top-frozen     ``tracery_dwc_port_clock/results/asap7/tracery_dwc/base``        ``tracery_dwc/views``      ``signoff/tracery_dwc``
slice-eco      ``dwc_slice_eco/results/asap7/dwc_slice/base``                   ``tracery_dwc_eco/views``  ``signoff/dwc_slice_eco``
top-eco        ``tracery_dwc_eco_round2/results/asap7/tracery_dwc/base``        ``tracery_dwc_eco/views``  ``signoff/tracery_dwc_eco``
=============  ===============================================================  =========================  ===========================

The files of one configuration are given in the following table, with
DESIGN standing for ``dwc_slice`` or ``tracery_dwc``, MODE for ``func`` or
``shift``, CORNER for SS, TT or FF and RAIL for ``VDD`` or ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - File
     - Made from
     - How
   * - ``DESIGN.gds``
     - ``6_final.gds`` of the routed results
     - copied, the top's with the slices merged in
   * - ``DESIGN.lef``
     - slice views, or the sign-off run's database
     - the slice's copied, the top's written in the SS session
   * - ``DESIGN_CORNER.lib``
     - slice views (``slow``, ``typical``, ``fast``), or the sign-off run's
       database
     - the slice's copied and renamed, the top's written one session a corner
   * - ``DESIGN.v``
     - ``6_final.v`` of the routed results
     - copied, with scan chains and without supply pins
   * - ``DESIGN_CORNER.spef``
     - ``parasitics/CORNER.spef`` of the sign-off run
     - copied, extracted by the sign-off at each corner
   * - ``DESIGN_func.sdc``, ``DESIGN_shift.sdc``
     - ``constraints/``
     - copied
   * - ``reports/timing/MODE_CORNER_setup.rpt``, ``_hold.rpt``
     - ``timing/MODE/CORNER/`` of the sign-off run
     - copied, the worst setup and hold paths
   * - ``reports/timing/MODE_CORNER.sdc``
     - ``timing/MODE/CORNER/effective.sdc`` of the sign-off run
     - copied, the constraints as the timer read them
   * - ``reports/ir/RAIL.rpt``
     - ``ir/RAIL.log`` of the sign-off run
     - copied, the drop of the rail
   * - ``reports/ir/RAIL_worst.csv``
     - ``ir/RAIL.voltage.csv`` of the sign-off run
     - the 20 nodes of the voltage map farthest from the supply, with their
       drop in mV
   * - ``reports/signoff.json``
     - ``report.json`` of the sign-off run
     - copied, with the verdict, the figures and the digests of the inputs

The SDC files read the sign-off command's port budget procedures from
``/opt/signoff/sdc.tcl`` to find their reference pins. A tool without that
file reads the constraints from ``reports/timing/MODE_CORNER.sdc`` instead,
where the timer has written the reference pins out. The kit has one set of
extraction rules, so the three SPEF files of a configuration hold the same
parasitics. The timing reports and the Liberty views rest on the memories'
typical-only models and are estimates.

10. Open items
==============

The open items of the hand-off are listed in the following table.

==========================  ==================================================
Item                        Status
==========================  ==================================================
Top ECO clock slew          59.94 ps at TT against 60 ps, 0.06 ps inside
                            the limit, at ``u_encoder/a_data[19]``, an input
                            stream register that the ECO moved to another
                            leaf
Latest register, frozen     569.6 ps at SS against 570 ps, 0.4 ps inside
                            the frozen design's limit
Power                       every configuration misses the goal of release
                            1.1 (slice 38.96 mW against 36.0, top 170.7 mW
                            and its ECO 171.3 mW against 158.0)
==========================  ==================================================

The causes and the next fix of each are recorded in the repository's run
records and in ``signoff/pending``.
