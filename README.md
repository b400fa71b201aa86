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

The picture is the routed top of top run 8, the routing view that the
flow's final report draws, reduced to 900 pixels with ImageMagick's
`convert`. The four slices stand along the south edge with no cell rows in
the channels between them, the reference memories in the west column, and
the band with the queue, links and gather along the north edge. The routed
slice is in `doc/img/slice_routed.png` and the drop map of top run 6 in
`doc/img/top_ir_drop.png`.

## Status

The design is **not signed off** as a whole: the top has not passed the
sign-off command, frozen or ECO.

- **Slice, frozen (slice run 9).** SIGNOFF PASS, with setup +1.0 ps at SS
  and hold +7.2 ps at FF. Run 9 rebuilt the slice from the committed files on
  an empty build folder and repeated every figure of slice run 8.
- **Slice, kit-update ECO (slice ECO run 5).** The ECO delays the clocks of
  four capturing registers by one buffer each and resizes eight cells, and
  holds every unchanged clock wire fixed through its route. Its own
  extraction gives setup +2.8 ps at SS (frozen database under the updated
  kit -2.3 ps) and hold +8.8 ps at FF, with 0 route DRC and no open load.
  The sign-off command gave SIGNOFF PASS on the ECO slice, with setup
  +2.81 ps at SS and hold +7.97 ps at FF. The flow of commit fa2ae69 gives
  the same database.
- **Top, frozen (top run 8 and the post-route repair).** Top run 8 was
  routed from an empty build folder on the slice of run 9. Its clock
  insertion (573.8 ps at SS), skew (89.1 ps at SS, 74.5 ps at FF), clock
  slew, port skew, stream port targets, slack, IR drop, DRC, LVS and routing
  pass. It failed on signal slew, with 18 pins over 0.32 ns at SS, and flat
  timing of the hierarchy missed hold at FF by 3.7 ps on `in_data[17]`. The
  post-route repair (`make top-repair-final`) changes the routed top in
  place: it gives far loads of shared tie cells their own ties, mends slew
  with the scan inputs' case analysis lifted, repairs hold to a 12 ps margin
  and routes incrementally.
  - Top repair run 1 left the clock trunk net `net5372` open, since its
    router ripped up the trunk.
  - Top repair run 2 held every clock wire fixed and repaired slew at a 20%
    margin. The sign-off command passes its LVS, parasitics, DRC, IR drop
    (1.41% VDD, 1.32% VSS), clocks and slack (setup +7.2 ps at SS, hold
    +9.3 ps at FF), and flat timing of the hierarchy passes in both modes
    at SS and FF. It fails on routing, with 24 M6 and M7 spacing marks
    between the wide trunk and the repair's new wires, and 3 pins stay over
    the slew limit, all driven by the repair's own `BUFx2` buffers.
  - Top repair run 3 keeps new wires off the wide trunk by obstructions
    around it for the route, and holds `BUFx2` and `BUFx3` back from the
    electrical repair. It was still in its detailed route at this
    writing, with one violation left, and is not judged.
- **Top, kit-update ECO.** Not judged. It starts from the repaired top; the
  run started from top repair run 2 was stopped when that start had to
  change. Top ECO run 1 repaired setup and hold on its own extraction, on
  the top of run 6, and was never judged by the command.
- **Release 1.0** is not made: it waits for both levels to sign off, frozen
  and ECO, from one clean `make signoff`.

The RTL was frozen at commit e5b92ac with the outline of 430.272 x 215.136
um. One change followed, with its reason in the IR reports of slice run 7 and
top run 5: every memory clock is gated by its own access (commit a9f86d7).

The table gives the targets against what has been measured, each with the
run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice cells, first synthesis | about 28,000 (ceiling 56,000) | 26,551 with `REQUANT_COUNT` 1 | slice sign-off runs 8 and 9 |
| `REQUANT_COUNT` | 1 to 4, nearest the cell estimate | 1 | slice synthesis run record |
| frame_cycles | at most 1,200 | 1,174 | bench `+test=workload` |
| readout_cycles x requantizers | at most 2,400 | 2,301 x 1 = 2,301 | bench `+test=workload` |
| Bench runs on RTL and netlists | all pass | 11 of 11 on RTL; gatesim 22 of 22 at each level | slice run 8, top run 6 |
| Coverage | 90% of lines and branches | top 100% and 99.6%, slice 100% and 98.9% | `signoff run --only coverage` on a9f86d7 |
| Mutants | 85% of 30, 70% of 20 control | top 28 of 30 and 20 of 20, slice 30 of 30 and 19 of 20; the three survivors are equivalent at the ports (below) | `signoff run --only mutants`, top on b5b4948, slice on a9f86d7 |
| Slice setup and hold | no negative slack | setup +1.0 ps at SS; hold +10.2 ps at SS, +7.2 ps at FF | slice sign-off runs 8 and 9 |
| Slice clock | skew, slew | mean arrival 242.3 ps at SS, port skew 27.1 ps, slew 22.4 ps | slice sign-off runs 8 and 9 |
| Slice memory clock pins | within 60 ps of their registers, no negative slack | 14 to 40 ps before the earliest register; read-out setup +1.0 ps | `make memory-clock-check`, slice run 8 |
| Slice DRC, LVS, routing | clean | 0, pass, 0 router markers | slice sign-off runs 8 and 9 |
| Slice IR drop | 0.4% per rail | 0.134% VDD, 0.138% VSS | slice sign-off runs 8 and 9 |
| Slice power | recorded | 39.0 mW | slice sign-off runs 8 and 9 |
| Slice utilization | 52% at placement | 51.8% | `make signoff-floorplan`, slice run 8 |
| Slice SLVT share | at most 25%, no SLVT state cell | 15.7%, none | `scripts/check_slvt.py`, slice run 8 |
| Scan | chains of at most 300 flops, all shift | slice 16 chains of 206 to 211; top 88 chains, longest 211, 17,242 flops, all pass | `make scan-sim`, slice run 9 and top run 8 |
| Four-state reset | no X after reset | pass on RTL and both netlists | `make reset-xcheck`, top run 8 |
| Outline | fixed at RTL freeze | 430.272 x 215.136 um, slice 71.172 x 180.090 um | top and slice floorplans |
| Channels between slices | at most 12 um | 10.908 um, no cell rows | `make signoff-floorplan`, top run 8 |
| Top setup and hold, routed | no negative slack | setup +7.2 ps at SS; hold +30.2 ps at SS, +9.3 ps at FF (run 8: +2.1, +23.7, +2.4 ps) | top sign-off on top repair run 2 |
| Flat timing of the hierarchy | no negative slack | func: setup +1.0 ps at SS, hold +6.9 ps at FF; shift: hold +7.2 ps at FF; all four pass (run 8: hold -3.7 ps at func FF and -5.0 ps at shift FF on `in_data[17]`) | `scripts/flat_sta.tcl`, top repair run 2 |
| Insertion delay from the corner pin | at most 600 ps (570 ps before the ECO) | 573.8 ps at SS (3.8 ps over the 570 reserve), 385.5 ps at FF | `scripts/clock_report.tcl`, top run 8 |
| Skew across the hierarchy | at most 100 ps | 89.1 ps at SS, 74.5 ps at FF | `scripts/clock_report.tcl`, top run 8 |
| Slice's own insertion | at most 300 ps | 252.1 to 252.8 ps at SS; slice pins 293.8 to 303.5 ps | `scripts/clock_report.tcl`, top run 8 |
| Stream port registers | SS 520 +/- 40 ps, FF 340 +/- 30 ps, each within 50 ps of its group's mean | SS 527.5 and 517.1 ps, FF 348.3 and 341.2 ps; farthest 35.9 ps from its group's mean at SS | `scripts/clock_report.tcl`, top run 8 |
| Top clock pins | slew at most 60 ps at TT, port skew 50 ps | pass | top sign-off run 8 |
| Top signal slew | at most 0.32 ns at SS | 3 pins over, worst 0.397 ns on `wire10748/Y`, a `BUFx2` that the repair added (open; 6 in repair run 1, 18 in top run 8) | top sign-off on top repair run 2 |
| Top DRC, LVS, routing | clean | DRC and LVS pass; routing fails on 24 M6 and M7 spacing marks between the wide trunk and wires that the repair added (open; run 8: 0 markers; repair run 1: one open trunk net) | top sign-off on top repair run 2 |
| Top IR drop | 2.1% per rail | 1.41% VDD, 1.32% VSS | top sign-off runs 8 and top repair run 2 |
| Top power | recorded | 170.7 mW | top sign-off runs 8 and top repair run 2 |
| Top SLVT share | at most 25%, no SLVT state cell | 14.1%, none | `scripts/check_slvt.py`, top run 8 |
| Kit update | banned list and RC written and checked | 132 banned cells, none in either netlist; capacitance check pass | `make kit-update` |
| Slice ECO, setup at SS | no negative slack | +2.81 ps at sign-off, +2.8 ps on the ECO's extraction (frozen database under the updated kit -2.3 ps); hold +7.97 ps at FF; SIGNOFF PASS | slice ECO run 5, `signoff run signoff/dwc_slice_eco.toml` |
| Slice ECO, DRC, LVS, IR, frozen | as frozen | DRC and LVS pass, 0 opens, 0 routing markers; IR 0.134% VDD, 0.138% VSS; 39.08 mW; outline, partition pins, pin order, ports and logic unchanged | slice ECO run 5, `signoff run signoff/dwc_slice_eco.toml` |
| Slice ECO, changes | sizing and buffering only, no banned cell | 4 capture clocks delayed by a `BUFx2`, 8 cells resized, 46 nets rerouted with 613 clock nets held fixed, 0 route DRC | slice ECO run 5 |
| Top memory clock pins | within 60 ps of their registers, no negative slack | 1.2 to 12.6 ps before the earliest register at SS, within the registers' span at FF; worst slack +12.3 ps (hold in, FF); all 3 pass | `make memory-clock-check LEVEL=tracery_dwc`, top repair run 1 |
| Slice ECO, memory clock pins | within 60 ps of their registers | bank 7's `rclk` 33.5 ps before its earliest register at SS, its read-out path +8.7 ps; all 18 pins pass at SS and FF | `make memory-clock-check LEVEL=dwc_slice MEMORY_CLOCK_SUFFIX=_eco`, slice ECO run 5 |
| Top ECO | no negative slack under the updated kit | ECO's own extraction: setup -13.2 to +16.2 ps at SS, hold -2.1 to +4.6 ps at FF, 19 cells added, 16 resized, 0 route DRC, no banned cell; not judged by the sign-off command | top ECO run 1 |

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
| `make signoff` | rebuilds both levels to GDS and their kit-update ECO, runs `signoff run` on all four, then the project's own checks on each set (hours, outside CI) |
| `make model` | the rumur model checks (outside CI, about 2 minutes) |
| `make slice-final`, `make top-final` | the flow of each level to GDS; `-place`, `-cts`, `-grt` and `-route` stop earlier |
| `make scan-sim`, `make reset-xcheck` | scan shift through every chain, four-state reset simulation |
| `make memory-clock-check LEVEL=...` | each memory clock pin's arrival against its registers, with their slacks |
| `make kit-update` | writes the updated kit files (banned cells, layer RC, extraction rules) into `build/kit_update` and checks them |
| `make top-repair-final` | the post-route repair of the routed top with the installed kit (tie cells split, slew at a 20% margin with buffers from `BUFx4` up, setup by sizing, hold to 12 ps; clock wires held fixed and new wires kept off the wide trunk while routing; the stage fails on an open load), written to GDS in `build/tracery_dwc_repair`; this is the frozen top that sign-off, the hand-off and the top ECO take |
| `make slice-eco-final`, `make top-eco-final` | the kit-update ECO of each frozen routed level; `make slice-eco-views` writes the ECO slice's views |
| `make handoff` | copies GDS, LEF, Liberty, netlist, SPEF, SDC and sign-off reports of every level into `build/handoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is not committed.
