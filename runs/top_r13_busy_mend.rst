..
   ===========================================================================
   top_r13_busy_mend.rst  Top laid out again on the mended event queue
   ===========================================================================

==============================================================
Top run 13: the mended event queue, laid out and signed off
==============================================================

1. Cause and mend
=================

``event_queue`` registered the busy state as the OR of ``clear_pending``,
``clear_start``, ``clear_active``, ``frame_open`` and a nonzero count of
pending frames. At the edge that accepts a frame's last input the encoder
clears ``frame_open`` and raises ``frame_closed``, and the count takes the
closed frame only at the next edge. Busy therefore loaded 0 at that edge and
1 again at the one after. A configuration or CLEAR write that the core
decided in that cycle was taken, and a new BIAS, MULT or SHIFT then acted on
the frame being read out. On a frame of one position busy rose one edge
late for the same reason. The mend adds ``frame_closed`` and
``clear_request`` to the OR, so each term holds until the next one has been
loaded: the frame end into the count, and a taken CLEAR into
``clear_pending``. The last beat needs nothing, because the count falls one
edge after ``frame_done`` and busy one edge after that.

The testbench run ``busy_sweep`` clears ``CTRL.ENABLE`` inside a full frame
and places a BIAS write and a ``CTRL.CLEAR`` write at each ``clk`` offset
from 12 cycles before the frame's last input to 20 after it. Every write
must end with ``apb_slverr``, and every output frame must equal the
reference model's. On the RTL before the mend it failed at offset -1 only:

.. code-block:: text

   BENCH FAIL cycle 51662: output frame 12 position 0: got 5f234d15801509faf631ae00ee1f24f9, expected 5f234d15bb1509faf631ae00ee1f24f9
   BENCH FAIL cycle 51679: offset -1: BIAS at 6e4 write taken around the end of a 576-position frame

After the mend all 12 bench runs pass, in 21.0 s of RTL simulation. The run
does the same for a frame of one position, but such a frame can start only
with ``CTRL.ENABLE`` at 1, which refuses the swept write by itself, so that
half cannot reach the missing edge. It repeats each write once ``CTRL.ENABLE``
is cleared, which busy alone must refuse during the readout. The CLEAR
handover cannot be reached by a write either: the next access is decided
at least about 40 ``clk`` cycles after a taken CLEAR, so it rests on the
reading of the RTL above.

2. Reset bypass in shift
========================

With ``test_mode`` at 1 both resets pass their synchronizers. They were held
at 1 by case analysis in ``shift``, so the paths through the bypasses were
timed in no mode. They are now timed in ``shift`` against a window that the
integration notes give the tester: each reset changes between 500 ps and
1,000 ps after an edge of its own clock, counted from the registers' mean
arrival, at the 5 ns shift period. The slice's ``rst_n`` takes 0 to
1,300 ps, the top's window plus 300 ps of wire. The one path from ``rst_n``
into the ``pclk`` domain ends at the first stage of the CORE_RESET
synchronizer. No bound of 1,000 ps from the pin can hold there, because the
window itself counts from a mean arrival of 546 ps (-1,119 ps on the
clock-tree database), so that stage's data check is disabled in ``shift``.

On the clock-tree database with placement parasitics, before the flow's
repair, the reset paths read as follows.

=====================================  ==========  ==========
Path (shift)                           Setup, SS   Hold, FF
=====================================  ==========  ==========
``rst_n`` to ``out_valid``             +1,337 ps
``rst_n`` to ``in_ready``              +1,617 ps   +668 ps
``rst_n`` to registers                 +2,747 ps   +546 ps
``presetn`` to ``apb_ready``           +1,746 ps
``presetn`` to registers               +3,650 ps   +492 ps
=====================================  ==========  ==========

3. Layout
=========

The top was laid out again from synthesis on the views of slice run 12's
layout, which this build repeats figure for figure (the slice's sign-off
run passes ``record`` against release 1.0). The top's stages now run at 12
threads.

The hold repair after the clock tree stopped at the resizer's default cap
of 20% of the instances (RSZ-0060), with 4,231 buffers and -1.65 ps left at
FF. The same stage on the RTL before the mend had met its 15 ps margin with
2,525. The cap is raised to 30% for the top's tree stage alone, and the
repair then met the margin with 4,333 buffers. Global routing ended with no
overflow, and detailed routing with no violation in 27 minutes.

The sign-off command on the routed top, before any post-route stage, read:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 47 pins over; worst g_link[0].u_link/slice_cfg_addr[7]$_DFF_P_/D 0.475 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: ... power_mw=170.7 ... setup_slack_ns=0.024183 hold_slack_ns=0.003842

and the project's clock report at SS:

.. code-block:: text

   level                        frozen design at SS
   insertion, latest              571.7 ps   limit   570   FAIL   u_encoder/entry_delta[32]$_DFF_P_/CLK
   insertion, earliest            460.8 ps                  g_link[1].u_link/slice_cfg_wdata[12]$_DFF_P_/CLK
   skew, midpoint arrivals        101.7 ps   limit   100   FAIL

The same report with ``CLOCK_LEVEL=eco`` passes the latest register against
600 ps, which is the bad input on which the frozen design's 570 ps limit was
seen to fail.

The first post-route repair round (``make top-repair-final``, top repair run
7) took the slew misses from 50 to 0 and hold at FF from +3.8 to +10.8 ps on
its own extraction, with setup +25.1 ps at SS, adding 75 cells, resizing 36
and rerouting 222 nets with no router violation. The second round of the
earlier layout is left out of the build, because the port-clock stage runs
the same repair once more.

The port-clock stage (``make top-port-clock-final``, top port-clock run 3)
then ran on that result. It delayed the clocks of the 41 registers of the
top seen before 485 ps at SS, all under ``g_link[1]``'s configuration gate
at about 459 ps, through one ``BUFx2`` each. No port register lay more than
40 ps before the port registers' mean, and the three tree buffers that
stand more than 30 um outside their loads were left, because their drivers
are farther. It added 46 cells, resized 1 and rerouted 57 nets with the
wires of 381 clock nets held, with no router violation. The second repair
round and the short repair of release 1.0 are left out of the build: the
port-clock stage runs the same repair, and its result has no short.

4. Sign-off
===========

The sign-off command gave SIGNOFF OPEN on top port-clock run 3: 28 checks
passed, ``goals`` open on the power goal of release 1.1 and ``levels`` open
because the slice's own run is open on the same goal. Every project check
passes on it (``make signoff-scripts``).

======================================  ==============  ==================
Figure                                  Top run 13      Top port-clock
                                        (routed)        run 3
======================================  ==============  ==================
setup WNS at SS (func)                  +24.2 ps        +25.1 ps
hold WNS at FF                          +3.8 ps         +12.0 ps
signal slew pins over 0.32 ns           47              0
clock slew at TT                                        57.7 ps
port skew at SS                                         35.9 ps
latest register at SS (project)         571.7 ps        569.6 ps
skew across the hierarchy at SS         101.7 ps        87.6 ps
flat hold at FF, func and shift                         +9.3 and +8.8 ps
IR drop, VDD and VSS                                    1.41% and 1.32%
power at TT                             170.7 mW        170.7 mW
======================================  ==============  ==================

The reset paths of section 2 read as follows on the sign-off run's
netlists and parasitics, in flat timing of both levels with the ``shift``
constraints (``scripts/sta_common.tcl``'s session, queried by hand).

=====================================  ==============  ==============
Path (shift, flat)                     Setup, SS       Hold, FF
=====================================  ==============  ==============
``rst_n`` to ``out_valid``             +1,427.7 ps
``rst_n`` to ``in_ready``              +1,681.5 ps     +624.1 ps
``rst_n`` to registers, slices' too    +2,490.3 ps     +498.7 ps
``presetn`` to ``apb_ready``           +1,748.8 ps
``presetn`` to registers               +3,652.1 ps     +492.3 ps
=====================================  ==============  ==============

The worst paths of the mode at those corners are not reset paths: setup
+522.0 ps at SS from ``u_queue/engine_busy`` into the BUSY synchronizer, and
hold +12.0 ps at FF from ``in_data[3]``.

5. Not done
===========

- The kit-update ECO of this frozen top. Its first stage (``make
  top-eco-clock-final``, top ECO run 5) read the frozen top under the
  updated kit at -2.7 ps setup at SS and left +12.7 ps setup and +5.0 ps
  hold at FF on its own extraction. It has no sign-off run yet, and the
  second stage was running when this record was written.
- The power goal of release 1.1 (158.0 mW), which the top misses by 12.7 mW.
- The latest register keeps only 0.4 ps of the frozen limit of 570 ps.
