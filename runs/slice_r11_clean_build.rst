..
   ===========================================================================
   slice_r11_clean_build.rst  Slice of the clean build at commit 7c7e3e5
   ===========================================================================

============================================
Slice run 11: clean build at commit 7c7e3e5
============================================

1. Run
======

The machine was replaced again, with an empty build folder. The checkout of
commit 7c7e3e5 was built with ``make slice-final`` at 7 threads, with no
other run sharing the cores: synthesis to the routed database took 60
minutes. The slice inputs are those of slice runs 9 and 10. The sign-off
run, ``signoff run signoff/dwc_slice.toml -j 6 --record``, took 12 minutes
while the top's route shared the cores.

2. Result
=========

Every figure of the sign-off run equals that of slice runs 9 and 10. The
run gave SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt,
levels, faults and record not applicable.

.. code-block:: text

   pass  setup/func/SS: 0.000971 ns (at least 0)
   pass  hold/func/FF: 0.007244 ns (at least 0)
   pass  drop/VDD: 0.13443 % (at most 0.4)
   pass  drop/VSS: 0.13757 % (at most 0.4), 0.963 mV
   clock arrival 242.3 ps at SS, port skew 27.1 ps, clock slew 22.4 ps
   power 38.96 mW, router violations 0, DRC 0
   SIGNOFF PASS dwc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
