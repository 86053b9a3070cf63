# Kurume-SWE

Kurume-SWE is a shear-wave elastography tracking engine for an ultrasound
ASIC, built in ASAP7 at 1.125 GHz. It takes an ensemble of 64 IQ frames of
32 lines by 96 samples, tracks the shear wave between adjacent lines and
reports shear speed, Young's modulus and a correlation quality for 600
positions. Eight hardened `swe_slice` partitions (five SRAM macros each)
sit in one row under the block top `swe_top`.

![swe_top: eight slices with their five SRAM macros each, the channels, the west region and the two strips](runs/pictures/swe_top_layout.png)

The design is **not signed off**, although the sign-off command passes
both levels of the base revision. The slice gives
SIGNOFF PASS on the taller outline of 98.604 x 206.28 um (run S8, 29 checks;
the same with `--release`), and the top, a block of 899.856 x 223.56 um
(4.03 to 1), gives SIGNOFF PASS with 29 checks on its routed database (run
T12, recorded): setup +20.0 ps at SS, hold +7.4 ps at FF, port skew 29.9 ps
against 44.4, no pin over the slew limit, DRC, LVS and IR drop clean. Three
items stay open. The project's own boundary port-skew check fails at SS on the delay collector's input registers (45 to 54 ps early
against 44.4), the changed revision's top has no finished sign-off run on
T12, and `make signoff` has not been run from a clean checkout. The change
order is applied as an ECO on the routed slice (run E1), and the changed
slice gives SIGNOFF PASS in its own configuration (28 checks, 29 with
`--release`). The open items stand in `signoff/pending` and below.

## Targets and measured results

Slice figures come from run S8 (flow at commit `9b35aaa`, RTL at
`49939e0`), from the sign-off command's own extraction and timing and
recorded in `runs/signoff.csv`. Top figures marked T12 come from the
sign-off run on T12's final database (closing and hold stages of commit
`a25a8be` on the fix-stage database of run T9, flow at commit `536d9f5` up
to that stage, RTL at `a64924d`, slices of S8), also recorded, and own
checks marked "T12 with S8" ran on the two sign-off runs' outputs. Figures
that touch the SRAMs or the slices' views are estimates, since the SRAM
models are typical-only. [runs/runs.rst](runs/runs.rst) lists every run.

| Target (specification's limit)              | Measured                                   | State |
|---------------------------------------------|--------------------------------------------|-------|
| core_clk 888 ps, setup at SS                | slice +19.1 ps (S8); top +20.0 ps (T12; -56.0 ps in T11); flat, top with S8's netlists, +2.3 ps (own check, T12 with S8) | met |
| hold at FF (and TT, SS)                     | slice +10.4 ps at FF (+20.1 TT, +31.8 SS), S8; top +7.4 ps at FF (+12.2 TT, +16.7 SS), T12; flat +4.5 ps at FF, worst crossing +12.8 ps (own check, T12 with S8) | met |
| port registers within 44.4 ps of the mean   | slice 18.8 ps (S8); top 29.9 ps at SS, IQ lane 4 (T12); across the slice boundary 54.2 ps at SS, the delay collector beside slice 0 (own check, T12 with S8) | slice and top met, boundary open |
| slew within Liberty's limits                | slice met (S8); top met, worst 260.8 ps against 320 (T12) | met |
| clock slew 60 ps at TT                      | slice 49.8 ps (S8); top 38.6 ps (T12) | met |
| push every 43,500 cycles or fewer           | 43,139 cycles (bench workload)             | met |
| slice size 26,000 cells (limit 52,000)      | 54,904 placed cells, 51,114 synthesized (48,640 logic), LAG_MACS = 8 (S8) | within the synthesis limit, twice the estimate |
| top's own size 15,000 cells (limit 30,000)  | 23,816 synthesized cells, 26,860 placed (T12) | synthesized within the limit |
| slice utilization 52 %                      | 52.8 % (own check, S8); 7,266.7 um2 of cells | met within 5 points |
| slice die area at most 20,400 um2           | 20,340 um2 (S8) | met |
| block die area at most 202,000 um2          | 201,172 um2 (T12) | met |
| outline about 4 to 1 (3.6 to 4.4)           | 899.856 x 223.56 um, 4.03 to 1 (floorplan check, T9) | met |
| channels of 10 um at most                   | 9.396 um, kept free of signal wires        | met |
| SLVT at most 25 % of cells                  | 0 % at both levels (own check, S8 and T12) | met |
| routing M2 to M6 (slice), M2 to M7 (top)    | 0 router markers, DRC and LVS clean at both levels (S8, T12) | met |
| static IR drop 3 % (1.0 % slice, 2.0 % top) | slice 0.46 % (VDD) and 0.66 % (VSS), top 1.70 % and 1.57 %, together 2.16 % and 2.23 % at 459.9 mW with the slices (own check, S8 and T12) | met |
| full scan, chains of about 1,500            | slice chains 1,540 to 1,541 and 75 (S8); top chains of 6,160 to 6,164 flops through the slices, 4,699 and 801, each shifted on T11's netlists with S8's (own check `make scan-shift`, 12 of 12 passed) | met |
| bench, gate-level bench, coverage, mutants  | every run passes on RTL and both netlists at both levels (S8, T12); lines and branches 100 % (slice), 99.9 % and 99.6 % (top); mutants 90 % and 75 % (slice), 93 % and 85 % (top) | met |
| change order: at most 300 cells a slice     | 75 cells added, none moved or removed (own check, E1) | met |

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
levels. On a fresh clone of commit `a25a8be` it passed in 36 minutes, run
at the lowest priority beside layout and sign-off runs on this 15-core
machine (21 minutes in CI for the previous landing). Later
commits change run records, documents and a make dependency of the changed
revision's top, none of which `make ci` runs.

`make signoff` rebuilds both levels to GDS, writes the slice's views one
corner a session, runs `signoff run` on both levels and the project's own
checks: `scan-shift`, `four-state`, `flat-timing`, `utilization`,
`vt-share`, `port-skew` and `ir-split`, each with a `-fault` target that
shows it failing on a bad input. It then builds the changed revision: the
patched copy (`make eco-tree`), the change order on the routed slice, its
views and cell count check, the top merged with it (`make eco-top`), and
the sign-off command on both (`make eco-signoff-slice eco-signoff-top`).
The base part takes about three hours on this machine; the whole target
has not yet been run in one go.

Stage targets: `make slice-cts`, `slice-route`, `slice-eco`, `slice-final`,
`slice-abstract`, `top-cts`, `top-grt`, `top-route`, `top-eco` (one round
of clock-group correction and repair, routed again in full), `top-fix`
(repair of the round's extracted result, with only the changed nets routed
again), `top-close` (driver sizing, wide wires and the lane clock trim on
the fix stage's extracted result), `top-hold` (hold repair on the closing
stage's extracted result, with only the changed nets routed again),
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
block outline of 4.03 to 1, slice sign-off (SIGNOFF PASS, run S8, also
with `--release`), top sign-off (SIGNOFF PASS, run T12, recorded),
incremental routing that fails on any marker left (`flow/route_procs.tcl`),
the closing and hold stages on the routed top (T12), flat timing across
the hierarchy in both modes (T12 with S8), scan shift, four-state, IR
split and SLVT share on T12, the change order's RTL, model and bench as a
patch (`make eco`) and its ECO on the routed slice (`make eco-slice`, run
E1) with its own sign-off configurations (the changed slice SIGNOFF PASS,
also with `--release`) and cell count check, the top merged with the
changed slice (`make eco-top`), and the hand-off views of both levels and
both revisions (`make views`, `make views VIEWS_REVISION=eco`, written from
S8, E1 and T12 on 2026-12-25).

Open, each listed with its figure in `signoff/pending` where it has one:

- Boundary port skew (own check, T12 with S8): the delay collector's input
  registers beside slices 0, 3, 4, 6 and 7 are 45.1 to 54.2 ps early at
  SS against the slices' port registers (limit 44.4); at FF the check
  passes. The north clock groups at those slices need a later clock.
- Top input budget behind `iq_valid` and `iq_first`: the reference
  register of the input delay is clocked with the late derate and the
  capture registers with the early one, with no reconvergence credit. The
  top's worst setup (+20.0 ps) and hold (+7.4 ps) paths both start at
  `iq_first` (T12).
- The changed revision at the top: `make eco-signoff-top` on T12 merged
  with E1 had no verdict at landing. Every check that had finished passed,
  among them `frozen` (now against the base top's final DEF), slack, clocks,
  electrical, equivalence with the changed RTL, the changed benches on RTL
  and netlists, coverage, mutants and IR; DRC and LVS had not finished. A
  first run at four jobs was stopped for a second at twelve, since its DRC
  would have ended after landing.
- `make eco-cells` fails on 20 clock nets whose wires the router's repair
  passes moved, although no clock net lost or gained a pin and sign-off's
  `frozen` check passes; fixing the clock wires in the router was tried
  and left markers (`runs/e1_change_order_eco.rst`, section 4).
- Release 1.0: no `make signoff` from a clean checkout yet; `signoff run
  --release` gave SIGNOFF PASS for `swe_slice` and `swe_slice_eco` and was
  not run for `swe_top` and `swe_top_eco`, since a top run takes about 95
  minutes at eight jobs and the boundary port skew above is still open.
- The hold stage (`flow/hold_eco.tcl`) repeats the closing stage's loading
  and legalization code rather than sharing it, since moving that code
  into a procedure changes the scripts that the routed stages' stamps
  cover and so rebuilds them.
- Mutant survivors, listed in `doc/verification.rst`.
