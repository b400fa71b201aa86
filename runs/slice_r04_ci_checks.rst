..
   ===========================================================================
   slice_r04_ci_checks.rst  CI checks of the placed slice
   ===========================================================================

===================================
Slice run 4: CI checks on the slice
===================================

1. Checks
=========

``make slice-check`` places the slice if its inputs changed and then runs
``ci_check.tcl`` once for each mode (``func`` and ``shift``) on
``build/dwc_slice/dwc_slice_placed.odb``, with the committed SDC read as
sign-off reads it, and ``scripts/check_floorplan.py`` once. The tools' own
checks decide: an STA warning while the SDC is read, a ``check_setup``
warning, a ``check_placement`` violation, a memory that is not fixed, lies
outside the die or off the grid or overlaps another, a supply pin without a
net and a ``check_power_grid`` failure each fail the step.

2. Failures met
===============

Each check failed once on a real fault while the flow was built, as listed
in the following table.

========================  ==========================================  ==========================================
Check                     Tool lines                                  Cause and fix
========================  ==========================================  ==========================================
SDC reads clean           ``[WARNING STA-0440] set_input_delay not    The temporary SDC matched ``cfg_*``, an
                          allowed on output port 'cfg_rdata[31]'.``   output among the inputs. Names were fixed.
Unconstrained endpoints   ``Warning: There are 3548 unconstrained     SI pins of the swapped flops were open.
                          endpoints.`` ``clear_1$_SDFF_PN0_/SI``      Chains are now stitched after global
                                                                      placement.
Supply pins               ``CHECK FAIL: supply pin place7727/VDD is   Port and repair buffers came after the
                          not connected`` (9,527 failures)            grid's global_connect. The place stage
                                                                      now ends with ``supply_connect.tcl``.
Utilization               ``utilization FAIL 47.1% of 13784 um2``     The committed RTL is smaller than the
                                                                      draft. The outline was derived again.
========================  ==========================================  ==========================================

3. Clock gates held open
========================

In shift mode ``scan_en`` holds every clock gate's SE at 1, and OpenSTA then
passes no rising edge through the gate, so the 1,140 endpoints behind the
54 gates, and the scan inputs fed from them, are reported unconstrained. The
sign-off timing run times them. The check traces each unconstrained endpoint
to its register, or to the register that launches its data, and that
register's clock to a gate whose ENA or SE is at 1. Those endpoints are
counted in a warning, and every other unconstrained endpoint fails.

.. code-block:: text

   [WARNING FLW-0942] shift: 1140 endpoints behind 54 clock gates held open are untimed by OpenSTA
   [INFO FLW-0941] shift: constraints, macros and supplies pass

4. Floorplan check on bad inputs
================================

``check_floorplan.py`` was run on two bad inputs made in scratch copies.
The first moved memory ``g_bank[1]`` 4 um east of the west core edge and
turned it to ``R0``. The second was a copy of ``config.mk`` with
``SLICE_WIDTH`` at 66.000 and ``MAX_ROUTING_LAYER`` at M7. Both exited with
status 1.

.. code-block:: text

   memory columns         FAIL  4 flush west, 4 flush east, 9 memories
   memory orientation     FAIL  g_bank\[1\].u_bank.u_sram.u_macro (R0, pins west)
   memory keep-outs       FAIL  717 cells, first _26098_ in the keep-out of g_bank\[1\].u_bank.u_sram.u_macro
   check_floorplan: 3 checks failed

   outline                FAIL  71.172 x 180.090 um, settings 66.000 x 180.090 um
   routing layers         FAIL  signals up to M7, limit M6
   check_floorplan: 2 checks failed

The placed slice passes all eleven checks (slice run 3).

5. Restart
==========

Each stage keeps a digest of its input files' content, its ORFS arguments
and the tool versions, and reruns only when that digest changes. After every
input file was touched without a change, ``make slice-check`` kept all four
stages and ended in 0.5 s.

.. code-block:: text

   synth: inputs unchanged, stage kept
   floorplan: inputs unchanged, stage kept
   place: inputs unchanged, stage kept
   check: inputs unchanged, stage kept

6. Not checked
===============

The CI step does not run ``signoff run --early``, which CI runs on the same
database. The moved memory was shown to ``check_floorplan.py`` only, not to
``ci_check.tcl``.
