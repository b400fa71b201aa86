..
   ===========================================================================
   slice_r01_synthesis.rst  First synthesis of the slice and its outline
   ===========================================================================

========================================
Slice run 1: first synthesis and outline
========================================

1. Run
======

The slice was synthesized by ``make slice-synth`` (Yosys with the slang
front end, ``CORNER = WC``, ``SYNTH_ARGS = -noabc``, an empty
``ADDER_MAP_FILE``, LVT, RVT and SLVT libraries with LVT first). DFFHQx4 and
every SLVT flop, latch and clock gate were in ``DONT_USE_CELLS``. Two RTL
states were synthesized: the draft with ``REQUANT_COUNT`` 2, and the
committed RTL (60c3c9c) with ``REQUANT_COUNT`` 1. The outline is derived from
the second.

The tool's statistics lines were as follows.

.. code-block:: text

   REQUANT_COUNT 2     31020 6.49E+03 cells
                        3548 1.03E+03   DFFHQNx1_ASAP7_75t_L
                          54   14.172   ICGx1_ASAP7_75t_R
   REQUANT_COUNT 1     26965    6E+03 cells
                        3371  982.984   DFFHQNx1_ASAP7_75t_L
                          54   14.172   ICGx1_ASAP7_75t_R
                           9 2.48E+03   fakeregfile_128x64

2. Figures
==========

The synthesized figures of both states are listed in the following table.

==========================  ===============  ===============
Figure                      REQUANT_COUNT 2  REQUANT_COUNT 1
==========================  ===============  ===============
Cells, memories included    31,020           26,965
Flip-flops                  3,548            3,371
Clock gates                 54               54
Standard-cell area (um2)    3,962.7          3,472.5
Memory area (um2)           2,528.1          2,528.1
SLVT cells                  17%              not counted
Synthesis time              105 s            86 s
==========================  ===============  ===============

3. Outline
==========

The height follows the west memory column. Each memory is 33.60 um tall and
stands a whole number of rows from the core edge, at least 1.35 um from the
next, so the column pitch is 130 rows (35.10 um) and five memories take
174.0 um. A north band
of about 5 um above them and a 0.54 um core margin on each side give a die
height of 667 rows, 180.09 um.

Utilization is defined as the sign-off figure: standard cells, taps and
memories over the core area, measured on the placed database. Placed in the
first estimate's outline, after the scan swap, repair and port buffering,
the committed RTL held 3,906 um2 of cells and 59 um2 of taps besides the
2,528 um2 of memories. With about 30 um2 more for the buffer trees of
scan_en and test_mode, which the flow times like scan inputs, 52% needs a
core of 12,540 um2. Over the core height of 179.01 um that is a core width of
70.07 um, rounded up to 1,298 sites (70.092 um), and a die of
71.172 x 180.090 um. The placed slice then came to 51.7% (slice run 3).

The first estimate of 78 x 180 um held the draft with two requantizers at
52.0%, and the committed RTL at 47.1%, which the floorplan check failed.

4. Open points
==============

The outline depends on ``REQUANT_COUNT``. With 2 the slice needs the
78.084 um width again. The SLVT share of the committed RTL was counted on the
placed database only (12.2%).
