..
   ===========================================================================
   interface.rst  Ports, registers and observable behaviour
   ===========================================================================

===================================
Tracery-DWC interface specification
===================================

Tracery-DWC computes a 24x24x16 depthwise 3x3 convolution from temporal
deltas. Positions enter on a 128-bit stream in raster order, the engine keeps
the last value sent for every position and channel, and after each frame the
full 24x24x16 result leaves on a second 128-bit stream. Everything that can be
seen at the ports of ``tracery_dwc`` and of its hardened partition
``dwc_slice`` is specified here, fully enough to build a testbench from it.

1. Arithmetic
=============

1.1 Frame and channels
----------------------

Position ``p = 24 * row + col`` runs from 0 to 575. Channel ``c`` occupies
bits ``8c+7`` to ``8c`` of ``in_data`` and ``out_data``. Input and output
values are signed INT8.

1.2 Reference and events
------------------------

The engine holds a reference ``ref[p][c]`` for every position and channel,
0 after every CLEAR. When position ``p`` arrives with values ``x[c]``, the
deltas are ``d[c] = x[c] - ref[p][c]`` (9-bit signed, -255 to 255). An event
is emitted when ``|d[c]| > THRESHOLD[c]`` for at least one channel. An event
applies all 16 deltas, and then ``ref[p][c] = x[c]`` for every channel. A
position that raises no event leaves its references and the accumulators as
they were.

1.3 Convolution
---------------

The weights ``w[c][i][j]`` (signed INT8, ``i`` and ``j`` from 0 to 2) are
applied as a correlation with zero padding. The accumulator of output
``(r, k)`` and channel ``c`` always equals

``acc[r][k][c] = sum over i, j of w[c][i][j] * ref[24 * (r + i - 1) + (k + j - 1)][c]``

where a term whose row ``r + i - 1`` or column ``k + j - 1`` lies outside
0..23 is 0. An event at input ``(row, col)`` adds ``w[c][i][j] * d[c]`` to
output ``(row - i + 1, col - j + 1)`` when that output lies inside the frame.
Accumulators are INT32 and can't overflow, because their magnitude is at most
147,456 (nine taps of -128 times -128).

1.4 Requantization
------------------

Each output value is

``y = sat8(((acc + BIAS[c]) * MULT[c] + round) >>> SHIFT[c])``

``acc + BIAS`` is computed exactly (33 bits), ``MULT`` is unsigned 16-bit,
``>>>`` is an arithmetic shift, ``round`` is ``2^(SHIFT-1)`` for a shift of 1
to 31 and 0 for a shift of 0, and ``sat8`` clamps to -128..127. No
intermediate result wraps. The product needs 49 bits and the rounded sum 50,
and rounding goes toward positive infinity (-5 with a shift of 1 gives -2).

2. Top-level ports
==================

The ports of ``tracery_dwc`` are listed in the following table. ``N`` is
``SCAN_CHAINS`` of ``tracery_pkg`` (88).

============================  =====  =====  ==========================================
Port                          Dir    Clock  Description
============================  =====  =====  ==========================================
``clk``                       in     .      core clock, 1.0 GHz
``rst_n``                     in     async  core reset, active low
``in_data[127:0]``            in     clk    input position, 16 x INT8
``in_last``                   in     clk    marks position 575
``in_valid``                  in     clk    input handshake
``in_ready``                  out    clk    input handshake
``out_data[127:0]``           out    clk    output position, 16 x INT8
``out_last``                  out    clk    marks position 575
``out_valid``                 out    clk    output handshake
``out_ready``                 in     clk    output handshake
``pclk``                      in     .      APB clock, 100 MHz, asynchronous to clk
``presetn``                   in     async  APB reset, active low
``apb_sel``                   in     pclk   APB3 PSEL
``apb_enable``                in     pclk   APB3 PENABLE
``apb_write``                 in     pclk   APB3 PWRITE
``apb_addr[11:0]``            in     pclk   APB3 PADDR, byte address
``apb_wdata[31:0]``           in     pclk   APB3 PWDATA
``apb_rdata[31:0]``           out    pclk   APB3 PRDATA
``apb_ready``                 out    pclk   APB3 PREADY
``apb_slverr``                out    pclk   APB3 PSLVERR
``irq``                       out    pclk   interrupt, active high, level
``test_mode``                 in     .      0 in function, 1 in scan
``scan_en``                   in     .      scan shift enable
``scan_in[N-1:0]``            in     .      scan chain inputs
``scan_out[N-1:0]``           out    .      scan chain outputs, 0 in the RTL
============================  =====  =====  ==========================================

Scan chains 0 to 23 are the top's own. Chain ``24 + 16 * s + k`` is chain
``k`` of slice ``s``.

2.1 Streams
-----------

Both streams transfer on a rising ``clk`` edge at which valid and ready are
both 1. Valid never depends on ready, and ``in_valid`` may fall without a
transfer. The input side counts accepted transfers. The transfer with
position count 575, or any transfer with ``in_last`` set, ends the frame, and
the next transfer is position 0. A mismatch (``in_last`` without count 575,
or count 575 without ``in_last``) sets FRAME_ERROR.

An early end of frame (``in_last`` at a count other than 575) is handled
exactly like position 575. It queues an end of frame, the frame is read out
in full (576 output beats) and FRAME_DONE is set. Positions that the short
frame did not bring keep their earlier references, so their outputs are those
of the last values sent. Such a frame sets both FRAME_ERROR and FRAME_DONE. After it ``in_ready`` is 0
for at least the next two cycles, so that the references written for the
last positions are in place before position 0 of the next frame is read.

``in_ready`` is 1 only while the core is out of reset, no CLEAR runs,
``CTRL.ENABLE`` is 1 or a frame is in progress, and fewer than 8 accepted
positions wait (section 5). Clearing ``CTRL.ENABLE`` stops input at the next
frame boundary, that is after the end of the frame in progress.

Every frame that ends produces exactly 576 output beats, in position order,
with ``out_last`` on the beat of position 575. ``out_data`` carries the
requantized result of section 1.4 for all 16 channels of that position, taken
after every event of the frame. ``out_data`` and ``out_last`` are meaningful
only while ``out_valid`` is 1. Once ``out_valid`` is 1 it stays 1, with
``out_data`` and ``out_last`` unchanged, until the transfer.

2.2 Order of frames
-------------------

Events of the next frame are applied only after the last READ of the
previous frame's readout, so every output frame is the result of all events
up to its own end of frame and of none after it. Input beats of the next
frame may be accepted during a readout, as section 5 gives.

3. Registers
============

The register file is an APB3 slave on ``pclk``. Addresses are byte
addresses, and ``apb_addr[1:0]`` is ignored. Registers marked *local* are
answered in the ``pclk`` domain with no wait state. All others lie behind a
request and acknowledge bridge into the core domain and are answered after a
few ``pclk`` cycles of wait states. Unmapped addresses read as 0, and writes
to them are ignored without error. Writes to read-only registers and fields
are ignored without error as well. ``apb_ready`` is 1 only in the last cycle
of an access phase. ``apb_rdata`` changes only at the edge at which
``apb_ready`` rises, and holds its value between accesses, but an APB reset
sets it to 0.

``clk`` must be no slower than ``pclk``. The wait states of one access are
listed in the following table, for ``clk`` at 1.0 GHz and ``pclk`` at
100 MHz, and a testbench must accept 0 to 8. At other clock ratios the number
of wait states of a bridged access is free, but at most 32.

=================================================  ===========
Access                                             Wait states
=================================================  ===========
local register or unmapped address                 0
CTRL, THRESHOLD or slice register                  3 or 4
bridged access right after another one             one more
bridged access in the first cycles after a reset   up to 5
bridged access while the core is seen in reset     0, with ``apb_slverr``
=================================================  ===========

The register map is given in the following table.

==============  ===============  ====  =====  ==========================================
Address         Name             Acc.  Where  Fields
==============  ===============  ====  =====  ==========================================
0x000           CTRL             rw    core   [0] ENABLE, [1] CLEAR (write 1, reads 0)
0x004           STATUS           rw    local  [0] BUSY (ro), [1] FRAME_DONE (w1c),
                                              [2] FRAME_ERROR (w1c), [3] CORE_RESET (ro)
0x008           IRQ_ENABLE       rw    local  [1] FRAME_DONE, [2] FRAME_ERROR
0x00C           INFO             ro    local  [3:0] REQUANT_COUNT, [15:8] 0x01 version
0x040 + 4c      THRESHOLD[c]     rw    core   [7:0] unsigned threshold of channel c
0x400 + 64c     WEIGHT[c][i][j]  rw    slice  [7:0] signed weight, at + 4 * (3i + j)
  + 4 * (3i+j)
0x424 + 64c     BIAS[c]          rw    slice  [31:0] signed bias
0x428 + 64c     MULT[c]          rw    slice  [15:0] unsigned multiplier
0x42C + 64c     SHIFT[c]         rw    slice  [4:0] right shift
==============  ===============  ====  =====  ==========================================

Unused bits read as 0. ``c`` runs from 0 to 15. The four words 0x430 to 0x43C
of each channel block are unmapped.

3.1 Reset values
----------------

A core reset sets CTRL, THRESHOLD and every slice register to 0. An APB reset
sets FRAME_DONE, FRAME_ERROR, BUSY and IRQ_ENABLE to 0 and CORE_RESET to 1.
BUSY and CORE_RESET then follow the core within 3 ``pclk`` cycles after the
reset ends. WEIGHT reads back zero-extended.

3.2 Refused writes
------------------

A configuration write (THRESHOLD, WEIGHT, BIAS, MULT, SHIFT) and a CTRL write
with CLEAR set are refused while ``CTRL.ENABLE`` is 1 or the engine is busy.
A refused write changes nothing and ends with ``apb_slverr``. In particular
a refused WEIGHT write does not arm the CLEAR of section 3.3. A CTRL write
with CLEAR at 0 is always taken. Reads are always taken.

The engine is busy from the first accepted input of a frame until the
transfer of that frame's last output beat, and while a CLEAR runs. With the
edge that accepts a frame's first input counted as edge 0, as in section 5,
the core's busy state rises at edge 1. It falls at the second edge after the
transfer of the frame's last beat, unless another frame or a CLEAR keeps it
at 1. For a CLEAR it rises at the first edge after the core takes the write
that starts it, and it stays 1 until the CLEAR ends.

3.3 CLEAR
---------

A CLEAR zeroes every accumulator and every reference, with ``in_ready`` at 0.
It runs after every core reset, on a write of ``CTRL.CLEAR`` (taken as
above), and on a write that sets ``CTRL.ENABLE`` after a WEIGHT write that no
CLEAR has followed. When a write sets both CLEAR and ENABLE, the CLEAR runs
first. A CLEAR runs from the core's register write that starts it, so
``in_ready`` is 0 from that write until both the accumulators and the
references are zero. It takes 195 cycles of ``clk``. After a core reset,
``in_ready`` can rise 199 cycles after the first ``clk`` edge that samples
``rst_n`` high. A testbench can take every CLEAR as done 300 cycles after it
starts.

3.4 Status and interrupt
------------------------

FRAME_DONE is set when the last output beat of a frame is transferred.
FRAME_ERROR is set on an ``in_last`` mismatch (section 2.1). Both are sticky
in the ``pclk`` domain and cleared by writing 1. A set and a clear in the same
``pclk`` cycle leave the bit set. An event reaches the ``pclk`` side one
``clk`` cycle after it is raised in the core, but no sooner than 64 ``clk``
cycles after the previous event of the same bit reached it. Events of one bit
that wait at the same time reach it together and are recorded as one set. An
event is recorded 2 to 4 ``pclk`` cycles after it reaches the ``pclk`` side,
and is never lost outside a reset. ``irq`` is the OR of
``STATUS[2:1] & IRQ_ENABLE[2:1]``, registered on ``pclk``.

BUSY and CORE_RESET are the core's busy and reset states as seen through
two-flop synchronizers, so they lag the core by up to three ``pclk`` cycles.
BUSY is 1 from the first ``clk`` edge after the core's logic enters reset,
which is one ``clk`` edge after the reset that CORE_RESET shows (section 4),
and it stays 1 through the CLEAR that follows.

4. Resets
=========

Each domain has one active-low reset input, sampled by two-flop
synchronizers. A domain is in reset from the second rising edge of its clock
after its reset input falls until the second rising edge after it rises.
Outputs that a reset holds low (``in_ready``, ``out_valid``, ``apb_ready``,
``irq``) are masked by a synchronized reset, so they fall at the edge at which
the domain enters reset. An access or a transfer may start in the first cycle
after that second edge.

The core's logic is held in reset one ``clk`` edge later than the domain,
from the third rising edge after ``rst_n`` falls until the third after it
rises, while ``in_ready`` and ``out_valid`` are masked by synchronizers of
their own. ``rst_n`` is asynchronous, so a port's synchronizer can take it one
edge after the domain's. The extra edge keeps both ports at 0 at every edge at
which the logic behind them is held in reset. ``out_last`` can keep its value
for one cycle after ``out_valid`` falls.

Every output is undefined from power-up until the first reset of its domain
has reached the logic, two edges after the reset input falls.

4.1 Core reset alone
--------------------

While the core is in reset, ``in_ready`` and ``out_valid`` are 0, and an APB
access to a core or slice register ends with ``apb_slverr`` and no effect.
Local registers are answered normally. The frame in progress and any readout
are abandoned. After the reset a CLEAR runs, so the first input accepted
afterwards is position 0 of a new frame, and the first output beat is
position 0 of the next frame that ends. ``rst_n`` must stay low for at least
4 periods of ``pclk`` (40 cycles of ``clk``), so that the APB side sees the
core in reset.

An APB access that starts less than four ``pclk`` cycles after the core
leaves reset may end with ``apb_slverr`` or be taken. The order of the two
outcomes is free, and a testbench must accept both. An access answered
without error took effect exactly once. One answered with ``apb_slverr`` took
no effect, except a write that the core took just before a core reset, which
that reset undoes.

4.2 APB reset alone
-------------------

While the APB side is in reset, ``apb_ready`` and ``irq`` are 0 and the core
goes on with its frame and readout. An access that the bridge had already
passed to the core completes there, and its answer is dropped. ``presetn``
must stay low for at least 4 periods of ``pclk``. After an APB reset the
bridge takes the core as in reset until its synchronizer shows otherwise
(section 3.1), so core and slice accesses may end with ``apb_slverr`` for up
to 3 ``pclk`` cycles. A FRAME_DONE or FRAME_ERROR event is dropped when it
reaches the ``pclk`` side (section 3.4) before the first ``pclk`` edge after
an APB reset ends.

4.3 Both resets
---------------

Both resets together give the union of sections 4.1 and 4.2. Each minimum
length holds for its own reset.

4.4 Resets with test_mode at 1
------------------------------

With ``test_mode`` at 1 the reset synchronizers are bypassed, so the scan
controller governs reset. Each domain is then in reset exactly while its
reset input is low. The masked outputs are 0 at every rising edge of their
clock that sees the input low, and an access or a transfer may start in the
first cycle after the first rising edge that sees it high.

These rules hold while each reset input changes only with both clocks at the
5 ns scan shift period or slower, between 500 ps and 1,000 ps after a rising
edge of its own clock (Tracery-DWC integration notes, section 3.3). The core
logic and every slice take ``rst_n`` at the same edge, so a core reset of one
rising edge of ``clk`` gives the outcome of section 4.1 in the core. The APB side can miss a core reset shorter than 4 periods of ``pclk``,
so STATUS.CORE_RESET need not show it, and no APB access to a core or slice
register may be in progress during it. ``presetn`` keeps its minimum length,
and everything else in this section is as with ``test_mode`` at 0.

5. Throughput
=============

The event queue issues one EVENT every two cycles at most, the first one 4
edges after its input is accepted. The first READ follows the last EVENT of a
frame by 2 cycles, READs are issued at exactly ``REQUANT_COUNT / 4`` per cycle
while the gather has credits, and the next frame's first EVENT follows the
last READ by 2 cycles.

An accepted position waits until the encoder drops it as a non-event or the
queue issues it, so the positions in the encoder's three stages count among
those waiting. During a readout, input is accepted while fewer than 8
accepted positions wait, and the rate below that is free.

The throughput figures printed by the testbench's workload are defined in the
following table, with the limits that apply to them.

=====================  ===============================================  ==========================
Figure                 Counted                                          Limit
=====================  ===============================================  ==========================
``frame_cycles``       edge of the first accepted input to the edge of  at most 1,200
                       the first output transfer, on a fully changed
                       frame that starts with the engine idle
``readout_cycles``     first to last output transfer of a frame, plus   times ``REQUANT_COUNT``,
                       1, with ``out_ready`` held at 1                  at most 2,400
``frame_period``       first output transfers of two sustained full     at most 1,170 + 2,304 /
                       frames                                           ``REQUANT_COUNT``
``requantizers``       ``INFO.REQUANT_COUNT``                           1 to 4
=====================  ===============================================  ==========================

6. Slice ports
==============

``dwc_slice`` serves four channels, ``4s`` to ``4s+3`` for copy ``s``. Its
ports all lie on its north edge and are listed in the following table. ``M``
is ``SLICE_SCAN_CHAINS`` (16).

=========================  ===  ==========================================
Port                       Dir  Description
=========================  ===  ==========================================
``clk``                    in   core clock
``rst_n``                  in   synchronous reset, active low
``cmd_valid``              in   command present
``cmd_op[1:0]``            in   0 EVENT, 1 READ, 2 CLEAR
``cmd_position[9:0]``      in   input position (EVENT) or output position (READ)
``cmd_delta[35:0]``        in   4 x 9-bit signed delta, local channel k at 9k+8..9k
``res_valid``              out  result present, one cycle per READ
``res_data[31:0]``         out  4 x INT8, local channel k at 8k+7..8k
``cfg_valid``              in   configuration access
``cfg_write``              in   1 write, 0 read
``cfg_addr[7:0]``          in   word address, 16 k + word, see below
``cfg_wdata[31:0]``        in   write data
``cfg_rdata[31:0]``        out  read data
``test_mode``              in   reset bypass in scan
``scan_en``                in   scan shift enable
``scan_in[M-1:0]``         in   scan chain inputs
``scan_out[M-1:0]``        out  scan chain outputs, 0 in the RTL
=========================  ===  ==========================================

6.1 Commands
------------

All inputs are sampled on every rising edge of ``clk``. A command with
``cmd_valid`` at 1 is taken at that edge (edge 0). The slice never stalls and
has no ready.

* EVENT adds the products of section 1.3 for its 4 deltas into the nine
  accumulator banks.
* READ returns the four accumulators of output position ``cmd_position``,
  requantized, as one ``res_valid`` pulse with ``res_data``. Results come back
  in READ order, at most ``READ_LATENCY`` cycles after the READ's edge 0, and
  every slice copy returns them on the same cycles.
* CLEAR zeroes all 128 words of the nine banks in 128 cycles.

The sender keeps these spacings, measured between edges 0:

* at least 2 cycles between an EVENT and any command before or after it;
* READs one a cycle at most, and at least 2 cycles apart when their positions
  lie in the same bank (row mod 3 and column mod 3 equal), which READs of
  consecutive positions never do;
* a READ backlog ``b`` of at most 16, where ``b`` starts at 0 after reset and
  at every edge becomes ``b - min(b, REQUANT_COUNT)``, plus 4 when a READ is
  taken at that edge;
* at least 130 cycles after a CLEAR before the next command.

``READ_LATENCY`` is ``9 + ceil(b / REQUANT_COUNT)`` cycles, with ``b`` taken
just after the READ's edge 0. At the top's READ pacing it is 13, 11, 11 and 10
cycles for ``REQUANT_COUNT`` 1 to 4. CLEAR writes word ``i`` of every bank at
edge ``4 + i``. READs taken before a CLEAR return the values from before it.
The slice registers ``rst_n`` once, so it takes commands and configuration
writes from the second edge at which ``rst_n`` is sampled high. With
``test_mode`` at 1 ``rst_n`` acts directly. After reset ``res_data`` and
``cfg_rdata`` are 0, and ``res_data`` keeps its last result between
pulses.

6.2 Configuration
-----------------

``cfg_addr`` is a word address ``16 * k + word`` for local channel ``k``,
where ``word`` 0 to 8 is ``WEIGHT[3i+j]``, 9 is BIAS, 10 is MULT and 11 is
SHIFT. Other addresses (``cfg_addr[7:6]`` not 0, or word 12 to 15) read 0
and ignore writes. A write with ``cfg_valid`` and ``cfg_write`` at 1 takes
effect at the edge that samples it. A read with ``cfg_valid`` at 1 and
``cfg_write`` at 0 loads ``cfg_rdata`` at the edge that samples it, and the
value holds until the next read. The register file takes ``cfg_rdata`` 5 edges
after it raises ``cfg_valid``, across one repeater stage each way.
