..
   ===========================================================================
   specification.rst  Design, floorplan, clocking and budgets
   ===========================================================================

==========================
Tracery-DWC specification
==========================

1. Design
=========

Tracery-DWC is the depthwise 3x3 convolution engine of the NPU's
person-detection network. It serves one layer of 24x24 positions and 16 INT8
channels, and it works on temporal deltas. Each arriving position is
compared with the value last sent for it, and only positions whose change
exceeds a channel threshold become events. An event adds delta times weight
into the nine output accumulators that the position touches. Accumulators and
references persist across frames, so an accumulator always equals the
convolution of the last values sent. After the last event of a frame the
accumulators are read out through INT8 requantizers, and the full output
frame leaves on a 128-bit stream.

The arithmetic, ports, register map, command rules and the behaviour seen at
the ports are given in the Tracery-DWC interface specification. This document
gives the structure behind them and derives its sizes and budgets.

The main figures are summarized in the following table.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Technology                         ASAP7, setup at SS (0.63 V, 100 C)
Core clock ``clk``                 1.0 GHz
APB clock ``pclk``                 100 MHz, asynchronous to ``clk``
Frame                              24 x 24 positions, 16 channels
Accumulator                        INT32, magnitude at most 147,456
Event rate                         one EVENT every 2 cycles
Fully changed frame                at most 1,200 cycles, input to first output
Readout                            2,304 / ``REQUANT_COUNT`` cycles
Requantizers per slice             ``REQUANT_COUNT`` = 1 (1 to 4 accepted)
Memories                           39 (36 of 128x64, 3 of 256x128)
Cells, estimated                   28,000 per slice, 16,000 in the top
=================================  ==========================================

1.1 Levels and units
--------------------

The block has two levels. The top ``tracery_dwc`` holds the shared units and
places the hardened partition ``dwc_slice`` four times, as ``u_slice0`` to
``u_slice3`` from west to east. Slice ``s`` owns channels ``4s`` to
``4s+3``.

The units are listed in the following table.

======================  ===========  ==================================================
Unit                    Level        Function
======================  ===========  ==================================================
``delta_encoder``       top          compares positions with references, emits events
``event_queue``         top          holds 8 events and marks, broadcasts commands
``output_gather``       top          assembles slice results into output beats
``apb_regfile``         top          APB3 slave, bridge into the core domain
``dwc_slice``           partition    taps, multipliers, accumulator banks, requantizers
``accum_sram``          slice        wrapper of ``fakeregfile_128x64``
``ref_sram``            top          wrapper of ``fakeram_256x128``
``clock_gate``          both         wrapper of ``ICGx1_ASAP7_75t_R``
``sync_2ff``            both         two-flop synchronizer
``reset_sync``          both         reset synchronizer with scan bypass
======================  ===========  ==================================================

1.2 Data flow
-------------

Data flows from west to east. Input enters at the north-west, passes the
encoder in the west column, then the event queue in the north band, which
broadcasts commands south into the four slices. Results rise from the slices
into the band and travel east to the gather, which drives the output pins at
the north-east.

2. Operation
============

2.1 Frames and events
---------------------

Positions arrive in raster order, one a cycle at most, and the input side
counts them. The encoder reads the reference of each accepted position at
the next edge and compares the 16 channels. When an event is emitted it
writes the arriving value back as the new reference for all 16 channels and
pushes the event, with its position and its 16 deltas of 9 bits, into the
event queue. The queue issues one EVENT every two cycles at most, to all four
slices on the same cycle. Each slice multiplies its four deltas by the nine
weights of each channel and adds the products into the nine accumulator
banks.

The frame ends at position 575. The encoder then queues an end-of-frame mark,
and when the queue reaches it, it issues the 576 READ commands of the
readout. Each slice reads the four accumulators of a position, requantizes
them and returns them, and the gather sends one 128-bit beat for each
position. FRAME_DONE is set when the beat of position 575 is transferred.
Events of the next frame are issued only after the frame's last READ, while
input of the next frame is accepted as section 5 of the Tracery-DWC interface
specification gives.

2.2 Configuration
-----------------

Thresholds, weights, biases, multipliers and shifts are written over APB
while ``CTRL.ENABLE`` is 0 and the engine is idle. Thresholds stay in the
core side of the register file. The other values are stored in the slices and
reached over the configuration bus. New weights need a CLEAR, which zeroes
the accumulators and the references together, so that the accumulators once
more equal the convolution of the references under the new weights. The write
that sets ``CTRL.ENABLE`` runs one first when a weight write has not been
followed by a CLEAR (Tracery-DWC interface specification, section 3.3).
Biases, multipliers, shifts and thresholds act only on later readouts and
events and need no CLEAR.

2.3 Special cases
-----------------

An ``in_last`` at any count other than 575 ends the frame exactly as position
575 does, and it holds ``in_ready`` low for at least two cycles so that the
encoder's bank rotation is restored (section 4.1). An ``in_last`` mismatch
sets FRAME_ERROR. Clearing ``CTRL.ENABLE`` stops input at the next frame
boundary. Configuration writes are refused while the engine is enabled or
busy. These rules are specified in sections 2.1, 3.2 and 3.3 of the
Tracery-DWC interface specification, and resets in its section 4.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The two clocks are asynchronous in every mode. They are defined in the
following table.

=========  ========  ===============  ================  ==========================================
Clock      Port      Period (func)    Period (shift)    Domain
=========  ========  ===============  ================  ==========================================
``clk``    ``clk``   1.0 ns           5.0 ns            everything but the APB slave
``pclk``   ``pclk``  10.0 ns          5.0 ns            APB slave, its half of the bridge, ``irq``
=========  ========  ===============  ================  ==========================================

Every crossing between the two domains passes a ``sync_2ff`` in the register
file's request and acknowledge bridge, or the status synchronizers. The
crossings are constrained with ``set_max_delay`` of 1 ns and
``set_false_path -hold``, because the synchronizer, not the clock relation,
sets their timing.

3.2 Modes
---------

The modes are ``func`` and ``shift``. In ``func`` both ``test_mode`` and
``scan_en`` are 0 by case analysis, and in ``shift`` both are 1. Every
flip-flop is a scan flop. Chains hold at most 300 flops, stay within one
level and one clock, and never end on a synchronizer's first stage. The top
has 24 chains and each slice 16, so the top's ports carry 88. Clock gates use
``scan_en`` as their test enable.

3.3 Resets
----------

Each domain has one active-low reset input sampled by a ``reset_sync`` of two
scan flops. Every other flop is reset synchronously from its domain's reset,
and pure data registers qualified by a valid bit go without reset. With
``test_mode`` at 1 every synchronizer output is bypassed by the raw reset
input, so the scan controller governs reset in test. The core logic and the
slices then take ``rst_n`` at the same edge, so one edge of ``clk`` with
``rst_n`` low resets the core (Tracery-DWC interface specification, section
4.4).

The core domain samples ``rst_n`` three times. ``u_core_reset`` at the
south-west corner gives the domain's reset, which STATUS.CORE_RESET reports,
and one more register, ``core_reset_stage``, drives the reset tree of the
logic. ``u_input_reset`` and ``u_output_reset`` stand beside the stream pins
and mask ``in_ready`` and ``out_valid``, so the high-fanout reset tree has no
path to a port. ``rst_n`` is bounded to reach every synchronizer within one
``clk`` period of its pin, but it is asynchronous, so a port's synchronizer can
take it one edge after ``u_core_reset``. The extra register holds the logic
one edge behind the domain's reset. A port is therefore closed at each edge
at which the logic behind it is reset, and it opens before the logic leaves
reset, while ``in_ready`` and ``out_valid`` are still held low by their
registers.

A core reset abandons the frame and readout and starts a CLEAR, and an APB
reset leaves the core running. The minimum lengths follow from the slower
clock. ``rst_n`` must stay low for 4 ``pclk`` periods (40 ``clk`` cycles),
because the APB side sees CORE_RESET through a two-flop synchronizer
that lags by up to three ``pclk`` cycles. ``presetn`` must stay low for 4
``pclk`` periods, long enough to clear the ``pclk`` half of the bridge and its
synchronizers. The reset values of the registers are given in section 3.1 of
the Tracery-DWC interface specification, and the observable outcome of each
reset alone and of both in its section 4.

4. Top units
============

4.1 Delta encoder
-----------------

The reference of position ``p`` lies in bank ``p mod 3`` at word ``p div 3``
of three ``ref_sram`` memories. The encoder reads at the edge after a
position is accepted and writes the new reference, on an event, at most two
edges after that read. Positions ``p``, ``p+1`` and ``p+2`` always lie in
different banks, so a write never meets the read of a later position in the
same single-port bank, and the encoder accepts one position a cycle.

The rotation holds across the frame boundary because 576 is a multiple of 3.
An early ``in_last`` breaks it. With ``in_last`` on position 298 (bank 1) and
positions 0 and 1 following at once, the read of position 1 falls on the edge
at which the reference of 298 may be written in the same bank. ``in_ready`` is
therefore held low for at least two cycles after such an ``in_last``.

4.2 Event queue
---------------

The queue holds 8 entries of events and end-of-frame marks. It drives one
command register and, in the north band above each slice, one repeater
register, so every slice takes each command on the same cycle. The slices
never stall and give no ready.

A command uses its banks' read ports on the second and third edges after it
reaches the slice, and an EVENT uses all nine banks. The queue therefore
leaves two cycles between an EVENT and any command before or after it. READs
may follow each other every cycle, because positions ``p``, ``p+1`` and
``p+2`` lie in different banks. The READs of a readout are paced by the
slices' channel buffers and by credits from the gather. CLEAR is issued in
the cases of section 3.3 of the Tracery-DWC interface specification, and it
zeroes the accumulator banks and the reference memories together with
``in_ready`` low.

4.3 Output gather
-----------------

Each slice's ``res_data`` passes one repeater register in the band, and the
gather joins the four 32-bit results into one 128-bit beat. Its FIFO holds an
entry for every READ in flight, which the queue's credit count guarantees, so
a low ``out_ready`` never loses a result.

4.4 Register file
-----------------

``apb_regfile`` is an APB3 slave on ``pclk``. Local registers (STATUS,
IRQ_ENABLE, INFO) are answered without wait states. Every other access passes
a request and acknowledge bridge with two-flop synchronizers each way into
the core domain, where CTRL and THRESHOLD are held and the slice registers are
reached over the configuration bus.

5. Slice units and pipeline
===========================

5.1 Banks
---------

An input position ``(r, c)`` touches the outputs ``(r', c')`` with ``r'`` in
``r-1`` to ``r+1`` and ``c'`` in ``c-1`` to ``c+1`` inside the frame.
Output ``(r', c')`` lies in bank ``(r' mod 3, c' mod 3)`` at word
``2 * (8 * (r' div 3) + c' div 3) + pair``, so the nine outputs of one event
fall in nine different banks. A 64-bit word holds two INT32 accumulators, of
local channels ``2 * pair`` and ``2 * pair + 1``. A bank therefore holds 64
outputs in 128 words, exactly its depth.

Each bank has two of the slice's eighteen 9x8 signed multipliers, two 32-bit
adders and a hazard register. Tap address generation computes each bank's
word and edge mask from the position and selects the weight of that bank's
tap for each channel.

5.2 Pipeline
------------

Edges are counted from the slice port register. The bank pipeline is given
in the following table.

====  ============================================================
Edge  Action
====  ============================================================
0     command captured at the slice port
1     word address, edge mask and selected weights registered
2     pair 0 read, pair 0 products registered
3     pair 0 sums registered, pair 1 read, pair 1 products registered
4     pair 0 written, pair 1 sums registered
5     pair 1 written, last write of the event
====  ============================================================

The accumulate-and-forward step is the single cycle from a read edge to the
sum register: a 2:1 operand mux between the memory's read data and the hazard
register, then the 32-bit add. With the queue's spacing, two commands to the
same word are at least two edges apart, so a read can only coincide with the
write of the same word at the same edge. The hazard register holds that data
and the mux selects it. A masked tap neither writes nor forwards, so the
compare includes the write enable. The last write comes 5 edges after the
slice port, inside the limit of 8, so the forwarding window stays at one
entry.

Forwarding is required, not an optimization. The behavioural model of
``fakeregfile_128x64`` returns unknown data for a read of the word written at
the same edge, so any missing forward shows up in simulation.

5.3 Readout
-----------

READ uses the same read and operand path with a zero addend and writes
nothing, so two cycles after the frame's last EVENT it already sees that
EVENT's sums. A four-entry channel buffer feeds the requantizers, and READs
are issued as it drains. One READ yields four channels, so a slice with
``REQUANT_COUNT`` requantizers takes one READ every ``4 / REQUANT_COUNT``
cycles (4, 2, 4/3 and 1 for the counts 1 to 4).

The requantizer has four stages: bias add (33 bits), two stages of the 33x16
multiply, and the rounding add, arithmetic shift and saturation. The
rounding term is 0 for a shift of 0.

6. Memories
===========

6.1 Macros
----------

All 39 macros come from the ASAP7 platform. They are listed in the
following table.

================================  ========================  =============  =====  ================
Use                               Macro                     Size (um)      Count  Wrapper
================================  ========================  =============  =====  ================
accumulator bank, 1R1W 128x64     ``fakeregfile_128x64``    8.36 x 33.60   36     ``accum_sram``
encoder reference, 1RW 256x128    ``fakeram_256x128``       16.72 x 84.00  3      ``ref_sram``
================================  ========================  =============  =====  ================

Every memory clock pin takes ``clk`` through a clock gate of its own
(section 6.2), and the write mask of ``fakeregfile_128x64`` is tied high. Read
data appears after the edge that samples the address. The platform's Liberty
models give 218 ps clock-to-output and 50 ps setup and hold at a single
typical corner, so every timing figure that rests on them carries a 10%
derate and is an estimate. The project writes its own behavioural models
because the platform's model of the register file has the wrong ports. Pins
of both macros lie on their west edge on M4.

6.2 Clock gating
----------------

A memory clock runs only in the cycles that access the memory. The gates are
listed in the following table.

=================  ==========  ============================  =====================  ======================
Memory             Clock pin   Enable                        While events stream    During readout
=================  ==========  ============================  =====================  ======================
accumulator bank   ``rclk``    read enable                   every cycle            128 reads
accumulator bank   ``wclk``    write enable                  every cycle            never
reference memory   ``clk``     chip enable (read or write)   at most 2 cycles in 3  never
=================  ==========  ============================  =====================  ======================

Each gate is a ``clock_gate`` inside ``accum_sram`` or ``ref_sram``, and like
every other gate of the design it takes ``scan_en`` as its test enable. The
enable of an access at edge n comes from registers of edge n-1. In the bank
it is an OR of the pipeline's valid bits, a single gate, and in the encoder a
decode of the registered bank number and valid bit a few gates deep, so the
gates' enable setup has about 800 ps to spare at SS.

The gating is needed because the memories' Liberty models charge 1.345 pJ for
every transition of each clock pin, 2.69 pJ a cycle. That energy comes in
addition to the 2 mW of each 128x64 memory and the 3 mW of each 256x128
memory in the power estimate of section 10.1. A bank with both clocks
free-running thus counts 5.4 mW more than its 2 mW, and the ungated slice
drew 77.4 mW, of which 67.6 mW were in its memories (slice run 7). Gating
saves nothing while events stream at full rate, but the readout
leaves the write clocks stopped and the read clocks nearly so. The expected
power over a sustained frame period is given in the following table. These
figures rest on the memories' typical-only models and are estimates.

===============  ==================  ==========================  ===========  ============
REQUANT_COUNT    Frame period        Bank clocks running         Slice        Block
===============  ==================  ==========================  ===========  ============
1 (as built)     about 3,460 cycles  ``rclk`` 37%, ``wclk`` 33%  about 45 mW  about 200 mW
2                about 2,310 cycles  ``rclk`` 56%, ``wclk`` 50%  about 54 mW  about 233 mW
ungated          any                 100%                        77.4 mW      332.9 mW
===============  ==================  ==========================  ===========  ============

The ungated figures are those measured in slice run 7 and top run 5.

Each gate takes the place of the ``BUFx8`` that stood in front of the
memory's clock pins (section 9.1) and is fed from the same point of the
register tree, two levels above the nearest leaf. The slice closed with
only 5.8 ps of setup slack and 4.2 ps of hold slack at SS (slice run 7), so
the gate's drive is chosen to keep the memory's clock arrival. The
``BUFx8`` drove both clock pins of a bank, about 55 fF, while a gate drives
one pin. The arrival of each candidate at SS against the ``BUFx8`` is given
in the following table.

=============  ======================
Gate (LVT)     Arrival against BUFx8
=============  ======================
``ICGx2``      about 30 ps later
``ICGx4``      within about 7 ps
``ICGx8DC``    about 35 ps earlier
=============  ======================

The wrapper holds an ``ICGx1``, and the clock tree stage sizes every memory
gate to ``ICGx8DC_ASAP7_75t_L`` when it connects the gate to the tree. An
``ICGx4`` brought the bank clocks 30 ps late in the slice and left the
read-accumulate path 31.7 ps short at global routing (slice run 8a).
``scripts/memory_clock_check.tcl`` runs on each level after its clock tree and
compares the arrival at every memory clock pin with the registers that launch
the memory's inputs and capture its read data.

7. Throughput
=============

The stated figures are measured by the testbench's workload run. The
following table derives ``frame_cycles`` for a fully changed frame that starts
with the engine idle, from its first accepted input to its first output beat.

=============================================  ===========
Step                                           Cycles
=============================================  ===========
encoder read, compare and queue push           3
576 EVENTs, one every 2 cycles                 1,152
spacing from the last EVENT to the first READ  2
queue register and band repeater               2
READ to ``res_data`` (``READ_LATENCY``)        about 11
band repeater, gather and output register      3
Total                                          about 1,173
Limit                                          1,200
=============================================  ===========

With ``out_ready`` held high the readout issues 576 READs at one every
``4 / REQUANT_COUNT`` cycles, so ``readout_cycles`` is about
``2,304 / REQUANT_COUNT`` and the product with ``REQUANT_COUNT`` is about
2,304 against the limit of 2,400.

Events of the next frame wait for the last READ, so sustained full frames
follow each other every ``1,152 + 2,304 / REQUANT_COUNT`` cycles plus the
two spacings of section 4.2, inside the limit of section 5 of the Tracery-DWC
interface specification. The figures for each accepted count are given in
the following table.

===============  ==================  ======================
REQUANT_COUNT    readout_cycles      frame_period (cycles)
===============  ==================  ======================
1                2,304               about 3,460
2                1,152               about 2,310
3                768                 about 1,925
4                576                 about 1,730
===============  ==================  ======================

``REQUANT_COUNT`` is set to 1, the count whose slice comes nearest the
28,000-cell estimate at the first synthesis (section 8.1). The bench measures
a ``readout_cycles`` of 2,301 and a ``frame_period`` of 3,454 cycles at that
count, about 290,000 frames a second. ``frame_cycles`` is counted on a frame that starts
idle, because in sustained streaming a frame's first input waits behind the
previous readout.

8. Floorplan
============

8.1 Slice
---------

A slice holds nine accumulator banks and about 28,000 cells. The first
synthesis in the flow gave 31,519 cells with two requantizers and 26,965
with one, so ``REQUANT_COUNT`` is 1. That netlist has 3,472.5 um2 of cells
and 3,371 flops, next to 2,528 um2 of memories. Utilization is counted as
the standard cells, taps and memories over the core area, measured at
placement, where scan flops, repair buffers and taps have been added. At 52%
the core is about 12,800 um2. The height is set by the west column of five
memories, so the slice is made 71.172 x 180.090 um (12,817 um2), and the
placed slice measures 51.7%.

The nine memories stand in two columns flush with the slice's west and east
edges, five and four, with their pin edges facing the center. Five macros
with 2 um between them take 176 um of the 180 um height. The west column is
mirrored so that its pins, which lie on the macro's west edge, face east. The
logic between the columns has about 57 um of width after 2 um keep-outs. The command register and tap
address generation sit at the north next to the ports, each bank's datapath
faces its memory, and the requantizers sit at the north next to
``res_data``.

Every slice port lies on the north edge on M5. The 192 ports (49 command, 33
result, 74 configuration, 34 test and scan, clock and reset) need about 37 um
at a spacing of four M5 tracks (0.192 um), well within the 78 um edge.

8.2 Outline
-----------

The outline is a 2:1 rectangle with the long side east-west. Its size is
derived in the following table.

====================================================  ===========
Item                                                  Size (um)
====================================================  ===========
west column (encoder and three reference memories)    112.3
four slices                                           4 x 71.2
three channels between slices                         3 x 10.9
core margin, east                                     0.54
Width                                                 430.272
slices                                                180
north band (queue, repeaters, gather, registers)      about 34
core margin, south and north                          2 x 0.54
Height                                                215.136
====================================================  ===========

The three reference memories stand upright side by side at the top of the
west column under the input pins, 50 um wide in all, with their pins facing
the encoder logic. The north band holds the queue and the broadcast
repeaters, the register file at its east end beside the APB pins, and the
gather under the output pins. The channels carry no signal, because every
slice pin faces the band. They are 10.9 um wide, inside the 12 um limit, and
the top's floorplan script stops on a wider one. Their rows are cut below the
slices' top, so no cell stands in them. M7, the only routing layer over a
slice, runs north and south, so a cell in a channel is reached only round the
slices through the band, and repeaters that repair had left there drove up
to 316 um of wire at 0.94 ns of slew (top run 7).

The RTL is frozen at commit e5b92ac, and the outline is fixed with it at
430.272 x 215.136 um (92,567 um2), derived above from the slice outline of
section 8.1. After the freeze an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

One RTL change followed the freeze. Commit a9f86d7 gates every memory clock
by its own access (section 6.2), because the IR reports of slice run 7 and top
run 5 showed that the memories' clock energy set most of the drop (0.543% in
the slice against 0.5%, 8.44% at the top against 2.0%). The ports of both
levels and the outline are unchanged.

The height, and with it the 2:1 width, is set by the slices, so the west
column comes out at 112.3 um, wider than the 75 um that the encoder needs.
The top's own region holds about 14,900 cells and 4,200 um2 of memories. Its size is set by the memory column and by the
band's wiring, not by its cell count.

The pin sides are given in the following table.

====================================  ==========================
Interface                             Edge
====================================  ==========================
``clk``, ``rst_n``                    south-west corner
input stream                          north, west part
output stream                         north, east part
APB3 and ``irq``                      east
test and scan                         west
====================================  ==========================

8.3 Routing layers
------------------

Slices route signals on M1 to M6 and carry their supply pins on M7. The top
routes on M1 to M7, and M8 and M9 carry its grid.

9. Clock tree
=============

``clk`` enters at the south-west corner. The top's trunk runs north through
the west column and east along the band, with a tap above each slice's
``clk`` pin at the center of its north edge. Each slice builds its own tree
from that pin, and the memories' clock gates hang on that register tree. The
top balances its taps against the slices' insertion, so that every register
in the hierarchy sees ``clk`` within 100 ps of every other, at SS and at FF,
and no later than 600 ps after the corner pin.

The wire capacitance added by the kit update of section 13 is estimated to
delay the latest register at SS by about 20 ps to 25 ps. The frozen design
therefore keeps at least 30 ps of its insertion limit in reserve, so that the
ECO can meet the same limit. Its latest register must see ``clk`` no later
than 570 ps after the corner pin at SS.

The insertion budget is derived in the following table for the far slice
``u_slice3``, whose trunk is about 570 um (384 um east and 185 um north).

=================================================  ===========
Segment                                            Budget (ps)
=================================================  ===========
corner pin to the slice's ``clk`` pin (trunk)      250
slice pin to its registers and memories            300
Insertion                                          550
Limit                                              600
Reserve for the kit update                         30
Limit of the frozen design                         570
=================================================  ===========

A repeated trunk at SS costs about 0.55 ps/um on M5 (a ``BUFx12f`` every
100 um to 150 um) and about 0.35 ps/um on M6 and M7 at twice the minimum
width and spacing. The 570 um trunk thus takes about 200 ps on M6 and M7
plus about 40 ps of root and tap buffers, inside 250 ps. Estimated on M5, as
the clock tree tool does with ``set_wire_rc -clock -layer M5``, the same trunk
comes to about 350 ps. The trunk must therefore be built on M6 and M7, and its
budget is judged on the routed tree, not on the estimate. The
slice tree spans about 220 um from its north pin with four or five buffer
levels and the clock gates, about 300 ps.

The trunk nets take three times the minimum width on M6 and M7, which only
lowers their resistance against the estimate. Twice the width broke
M6.W.3, which forbids an even multiple of the minimum width, at six places in
top run 5.

The slice's insertion is measured at its first clock tree. If the frozen
design cannot keep its latest register within 570 ps and its skew within
100 ps, the slices' ``clk`` pins move to their south edges and the trunk runs
along a south strip, which shortens the far trunk to about 390 um.

9.1 Trunk and trees as built
----------------------------

The trunk is placed by the top's clock tree stage before the tree builder
runs. It leaves the corner pin east along the south edge to the channel
between the reference memories and ``u_slice0`` (x = 92.3 um), runs north
in that channel to the middle of the band (y = 197.5 um), and east to the
band's middle above ``u_slice1`` and ``u_slice2`` (x = 271.0 um). A
``BUFx12f`` stands every 200 um (every 80 um up to top run 6). The middle buffer drives two fork buffers,
each halfway between two slice pins, and each fork drives two taps 3 um
above the slices' ``clk`` pins, so the four taps see equal wire. The trunk
nets carry a rule of three times the minimum width on M6 and M7 and twice the
spacing, and the top's clock nets are routed on M6 and M7.

The middle buffer also drives the root of the top's own register tree, which
the tree builder makes below that root, on ``pclk`` and behind every clock
gate. The top's registers see their root later than the slices see their
taps, by the depth of their own tree, so the balance step adds ``BUFx4``
stages ahead of that root until the mean arrival of the top's registers at
SS lies within 16 ps of the mean tap arrival plus the slice's own insertion,
taken from the slice's sign-off run (236 ps). The slices' side is never
delayed, because a buffer ahead of both forks drives 140 um of wire and added
87 ps to every slice (top run 6a).

Before that balance, the tree is corrected in two ways. A register farther
than the cluster diameter (20 um) from its leaf's buffer moves to a leaf whose
buffer is at least 10 um nearer, because clustering ignores the memories and
one leaf reached round a memory to 254 ps of clock slew (top run 7). Each
logic clock gate is then fed from the net on the path from its nearest leaf to
the root whose arrival, plus the gate's delay to its registers, comes nearest
the mean of the registers on the leaves. The tree builder does not balance
gated branches when it is given a list of nets, and the gather's slot
registers came 120 ps after the earliest registers (top run 6).

In both levels the memories' clock gates are taken off the clock net before
the tree is built, so that the tree builder does not give them a macro tree
of their own. Each gate is then fed from the register tree two levels above
its nearest leaf. On a leaf of its own a memory was clocked 77 ps after its
registers. Up to slice run 7 and top run 5, before the memory clocks were
gated, a ``BUFx8`` stood in the same place and drove both clock pins of a
bank.

The first routed top measured the figures in the following table at SS, in
flat timing of both levels (top run 5).

=============================================  ==========  ==========
Segment                                        Measured    Budget
=============================================  ==========  ==========
corner pin to the slices' ``clk`` pins         321 ps      250 ps
slice pin to its registers (mean)              242 ps      300 ps
latest register after the corner pin           626 ps      600 ps
skew across the hierarchy                      112 ps      100 ps
=============================================  ==========  ==========

The latest registers are the encoder's ``c_data`` registers behind a clock
gate whose net got no tree, so the skew and the limit of 600 ps fail on that
net first. The trunk itself is 71 ps over its budget.

The later runs measured the figures in the following table at SS, with
``scripts/clock_report.tcl``.

=============================================  ==========  ==========  ==========
Segment                                        Top run 6   Top run 7   Budget
=============================================  ==========  ==========  ==========
corner pin to the slices' ``clk`` pins         316-327 ps  297-300 ps  250 ps
slice pin to its registers (mean)              252 ps      252 ps      300 ps
latest register after the corner pin           610.4 ps    601.9 ps    570 ps
skew across the hierarchy                      112.3 ps    110.9 ps    100 ps
=============================================  ==========  ==========  ==========

With a ``BUFx12f`` every 200 um a slice pin lies six buffers from the corner
pin (three on the trunk, the middle, a fork and a tap), and the trunk stays
about 50 ps over its budget. The slice pins' fallback to the south edge was not
taken, because the partition pins were frozen with the slice before the trunk
was measured on a routed top, so the frozen design keeps no full 30 ps
reserve where the trunk is long.

9.2 Stream port registers
-------------------------

The stream budgets of section 11.2 hold only between registers whose clock
arrivals match, so the stream port registers must see ``clk`` at the
insertion to which the NPU's neighboring blocks are built. The registers form
two groups. The input group captures ``in_data``, ``in_last``, ``in_valid``
and ``out_ready``, and the output group launches ``out_data``, ``out_last``,
``out_valid`` and ``in_ready``. The target for each corner is given in the
following table, measured from the corner pin ``clk``.

======  ===========  ==========  ==============
Corner  Target (ps)  Tolerance   Range (ps)
======  ===========  ==========  ==============
SS      520          +/- 40 ps   480 to 560
TT      420          +/- 35 ps   385 to 455
FF      340          +/- 30 ps   310 to 370
======  ===========  ==========  ==============

The mean arrival of each group must lie inside the range, and every register
of the group within 50 ps of that mean. ``scripts/clock_report.tcl`` fails
when either rule is broken at any corner, and it checks the 600 ps, 570 ps
and 100 ps limits of this section in the same run.

10. Power grid and IR drop
==========================

The slice's grid has M1 and M2 rails, M5 and M6 straps, a macro grid of M5
straps over each memory's M4 supply pins, and M7 straps that are its supply
pins. The M7 pins are 0.64 um wide, the deck's maximum, at a pitch of
4.32 um. The top adds M8 and M9 straps over the whole die, dropping onto the
slices' M7 pins, and no signal uses M8 or M9. The block is fed from the NPU's
bump array, taken as 16 um pads on a 40 um pitch with VDD and VSS
alternating, so each rail has one bump per 3,200 um2. IR drop is judged at
feed points where the M9 straps cross under each pad.

10.1 Power
----------

The first power estimate is given in the following table.

=====================================  ==========  ==========
Item                                   Each (mW)   Total (mW)
=====================================  ==========  ==========
``fakeregfile_128x64``, 36             2.0         72
``fakeram_256x128``, 3                 3.0         9
slice logic, 4                         about 10    about 40
top logic                              about 6     about 6
Block                                                about 127
=====================================  ==========  ==========

A slice was estimated at about 28 mW on 14,040 um2, about 2 W/mm2 or 44 mA at
0.63 V, fed by about four bumps per rail. The routed slice drew 77.4 mW and
the block 332.9 mW (slice run 7, top run 5), because the memories' Liberty
models add their clock energy to the figures above. With
the memory clocks gated (section 6.2) a slice is expected near 45 mW and the
block near 200 mW, and the grid of both levels is judged at those figures.

10.2 Split of the drop
----------------------

The static drop limit of 2.5% per rail is shared between the levels, because
their drops add. The bump spacing dominates the drop, so the top takes the
larger share. The split is given in the following table.

===================================  ==========  ============
Share                                Percent     At 0.63 V
===================================  ==========  ============
inside the slice, M7 pins to cells   0.4         2.5 mV
bumps to slice pins and top cells    2.1         13.2 mV
Total per rail                       2.5         15.8 mV
===================================  ==========  ============

The slice's drop scales with its current. Slice run 7 measured 0.543% on VDD
and 0.557% on VSS at 77.4 mW with free-running memory clocks, so the gated
slice at about 45 mW is expected near 0.32% on either rail. The slice's share
is set to 0.4% to cover that estimate, and the top takes the rest. The first
split was 0.5% in the slice and 2.0% at the top (DR-10), and it changed with
the memory clock gating (DR-16).

10.3 Top grid
-------------

The first grid had M8 and M9 straps of 1.6 um every 10 um for each net,
about 16% of each layer. It dropped 8.44% on VDD and 7.14% on VSS at
332.9 mW, worst in ``u_slice3`` (top run 5). At 200 mW the same grid would
drop about 5.1% on VDD.

A strap of 2.0 um, the deck's maximum on M8 and M9, needs 1.0 um of spacing.
With VDD and VSS alternating, each net can therefore cover at most a third of
each layer, about 2.1 times the first grid's conductance. Even if the whole
drop fell with the straps' conductance, it would come to about 2.4% on VDD at
200 mW. The rest must come from the feed. More M9 straps are placed under
each 16 um pad, so that more of the pad's area feeds the grid, and the slice
has twice as many M7 pins as in slice run 7 (at 4.32 um pitch instead of
8.64 um), so that more vias carry the current from M8 into the slice. The M7
pins were already at their maximum width and could only be added. The bump
array is unchanged.

The sign-off solver draws each slice pin's current at one node, the middle
of the pin strap (y = 90.585 um), so a VDD and a VSS M8 strap stand 0.5 um
either side of that row, and a VDD M9 strap is centred under the first bump
column. The measured drop is split in the following table from the solver's
node voltages and branch currents. The solver reports no node voltage on M8
or M9, so the spreading from the bumps, the M8 straps and the vias onto the
slice pins are given together.

=============================================  ===================  ===================  ===================
Segment, VDD                                   Top run 5, 332.9 mW  Top run 6, 170.8 mW  Top run 7, 170.7 mW
=============================================  ===================  ===================  ===================
bumps to the slice pin strap, M9, M8 and vias  6.0% (42 mV)         1.4% (9.9 mV)        1.41% (9.87 mV)
last segment of M7 into the drawing point      2.5% (17 mV)         included above       included above
worst top cell row above the slices            not the worst point  3.37% (23.6 mV)      below 1.41%
worst point                                    8.44%, ``u_slice3``  3.37%, top cell row  1.41%, ``u_slice3``
=============================================  ===================  ===================  ===================

In top run 6 the worst point was one cell row directly above the slices,
east of x = 394 um. pdngen stopped the top's M5 straps at the slices' 0.54 um
halo, so that row's VDD rail had no via and was fed along 30 to 40 um of M1
and M2. The top grid therefore gives the slices a halo of 0.27 um on their
north side, and the M5 straps reach that rail (top run 7). VSS drops 1.31%.

11. Timing budgets
==================

Setup is checked at SS with 5% OCV and 30 ps of uncertainty,
hold at SS and FF with 8 ps. SLVT cells are capped at 25% a level and are
never flip-flops, latches or clock gates, so the budgets below assume RVT and
LVT logic.

11.1 Core paths
---------------

The accumulate-and-forward step must close in one cycle between the nine
memories. Its budget is given in the following table.

================================================  ==========
Item                                              Delay (ps)
================================================  ==========
memory clock-to-output, 218 ps with 10% derate    240
wire from the memory's pins                       30
operand mux                                       25
32-bit add                                        250
setup                                             30
uncertainty                                       30
Total                                             605
Total with 5% OCV                                 about 630
================================================  ==========

The encoder, the multiplier and the requantizer stages are budgeted in the
following table. Each line includes 100 ps of clock-to-output (or the 240 ps
memory read), 30 ps of setup and 30 ps of uncertainty.

===========================  ================================================  ==========
Path                         Logic                                             Total (ps)
===========================  ================================================  ==========
encoder compare              40 wire, 150 subtract, 150 compare, 60 OR of 16   about 700
multiply                     9x8 signed multiply, 650                          about 810
requantizer stage 1          33-bit bias add, 260                              about 420
requantizer stage 2          partial products and compression, 560             about 720
requantizer stage 3          49-bit carry-propagate add, 330                   about 490
requantizer stage 4          rounding add 330, shift 200, saturation 120       about 810
===========================  ================================================  ==========

The weight is selected and registered in the tap stage, so the multiply cycle
holds only the multiplier. The longest stages leave about 150 ps after 5% OCV.
All figures are estimates until the placed timing run.

11.2 Top ports
--------------

The top's stream ports are registered at the pins with no logic between pin
and register, except the gate that masks ``in_ready`` and ``out_valid`` with
their own reset synchronizers (section 3.3). The 400 ps input and output
delays of ``in_*`` leave 570 ps inside the block after uncertainty, and the
450 ps of ``out_*`` leave 520 ps.
These budgets hold between the NPU's registers and the port registers at the
insertion targets of section 9.2. APB ports take 5 ns of ``pclk`` and scan
ports 2 ns of the 5 ns shift clock.

11.3 Slice ports
----------------

Every command, configuration, result and reset port of the slice is served by
a register of the top's ``slice_link`` in the band directly above the slice.
Commands, the reset and configuration writes leave such registers, and
results and configuration read data are captured in them. The slice's port
delays count from the slice's mean clock arrival, and half of the 100 ps
allowed across the hierarchy is given to the skew between the top's register
and that mean. The figures of the derivation are given in the following
table.

=============================================================  ===========
Item                                                           Delay (ps)
=============================================================  ===========
skew, top register against the slice's mean arrival            50
clock to output, ``SDFHx1`` LVT into 12 fF at SS, 5% derate    125
clock to output, ``SDFHx1`` LVT at FF, 5% derate               53
wire of up to 60 um between register and slice pin             15
setup of the top register at SS                                50
hold of the top register                                       about 0
=============================================================  ===========

The command inputs are ``rst_n``, ``cmd_*``, ``cfg_valid``, ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``, and the result outputs are ``res_valid``,
``res_data`` and ``cfg_rdata``. The scan ports connect straight to the top's
scan pins. In ``func`` the top keeps 200 ps at those pins, and up to 300 ps
of buffered wire across the top is added. In ``shift`` the tester's 2,000 ps
takes the place of the 200 ps. In ``shift`` the slice's ``rst_n`` follows
the top's ``rst_n`` pin through the scan bypasses, so its maximum is the
tester's latest change at that pin (Tracery-DWC integration notes, section
3.3) plus the same 300 ps of wire. The port delays that follow are given in the following
table.

===========================  =====  ============================  =======================
Ports                        Mode   Maximum (ps)                  Minimum (ps)
===========================  =====  ============================  =======================
command inputs               both   190 (50 + 125 + 15)           0 (53 - 50, taken as 0)
``rst_n``                    shift  1,300 (1,000 + 300)           0
result outputs               both   120 (50 + 15 + 50, rounded)   -50 (-(50 + 0))
``scan_in``, ``scan_out``    func   500 (200 + 300)               0
``scan_in``, ``scan_out``    shift  2,300 (2,000 + 300)           0
===========================  =====  ============================  =======================

An input path inside the slice thus has 780 ps after uncertainty, and an
output path 850 ps. ``test_mode`` and ``scan_en`` are constant in each mode
and have no budget.

The configuration bus runs from the register file at the east end of the band
to the ``slice_link`` registers above each slice, about 330 um for
``u_slice0``. That path lies wholly in the top and is not part of the
slice's budget. It is timed with the rest of the hierarchy by the project's
flat timing (``scripts/flat_sta.tcl``).

12. Reference model
===================

The bit-exact model ``model/tracery_model.py`` implements the arithmetic of
section 1 and the stream rules of section 2.1 of the Tracery-DWC interface
specification, in plain Python. Its self-test (``python3
model/test_model.py``) compares the model with a direct convolution of the
references, checks the requantizer at shifts of 0, 1 and 31 with the largest
bias and multiplier, and reaches the accumulator bound of 147,456 (nine taps
of -128 by -128). The testbench generates its expected output frames from the
model.

13. Kit update and ECO
======================

13.1 Kit update
---------------

The kit update follows a revision of the foundry's interconnect model and a
variability finding on the weakest drives. It is applied by a script of the
build, ``scripts/kit_update.py`` (``make kit-update``), which writes an
updated copy of the kit files that the flow and the sign-off read under
``build/kit_update``. The installed kit is left as it is. The changes are
given in the following table.

==============================  ================================================
Item                            Change
==============================  ================================================
banned cells                    every ``xp33`` cell in all Vts, and every SLVT
                                flip-flop, latch and clock gate
layer RC                        unit-length capacitance 12% higher on M1 to M3
                                and 7% higher on M4 to M7
OpenRCX extraction rules        the same capacitance increase as the layer RC
==============================  ================================================

The SLVT state cells are found from the function in their Liberty
description, not from their names. The project already bans every ``xp``
cell and every SLVT state cell, so the design holds no instance of a newly
banned cell, and the added capacitance is what the ECO must absorb. The
reserve of 30 ps in the insertion limit (section 9) is kept for it.

13.2 ECO
--------

The ECO starts from the frozen routed database of each level, the slice
first. It extracts the routed design again with the updated rules, repairs
timing and electrical misses by sizing and buffering with every unchanged
cell locked, and routes incrementally. The slice's views are then written
again with the same pins, and the top's ECO reads them.

Repair reads the extracted parasitics, but a net that it touches is
estimated again from the incremental global routes, which hold no route for
a net that only its detailed wires carry. Such a net then reads almost no
wire, so repair sees more slack than the routed result gives (+20.6 ps seen
against -2.1 ps routed in slice ECO run 2), and a larger margin does not
help. Setup is therefore repaired by sizing, Vt swapping and pin swapping at
a 10 ps margin. Before that repair, on the extracted parasitics, a register
whose captured path is short of the margin gets its clock through one
``BUFx2`` (about 20 ps at SS) when the paths that it launches keep four times
the margin plus that delay, its hold keeps the hold margin plus that delay,
and its clock stays no later than the level's latest register. Registers
with a timed path to or from a port, and the register that the port budgets
count from, keep their clock. Bank 7's read-accumulate path in the slice,
the memory's read and a ripple of sixteen SLVT ``MAJx2`` stages, has nothing
left to size under the updated kit (-2.3 ps in slice ECO runs 1 and 2).
Feeding that memory's read gate one tree level higher mended it (slice ECO
run 3), but put the read clock 60.2 ps ahead of the earliest register that
captures its data, over the 60 ps that the memory clock check allows, so the
ECO delays the capture clock and keeps the memory's clock where the frozen
design has it.

The ECO reads the project's constraints after the parasitics, as sign-off
does, because the port budgets count from the register nearest the mean
clock arrival. Function mode holds the test inputs by case analysis, so
their case analysis is lifted for the electrical repair, whose slew and load
limits apply to those nets too.

The incremental detailed route may take up any net near a violation that it
mends. It took up the end of a clock trunk net and left it open in top
repair run 1, while it reported no violation. The ECO therefore encodes the
wire of every clock net whose pins it leaves as they are as FIXED for the
route, which the router never moves, and as ROUTED again after it. Against
a fixed trunk three times the minimum width, the router kept new wires at
the minimum spacing where the kit's spacing table asks 0.072 um (24 marks in
top repair run 2), so every wide segment of a net with a non-default rule
gets an obstruction widened by that spacing for the route. When the route
ends its passes with violations left (one M2 spacing mark still stood in the
51st pass of top repair run 3), the signal nets named at each mark lose
their wires and are routed again in one more run of the router. In top
repair run 4 that mark lay between an M3 wire and the slice's obstruction,
in the 0.54 um strip inside the slice's outline that its abstract leaves
open, and the rerouted net took the same track. The slice's abstract is
therefore obstructed up to its outline on every layer without a slice pin
(M1 to M4 and M6), so that no top wire runs inside it. The router of top
run 11 then ran an M5 wire on the track just outside ``u_slice0``'s west
edge, where M5 keeps the abstract's own obstruction, and its jog onto that
track put an M4 via end 0.013 um from the M4 obstruction; the mark moved up
and down the edge through the last 40 of its 49 passes. Before the
post-route detailed route, each edge of a slice along which a layer's tracks
run, where the slice's obstruction on that layer stops inside the outline
(M5 and M7 at the west and east edges), gets an obstruction outside the edge
two of the layer's pitches wide, taken away after the route. The reroute of
the marked nets runs in at most two rounds, each with the track at every
mark closed for two pitches on either side along the layer's direction, so
that the net cannot take the same track again. On the top each detailed
route stops at 30 passes: the routes of top repair run 4 and top run 11 came
to their last marks in their 7th and 9th passes and only moved them after.
The extraction after the ECO stops the stage when a driver's extracted network misses one
of its loads. On the top, the electrical repair runs at a 20% slew margin,
since at no margin it left pins that timing in the same session listed, and
uses buffers from ``BUFx4`` up, since its ``BUFx2`` buffers on long data
wires came out over the limit once routed (top repair run 2). The
post-route repair of the frozen top (``make top-repair-final``) is the same
script with the installed kit and no clock delayed. Its route can leave
slack that its repair did not see, so the same script runs once more on its
routed database (``make top-port-clock-final``), with steps on the clock at
its start, in ``flow/eco/port_clock.tcl``. Each register with a timed path
from an input or to an output of ``clk`` that lies more than 40 ps before
the mean clock arrival of those registers gets its clock through ``BUFx2``
cells, one for each 25 ps that it is early, since the sign-off allows each
50 ps from the mean (port skew). Each register of the top that sees ``clk``
before 485 ps at SS is delayed in the same way, and a tree buffer standing
more than 30 um outside its loads moves to them. The repair then legalizes
and routes the new cells with its own changes, and its hold repair covers
the later capture. The database of that run is the frozen top as signed
off, and the top's ECO starts from it.

The ECO meets the targets of the frozen design and leaves no banned
instance. Each level has a sign-off configuration of its own for the ECO,
with the same limits and a frozen table that holds the outline, the partition
pins and their order, and the macro placement.

13.3 Updated kit files
----------------------

``make kit-update`` writes the banned list, the layer RC and the extraction
rules into ``build/kit_update``. It fails unless every coupling and fringe
entry of M1 to M7 differs from the installed one by exactly its factor and
nothing else differs. The signal wire estimate rises by 8.65%, the ratio of
the summed M2 to M7 capacitance after and before the update, and the clock
estimate by 7%. The banned list holds the 132 cells of the following table.

==========  ===  ===  ====
Kind        RVT  LVT  SLVT
==========  ===  ===  ====
``xp33``    30   30   30
flip-flop   0    0    26
latch       0    0    6
clock gate  0    0    10
==========  ===  ===  ====

The flow's own list already bans all of them. The routed slice of run 7 and
the routed top of run 5 hold no instance of one (``kit_update.py count``).
The 30 ``xp33`` cells of the SRAM Vt are left out, because the flow loads no
Liberty of that Vt.
