..
   ===========================================================================
   slice_r02_floorplan.rst  Slice floorplan, pins and power grid
   ===========================================================================

=====================================
Slice run 2: floorplan and power grid
=====================================

1. Run
======

``make slice-floorplan`` built the floorplan from the synthesized netlist
with the team's hooks: ``pins.tcl`` places the 192 signal pins on M5 along the
north edge, grouped by interface, ``macros.tcl`` stands the nine memories in
a west column of five (mirrored, ``MY``) and an east column of four
(``R0``), both on the south core edge and flush with the west and east core
edges, ``tapcell.tcl`` adds taps and end caps, and ``pdn.tcl`` builds the
grid. The scan swap runs before the floorplan's setup repair.

2. Power grid slivers
=====================

The first grid gave the memory grid a halo of 0.54 um on all sides. The
stacked memories stand 1.49 um apart, so a strip of about 0.41 um between the
two halos kept a piece of the core grid. pdngen cut an M6 strap there to a
0.032 um sliver and left M5 stubs under it.

.. code-block:: text

   [WARNING PDN-0110] No via inserted between M5 and M6 at (1.7520, 34.8800) - (1.8720, 34.9120) on VDD
   VDD M6 1.752 34.88 10.512 34.912
   VDD M5 1.752 34.807 1.872 34.912

There were 33 such warnings, three in each column gap. The memory grid's halo
is now 0.75 um above and below, which covers the whole gap, and the run is
free of PDN warnings.

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

3. Figures
==========

The floorplan of the committed RTL is summarized in the following table.

==================================  =========================================
Item                                Value
==================================  =========================================
Die                                 71.172 x 180.090 um, core margin 0.54 um
Memory columns                      west 5 (MY), east 4 (R0), pitch 35.10 um
Memory keep-out                     2.16 um on the pin side, 0.54 um elsewhere
Signal pins                         192 on M5, north edge, 5 tracks apart
Pin groups, west to east            test, configuration, reset and clock,
                                    command, result
Taps                                every row, 25 um checkerboard, end caps
Worst cell-to-tap distance          12.5 um along either well (kit: 30 um)
Grid                                M1 and M2 rails, M5 2.16 um pitch,
                                    M6 4.32 um pitch, M7 8.64 um pitch
Memory grid                         M5 straps on 2.16 um over the M4 pins
Supply pins                         M7 straps
Floorplan time                      65 to 77 s
==================================  =========================================

4. Not checked
==============

Static IR drop of the grid was not run. The M6 to M7 vias carry
``-cut_pitch`` of 0.078 um against the V6 spacing rule, which only the
sign-off DRC deck will confirm.
