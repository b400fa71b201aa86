# Tracery-DWC

Tracery-DWC is the temporal-delta depthwise 3x3 convolution engine of an
always-on vision NPU. It takes 24x24 positions of 16 INT8 channels on a
128-bit stream, emits an event only for positions whose change exceeds a
per-channel threshold, accumulates delta times weight into INT32 output
accumulators, and reads each frame out through INT8 requantizers on a second
128-bit stream. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as the
top `tracery_dwc` with four hardened copies of the partition `dwc_slice`
(`u_slice0` to `u_slice3`), 39 memories in all.

![Routed top: M8 and M9 grid over the four slices along the south edge, the reference memories in the west column and the band along the north edge](doc/img/top_routed.png)

The picture is the routed top of top run 5, drawn by the flow's final report
and reduced: the M8 and M9 supply grid covers the die, the four slices stand
along the south edge, and the band with the queue, links and gather runs
along the north edge. The routed slice is in `doc/img/slice_routed.png`.

## Status

The design is **not signed off**. The slice gives `SIGNOFF OPEN` with its
static IR drop the only open item. The top is routed with no router marker,
and its first full sign-off run left the misses listed in `signoff/pending`:
hold at FF on 12 scan inputs, scan input slew, the clock trunk's insertion
and skew, six DRC markers on the trunk, and an IR drop far over its share,
because every slice draws 77 mW where the plan assumed 28 mW. The RTL is frozen at commit
e5b92ac with the outline of 430.272 x 215.136 um; after the freeze an RTL
change needs a reason from a report, a review or a failing test.

The table gives the targets against what has been measured, each with the
run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice cells, first synthesis | about 28,000 (ceiling 56,000) | 26,956 with `REQUANT_COUNT` 1 | slice sign-off run 7 |
| `REQUANT_COUNT` | 1 to 4, nearest the cell estimate | 1 | slice synthesis run record |
| frame_cycles | at most 1,200 | 1,174 | bench `+test=workload` |
| readout_cycles x requantizers | at most 2,400 | 2,301 x 1 = 2,301 | bench `+test=workload` |
| Bench runs on RTL and netlists | all pass | 11 of 11 on RTL; gatesim 44 of 44 on the slice netlists | slice sign-off run 7 |
| Coverage | 90% of lines and branches | top 100% and 99.6%, slice 100% and 98.9% | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 control | top 27 of 30 and 20 of 20, slice 30 of 30 and 19 of 20; survivors below | `signoff run --only mutants` on a9f86d7 |
| Slice setup and hold, SS | no negative slack | setup +5.8 ps, hold +4.2 ps (FF hold +7.4 ps) | slice sign-off run 7 |
| Slice clock | skew, slew | mean arrival 237.6 ps at SS, skew 50.7 ps, slew 21.3 ps | slice sign-off run 7 |
| Slice DRC, LVS, routing | clean | 0, pass, 0 router markers | slice sign-off run 7 |
| Slice IR drop | 0.5% per rail | 0.543% VDD, 0.557% VSS (open) | slice sign-off run 7 |
| Slice power | recorded | 77.4 mW, memories 67.6 mW | slice sign-off run 7 |
| Slice utilization | 52% at placement | 51.8% placed, 54.4% routed | `make signoff-floorplan`, slice sign-off run 7 |
| Slice SLVT share | at most 25%, no SLVT state cell | 14.8%, none | `scripts/check_slvt.py` on run 7 |
| Scan | chains of at most 300 flops | slice 16 chains, 206 to 211 flops; top 24 chains, at most 159 | stitch logs, `make scan-sim` |
| Outline | 2:1, long side east-west | 430.272 x 215.136 um | top floorplan |
| Channels between slices | at most 12 um | 10.908 um | top floorplan |
| Top setup and hold, routed | no negative slack | setup +15.6 ps at SS; hold +13.7 ps at SS, -4.7 ps at FF on 12 scan inputs (open) | top sign-off runs 5 |
| Flat timing of the hierarchy | no negative slack | setup +5.8 ps at SS; hold -4.7 ps at FF (open) | `scripts/flat_sta.tcl`, top run 5 |
| Insertion delay from the corner pin | at most 600 ps | 626.3 ps at SS, 413.0 ps at FF (open) | `scripts/clock_report.tcl`, top run 5 |
| Skew across the hierarchy | at most 100 ps | 111.6 ps at SS, 85.9 ps at FF (open) | `scripts/clock_report.tcl`, top run 5 |
| Slice's own insertion | at most 300 ps | 242 ps at SS | `scripts/clock_report.tcl`, top run 5 |
| Top DRC, LVS, routing | clean | 6 markers of M6.W.3 on the trunk (open), LVS pass, 0 router markers | top sign-off run 5 |
| Top IR drop | 2.0% per rail | 8.44% VDD, 7.14% VSS (open) | top sign-off run 5 |
| Top power | recorded | 332.9 mW, slices 4 x 77.4 mW | top sign-off run 5 |
| Top SLVT share | at most 25%, no SLVT state cell | 14.7%, none | `scripts/check_slvt.py`, top run 5 |
| Top utilization | recorded | 64.0% | top sign-off run 5 |

The mutant survivors are untested at the ports, and each is argued
equivalent there. An inverted bit of one bank's registered word address
(`word_a[3]`) moves every access of that bank to the same other word, and the
CLEAR after every core reset writes all 128 words, so the bank only holds its
words in another order. Inverting `test_mode` at the slice link's reset
multiplexer moves the slice's reset by one `clk` edge against the link, and
commands and configuration reach the slice only through link registers that
the same reset clears. The multiplexer serves scan capture, which only the
netlist's chains exercise. An inverted clock at the gate of channel buffer
entry 1 loads the entry half a cycle early, which a requantizer could see only
by reading that entry at the edge that overwrites it, and the queue never
lets that happen. In the slice, a bank's read enable stuck at 1 only adds
reads whose data feeds no sum, so only the memory's clock power changes. A
copy of the RTL with each survivor applied to every instance gave the same
hash of every output port at every edge in all 11 bench runs. That hash is
not part of the bench, which by rule sees only the ports, so no bench run
kills these survivors and they stay listed here.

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
| `doc/` | specification, interface specification, design review, model checking |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, together with OpenROAD-flow-scripts and the ASAP7 platform, Yosys,
OpenROAD, Verilator, Icarus Verilog and Python 3. `make model` needs rumur from
Debian's packages and runs outside CI. Beside the command, short scripts of
the project's own measure the targets that it does not: scan shift through
every chain, the four-state reset simulation, flat timing of the whole
hierarchy, insertion delay and skew from the corner pin, SLVT share,
utilization and the channels between slices.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test command: model self-test, vectors, lock, design, bench, mutants and coverage of both levels, the four-state reset check, the slice flow through placement with its checks, and the early sign-off of both levels |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on each, then the project's own checks (hours, outside CI) |
| `make model` | the rumur model checks (outside CI, about 2 minutes) |
| `make slice-final`, `make top-final` | the flow of each level to GDS; `-place`, `-cts`, `-grt` and `-route` stop earlier |
| `make scan-sim`, `make reset-xcheck` | scan shift through every chain, four-state reset simulation |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is not committed.
