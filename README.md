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

The picture is the routed top of top run 13, the routing view that the
flow's final report draws, reduced to 900 pixels and 64 colors with
ImageMagick's `convert`. The four slices stand along the south edge with no
cell rows in the channels between them, the reference memories in the west
column, and the band with the queue, links and gather along the north edge.
The routed slice is in `doc/img/slice_routed.png`, the drop map of top run
6 in `doc/img/top_ir_drop.png`, and release 1.0's routed top ECO (top ECO
short repair run 2) in `doc/img/top_eco_routed.png`, made the same way from
that run's routing view.

## Status

The top is laid out again on the mended event queue, whose busy state no
longer drops for one edge after a frame's last input (commit eaea61e,
`runs/top_r13_busy_mend.rst`), and its kit-update ECO is built on the new
frozen top (`runs/top_eco_r05_relaid.rst`). The sign-off command gives
**SIGNOFF OPEN** on all four configurations: every check passes but the
power goal for release 1.1, which all four miss and `signoff/pending`
lists, and, at the top, `levels`, which is open because the slice's own run
is. The project's own checks (`make signoff-scripts`) pass on the frozen
and on the ECO levels.

- **Slice, frozen (slice run 12, rebuilt unchanged).** SIGNOFF OPEN, 28
  checks passed, goals open: setup +0.97 ps at SS, hold +7.24 ps at FF,
  IR drop 0.134% VDD and 0.138% VSS, 38.96 mW against the goal of 36.0 mW,
  DRC 0, LVS pass. The check `record` finds every main figure equal to
  release 1.0's.
- **Slice, kit-update ECO (slice ECO run 8, rebuilt unchanged).** SIGNOFF
  OPEN on the same goal: setup +2.81 ps at SS, hold +7.97 ps at FF,
  39.08 mW.
- **Top, frozen (top run 13, top repair run 7, top port-clock run 3, commit
  6129b0a).** SIGNOFF OPEN, 28 checks passed, goals and levels open: setup
  +25.1 ps at SS (shift +522 ps), hold +12.0 ps at FF and +27.7 ps at SS in
  both modes, 0 signal slew pins, clock slew 57.7 ps at TT, port skew
  35.9 ps at SS, IR drop 1.41%, 170.7 mW against the goal of 158.0 mW,
  DRC deck 0, 0 router violations, LVS pass. Every project check passes
  on it: flat timing in both modes at SS and FF (hold +8.8 ps at FF in
  shift, the smallest margin), the clock report at SS, TT and FF (latest
  register 569.6 ps at SS, 0.4 ps inside the frozen limit of 570 ps, skew
  87.6 ps), memory clock pins, scan shift, the four-state reset check,
  SLVT share and floorplan. The routed top of top run 13 goes through two
  scripted post-route stages, each an incremental route with every clock
  wire held and keep-outs beside the wide trunk and the slice edges:
  - top repair run 7 (`make top-repair-final`) mends the 50 slew pins and
    takes hold at FF from +3.8 to +10.8 ps;
  - top port-clock run 3 (`make top-port-clock-final`) delays the clocks
    of the 41 registers of the top seen before 485 ps at SS, which takes
    the skew from 101.7 to 87.6 ps and the latest register from 571.7 to
    569.6 ps, and repairs once more.
- **Top, kit-update ECO (top ECO run 5, top ECO round 2 run 2, commit
  5c45e86).** SIGNOFF OPEN, 29 checks passed, goals and levels open: setup +14.2 ps at SS (shift +499 ps), hold
  +13.9 ps at FF and +30.7 ps at SS, 0 signal slew pins (worst 0.287 ns at
  SS), clock slew 59.94 ps at TT (0.06 ps inside the limit), port skew
  38.7 ps at SS, IR drop 1.415% VDD and 1.319% VSS, 171.3 mW, DRC deck 0,
  0 router violations, LVS pass, and the outline, pins, pin order, ports and
  logic as frozen. The frozen top under the updated kit read setup -2.7 ps
  at SS on the ECO's extraction. Two scripted stages take it there:
  - top ECO run 5 (`make top-eco-clock-final`) moves four input stream
    registers 43 to 44 ps after their group's mean to nearer leaves, sizes
    up five leaf buffers whose clock pins exceed 62 ps of slew at SS, and
    repairs (setup +12.7 ps, hold +5.0 ps at FF on its extraction);
  - top ECO round 2 run 2 (`make top-eco-round2-final`) runs the same
    script on that result with its last hold repair held to 14 ps, and its
    sign-off run finds no short, so release 1.0's third stage, the ECO's
    short repair, leaves the build.
  The project's checks on the ECO levels: flat timing passes in both modes
  at SS and FF (hold +9.9 ps at FF in shift), and the clock report reads
  the latest register at 585.1 ps at SS against 600 ps, with a skew of
  91.7 ps.
- **Release 1.0 (commit 7af5f7d).** `make signoff RELEASE=1` on a clean
  clone of that commit with an empty build folder gave SIGNOFF PASS on all
  four configurations with `--release`, every stage's netlist and SDC
  equal byte for byte to the kept build's (`runs/release_1_0.rst`). To
  build it again, check out 7af5f7d with the specification's lock beside
  the checkout and run `make signoff RELEASE=1` without `-j` (about ten
  hours). Its RTL has the busy defect, and its power figures now miss the
  goals of release 1.1. Release 1.0's post-route stages that the relaid
  top no longer needs stay in the tree outside the build and CI, and run
  at that commit: the second repair round (`flow/top_repair2.mk`), the
  short repair of the frozen top (`flow/top_short_repair.mk`,
  `flow/eco/short_repair.tcl`) and the short repair of the top ECO
  (`flow/top_eco_short_repair.mk`, `flow/eco/eco_short_repair.tcl`).

The RTL was frozen at commit e5b92ac with the outline of 430.272 x 215.136
um. Two changes followed. Every memory clock is gated by its own access
(commit a9f86d7), with its reason in the IR reports of slice run 7 and top
run 5, and the event queue's busy state holds through a frame's end and a
CLEAR's start (commit eaea61e, `runs/top_r13_busy_mend.rst`).

The table gives the targets against what has been measured, each with the
run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice cells, first synthesis | about 28,000 (ceiling 56,000) | 26,551 with `REQUANT_COUNT` 1 | slice sign-off runs 8, 9 and 12 |
| `REQUANT_COUNT` | 1 to 4, nearest the cell estimate | 1 | slice synthesis run record |
| frame_cycles | at most 1,200 | 1,174 | bench `+test=workload` |
| readout_cycles x requantizers | at most 2,400 | 2,301 x 1 = 2,301 | bench `+test=workload` |
| Bench runs on RTL and netlists | all pass | bench 14 of 14 (slice) and 16 of 16 (top, 12 runs with `busy_sweep`); gatesim 22 of 22 (slice) and 24 of 24 (top) | slice run 12 (commit 337b21b), top sign-off on top port-clock run 3 (commit 6129b0a) |
| Coverage | 90% of lines and branches | top 100% and 99.6%, slice 100% and 98.9% | top sign-off on top port-clock run 3 (commit 6129b0a), slice run 12 (commit 337b21b) |
| Mutants | 85% of 30, 70% of 20 control | top 28 of 30 and 20 of 20, slice 30 of 30 and 19 of 20; the three survivors are equivalent at the ports (below) | top sign-off on top port-clock run 3 (commit 6129b0a), slice run 12 (commit 337b21b) |
| Slice setup and hold | no negative slack | setup +1.0 ps at SS; hold +10.2 ps at SS, +7.2 ps at FF | slice sign-off runs 8 to 12 (run 12 at commit 337b21b) |
| Slice clock | skew, slew | mean arrival 242.3 ps at SS, port skew 27.1 ps, slew 22.4 ps | slice sign-off runs 8, 9 and 12 |
| Slice memory clock pins | within 60 ps of their registers, no negative slack | 14 to 40 ps before the earliest register; read-out setup +1.0 ps | `make memory-clock-check`, slice run 8 |
| Slice DRC, LVS, routing | clean | 0, pass, 0 router markers | slice sign-off runs 8 to 12 (run 12 at commit 337b21b) |
| Slice IR drop | 0.4% per rail | 0.134% VDD, 0.138% VSS | slice sign-off runs 8 to 12 (run 12 at commit 337b21b) |
| Slice power | recorded; goal of release 1.1 at most 36 mW | 38.96 mW, over the goal (`signoff/pending`) | slice sign-off runs 8 to 12 (run 12 at commit 337b21b) |
| Slice utilization | 52% at placement | 51.8% | `make signoff-floorplan`, slice runs 8, 10 and 12 |
| Slice SLVT share | at most 25%, no SLVT state cell | 15.7%, none | `scripts/check_slvt.py`, slice runs 8, 10 and 12 |
| Scan | chains of at most 300 flops, all shift | slice 16 chains of 206 to 211; top 88 chains, longest 211, 17,242 flops, all pass | `make signoff-scripts` on slice run 12 and top port-clock run 3 (commit 6129b0a) |
| Four-state reset | no X after reset | pass on RTL and both netlists | `make signoff-scripts` on slice run 12 and top port-clock run 3 (commit 6129b0a) |
| Outline | fixed at RTL freeze | 430.272 x 215.136 um, slice 71.172 x 180.090 um | top and slice floorplans |
| Channels between slices | at most 12 um | 10.908 um, no cell rows | `make signoff-floorplan`, top port-clock run 3 (commit 6129b0a) |
| Top setup and hold, routed | no negative slack | setup +25.1 ps at SS (shift +522 ps); hold +27.7 ps at SS, +12.0 ps at FF, both modes | top sign-off on top port-clock run 3 (commit 6129b0a) |
| Flat timing of the hierarchy | no negative slack | func: setup +1.0 ps at SS, hold +9.3 ps at FF, +27.7 ps at SS; shift: setup +522.0 ps at SS, hold +8.8 ps at FF; all four pass | `scripts/flat_sta.tcl` on slice run 12 and top port-clock run 3 (commit 6129b0a) |
| Insertion delay from the corner pin | at most 600 ps (570 ps for the frozen design at SS) | 569.6 ps at SS (0.4 ps inside 570), 448.0 ps at TT, 380.5 ps at FF, on `u_encoder/b_data[13]` (571.7 ps at SS on top run 13, before the port-clock stage) | `scripts/clock_report.tcl` on the sign-off run of top port-clock run 3 (commit 6129b0a) |
| Skew across the hierarchy | at most 100 ps | 87.6 ps at SS, 74.3 ps at TT, 67.6 ps at FF (101.7 ps at SS on top run 13) | `scripts/clock_report.tcl` on the sign-off run of top port-clock run 3 |
| Slice's own insertion | at most 300 ps | 252.0 to 252.2 ps at SS; slice pins 296.5 to 305.4 ps | `scripts/clock_report.tcl` on the sign-off run of top port-clock run 3 |
| Stream port registers | SS 520 +/- 40 ps, FF 340 +/- 30 ps, each within 50 ps of its group's mean | SS 527.3 and 514.6 ps, FF 344.6 and 334.6 ps; farthest 42.2 ps from its group's mean at SS (`u_encoder/a_data[23]`, input group) | `scripts/clock_report.tcl` on the sign-off run of top port-clock run 3 |
| Top clock pins | slew at most 60 ps at TT, port skew 50 ps | 57.7 ps; port skew 35.9 ps at SS, 34.9 ps at TT, 33.2 ps at FF | top sign-off on top port-clock run 3 (commit 6129b0a) |
| Top signal slew | at most 0.32 ns at SS | 0 pins over, worst 0.266 ns on `g_link[0].u_link/_267_/Y` | top sign-off on top port-clock run 3 (commit 6129b0a) |
| Top DRC, LVS, routing | clean | DRC deck (258 rules) 0, LVS pass (0 shorts, 0 opens of 22,466 nets), 0 router violations | top sign-off on top port-clock run 3 (commit 6129b0a) |
| Top IR drop | 2.1% per rail | 1.41% VDD, 1.32% VSS, worst at `u_slice3` | top sign-off on top port-clock run 3 (commit 6129b0a) |
| Top power | recorded; goal of release 1.1 at most 158 mW | 170.7 mW, over the goal (`signoff/pending`) | top sign-off on top port-clock run 3 (commit 6129b0a) |
| Top SLVT share | at most 25%, no SLVT state cell | 11.9%, none | `scripts/check_slvt.py`, top port-clock run 3 (commit 6129b0a) |
| Kit update | banned list and RC written and checked | 132 banned cells, none in either netlist; capacitance check pass | `make kit-update` |
| Slice ECO, setup at SS | no negative slack | +2.81 ps at sign-off, +2.8 ps on the ECO's extraction (frozen database under the updated kit -2.3 ps); hold +7.97 ps at FF; SIGNOFF PASS | slice ECO runs 5 to 8 (run 8 at commit 337b21b), `signoff run signoff/dwc_slice_eco.toml` |
| Slice ECO, DRC, LVS, IR, frozen | as frozen | DRC and LVS pass, 0 opens, 0 routing markers; IR 0.134% VDD, 0.138% VSS; 39.08 mW; outline, partition pins, pin order, ports and logic unchanged | slice ECO runs 5 to 8 (run 8 at commit 337b21b), `signoff run signoff/dwc_slice_eco.toml` |
| Slice ECO, changes | sizing and buffering only, no banned cell | 4 capture clocks delayed by a `BUFx2`, 8 cells resized, 46 nets rerouted with 613 clock nets held fixed, 0 route DRC | slice ECO runs 5 to 8 |
| Top memory clock pins | within 60 ps of their registers, no negative slack | 17.8 to 43.2 ps before the earliest register at SS, 1.0 to 24.1 ps before it at FF; worst slack +16.2 ps (hold in, FF); all 3 pass | `make signoff-scripts`, top port-clock run 3 (commit 6129b0a) |
| Slice ECO, memory clock pins | within 60 ps of their registers | bank 7's `rclk` 33.5 ps before its earliest register at SS, its read-out path +8.7 ps; all 18 pins pass at SS and FF | `make memory-clock-check LEVEL=dwc_slice MEMORY_CLOCK_SUFFIX=_eco`, slice ECO runs 5 and 6 |
| Top ECO | no negative slack under the updated kit, as frozen otherwise | setup +14.2 ps at SS (the frozen database under the updated kit -2.7 ps on the ECO's extraction), hold +13.9 ps at FF, clock slew 59.94 ps at TT, port skew 38.7 ps, 0 signal slew pins, IR 1.415% VDD and 1.319% VSS, 171.3 mW, DRC, LVS and routing clean, outline, pins, ports and logic as frozen; 140 cells added and 15 resized over its two stages | top ECO run 5, top ECO round 2 run 2, `signoff run signoff/tracery_dwc_eco.toml` |
| Top ECO, project checks | as frozen; insertion at most 600 ps | flat timing: setup +2.8 ps at SS, hold +10.3 ps at FF (func) and +9.9 ps (shift), all four pass; clock report at SS, TT and FF: latest register 585.1 ps at SS, skew 91.7 / 77.9 / 70.6 ps, stream means 539.8 and 528.1 ps at SS (farthest 45.2 ps from its mean); memory clock pins, SLVT share 11.8% (no SLVT state cell), floorplan, scan shift (88 chains) and the four-state reset check pass | `make signoff-scripts SIGNOFF_OUT=build/signoff_eco ...` on slice ECO run 8 and top ECO round 2 run 2 |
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

- The frozen top's latest register reads 569.6 ps at SS, 0.4 ps inside the
  frozen design's limit of 570 ps, so the kit update's wires have little
  room before the ECO's limit of 600 ps.
- The project's flat timing takes its port budgets from the sign-off
  command's procedure, which refers them to the register clock pin nearest
  the mean arrival. In the flat view that mean covers all the registers of
  the hierarchy, the slices' earlier ones with them, so at FF it reads the
  input stream's hold lower than sign-off does (flat +9.3 ps in func and
  +8.8 ps in shift, sign-off +12.0 ps, on top port-clock run 3). The check
  itself is unchanged.
- `busy_sweep` reaches the missing busy edge only on a full frame. A frame
  of one position can start only with `CTRL.ENABLE` at 1, which refuses the
  swept write by itself, and no write can be decided within 40 `clk` cycles
  of a taken CLEAR, so the handovers at those two places rest on the reading
  of the RTL in `runs/top_r13_busy_mend.rst`.
- In `shift`, the data check of the CORE_RESET synchronizer's first stage
  is disabled (`constraints/tracery_dwc_shift.sdc`), because the tester's
  reset window leaves no bound of 1,000 ps from the pin there; that stage
  takes `rst_n` asynchronously.
- The hold repair after the top's clock tree adds 4,333 buffers, above the
  resizer's default cap, and the top's power is 12.7 mW over the goal of
  release 1.1 (the ECO's 13.3 mW).
- The top ECO's clock slew at TT passes by 0.06 ps (59.94 ps), on an input
  stream register that its first stage moved to another leaf.
- Release 1.0's top ECO needed a short repair, which left three shorts on
  its first run and none on its second, with the moved cells on the same
  sites both times; what made the routes differ is not known. The relaid
  top's ECO has no short without it.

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
| `make signoff` | rebuilds both levels to GDS and their kit-update ECO, runs `signoff run` on all four, then the project's own checks on each set (several hours, outside CI; without `-j`); `RELEASE=1` gives the four runs the command's release bars |
| `make model` | the rumur model checks (outside CI, about 2 minutes) |
| `make slice-final`, `make top-final` | the flow of each level to GDS; `-place`, `-cts`, `-grt` and `-route` stop earlier |
| `make scan-sim`, `make reset-xcheck` | scan shift through every chain, four-state reset simulation |
| `make memory-clock-check LEVEL=...` | each memory clock pin's arrival against its registers, with their slacks |
| `make kit-update` | writes the updated kit files (banned cells, layer RC, extraction rules) into `build/kit_update` and checks them |
| `make top-repair-final` | the post-route repair of the routed top with the installed kit (tie cells split, slew at a 20% margin with buffers from `BUFx4` up, setup by sizing, hold to 12 ps; clock wires held fixed and new wires kept off the wide trunk while routing; the stage fails on an open load), written to GDS in `build/tracery_dwc_repair` |
| `make top-port-clock-final` | the same repair once more, led by three steps on the clock: each port register of `clk` more than 40 ps before the port registers' mean, and each register of the top that sees `clk` before 485 ps at SS, gets its clock through delay buffers, and a tree buffer standing more than 30 um outside its loads moves to their centroid; in `build/tracery_dwc_port_clock`, the frozen top that sign-off, the hand-off and the top ECO take |
| `make slice-eco-final`, `make top-eco-final` | the kit-update ECO of each frozen routed level; `make slice-eco-views` writes the ECO slice's views |
| `make top-eco-clock-final` | the top's kit-update ECO led by two clock steps (each stream register more than 40 ps from its group's mean moves to a leaf near the mean; each clock buffer whose register pins exceed 62 ps of slew at SS is sized up), in `build/tracery_dwc_eco_clock`: the first of its two rounds |
| `make top-eco-round2-final` | the second round of that ECO on its own routed result: the same script, with its last hold repair held to 14 ps in the top's view (flat timing reads the input stream paths 8 ps lower) and a clock slew bound of 68 ps at SS, in `build/tracery_dwc_eco_round2`: the top ECO that sign-off, the hand-off and the project's checks take |
| `make handoff` | copies GDS, LEF, Liberty, netlist, SPEF, SDC and sign-off reports of every level into `build/handoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is not committed.
