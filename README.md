# Kurume-SWE

Kurume-SWE is a shear-wave elastography tracking engine for an ultrasound
ASIC, built in ASAP7 at 1.125 GHz. It takes an ensemble of 64 IQ frames of
32 lines by 96 samples, tracks the shear wave between adjacent lines and
reports shear speed, Young's modulus and a correlation quality for 600
positions. Eight hardened `swe_slice` partitions (five SRAM macros each)
sit in one row under the block top `swe_top`.

![swe_top: eight slices with their five SRAM macros each, the channels, the west region and the two strips](runs/pictures/swe_top_layout.png)

The design is **not signed off**, although the sign-off command passes
both levels of the base revision after a rebuild of every level from the
committed files. The slice gives SIGNOFF PASS on its outline of 98.604 x
206.28 um (run S9, 28 checks, recorded), and the top, a block of 899.856 x
223.56 um (4.03 to 1), gives SIGNOFF PASS with 29 checks (run T13,
recorded): setup +0.3 ps at SS, hold +10.0 ps at FF, port skew 19.3 ps
against 44.4, no pin over the slew limit, DRC, LVS and IR drop clean. Two
of the project's own checks fail on T13 with S9: flat timing reads setup
-7.2 ps at SS on the `iq_first` input path, and the boundary port skew
check reads the lane 6 copy registers that feed slice 5 65.0 ps early at
SS. The delay collector's registers, which failed that check in T12, now
pass. The change order is applied as an ECO on the routed slice (run E2),
and the changed slice gives SIGNOFF PASS in its own configuration (28
checks), as does the top merged with it (29 checks, T13 with E2, frozen
18 of 18). `make signoff` has not yet run in one go from a clean checkout.
The open items stand in `signoff/pending` and below.

## Targets and measured results

Slice figures come from run S9 (the slice rebuilt at commit `d5aa3ba`,
with the netlist and cell count of S8), from the sign-off command's own
extraction and timing and recorded in `runs/signoff.csv`. Top figures
marked T13 come from the sign-off run on T13's final database (slices of
S9, hold stage of commit `53a2b24` on the closing stage of `71c9335`),
also recorded, and own checks marked "T13 with S9" ran on the two sign-off
runs' outputs. Figures that touch the SRAMs or the slices' views are
estimates, since the SRAM models are typical-only.
[runs/runs.rst](runs/runs.rst) lists every run.

| Target (specification's limit)              | Measured                                   | State |
|---------------------------------------------|--------------------------------------------|-------|
| core_clk 888 ps, setup at SS                | slice +19.3 ps (S9); top +0.3 ps (T13; +20.0 ps in T12); flat, top with S9's netlists, -7.2 ps on `iq_first` (own check, T13 with S9) | slice and top met, flat open |
| hold at FF (and TT, SS)                     | slice +10.7 ps at FF (+20.0 TT, +31.5 SS), S9; top +10.0 ps at FF (+17.4 TT, +27.0 SS), T13; flat +2.7 ps at FF, worst a crossing from `u_slice2` (own check, T13 with S9) | met |
| port registers within 44.4 ps of the mean   | slice 18.5 ps (S9); top 19.3 ps at SS, result port (T13); across the slice boundary 65.0 ps at SS, lane 6's copy registers into slice 5 (own check, T13 with S9) | slice and top met, boundary open |
| slew within Liberty's limits                | slice met (S9); top met, worst 268.1 ps against 320 (T13) | met |
| clock slew 60 ps at TT                      | slice 50.0 ps (S9); top 38.4 ps (T13) | met |
| push every 43,500 cycles or fewer           | 43,139 cycles (bench workload)             | met |
| slice size 26,000 cells (limit 52,000)      | 54,904 placed cells, 51,114 synthesized (48,640 logic), LAG_MACS = 8 (S9) | within the synthesis limit, twice the estimate |
| top's own size 15,000 cells (limit 30,000)  | 23,816 synthesized cells, 26,875 placed (T13) | synthesized within the limit |
| slice utilization 52 %                      | 52.8 % (own check, S9); 7,266.7 um2 of cells | met within 5 points |
| slice die area at most 20,400 um2           | 20,340 um2 (S9) | met |
| block die area at most 202,000 um2          | 201,172 um2 (T13) | met |
| outline about 4 to 1 (3.6 to 4.4)           | 899.856 x 223.56 um, 4.03 to 1 (floorplan check, T9) | met |
| channels of 10 um at most                   | 9.396 um, kept free of signal wires        | met |
| SLVT at most 25 % of cells                  | 0 % at both levels (own check, S9 and T13) | met |
| routing M2 to M6 (slice), M2 to M7 (top)    | 0 router markers, DRC and LVS clean at both levels (S9, T13) | met |
| static IR drop 3 % (1.0 % slice, 2.0 % top) | slice 0.46 % (VDD) and 0.66 % (VSS), top 1.70 % and 1.57 %, together 2.16 % and 2.23 % at 459.9 mW with the slices (own check, S9 and T13) | met |
| full scan, chains of about 1,500            | slice chains 1,540 to 1,541 and 75 (S9); top chains of 6,160 to 6,164 flops through the slices, 4,699 and 801, each shifted on T13's netlists with S9's (own check `make scan-shift`, 5 of 5 and 12 of 12 passed) | met |
| bench, gate-level bench, coverage, mutants  | every run passes on RTL and both netlists at both levels (S9, T13); lines and branches 100 % (slice), 99.9 % and 99.6 % (top); mutants 90 % and 75 % (slice), 93 % and 85 % (top) | met |
| change order: at most 300 cells a slice     | 75 cells added, none moved or removed (own check, E2) | met |

## Layout of the repository

| Folder        | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| `doc/`        | specification, interface description, design review, verification plan |
| `rtl/`        | SystemVerilog of both levels (`common`, `slice`, `top`)          |
| `models/`     | behavioural models of the two SRAM macros                        |
| `model/`      | bit-exact reference model, vector generator and its self-checks |
| `tb/`         | self-checking top-level testbench                               |
| `tests/cases/`| generated vectors and the deliberate-fault inputs of own checks |
| `constraints/`| SDC by level and mode                                            |
| `flow/`       | ORFS settings and the Tcl stages of both levels                 |
| `scripts/`    | the project's own checks                                        |
| `signoff/`    | sign-off configurations; `*.limits.toml` are the locked limits  |
| `runs/`       | run table, run records, layout pictures                         |
| `eco/`        | the change order as a patch of RTL, model and bench, and its make targets |

## Tools

The project needs the installed `signoff` command (the project's sign-off,
read with `signoff help`), OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3 with NumPy.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, regenerates the vectors and compares them
with the committed ones, runs `signoff run --only lock,design,bench`,
coverage and mutants on both levels, takes the slice through global
placement and scan stitching with the flow's own checks, writes the
slice's views from that placement, synthesizes and floorplans the top,
holds both to the floorplan and scan targets and the block to an outline
of 3.6 to 4.4 to 1 (`scripts/check_floorplan.tcl`, also shown failing on a
deliberate fault of each kind), and runs `signoff run --early` on both
levels. On a fresh clone of commit `9d37805` it passed in 18 minutes,
run at the lowest priority on this 15-core machine (16 minutes on
`53a2b24` beside layout runs). Later commits change only this README.

`make signoff` rebuilds both levels to GDS, writes the slice's views one
corner a session, runs `signoff run` on both levels and the project's own
checks: `scan-shift`, `four-state`, `flat-timing`, `utilization`,
`vt-share`, `port-skew` and `ir-split`, each with a `-fault` target that
shows it failing on a bad input. It then builds the changed revision: the
patched copy (`make eco-tree`), the change order on the routed slice, its
views and cell count check, the top merged with it (`make eco-top`), and
the sign-off command on both (`make eco-signoff-slice eco-signoff-top`).
Run stage by stage from an empty build area, the slice took 45 minutes
to GDS and views, the top about two and a half hours to GDS, and the
sign-off runs 40 minutes (slice, four jobs) and 45 minutes (top, twelve
jobs); the whole target has not yet been run in one go.

Stage targets: `make slice-cts`, `slice-route`, `slice-eco`, `slice-final`,
`slice-abstract`, `top-cts`, `top-grt`, `top-route`, `top-eco` (one round
of clock-group correction and repair, routed again in full), `top-fix`
(repair of the round's extracted result, with only the changed nets routed
again), `top-close` (driver sizing, wide wires and the lane clock trim on
the fix stage's extracted result), `top-hold` (north clock trim and hold repair on the closing stage's
extracted result, with only the changed nets routed again),
`top-final`, `flow-pictures`,
`views`. `make eco` applies the change order (`eco/`) to a copy of the
tree and runs its model checks and bench there; `make eco-slice` applies
it to the routed slice, `make eco-cells` counts the changed cells and
`make eco-signoff-slice` runs the changed slice's sign-off; `make eco-top`
merges the changed slice into the routed top and `make eco-signoff-top`
runs its sign-off. Each stage
depends on a stamp of its inputs' content, so a new checkout with an
intact `build/` rebuilds nothing that is unchanged.

## Closed and open

Closed: specification, interface description and integration notes,
review table (DR1 to DR12, R1 to R5, and O1 to O5 for the taller
outline), reference model and vectors, RTL of every unit at full size
(frozen as of commit `477eb83`, later changes each with a reason from a
report), testbench of twelve runs, coverage in CI, SDC of both modes at
both levels, scan stitching, clock trees and routing at both levels, the
block outline of 4.03 to 1, slice sign-off (SIGNOFF PASS, runs S8 and S9,
also with `--release` on S8), top sign-off (SIGNOFF PASS, runs T12 and
T13, recorded), incremental routing that fails on any marker left
(`flow/route_procs.tcl`), the closing and hold stages on the routed top
with their loading, legalization and crossing hold repair shared, the
north clock trim of the hold stage (T13), scan shift, four-state, IR split
and SLVT share, the change order's RTL, model and bench as a patch (`make
eco`) and its ECO on the routed slice (`make eco-slice`, runs E1 and E2)
with its own sign-off configurations (the changed slice SIGNOFF PASS,
also with `--release` on E1) and cell count check, the top merged with the
changed slice (`make eco-top`) with SIGNOFF PASS (T13 with E2), and the hand-off views of both levels and
both revisions (`make views`, `make views VIEWS_REVISION=eco`, written from
S8, E1 and T12 on 2026-12-25, not yet from S9, E2 and T13).

Open, each listed with its figure in `signoff/pending` where it has one:

- Flat timing (own check, T13 with S9): setup -7.2 ps at SS on `iq_first`
  to `u_iq_sched.beat_depth[2]`, where the top's sign-off reads +0.3 ps.
  The closing stage's hold repair put a 103 ps hold buffer on that input
  path, and the hold stage read the endpoint 13 ps better than sign-off
  does. T12 with S8 passed at +2.3 ps.
- Boundary port skew (own check, T13 with S9): lane 6's copy registers
  that drive slice 5's neighbour input are 65.0 ps early at SS and 52.0
  ps at FF, since they follow slice 6's pin and slice 5's pin arrives
  33 ps later. The check found this pair once it followed an output port
  register through its inverter. The delay collector's registers pass
  after the hold stage's north trim.
- The slice's view step publishes a port register mean that counts
  registers deeper than the ports and lies 25 ps before the port skew
  check's figure at SS (`runs/t13_north_trim.rst`, section 2). The tree
  and the timing ECO stage aim at it; the hold stage corrects the north
  groups only.
- Top input budget behind `iq_valid` and `iq_first`: the reference
  register of the input delay is clocked with the late derate and the
  capture registers with the early one, with no reconvergence credit. The
  top's worst setup (+0.3 ps) and SS hold (+27.0 ps) paths both start at
  `iq_first` (T13).
- `make eco-cells` fails on 19 clock nets (E2; 20 in E1) whose wires the
  router's repair passes moved, although no clock net lost or gained a pin
  and sign-off's `frozen` check passes; fixing the clock wires in the
  router was tried and left markers (`runs/e1_change_order_eco.rst`,
  section 4).
- Release 1.0: `make signoff` has not run in one go from a clean
  checkout. This session rebuilt every level from an empty build area
  stage by stage, which showed that `make signoff` lacked the changed
  revision's synthesis (now added). The fix, closing and hold stages'
  scripts changed after T13's fix and closing stages ran (procedures
  shared, no change of function), so `make` runs those stages again.
  `signoff run --release` was not run for `swe_top` and `swe_top_eco`.
- Mutant survivors, listed in `doc/verification.rst`.
