# Tracery-DWC

Tracery-DWC is the temporal-delta depthwise 3x3 convolution engine of an
always-on vision NPU. It takes 24x24 positions of 16 INT8 channels on a
128-bit stream, emits an event only for positions whose change exceeds a
per-channel threshold, accumulates delta times weight into INT32 output
accumulators, and reads each frame out through INT8 requantizers on a second
128-bit stream. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as the
top `tracery_dwc` with four hardened copies of the partition `dwc_slice`
(`u_slice0` to `u_slice3`), 39 memories in all.

![Routed top: the four slices along the south edge with empty channels between them, the reference memories in the west column and the band along the north edge](doc/img/top_routed.png)

The picture is the routed top of top port-clock run 1, the routing view that
the flow's final report draws, reduced to 900 pixels and 64 colors with
ImageMagick's `convert`. The four slices stand along the south edge with no
cell rows in the channels between them, the reference memories in the west
column, and the band with the queue, links and gather along the north edge.
The routed slice is in `doc/img/slice_routed.png`, the drop map of top run
6 in `doc/img/top_ir_drop.png`, and the routed top ECO of top ECO short
repair run 2 in `doc/img/top_eco_routed.png`, made the same way from that
run's routing view.

## Status

Both levels are **signed off**, frozen and kit-update ECO: the sign-off
command gave SIGNOFF PASS on all four configurations: `dwc_slice` (slice
run 12, from a clean build of commit 337b21b), `dwc_slice_eco` (slice ECO
run 8, judged again on this build's cache), `tracery_dwc` (top short-repair
run 5, commit 3607e1e) and `tracery_dwc_eco` (top ECO short repair run 2,
commit 2854f72). The project's own checks (`make signoff-scripts`) pass on
the frozen and the ECO levels. **Release 1.0** is made from commit 7af5f7d:
the release build from a clean clone with an empty build folder gave SIGNOFF
PASS on all four configurations with the command's release bars, and every
figure of its reports equals the kept build's (below and
`runs/release_1_0.rst`).

- **Slice, frozen (slice run 12).** SIGNOFF PASS, 28 checks: setup +0.97 ps
  at SS, hold +7.24 ps at FF and +10.19 ps at SS, IR drop 0.134% VDD and
  0.138% VSS, 38.96 mW, DRC 0, LVS pass. Every figure equals slice runs 9
  to 11.
- **Slice, kit-update ECO (slice ECO run 8).** SIGNOFF PASS, 30 checks:
  setup +2.81 ps at SS (the frozen database under the updated kit -2.3 ps
  on the ECO's extraction), hold +7.97 ps at FF, 39.08 mW. The ECO delays
  the clocks of four capturing registers by one buffer each, resizes eight
  cells and reroutes 46 nets with every other clock wire fixed.
- **Top, frozen (top run 12, top repair run 6, top repair round 2 run 2,
  top port-clock run 2, top short-repair run 5).** SIGNOFF PASS, 29
  checks: setup +19.2 ps at SS (shift +501 ps), hold +10.5 ps at FF and
  +29.1 ps at SS in both modes, 0 signal slew pins (worst 0.276 ns at SS),
  clock slew 56.7 ps at TT, port skew 26.6 ps at SS, IR drop 1.41% VDD and
  1.32% VSS, 170.7 mW, DRC deck (258 rules) 0, 0 router violations, LVS
  pass. Every project check passes on it (`make signoff-scripts`): flat
  timing in both modes at SS and FF (hold +2.6 ps at FF, the smallest
  margin), the clock report at SS and FF, memory clock pins, scan shift
  through 88 chains, the four-state reset check, SLVT share and floorplan.
  The routed top of top run 12 goes through four scripted post-route
  stages, each an incremental route with every clock wire held and
  keep-outs beside the wide trunk and the slice edges:
  - top repair run 6 mends 13 slew pins and the hold misses at FF (-14.8 ps
    before) and takes the two router marks of the top's route at
    `u_slice0`'s west edge away;
  - top repair round 2 run 2 mends the setup miss that round 1's hold
    buffers left at `u_encoder/count_word[7]` (-17.6 ps) and its last slew
    pin, by sizing;
  - top port-clock run 2 serves the clock report. It delays the clock of
    each register of the top seen before 485 ps at SS (41 registers:
    `g_link[1].u_link/cfg_rdata[22]`, which sat on the clock gates' branch
    at 344.7 ps, and the 40 under `g_link[1]`'s configuration gate at
    460 ps) and of the port register 71.6 ps before the port registers'
    mean, and moves the tree buffer `clkbuf_3_1_1_clock_top_root_net_regs`,
    which stood 37 um outside its eight leaves, to their centroid, which
    took the level's latest 125 registers from 583 to 595 ps to under
    565 ps at SS. Its hold repair, blind to the new nets' wires, added 228
    buffers, and one of them was routed into a held clock wire: one short
    on M2, the only miss of its sign-off run;
  - top short-repair run 5 places that buffer two rows higher and lets the
    repair route it, with the router's rule check before and after in
    sessions of their own; the check after finds no short. Runs 1 to 4 of
    that stage, which ran the check in the routing session, left the trunk
    net `clock_fork_0_net` open or moved held clock wires
    (`runs/top_short_repair_r01_r04.rst`).
- **Top, kit-update ECO (top ECO run 4, top ECO round 2 run 1, top ECO
  short repair run 2).** SIGNOFF PASS, 30 checks: setup +7.6 ps at SS
  (shift +481 ps), hold +6.1 ps at FF and +24.0 ps at SS, 0 signal slew
  pins (worst 0.284 ns at SS), clock slew 59.84 ps at TT (0.16 ps inside
  the limit), port skew 28.2 ps at SS, IR drop 1.415% VDD and 1.319% VSS,
  171.3 mW, DRC deck 0, 0 router violations, LVS pass, and the outline,
  pins, pin order, ports and logic as frozen. The frozen top under the
  updated kit read setup -23.1 ps at SS on the ECO's extraction. The ECO
  takes three scripted stages on the frozen top:
  - top ECO run 4 (`make top-eco-clock-final`) moves the output stream's
    latest register (`u_input_reset/stage2`, 50.8 ps from its group's mean)
    to a leaf near the mean, sizes up six leaf buffers whose clock pins
    exceeded 62 ps at SS, delays three capturing clocks and repairs. Its
    sign-off failed on setup -14.7 ps into `answer_rdata[2]`, whose leaf
    the slew step had sped up, and on the moved register's clock slew
    (61.4 ps at TT);
  - top ECO round 2 run 1 (`make top-eco-round2-final`) runs the same
    script on that result with a slew bound of 68 ps at SS (one more leaf
    sized up), delays the clock of `answer_rdata[2]`, and holds its last
    hold repair to 14 ps in the top's view (190 hold buffers), since the
    project's flat timing reads the input stream paths 8 ps lower than
    sign-off. Its sign-off passed timing and clocks and failed on two
    shorts between held clock wires and hold buffers;
  - top ECO short repair run 2 (`make top-eco-short-repair-final`) is the
    frozen top's short repair on that result; run 1 of it left three
    shorts, run 2 none, and why the two routes differ is not known
    (`runs/top_eco_short_repair_r02.rst`).
- **Release 1.0 (commit 7af5f7d).** `make signoff RELEASE=1` on a clean
  clone with an empty build folder rebuilt every stage of both levels and of
  their ECO, and each stage's netlist and SDC is byte for byte equal to the
  kept build's. With `--release`, the sign-off runs on that build gave
  SIGNOFF PASS: `dwc_slice` 29 checks, `tracery_dwc` 30, `dwc_slice_eco` 30
  and `tracery_dwc_eco` 31, the check `record` against `runs/signoff.csv`
  included. Every figure of the four reports equals the kept build's, but
  the RTL simulation's wall time. The project's checks passed on both sets,
  each report equal to the kept build's, and `make handoff` wrote the same
  136 files, with the same contents but for dates in the SPEF, the
  reports' folders and times, and the GDS, which `strmcmp` finds equal. The make was stopped by the end of a
  working session in the top's short repair; the rest ran as the steps of
  its recipes, from the same clone and build folder (`runs/release_1_0.rst`).
  The whole build takes about ten hours on this machine.

The RTL was frozen at commit e5b92ac with the outline of 430.272 x 215.136
um. One change followed, with its reason in the IR reports of slice run 7 and
top run 5: every memory clock is gated by its own access (commit a9f86d7).

The table gives the targets against what has been measured, each with the
run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice cells, first synthesis | about 28,000 (ceiling 56,000) | 26,551 with `REQUANT_COUNT` 1 | slice sign-off runs 8, 9 and 12 |
| `REQUANT_COUNT` | 1 to 4, nearest the cell estimate | 1 | slice synthesis run record |
| frame_cycles | at most 1,200 | 1,174 | bench `+test=workload` |
| readout_cycles x requantizers | at most 2,400 | 2,301 x 1 = 2,301 | bench `+test=workload` |
| Bench runs on RTL and netlists | all pass | bench 14 of 14 (slice) and 15 of 15 (top); gatesim 22 of 22 at each level | slice run 12 (commit 337b21b), top sign-off on top short-repair run 5 (commit 3607e1e) |
| Coverage | 90% of lines and branches | top 100% and 99.6%, slice 100% and 98.9% | top sign-off on top short-repair run 5 (commit 3607e1e), slice run 12 (commit 337b21b) |
| Mutants | 85% of 30, 70% of 20 control | top 28 of 30 and 20 of 20, slice 30 of 30 and 19 of 20; the three survivors are equivalent at the ports (below) | top sign-off on top short-repair run 5 (commit 3607e1e), slice run 12 (commit 337b21b) |
| Slice setup and hold | no negative slack | setup +1.0 ps at SS; hold +10.2 ps at SS, +7.2 ps at FF | slice sign-off runs 8 to 12 (run 12 at commit 337b21b) |
| Slice clock | skew, slew | mean arrival 242.3 ps at SS, port skew 27.1 ps, slew 22.4 ps | slice sign-off runs 8, 9 and 12 |
| Slice memory clock pins | within 60 ps of their registers, no negative slack | 14 to 40 ps before the earliest register; read-out setup +1.0 ps | `make memory-clock-check`, slice run 8 |
| Slice DRC, LVS, routing | clean | 0, pass, 0 router markers | slice sign-off runs 8 to 12 (run 12 at commit 337b21b) |
| Slice IR drop | 0.4% per rail | 0.134% VDD, 0.138% VSS | slice sign-off runs 8 to 12 (run 12 at commit 337b21b) |
| Slice power | recorded | 39.0 mW | slice sign-off runs 8 to 12 (run 12 at commit 337b21b) |
| Slice utilization | 52% at placement | 51.8% | `make signoff-floorplan`, slice runs 8, 10 and 12 |
| Slice SLVT share | at most 25%, no SLVT state cell | 15.7%, none | `scripts/check_slvt.py`, slice runs 8, 10 and 12 |
| Scan | chains of at most 300 flops, all shift | slice 16 chains of 206 to 211; top 88 chains, longest 211, 17,242 flops, all pass | `make signoff-scripts` on slice run 12 and top short-repair run 5 (commit 3607e1e) |
| Four-state reset | no X after reset | pass on RTL and both netlists | `make signoff-scripts` on slice run 12 and top short-repair run 5 (commit 3607e1e) |
| Outline | fixed at RTL freeze | 430.272 x 215.136 um, slice 71.172 x 180.090 um | top and slice floorplans |
| Channels between slices | at most 12 um | 10.908 um, no cell rows | `make signoff-floorplan`, top short-repair run 5 (commit 3607e1e) |
| Top setup and hold, routed | no negative slack | setup +19.2 ps at SS (shift +501 ps); hold +29.1 ps at SS, +10.5 ps at FF, both modes | top sign-off on top short-repair run 5 (commit 3607e1e) |
| Flat timing of the hierarchy | no negative slack | func: setup +1.0 ps at SS, hold +2.6 ps at FF, +29.1 ps at SS; shift: hold +1.6 ps at FF, +29.1 ps at SS; all four pass | `scripts/flat_sta.tcl` on slice run 12 and top short-repair run 5 (commit 3607e1e) |
| Insertion delay from the corner pin | at most 600 ps (570 ps before the ECO) | 565.2 ps at SS (4.8 ps inside the 570 reserve), 377.5 ps at FF, on `u_encoder/a_data[2]` (594.9 ps at SS on top port-clock run 1) | `scripts/clock_report.tcl` on the sign-off runs of top port-clock run 2 (commit 41b62de) and top short-repair run 5 (commit 3607e1e), the same figures |
| Skew across the hierarchy | at most 100 ps | 83.7 ps at SS, 68.5 ps at FF, from a slice's own memory clock (470.4 ps at SS) to `u_encoder/a_data[2]` (231.3 and 159.7 ps on top port-clock run 1, before the clock steps) | `scripts/clock_report.tcl` on the sign-off runs of top port-clock run 2 (commit 41b62de) and top short-repair run 5 (commit 3607e1e), the same figures |
| Slice's own insertion | at most 300 ps | 252.1 to 252.2 ps at SS; slice pins 287.5 to 300.7 ps | `scripts/clock_report.tcl` on the sign-off runs of top port-clock run 2 and top short-repair run 5 |
| Stream port registers | SS 520 +/- 40 ps, FF 340 +/- 30 ps, each within 50 ps of its group's mean | SS 531.2 and 514.6 ps, FF 350.6 and 338.6 ps; farthest 50.0 ps from its group's mean at SS (`u_input_reset/stage2`, output group), at the limit | `scripts/clock_report.tcl` on the sign-off runs of top port-clock run 2 and top short-repair run 5 |
| Top clock pins | slew at most 60 ps at TT, port skew 50 ps | 56.7 ps; port skew 26.6 ps at SS, 25.2 ps at TT, 24.4 ps at FF | top sign-off on top short-repair run 5 |
| Top signal slew | at most 0.32 ns at SS | 0 pins over, worst 0.276 ns on `g_link[1].u_link/_236_/Y` | top sign-off on top short-repair run 5 |
| Top DRC, LVS, routing | clean | DRC deck (258 rules) 0, LVS pass (0 shorts, 0 opens of 23,031 nets), 0 router violations; top port-clock run 2 had one M2 short, mended by top short-repair run 5 | top sign-off on top short-repair run 5 |
| Top IR drop | 2.1% per rail | 1.41% VDD, 1.32% VSS, worst at `u_slice3` | top sign-off on top short-repair run 5 |
| Top power | recorded | 170.7 mW | top sign-off on top short-repair run 5 |
| Top SLVT share | at most 25%, no SLVT state cell | 14.0%, none | `scripts/check_slvt.py`, top short-repair run 5 (commit 3607e1e) |
| Kit update | banned list and RC written and checked | 132 banned cells, none in either netlist; capacitance check pass | `make kit-update` |
| Slice ECO, setup at SS | no negative slack | +2.81 ps at sign-off, +2.8 ps on the ECO's extraction (frozen database under the updated kit -2.3 ps); hold +7.97 ps at FF; SIGNOFF PASS | slice ECO runs 5 to 8 (run 8 at commit 337b21b), `signoff run signoff/dwc_slice_eco.toml` |
| Slice ECO, DRC, LVS, IR, frozen | as frozen | DRC and LVS pass, 0 opens, 0 routing markers; IR 0.134% VDD, 0.138% VSS; 39.08 mW; outline, partition pins, pin order, ports and logic unchanged | slice ECO runs 5 to 8 (run 8 at commit 337b21b), `signoff run signoff/dwc_slice_eco.toml` |
| Slice ECO, changes | sizing and buffering only, no banned cell | 4 capture clocks delayed by a `BUFx2`, 8 cells resized, 46 nets rerouted with 613 clock nets held fixed, 0 route DRC | slice ECO runs 5 to 8 |
| Top memory clock pins | within 60 ps of their registers, no negative slack | 10.9 to 21.8 ps before the earliest register at SS, 5.4 ps before it to inside the registers' span at FF; worst slack +12.2 ps (hold in, FF); all 3 pass | `make signoff-scripts`, top short-repair run 5 (commit 3607e1e) |
| Slice ECO, memory clock pins | within 60 ps of their registers | bank 7's `rclk` 33.5 ps before its earliest register at SS, its read-out path +8.7 ps; all 18 pins pass at SS and FF | `make memory-clock-check LEVEL=dwc_slice MEMORY_CLOCK_SUFFIX=_eco`, slice ECO runs 5 and 6 |
| Top ECO | no negative slack under the updated kit, as frozen otherwise | SIGNOFF PASS: setup +7.6 ps at SS (the frozen database under the updated kit -23.1 ps on the ECO's extraction), hold +6.1 ps at FF, clock slew 59.84 ps at TT, port skew 28.2 ps, 0 signal slew pins, IR 1.415% VDD and 1.319% VSS, 171.3 mW, DRC, LVS and routing clean, outline, pins, ports and logic as frozen; 231 cells added and 22 resized over its three stages | top ECO run 4, top ECO round 2 run 1, top ECO short repair run 2 (commit 2854f72), `signoff run signoff/tracery_dwc_eco.toml` |
| Top ECO, project checks | as frozen; insertion at most 600 ps | flat timing: setup +2.8 ps at SS, hold +4.9 ps at FF (func) and +3.6 ps (shift), all four pass; clock report at SS, TT and FF: latest register 579.2 ps at SS, skew 86.2 / 75.0 / 70.3 ps, stream means 543.5 and 526.8 ps at SS (farthest 39.4 ps from its mean); memory clock pins, SLVT share 13.9% (no SLVT state cell), floorplan, scan shift (88 chains) and the four-state reset check pass | `make signoff-scripts SIGNOFF_OUT=build/signoff_eco ...` on slice ECO run 8 and top ECO short repair run 2 (commit 2854f72) |
| Release 1.0 | SIGNOFF PASS from a clean checkout | `make signoff RELEASE=1`: SIGNOFF PASS on all four configurations with `--release`; every stage netlist and SDC and every report figure but the RTL simulation time equal to the kept build's | release 1.0 at commit 7af5f7d (`runs/release_1_0.rst`) |

Two survivors of the top's draw stay, and both are equivalent at the ports,
so no bench run can catch them. An inverted bit of one bank's registered
word address (`word_a[3]`) is carried through the later stages, so every
read, write and forwarding compare of that bank uses the same other word.
The bank then holds its words in another order, and the CLEAR after every
core reset writes all 128 words while no command reaches the slice. An
inverted clock at the gate of channel buffer entry 1 loads the entry at the
falling edge, from registers that hold still over the whole cycle. A
requantizer could see that only by reading the entry at the edge that
overwrites it, which needs all four entries in use. The event queue caps its
READ tokens at one READ's worth, so READs are never closer than four cycles
and at most one entry holds channels not yet taken, whatever the ports do.
Inverting `test_mode` at the slice link's reset multiplexer, a survivor of
earlier runs, is now caught by the one-edge core resets of the
`reset_bypass` run, one at each phase of the READ pacing (Tracery-DWC
interface specification, section 4.4). In the slice, a bank's read enable
stuck at 1 only adds reads whose data feeds no sum, so only the memory's
clock power changes.

Figures that rest on the memories' typical-only Liberty models carry a 10%
derate and are estimates. Open items are listed in `signoff/pending`.

Known weaknesses of what landed:

- The project's flat timing takes its port budgets from the sign-off
  command's procedure, which refers them to the register clock pin nearest
  the mean arrival. In the flat view that mean covers all 17,178 registers
  of the hierarchy, the slices' earlier ones with them, so at FF the flat
  view refers the input stream's budgets to a pin 14.6 ps earlier than
  sign-off does and reads their hold about 8 ps lower. The top ECO's
  second round repairs hold to that lower reading (flat hold +4.9 ps at FF
  in func and +3.6 ps in shift on the ECO's sign-off run); the check itself
  is unchanged.
- The top ECO's clock slew at TT passes by 0.16 ps (59.84 ps), on a leaf
  whose pins read 65.7 ps at SS, under the second round's bound of 68 ps.
- The short repair of the top ECO left three shorts on its first run and
  none on its second, with the moved cells on the same sites both times;
  what made the routes differ is not known.
- The top ECO's database comes from three stages, each an incremental
  route of the last; `make` rebuilds them in order, each from the committed
  files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`top/`, `slice/`, `common/` wrappers) |
| `models/` | behavioural models of the two memory macros |
| `model/` | bit-exact Python reference model and its self-test; `murphi/` holds the rumur models |
| `tb/`, `tests/` | the top-level testbench, its vector generator and the generated vectors in `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks for both levels |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface specification, integration notes, design review, model checking |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | RTL and test patches of an ECO (none for the kit update) |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, together with OpenROAD-flow-scripts and the ASAP7 platform, Yosys,
OpenROAD, Verilator, Icarus Verilog and Python 3. `make model` needs rumur from
Debian's packages and runs outside CI. Beside the command, short scripts of
the project's own measure the targets that it does not: scan shift through
every chain, the four-state reset simulation, flat timing of the whole
hierarchy, insertion delay and skew from the corner pin, the memory clock
pins against their registers, SLVT share, utilization and the channels
between slices, and no banned cell after the ECO.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test command: model self-test, vectors, lock, design, bench, mutants and coverage of both levels, the four-state reset check, the kit update and its check, the ECO's wire type encoding (`make eco-wire-test`), the slice flow through placement with its checks, and the early sign-off of both levels |
| `make signoff` | rebuilds both levels to GDS and their kit-update ECO, runs `signoff run` on all four, then the project's own checks on each set (about ten hours, outside CI; without `-j`); `RELEASE=1` gives the four runs the command's release bars |
| `make model` | the rumur model checks (outside CI, about 2 minutes) |
| `make slice-final`, `make top-final` | the flow of each level to GDS; `-place`, `-cts`, `-grt` and `-route` stop earlier |
| `make scan-sim`, `make reset-xcheck` | scan shift through every chain, four-state reset simulation |
| `make memory-clock-check LEVEL=...` | each memory clock pin's arrival against its registers, with their slacks |
| `make kit-update` | writes the updated kit files (banned cells, layer RC, extraction rules) into `build/kit_update` and checks them |
| `make top-repair-final` | the post-route repair of the routed top with the installed kit (tie cells split, slew at a 20% margin with buffers from `BUFx4` up, setup by sizing, hold to 12 ps; clock wires held fixed and new wires kept off the wide trunk while routing; the stage fails on an open load), written to GDS in `build/tracery_dwc_repair` |
| `make top-repair2-final` | a second round of the same repair on that routed database, in `build/tracery_dwc_repair2` |
| `make top-port-clock-final` | the same repair once more, led by three steps on the clock: each port register of `clk` more than 40 ps before the port registers' mean, and each register of the top that sees `clk` before 485 ps at SS, gets its clock through delay buffers, and a tree buffer standing more than 30 um outside its loads moves to their centroid; in `build/tracery_dwc_port_clock` |
| `make top-short-repair-final` | the router's rule check over the whole routed top, a reroute of the nets at each short (clock nets included) with every other clock wire held, and the check once more, which must find no short; in `build/tracery_dwc_short_repair`, the frozen top that sign-off, the hand-off and the top ECO take |
| `make slice-eco-final`, `make top-eco-final` | the kit-update ECO of each frozen routed level; `make slice-eco-views` writes the ECO slice's views |
| `make top-eco-clock-final` | the top's kit-update ECO led by two clock steps (each stream register more than 40 ps from its group's mean moves to a leaf near the mean; each clock buffer whose register pins exceed 62 ps of slew at SS is sized up), in `build/tracery_dwc_eco_clock`: the first of its two rounds |
| `make top-eco-round2-final` | the second round of that ECO on its own routed result: the same script, with its last hold repair held to 14 ps in the top's view (flat timing reads the input stream paths 8 ps lower) and a clock slew bound of 68 ps at SS, in `build/tracery_dwc_eco_round2`: the top ECO that sign-off, the hand-off and the project's checks take |
| `make handoff` | copies GDS, LEF, Liberty, netlist, SPEF, SDC and sign-off reports of every level into `build/handoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is not committed.
