..
   ===========================================================================
   design_review.rst  Faults found in the plan and their fixes
   ===========================================================================

=========================
Tracery-DWC design review
=========================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Every finding
below was shown with a failing case and has been fixed in the Tracery-DWC
specification or the Tracery-DWC interface specification. Test names are runs
of the top-level testbench, and run names refer to the records in runs/.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the first READ one cycle after the last EVENT (at p = 250), both
       ask bank (0,0) for different words at the same edge. A READ one cycle
       after an EVENT at p = 1 reads word 0 before that EVENT writes it. The
       wrong sums persist into every later frame.
     - high
     - The queue leaves two cycles between an EVENT and any command before or
       after it. READs may follow each other every cycle. A masked tap neither
       writes nor forwards.
     - ``+test=sparse``, ``+test=random``, ``+test=workload``
   * - DR-2
     - New weights and a CLEAR over a static scene zero the accumulators but
       keep the references, so the next frame raises no events and the output
       stays at the bias for good.
     - high
     - Every CLEAR zeroes the accumulators and the references together with
       ``in_ready`` low. A CLEAR runs on the first enable after a weight
       write.
     - ``+test=config``
   * - DR-3
     - Bias add, 33x16 multiply, rounding, shift and saturation come to about
       1.9 ns of logic at SS, against two cycles.
     - high
     - The requantizer has four stages.
     - placed timing run record
   * - DR-4
     - With ``out_ready`` low during a readout and ``CTRL.ENABLE`` cleared, a
       multiplier write was taken and beats 300 to 575 used the new value.
       Weight writes could also meet events still in the queue.
     - medium
     - Configuration writes and ``CTRL.CLEAR`` are refused with
       ``apb_slverr`` while enabled or busy. Disabling stops input at a frame
       boundary.
     - ``+test=config``
   * - DR-5
     - A core reset alone after 300 positions makes the block take the
       source's position 300 as position 0, so every later frame mixes two
       frames without any sign of it.
     - medium
     - ``in_last`` and ``out_last`` mark position 575, a mismatch sets
       FRAME_ERROR, the transfer after ``in_last`` is position 0, and a core
       reset abandons the frame and the readout.
     - ``+test=core_reset``, ``+test=both_resets``, ``+test=framing``
   * - DR-6
     - acc 5, bias 0, multiplier 1, shift 0: the rounding term 2^(shift-1)
       wraps to 2^31 and gives 127 instead of 5.
     - medium
     - The rounding term is 0 for a shift of 0.
     - ``+test=requant``, model self-test
   * - DR-7
     - With full frames back to back, the second frame's first input waits
       behind the first frame's readout, and its frame_cycles is about 2,320
       against the limit of 1,200.
     - medium
     - frame_cycles is counted on a full frame that starts idle, and
       frame_period gives the sustained figure.
     - ``+test=workload``
   * - DR-8
     - Tap index register, 9:1 weight select over two pairs and the 9x8
       multiply came to about 1,000 ps at SS with OCV.
     - medium
     - The weight is selected and registered in the tap stage, with no
       change in latency.
     - placed timing run record
   * - DR-9
     - The trunk to ``u_slice3``'s north-edge tap is about 570 um, and with
       the slice's tree the insertion comes to 550 to 605 ps against 600.
     - medium
     - Budget of 250 ps to the slice pin and 300 ps inside it. Slice clock
       pins move to the south edge with a south trunk if the first tree
       misses.
     - first clock tree run
   * - DR-10
     - At about 2 W/mm2 in a slice and one bump per rail per 3,200 um2, the
       drop from the bumps to the slice pins scales to about 2.1%, over the
       top's planned 1.7%.
     - medium
     - The 2.5% per rail is split as 0.5% in the slice and 2.0% at the top,
       changed to 0.4% and 2.1% by DR-16.
     - first IR run
   * - DR-11
     - With three requantizers and a READ every two cycles, the readout takes
       1,152 cycles instead of 768.
     - medium
     - A four-entry channel buffer feeds the requantizers, and READs are
       issued as it drains, for every count from 1 to 4.
     - ``+test=workload`` at the chosen count, and rebuilt at each count
       from 1 to 4 outside the signed-off build
   * - DR-12
     - ``in_last`` on position 298 with positions 0 and 1 following at once:
       the read of position 1 meets the write of 298 in encoder bank 1.
     - high
     - After an ``in_last`` at any count other than 575, ``in_ready`` is held
       low for at least two cycles.
     - ``+test=framing``
   * - DR-13
     - Insertion is bounded only from above (600 ps), so the stream port
       registers can see ``clk`` a few hundred ps earlier than the NPU's
       registers, which eats the 400 ps and 450 ps stream budgets.
     - medium
     - An insertion target for each corner is agreed with the NPU for the
       stream port registers (specification section 9.2) and checked by
       ``scripts/clock_report.tcl``, which fails outside the window or when a
       register lies more than 50 ps from its group's mean.
     - top run 6: windows met at SS and FF, output group 53.8 ps from its
       mean at SS (open)
   * - DR-14
     - The outcome of a frame cut short by ``in_last`` was not defined
       (readout length, FRAME_DONE, the boundary for ``CTRL.ENABLE``).
     - medium
     - An early ``in_last`` ends the frame exactly as position 575 does: an
       end-of-frame mark, 576 output beats, FRAME_DONE, and a frame boundary
       for ``CTRL.ENABLE``.
     - ``+test=framing``

2. Changes after the first full pass
====================================

The first routed runs of both levels (slice run 7, top run 5) led to four
changes of the plan: gated memory clocks, a new top grid, a wider clock trunk
with an insertion reserve, and the ECO for the kit update. The changes were
reviewed in the same way before they were built, against the measured
figures of those runs. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - With ``REQUANT_COUNT`` at 2 the frame period is about 2,310 cycles, so
       a bank's read clock runs 56% of the time and its write clock 50%. A
       slice then draws about 54 mW and the block about 233 mW, not the
       45 mW and 200 mW from which the grid was to be sized.
     - high
     - The power estimate is stated for the count as built, 1 since the first
       synthesis, where the bank clocks run about a third of the time. The
       grid is sized from a power run on the gated netlists.
     - power of both levels on the gated netlists, slice run 8 and top run 6,
       before the grid is redesigned
   * - DR-16
     - A 2.0 um strap, the widest on M8 and M9, needs 1.0 um of spacing, so
       with VDD and VSS alternating each net covers at most a third of either
       layer, 2.1 times the first grid's conductance. At 200 mW that still
       leaves about 2.4% on VDD against 2.0%, and the slice's M7 pins are
       already at their 0.64 um maximum.
     - high
     - The drop is divided by segment from the sign-off voltage map. More M9
       straps under each pad and twice as many slice M7 pins carry the rest.
       The gated slice needs about 0.32%, so the split becomes 0.4% in the
       slice and 2.1% at the top.
     - top IR with the drop by segment before and after, top run 6
   * - DR-17
     - A clock gate in front of each memory moves its clock arrival. The
       ``BUFx8`` in front of a bank drives about 55 fF in 88 ps at SS, while
       an ``ICGx2`` on one pin takes about 118 ps and an ``ICGx8DC`` about
       50 ps, against 5.8 ps of setup and 4.2 ps of hold slack in the slice.
     - medium
     - Every memory gate is an ``ICGx8DC``. An ``ICGx4``, which the first
       estimate put within 7 ps of the ``BUFx8``, was 30 ps later in slice
       run 8a.
     - ``scripts/memory_clock_check.tcl`` on slice run 8

The following parts of the changes were checked and found sound:

* setup of the gate enables, with about 800 ps to spare
* ``scan_en`` as the test enable of the memory gates
* the trunk at three times the minimum width on M6 and M7
* the reserve of 30 ps below the insertion limit, against the 20 ps to 25 ps
  that the kit update is estimated to add
* the kit update's list of banned cells, which matches no instance of the
  design

2. Closure and ECO changes
==========================

The changes that closure and the kit-update ECO called for were reviewed in
the same way against the requirements and the specification: rows cut out of
the top's slice channels, the clock corrections after the top's tree, the port
buffers of the top's scan inputs with the case analysis lifted for the repair
after global routing, and the ECO's delayed capture clocks. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - Function mode holds ``scan_in``, ``scan_en`` and ``test_mode``, so the
       ECO's electrical repair skips their nets, whose wires the kit update
       loads like any other. Top ECO run 1 left the scan inputs to the
       slices over the slew limit.
     - high
     - The ECO lifts their case analysis for its electrical repair and puts
       it back afterwards.
     - ``electrical`` of the top's ECO sign-off
   * - DR-19
     - The constraints choose the register that the port budgets count from
       by its clock arrival when they are read. The ECO read them before any
       parasitics, so it could count from another register than sign-off,
       which reads them after extraction, and a few picoseconds of offset
       would hide a hold miss at FF.
     - medium
     - The ECO and its extraction read the constraints after the parasitics.
     - ``slack`` of both ECO sign-off runs
   * - DR-20
     - A delayed capture clock on an output stream register 35 ps from its
       group's mean moves it to 55 ps, over the 50 ps of section 9.2, and
       on the reference register it moves every port budget.
     - medium
     - Registers with a timed path to or from a port, and the reference
       register, keep their clock.
     - ``scripts/clock_report.tcl`` on the ECO top

The rows cut out of the channels, the port buffers on the scan inputs, the
case analysis put back after global routing, and the clock corrections after
the tree were checked and found sound.
