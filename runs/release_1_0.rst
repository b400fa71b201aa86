..
   ===========================================================================
   release_1_0.rst  Release 1.0: make signoff from a clean checkout
   ===========================================================================

==============================================================
Release 1.0 build: ``make signoff RELEASE=1`` at commit 7af5f7d
==============================================================

1. Run
======

A clean clone of commit 7af5f7d, with an empty build folder, ran ``make
signoff RELEASE=1`` from 12:20 UTC on 2026-12-26. ``RELEASE=1`` gives each of
the four sign-off runs the command's ``--release`` bars: an open item fails,
and the main figures are compared with ``runs/signoff.csv``. The flow stages
run at their pinned thread counts (slice 7, top 8, post-route stages 8).
Beside it, once the routed slice was written, ``make slice-eco-final`` built
the slice's ECO in the same clone; the main run finds that stage current by
its stamps.

A first try at commit e2ff76c used ``make -j 2 signoff``: the flow's own
make then ran the slice's synthesis goals side by side and stopped on a
netlist not yet written, so ``make signoff`` runs without ``-j`` (commit
7af5f7d).

2. Stages built
===============

===========================  ==========  ==================================
Stage                        Time        Output against the kept build
===========================  ==========  ==================================
slice synthesis              95 s        ``1_2_yosys.v`` byte for byte equal
slice floorplan              81 s
slice placement              267 s
slice clock tree             277 s
slice global route           514 s
slice detailed route         2,230 s
slice final (report, GDS)    154 s       ``6_final.v``, ``6_final.sdc``
                                         byte for byte equal
slice views                  58 s
slice ECO                    1,313 s     ``6_1_fill.sdc`` byte for byte
                                         equal
slice ECO final              120 s       ``6_final.v``, ``6_final.sdc``
                                         byte for byte equal
top synthesis                51 s
top floorplan                75 s
top placement                350 s
top placement report         18 s
top clock tree               104 s
top global route             931 s
top detailed route           3,262 s
top final (report, GDS)      291 s       ``6_final.v``, ``6_final.sdc``
                                         byte for byte equal
top repair                   3,907 s
top repair final             243 s       ``6_final.v``, ``6_final.sdc``
                                         byte for byte equal
top repair round 2           2,245 s
top repair round 2 final     290 s       ``6_final.v``, ``6_final.sdc``
                                         byte for byte equal
top port clock               2,807 s
top port clock final         275 s       ``6_final.v``, ``6_final.sdc``
                                         byte for byte equal
===========================  ==========  ==================================

The kept build is the one that the sign-off runs of slice run 12, slice ECO
run 8, top short-repair run 5 and top ECO short repair run 2 judged. Stage
times are shorter than in those builds, which shared the machine with other
runs.

3. Release bars on the kept build
=================================

Before the release build reached sign-off, ``signoff run ... --release -j 6
--out build/signoff_reltest/NAME`` judged the kept build's four
configurations: each gave SIGNOFF PASS (``dwc_slice`` 29 checks passed,
``tracery_dwc`` 30, ``dwc_slice_eco`` 30, ``tracery_dwc_eco`` 31), the check
``record`` included. These runs judge the kept build, not the release build.

4. State
========

The run is not finished. At 17:30 UTC it was in the top's short repair,
the last of the frozen top's post-route stages. Its remaining steps are
that stage, the frozen sign-off runs and the project's checks, the
top's three ECO stages, the ECO sign-off runs and the project's checks on
the ECO levels.
