# Kurume-SWE

Kurume-SWE is a shear-wave elastography tracking engine for an ultrasound
ASIC, built in ASAP7 at 1.125 GHz. It takes an ensemble of 64 IQ frames of
32 lines by 96 samples, tracks the shear wave between adjacent lines and
reports shear speed, Young's modulus and a correlation quality for 600
positions. Eight hardened `swe_slice` partitions (five SRAM macros each)
sit in one row under the block top `swe_top`.

![swe_top: eight slices with their five SRAM macros each, the channels, the west region and the two strips](runs/pictures/swe_top_layout.png)

The design is **not signed off**. The first `make -j 3 signoff` from a
clean checkout (release run R1, commit `92f2c98`, continued at `684b264`
after a missing prerequisite, [runs/r1_release.rst](runs/r1_release.rst))
rebuilt both levels and the change order. The slice and the changed slice
gave SIGNOFF PASS (runs S10 and E4, 28 checks each, and 29 with
`--release`). The top and the changed top gave SIGNOFF FAIL on one setup
path of -5.0 ps at SS from `iq_valid` (T15), which the project's flat
timing also failed (-15.5 ps). Every other check of the command and every
other own check passed. The hold stage had taken a hold buffer off that
path and its repair had put the same buffer back. The stage now makes
such buffers smaller instead, and run again from R1's closing database
(T16) the top gives SIGNOFF PASS with 29 checks (setup +23.4 ps at SS,
hold +9.4 ps at FF), and flat timing passes (+18.1 ps). An uninterrupted
`make signoff` of the current commit has not been run.

Before R1, run stage by stage from the committed files, every level
passed the sign-off command and every one of the project's own checks.
The slice gave SIGNOFF PASS on its outline of 98.604 x 206.28 um (run S9,
28 checks, recorded), and the top, a block of 899.856 x 223.56 um (4.03
to 1), SIGNOFF PASS with 29 checks (run T14, recorded): setup +19.6 ps at
SS, hold +10.0 ps at FF, port skew 33.8 ps against 44.4, no pin over the
slew limit, DRC, LVS and IR drop clean. On T14 with S9 the project's flat
timing passed (setup +10.6 ps at SS, hold +3.7 ps at FF) and so did the
boundary port skew check (worst 38.2 ps against 44.4). The change order
is applied as an ECO on the routed slice with every clock wire kept as
routed (run E3, 75 cells added, `make eco-cells` passes). The changed
slice gave SIGNOFF PASS in its own configuration (28 checks), as did the
top merged with it (29 checks, T14 with E3, frozen 18 of 18). `signoff
run --release` gave SIGNOFF PASS on S9, T14, E3 and T14 with E3.
`signoff/pending` is empty. What stays open is listed below.

## Targets and measured results

Slice figures come from run S9 (the slice rebuilt at commit `d5aa3ba`,
with the netlist and cell count of S8), from the sign-off command's own
extraction and timing and recorded in `runs/signoff.csv`. Top figures
marked T14 come from the sign-off run on T14's final database (slices of
S9, layout of commit `0ff477e`, rebuilt byte for byte there), also
recorded, and own checks marked "T14 with S9" ran on the two sign-off
runs' outputs. Figures that touch the SRAMs or the slices' views are
estimates, since the SRAM models are typical-only.
The release run R1 and run T16 are not in the table. Their figures and
verdicts are in [runs/r1_release.rst](runs/r1_release.rst), and
`runs/signoff.csv` now holds the recorded figures of S10, E4 and T16 for
the slice, the changed slice and the top, and of T14 with E3 for the
changed top.
[runs/runs.rst](runs/runs.rst) lists every run.

| Target (specification's limit)              | Measured                                   | State |
|---------------------------------------------|--------------------------------------------|-------|
| core_clk 888 ps, setup at SS                | slice +19.3 ps (S9); top +19.6 ps (T14; +0.3 ps in T13); flat, top with S9's netlists, +10.6 ps on `iq_valid` (own check, T14 with S9) | met |
| hold at FF (and TT, SS)                     | slice +10.7 ps at FF (+20.0 TT, +31.5 SS), S9; top +10.0 ps at FF (+16.4 TT, +21.9 SS), T14; flat +3.7 ps at FF, worst a crossing from `u_slice4` (own check, T14 with S9) | met |
| port registers within 44.4 ps of the mean   | slice 18.5 ps (S9); top 33.8 ps at SS, IQ lane 6 (T14); across the slice boundary at most 38.2 ps at SS and 29.5 ps at FF (own check, T14 with S9) | met |
| slew within Liberty's limits                | slice met (S9); top met, worst 268.1 ps against 320 (T14) | met |
| clock slew 60 ps at TT                      | slice 50.0 ps (S9); top 38.4 ps (T14) | met |
| push every 43,500 cycles or fewer           | 43,139 cycles (bench workload)             | met |
| slice size 26,000 cells (limit 52,000)      | 54,904 placed cells, 51,114 synthesized (48,640 logic), LAG_MACS = 8 (S9) | within the synthesis limit, twice the estimate |
| top's own size 15,000 cells (limit 30,000)  | 23,816 synthesized cells, 26,864 placed (T14) | synthesized within the limit |
| slice utilization 52 %                      | 52.8 % (own check, S9); 7,266.7 um2 of cells | met within 5 points |
| slice die area at most 20,400 um2           | 20,340 um2 (S9) | met |
| block die area at most 202,000 um2          | 201,172 um2 (T14) | met |
| outline about 4 to 1 (3.6 to 4.4)           | 899.856 x 223.56 um, 4.03 to 1 (floorplan check, T9) | met |
| channels of 10 um at most                   | 9.396 um, kept free of signal wires        | met |
| SLVT at most 25 % of cells                  | 0 % at both levels (own check, S9 and T14) | met |
| routing M2 to M6 (slice), M2 to M7 (top)    | 0 router markers, DRC and LVS clean at both levels (S9, T14) | met |
| static IR drop 3 % (1.0 % slice, 2.0 % top) | slice 0.46 % (VDD) and 0.66 % (VSS), top 1.70 % and 1.57 %, together 2.16 % and 2.22 % at 459.9 mW with the slices (own check, S9 and T14) | met |
| full scan, chains of about 1,500            | slice chains 1,540 to 1,541 and 75 (S9); top chains of 6,160 to 6,164 flops through the slices, 4,699 and 801, each shifted on T14's netlists with S9's (own check `make scan-shift`, 5 of 5 and 12 of 12 passed) | met |
| bench, gate-level bench, coverage, mutants  | every run passes on RTL and both netlists at both levels (S9, T14); lines and branches 100 % (slice), 99.9 % and 99.6 % (top); mutants 90 % and 75 % (slice), 93 % and 85 % (top) | met |
| change order: at most 300 cells a slice     | 75 cells added, none moved or removed, all 392 clock nets as routed (own check, E3) | met |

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
levels. On a fresh clone of commit `4d848a8` it passed in 12 minutes,
run at the lowest priority on this 15-core machine beside a sign-off run
(25 minutes on `959fce9` beside three). Later commits change only
documents and records.

`make -j 3 signoff` rebuilds both levels to GDS, writes the slice's views
one corner a session, runs `signoff run` on both levels and the project's
own checks: `scan-shift`, `four-state`, `flat-timing`, `utilization`,
`vt-share`, `port-skew` and `ir-split`, each with a `-fault` target that
shows it failing on a bad input. It then builds the changed revision: the
patched copy (`make eco-tree`), the change order on the routed slice, its
views and cell count check, the top merged with it (`make eco-top`), and
the sign-off command on both (`make eco-signoff-slice eco-signoff-top`).
The target is a graph of build steps and checks: with three jobs the
slice's sign-off and the change order run beside the top's flow, a failed
check does not stop the others, and each check's exit status is kept in
`build/steps` and listed at the end. Only one `make` may run in a build
folder at a time, since two would rebuild the same stages side by side.
In the release run R1 from a clean checkout, the slice took 45 minutes
to GDS and views and the top's flow about two and a half hours, and the
whole target 4 hours 47 minutes in two parts, since it stopped once on a
missing prerequisite (`runs/r1_release.rst`).

Stage targets: `make slice-cts`, `slice-route`, `slice-eco`, `slice-final`,
`slice-abstract`, `top-cts`, `top-grt`, `top-route`, `top-eco` (one round
of clock-group correction and repair, routed again in full), `top-fix`
(repair of the round's extracted result, with only the changed nets routed
again), `top-close` (driver sizing, wide wires and the lane clock trim on
the fix stage's extracted result), `top-hold` (slice pin balance,
boundary clock trim, hold buffer recovery and hold repair on the closing
stage's extracted result, with only the changed nets routed again),
`top-final`, `flow-pictures`, `views`. `make eco` applies the change order (`eco/`) to a copy of the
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
also with `--release` on S8), top sign-off (SIGNOFF PASS, runs T12, T13
and T14, recorded), incremental routing that fails on any marker left
(`flow/route_procs.tcl`), the closing and hold stages on the routed top,
the hold stage's slice pin balance, boundary clock trim and hold buffer
recovery (T14), flat timing and the boundary port skew on T14 with S9,
scan shift, four-state, IR split, utilization and SLVT share, the change
order's RTL, model and bench as a patch (`make eco`) and its ECO on the
routed slice with every clock wire kept as routed (`make eco-slice`, run
E3) with its own sign-off configurations (the changed slice SIGNOFF PASS,
E3) and cell count check (`make eco-cells`, 75 cells, passes), the top
merged with the changed slice (`make eco-top`) with SIGNOFF PASS (T14
with E3), the
hand-off views of both levels and both revisions (`make views`, `make
views VIEWS_REVISION=eco`, written from S9, E3 and T14 on 2026-12-25), and
`make signoff` as a graph of build steps and checks for `make -j 3`.

Open:

- Release 1.0: one uninterrupted `make -j 3 signoff` of the current
  commit from a clean checkout, with SIGNOFF PASS at both levels and both
  revisions and every own check passing. R1 (4 hours 47 minutes of run
  time) failed at the top on the path below, and its fix is shown only on
  T16, a continuation of R1 from the top's closing database. T16 was not
  merged with the changed slice, and no `--release` run was made on it.
- The slice's view step publishes a port register mean that counts
  registers deeper than the ports and lies 25 ps before the port skew
  check's figure at SS (`runs/t13_north_trim.rst`, section 2). The tree
  and the timing ECO stage aim at it, and the hold stage corrects the
  groups against the check's figure afterwards (T14). Margins left on T14
  with S9: boundary port skew 38.2 ps against 44.4 (slice 3's south
  group), flat hold +3.7 ps at FF.
- Top input budget behind `iq_valid` and `iq_first`: the reference
  register of the input delay is clocked with the late derate and the
  capture registers with the early one, with no reconvergence credit, and
  the pin reaches the beat counter through five gates. The hold repair
  puts HB4 buffers (about 40 ps at FF, 110 ps at SS) on them, so each
  picosecond of hold margin bought there costs nearly three of setup.
  T14's worst setup path (+19.6 ps) and T15's miss (-5.0 ps) both ran
  through such a buffer. A port register on `iq_valid` would remove the
  conflict but changes the interface timing, and has not been made.
- Mutant survivors, listed in `doc/verification.rst`.
