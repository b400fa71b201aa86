..
   ===========================================================================
   slice_r12_clean_build.rst  Slice of the clean build at commit 337b21b
   ===========================================================================

============================================
Slice run 12: clean build at commit 337b21b
============================================

1. Run
======

The machine was replaced once more, with an empty build folder. The
checkout of commit 337b21b was built with ``make slice-final`` at 7 threads,
beside a clean-clone CI run at the lowest priority for its first 20
minutes: synthesis to the routed database took 74 minutes. The slice inputs
are those of slice runs 9 to 11. The sign-off run, ``signoff run
signoff/dwc_slice.toml -j 4 --record``, took 31 minutes beside the top's
build and the slice's ECO. ``make memory-clock-check LEVEL=dwc_slice`` ran
after it.

2. Result
=========

Every figure of the sign-off run equals that of slice runs 9 to 11, so
``runs/signoff.csv`` did not change. The run gave SIGNOFF PASS, with 28
checks passed and frozen, antenna, rebuilt, levels, faults and record not
applicable.

.. code-block:: text

   setup/func/SS  +0.971 ps     hold/func/FF  +7.244 ps    hold/func/SS  +10.187 ps
   drop/VDD 0.13443 %, drop/VSS 0.13757 % (at most 0.4 each)
   clock arrival 242.3 ps at SS, port skew 27.1 ps, clock slew 22.4 ps
   power 38.96 mW, router violations 0, DRC 0, LVS pass
   SIGNOFF PASS dwc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The memory clock check passed at SS and FF on all 18 clock pins of the 9
memories.
