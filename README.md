# Tracery-DWC

Tracery-DWC is the temporal-delta depthwise 3x3 convolution engine of an
always-on vision NPU. It takes 24x24 positions of 16 INT8 channels on a
128-bit stream, emits an event only for positions whose change exceeds a
per-channel threshold, accumulates delta times weight into INT32 output
accumulators, and reads each frame out through INT8 requantizers on a second
128-bit stream. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as the
top `tracery_dwc` with four hardened copies of the partition `dwc_slice`
(`u_slice0` to `u_slice3`), 39 memories in all.

![Placed top: three reference memories in the west column, four slices along the south edge, queue and gather in the north band](doc/img/top_placed.png)

The picture is the placed top of the top placement run record, drawn by
`make top-picture`: slices and reference memories in blue, supply straps in
brown, standard cells in grey. The placed slice is in
`doc/img/slice_placed.png`.

## Status

The design is **not signed off**. RTL, reference model, model checks and
testbench are complete, and both levels are placed at 1.0 GHz. Clock trees,
scan stitching on the top, routing, GDS and the full `signoff run` have not
been made yet. The table gives the targets against what has been measured,
each with the run that measured it. "Not run" means the figure does not exist
yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice cells, first synthesis | about 28,000 (ceiling 56,000) | 26,965 with `REQUANT_COUNT` 1 (31,519 with 2) | slice synthesis run record |
| Top cells, first synthesis | about 16,000 (ceiling 32,000) | 14,857 own cells (16,795 with `REQUANT_COUNT` 2) | top synthesis and floorplan run record |
| `REQUANT_COUNT` | 1 to 4, nearest the cell estimate | 1 | slice synthesis run record |
| frame_cycles | at most 1,200 | 1,174 | bench `+test=workload` |
| readout_cycles x requantizers | at most 2,400 | 2,301 x 1 = 2,301 | bench `+test=workload` |
| frame_period (sustained) | recorded | 3,454 | bench `+test=workload` |
| Bench runs on the RTL | all pass | 10 of 10 | `signoff run --only bench`, both levels |
| Mutants | 26 of 30, 14 of 20 control | top 27 of 30, control passed; slice passed | `signoff run --only mutants` |
| Slice placed setup WNS at SS | no worse than -50 ps | -2.7 ps (TNS -10.0 ps) | slice CI checks run record |
| Top placed setup WNS at SS | no worse than -50 ps | -13.8 ps (TNS -13.8 ps), on `out_valid` only | top placement run record |
| Slice utilization | 52% | 51.7% at placement | slice placement run record |
| Outline | 2:1, long side east-west | 430.272 x 215.136 um | top floorplan |
| Slice outline | 52% utilization | 71.172 x 180.090 um | slice floorplan run record |
| Setup and hold at SS and FF, routed | no negative slack | not run | |
| Insertion delay, skew | 600 ps, 100 ps | not run | |
| Static IR drop | 0.5% slice, 2.0% top | not run | |
| SLVT share | at most 25% per level | not run | |
| DRC, LVS | clean | not run | |

The placed figures come from the flow at commit 3dbe80d, on the RTL of
commit 60c3c9c. Open items are listed in `signoff/pending`. Figures that rest on the
memories' typical-only Liberty models carry a 10% derate and are estimates.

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
Debian's packages and runs outside CI.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test command: model self-test, vectors, lock, design, bench and mutants of both levels, the slice flow through global placement with its checks, and the early sign-off of both levels |
| `make model` | the rumur model checks (outside CI, about 2 minutes) |
| `make slice-place`, `make top-place` | the flow of each level through placement |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` holds every result and is not committed.
