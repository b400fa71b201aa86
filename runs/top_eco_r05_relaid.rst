..
   ===========================================================================
   top_eco_r05_relaid.rst  Kit-update ECO of the relaid top
   ===========================================================================

=====================================================================
Top ECO run 5 and round 2 run 2: the kit update on top port-clock run 3
=====================================================================

1. Run
======

The top's kit-update ECO ran on the frozen top of top port-clock run 3
(commit 6129b0a) with the slice's ECO views, as ``make
top-eco-clock-final`` and then ``make top-eco-round2-final``, at 12 threads,
with sign-off runs and CI sharing the cores. Each stage took about 25
minutes with its final report and GDS.

Under the updated kit, on the first stage's extraction, the frozen top read
setup -2.7 ps at SS (TNS -4.4 ps) and hold +11.4 ps at FF, against -23.1 ps
on release 1.0's frozen top. The first stage moved four input stream
registers 43 to 44 ps after their group's mean (``u_encoder/a_data[3]``,
``[16]``, ``[19]`` and ``[33]``) to nearer leaves, and found no leaf within
reach for 15 more at 40 to 45 ps. It sized up five leaf buffers whose clock
pins read 62.5 to 77.2 ps of slew at SS, then repaired. The second round
ran the same script on that result, with its last hold repair held to
14 ps in the top's view.

=============================  ==========  ==========  ==========
Figure (stage's extraction)    frozen,     after       after
                               updated     run 5       round 2
                               kit                     run 2
=============================  ==========  ==========  ==========
setup WNS at SS                -2.7 ps     +12.7 ps    +14.2 ps
setup TNS at SS                -4.4 ps     0           0
hold WNS at FF                 +11.4 ps    +5.0 ps     +13.9 ps
cells added                                48          92
cells resized                              14          1
nets rerouted                              112         184
router violations                          0           0
=============================  ==========  ==========  ==========

2. Result
=========

The sign-off run of round 2 run 2 found no short, so release 1.0's third
stage, the ECO's short repair (``flow/top_eco_short_repair.mk``), leaves
the build, and the ECO's database is that of round 2.

The sign-off command on round 2 run 2 passed 29 checks. Its first run
failed ``goals`` on the power goal of release 1.1 (171.27 mW against
158.0 mW) alone. With that goal listed in ``signoff/pending`` the run gave
SIGNOFF OPEN, with ``goals`` open and ``levels`` open because the slice's
own run is open on the same goal. Every project check passes on the ECO
levels.

=============================  ===============  ===============
Figure (sign-off)              Top port-clock   Top ECO round 2
                               run 3 (frozen)   run 2
=============================  ===============  ===============
setup WNS at SS (func)         +25.1 ps         +14.2 ps
setup WNS at SS (shift)        +522.0 ps        +499.4 ps
hold WNS at FF                 +12.0 ps         +13.9 ps
clock slew at TT               57.68 ps         59.94 ps
port skew at SS                35.9 ps          38.7 ps
IR drop, VDD                   1.411%           1.415%
power at TT                    170.70 mW        171.27 mW
latest register at SS          569.6 ps         585.1 ps
skew across the hierarchy, SS  87.6 ps          91.7 ps
=============================  ===============  ===============

The last two rows come from the project's clock report, which holds the
ECO to 600 ps. The clock slew at TT passes by 0.06 ps, on
``u_encoder/a_data[19]``, one of the four stream registers that the first
stage moved to another leaf.
