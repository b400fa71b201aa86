..
   ===========================================================================
   top_eco_short_repair_r01.rst  First short repair of the top ECO
   ===========================================================================

================================================
Top ECO short repair run 1: drivers moved back
================================================

``make top-eco-short-repair-final`` (flow/top_eco_short_repair.mk, commit
546999a) ran the frozen top's short repair on the routed result of top ECO
round 2 run 1, under the updated kit, at 8 threads, in 46 minutes.

.. code-block:: text

   FLW-0977 2 shorts in shorts_before.rpt
   FLW-0949 hold11374 (BUFx2_ASAP7_75t_R) at a short, now eco_short_move_0 2 rows higher
            (its name taken by the frozen top's short repair: created as e2_eco_short_move_0)
   FLW-0949 hold11485 (BUFx2_ASAP7_75t_R) at a short, now eco_short_move_1 2 rows higher
   FLW-0981 ECO rerouting 8 nets; FLW-0982 detailed route left 0 violations
   FLW-0977 rule check after: 276 marks, 3 shorts
   ERROR FLW-0928 3 shorts in the routed database (the stage fails)

The check after found both shorts again, 0.04 um from where they were, and
a third on M3 between the moved cell's input net ``u_gather/_0427_`` and the
same clock net ``clknet_4_11__leaf_u_gather/slot_clock[3]``. The new cells'
output pins stand at (125.694, 195.075) and (415.026, 196.695) um, close to
the clock wires as before. The cells were placed one row (0.27 um) below
the old ones (``hold11485`` at y = 194.940 um, ``hold11374`` at 196.560 um),
not two rows above: the legalizer took the nearest free site.

The record of this run first gave as its cause that the new cells stood on
the old cells' sites; the databases show they did not. The next run holds
each old site with a locked placeholder all the same
(``runs/top_eco_short_repair_r02.rst``).
