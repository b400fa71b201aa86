..
   ===========================================================================
   top_r03_placement.rst  Top placement, test pin trees and placed timing
   ===========================================================================

================================================
Top run 3: placement and placed timing at SS
================================================

1. Run
======

The top was placed by ``make top-place`` (ORFS global placement, timing and
routability driven, ``PLACE_DENSITY`` 0.60, four threads). The timing
figures come from ``flow/tracery_dwc/report_placed.tcl`` on
``3_place.odb`` with placement parasitics, both corners loaded and ideal
clocks. The slice enters by its placed-database Liberty view, written before
any clock tree, so its own insertion is not in these figures.

2. First placement
==================

Placement and legalization passed, and global routing of the placed design
(a scratch run) had no overflow. The worst setup path went from the core
reset synchronizer at the south-west corner through the reset tree to
``out_valid`` at the north-east corner.

.. code-block:: text

   out_valid (output)                    520.00  569.85  -49.85 (VIOLATED)
   u_regfile/apb_rdata[15]$_SDFF_PN0_/SE  320.00 854467.50 -854147.50 (VIOLATED)

The second line shows the real fault: ``scan_en`` and ``test_mode`` are held
by case analysis in both modes, so repair never buffers their nets, and the
scan enable drove 4,400 pins from one port.

3. Test pins left free
======================

With both pins timed as inputs in the flow, global placement stopped in
repair.

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin input205/Y: wire step options empty

``input205`` is the port buffer of ``scan_en``, with 4,418 loads. A fanout
limit set before global placement did not change it. Freeing ``test_mode``
also brought false paths through the reset bypass into the flow (``apb_ready``
at -4,759 ps), so the case analysis went back.

4. Test pin trees
=================

``flow/tracery_dwc/test_pin_trees.tcl`` runs after global placement. It
builds the scan enable tree over the placed sinks: leaves of at most 24 pins
in 20 um tiles, a leaf of its own for each slice, trunks in 120 um tiles,
branches and one root. Repair then runs once with both test pins free, and
the case analysis is restored. Its first run stopped in legalization, on a
repeater that repair had put over the middle of a slice.

.. code-block:: text

   [INFO DPL-0035]  wire5528
   [ERROR DPL-0036] Detailed placement failed.

The legalizer may now move a cell 1,000 sites and 200 rows, which covers the
39 um from a slice's centre to the nearest row.

.. code-block:: text

   [INFO FLW-0960] scan enable leaf level: 181 buffers over 3769 pins
   [INFO FLW-0960] scan enable block level: 4 buffers over 4 pins
   [INFO FLW-0960] scan enable trunk level: 25 buffers over 185 pins
   [INFO FLW-0960] scan enable branch level: 4 buffers over 25 pins
   [INFO FLW-0960] scan enable root level: 1 buffers over 4 pins

5. Figures
==========

The figures before and after the change are listed in the following table.
The last column is the same flow after the slice flow wrote a new placed
database, from which ``make top-views`` wrote new slice views.

==================================  ============  ============  ============
Figure                              First         Test trees    New views
==================================  ============  ============  ============
Setup WNS at SS (ps)                -49.9         +8.8          -13.8
Setup TNS at SS (ps)                -49.9         0             -13.8
Hold WNS, ideal clocks (ps)         -13.4         -13.3         -13.6
Slew violations                     several       9             8
Global routing overflow             0             0             not run
Standard cells                      n/a           15,683        15,654
Standard-cell area (um2)            n/a           2,463.6       2,455.2
Utilization, cells, taps, macros    n/a           63.4%         63.4%
Cell density outside macros         n/a           6.8%          6.8%
==================================  ============  ============  ============

The first column is from the slice of 78.08 um and ``REQUANT_COUNT`` 2. The
worst setup paths of the last run are listed below. ``out_valid`` is the only
failing endpoint, and the spread between the last two runs (22 ps) is that of
the placement.

.. code-block:: text

   out_valid (output)                    520.00  533.82  -13.82 (VIOLATED)
   u_encoder/entry_event$_SDFF_PN0_/D    946.28  914.21   32.07 (MET)
   u_encoder/count_word[7]$_SDFFE_PN0P_/D 941.37  899.61   41.76 (MET)

``out_valid`` and ``in_ready`` are the output register ANDed with the
synchronized core reset, which comes from the south-west corner through the
whole reset tree (``assign out_valid = out_valid_q & rst_n`` in the gather).
A reset copy local to each output, or a registered gate, would remove this
path. The worst hold misses are the reference memories' write data against
their 50 ps hold, which hold repair takes on after the clock tree.

The global placer's own estimate reported 890 of routing overflow and 53% of
tiles over, which counts the wires above the slices' blocked layers. Global
routing found no overflow on any layer.

6. Open points
==============

- The four slices' ``scan_en`` pins carry 4,171 fF each in the slice's
  view, because the slice's own scan enable has no tree yet. Their leaves
  read about 5,000 ps of slew. The slice needs the same tree.
- Four ``cfg_addr`` repeater inputs (up to 387 ps) are still over the
  320 ps slew limit at placement.
- Chains are not stitched, so scan inputs are unconstrained in this run.
- The slice view has no clock tree, so the top's paths to and from the slices
  are timed with ideal slice clocks.
