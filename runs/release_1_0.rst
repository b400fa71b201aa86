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

That make was stopped in the detailed route of the top's
short repair, when the working session ended; it had stamped every stage
before that one. From 17:54 UTC the same clone and build folder ran the rest
as the steps of the ``signoff`` and ``signoff-eco`` recipes, each command as
the recipe writes it, two at a time where they share no stage:

==========  ===========================================================
Start UTC   Command
==========  ===========================================================
17:54       ``make top-short-repair-final``
17:54       ``signoff run signoff/dwc_slice.toml --release --out
            build/signoff/dwc_slice`` (see below; run again at 18:05)
18:41       ``make top-eco-short-repair-final`` (the top's three ECO
            stages and the views they read)
18:41       ``signoff run signoff/tracery_dwc.toml --release --out
            build/signoff/tracery_dwc``, then ``make -k signoff-scripts``
19:41       ``signoff run signoff/dwc_slice_eco.toml --release`` (an
            early run; the next step runs it again)
21:21       ``make signoff-eco RELEASE=1``: every stage found current by
            its stamps, then both ECO sign-off runs and the project's
            checks on the ECO levels
21:49       ``make handoff`` (section 4)
==========  ===========================================================

The command compares the specification's locked limits with the
repository's only where it finds the lock beside the checkout. The first
slice run found none beside the release clone and marked ``lock`` not
applicable; with the lock in place, the slice run of 18:05 passed it, and
so did every run after.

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
top short repair             2,536 s     run again from its start at 17:54
top short repair final       282 s       ``6_final.v``, ``6_final.sdc``
                                         byte for byte equal
slice ECO views              86 s
top ECO clock                3,153 s
top ECO clock final          351 s       ``6_final.v``, ``6_final.sdc``
                                         byte for byte equal
top ECO round 2              2,859 s
top ECO round 2 final        280 s       ``6_final.v``, ``6_final.sdc``
                                         byte for byte equal
top ECO short repair         2,548 s
top ECO short repair final   295 s       ``6_final.v``, ``6_final.sdc``
                                         byte for byte equal
===========================  ==========  ==================================

The kept build is the one that the sign-off runs of slice run 12, slice ECO
run 8, top short-repair run 5 and top ECO short repair run 2 judged. Stage
times are shorter than in those builds, which shared the machine with other
runs.

3. Verdicts
===========

Each sign-off run below ran with ``--release``, in the release clone, on
the release build.

===================  ===============  =====================================
Configuration        Verdict          Main figures
===================  ===============  =====================================
``dwc_slice``        SIGNOFF PASS,    setup +0.97 ps at SS, hold +7.24 ps
                     29 checks        at FF, IR drop 0.134% VDD and 0.138%
                                      VSS, 38.96 mW
``tracery_dwc``      SIGNOFF PASS,    setup +19.2 ps at SS, hold +10.5 ps
                     30 checks        at FF, clock slew 56.66 ps at TT,
                                      port skew 26.6 ps at SS, IR drop
                                      1.41% VDD and 1.32% VSS, 170.7 mW
``dwc_slice_eco``    SIGNOFF PASS,    setup +2.81 ps at SS, hold +7.97 ps
                     30 checks        at FF, 39.08 mW
``tracery_dwc_eco``  SIGNOFF PASS,    setup +7.6 ps at SS, hold +6.1 ps at
                     31 checks        FF, clock slew 59.84 ps at TT, port
                                      skew 28.2 ps at SS, IR drop 1.415%
                                      VDD and 1.319% VSS, 171.3 mW
===================  ===============  =====================================

The checks not applicable were ``antenna`` (the kit has no antenna
rules), ``rebuilt`` and ``faults`` (none listed) on all four, ``frozen`` on
the two frozen configurations (they freeze nothing) and ``levels`` on the
two slices (they hold no hardened block). The check ``record`` compared each
run's main figures with ``runs/signoff.csv`` and passed on all four.

Every figure in each run's report, 92 for ``dwc_slice``, 101 for
``tracery_dwc``, 97 for ``dwc_slice_eco`` and 106 for ``tracery_dwc_eco``,
equals the same figure in the kept build's sign-off run, except the RTL
simulation's wall time.

4. Project checks
=================

``make -k signoff-scripts`` on the frozen levels passed every check: SLVT
share, floorplan targets, flat timing in modes ``func`` and ``shift`` at SS
and FF, the clock report at SS, TT and FF, the memory clock pins of both
levels at the slow and fast corners, scan shift through 16 chains of the
slice and 88 of the top, and the four-state reset check. Each report,
paths aside, is equal to the kept build's.

``make signoff-eco RELEASE=1`` ran the same checks on the ECO levels and
every one passed, with scan shift through the same 16 and 88 chains. Each
report, paths aside, is equal to the kept build's.

The release clone then ran ``make handoff``: 136 files, as from the kept
build. Of the manifest's 136 SHA-256 sums, 116 are equal to the kept
hand-off's. The 20 that differ are the GDS, the SPEF of each corner and the
sign-off report of each configuration. Each SPEF differs only in its
``*DATE`` line. ``strmcmp`` found each GDS equal to the kept one
(return code 0; it returns 1 between the slice's frozen and ECO GDS). The
report holds the run's folders and times.

5. Release bars on the kept build
=================================

Before the release build reached sign-off, ``signoff run ... --release -j 6
--out build/signoff_reltest/NAME`` judged the kept build's four
configurations: each gave SIGNOFF PASS (``dwc_slice`` 29 checks passed,
``tracery_dwc`` 30, ``dwc_slice_eco`` 30, ``tracery_dwc_eco`` 31), the check
``record`` included.

6. Not done
===========

- The release did not run as one ``make signoff RELEASE=1`` from start to
  end: the make was stopped in the top's short repair, and the rest ran as
  the steps of its recipes (section 1). The build of about ten hours is
  longer than one working session on this machine.
- The four GDS were compared with ``strmcmp``, which compares the drawn
  layout, not the bytes: the bytes that differ were not each traced to a
  time stamp.
