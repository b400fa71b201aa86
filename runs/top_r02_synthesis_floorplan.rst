..
   ===========================================================================
   top_r02_synthesis_floorplan.rst  Top synthesis, outline and floorplan
   ===========================================================================

================================================
Top run 2: synthesis, outline and floorplan
================================================

1. Synthesis
============

The top was synthesized by ``make top-synth`` with the slang front end,
``CORNER = WC``, ``SYNTH_ARGS = -noabc``, an empty ``ADDER_MAP_FILE`` and
LVT, RVT and SLVT libraries with LVT first. ``dwc_slice`` is a black box
known from the Liberty view that ``make top-views`` writes from the slice's
placed database, together with the abstract LEF.

A first flat synthesis (Yosys on the same RTL, outside the flow) merged the
four copies of every repeater register of ``slice_link``, so that one flop
drove all four slices, for example all slice ``rst_n`` pins hung on
``g_link[0].u_link.slice_rst_n``. The flow therefore synthesizes with
``SYNTH_HIERARCHICAL = 1`` and ``SYNTH_MINIMUM_KEEP_SIZE = 0``, which keeps
every ``slice_link`` copy with its own 157 flops.

The figures of both RTL states are listed in the following table. The second
is the committed RTL with ``REQUANT_COUNT`` 1, whose gather FIFO is smaller.

==========================  ===============  ===============
Figure                      REQUANT_COUNT 2  REQUANT_COUNT 1
==========================  ===============  ===============
Standard cells              16,795           14,857
Flip-flops                  4,395            3,756
Clock gates                 21               16
Standard-cell area (um2)    2,410.3          2,081.7
SLVT cells                  21.4%            23.8%
Macros                      4 slices, 3      4 slices, 3
                            fakeram_256x128  fakeram_256x128
==========================  ===============  ===============

The estimate of 16,000 cells holds. SLVT stands near the 25% bar at
synthesis, and placement brought it to 18% (2,830 of 15,683).

2. Outline
==========

The height is the slice's 180.09 um, a margin of 0.54 um and the north band,
and the 2:1 rule then sets the width. With a band of 34 um for the queue, the
repeaters, the gather and the clock trunk this gives the plan's 430 x 215 um.
The exact outline is 430.272 x 215.136 um, because the slices' pins lie on
their own M5 tracks, so a slice origin keeps to the 0.432 um grid common to
the M5 pitch and the site width, and the east slice stands flush with the
core edge. The core keeps 0.54 um on every side.

The slice shrank from 78.084 to 71.172 um with ``REQUANT_COUNT`` 1. The
script places the slices from the east edge with channels of 10.908 um, so
the west column grew from 84 to 112 um. A tighter outline would need a
lower band (402 x 201 um with a 20 um band), which is left to RTL freeze,
when the slice size is final.

3. Floorplan
============

The floorplan scripts find their objects by query. The tool's own lines
were as follows.

.. code-block:: text

   [INFO FLW-0942] placed 131 pins on the north edge from 2.0 to 72.0 um
   [INFO FLW-0942] placed 131 pins on the north edge from 358.272 to 428.272 um
   [INFO FLW-0942] placed 84 pins on the east edge from 182.136 to 213.136 um
   [INFO FLW-0942] placed 178 pins on the west edge from 10.0 to 110.0 um
   [INFO FLW-0942] placed 2 pins on the south edge from 1.5 to 3.0 um
   [INFO FLW-0902] scan swap: 3753 flops to SDFH, 16 clock gates to LVT, 0 sequential cells left without scan
   [INFO FLW-0952] placed 4 slices from x 112.320 to 429.732 um, channels 10.908 um
   [INFO FLW-0954] placed 3 reference memories at y 118.800 um, pitch 27.540 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The three memories stand mirrored in the west column under the input pins,
10.8 um apart, with an 11.8 um strip above them for the input register. The
grid has M1 and M2 rails, M5, M6 and M7 straps in the top's own area, and
M8 and M9 straps of 1.6 um in pairs every 10 um over the whole die, so that
every 16 um bump lies over straps of both nets. M8 lands on the slices' M7
supply pins through a macro grid, and each memory has M5 straps over its M4
supply pins. V6 and V8 arrays carry cut pitches of 0.078 and 0.114 um.

4. Not checked
==============

The cut pitches and strap widths were taken from the closing notes and have
not been through the rule deck. Feed points for the drop analysis are not
set yet.
