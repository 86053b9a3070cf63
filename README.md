# Kurume-SWE

Kurume-SWE is a shear-wave elastography tracking engine for an ultrasound
ASIC, built in ASAP7 at 1.125 GHz. It takes an ensemble of 64 IQ frames of
32 lines by 96 samples, tracks the shear wave between adjacent lines and
reports shear speed, Young's modulus and a correlation quality for 600
positions. Eight hardened `swe_slice` partitions (five SRAM macros each)
sit in one row under the block top `swe_top`.

![swe_top: eight slices with their five SRAM macros each, the channels, the west region and the two strips](runs/pictures/swe_top_layout.png)

**The design is not signed off.** The last `make signoff` from a clean
checkout, release run R4 at commit `014a494`
([runs/r4_release.rst](runs/r4_release.rst)), built the slice S12, the
change order E6 and the top T21. S12 and E6 gave `SIGNOFF PASS` with 28
checks each. T21 gave `SIGNOFF FAIL swe_top (not signed off): 28 passed;
failed: slack` on both revisions, with hold misses at FF: -2.0 ps in
functional mode from `res_ready` into `u_fit.u_res_out.port_head`, and
-16.7 ps in shift mode from `scan_in[9]` into slice 0 (-17.7 ps on the
changed revision). The project's flat timing fails hold at FF on both
revisions too. Each of these misses stands in `signoff/pending` with its
figure and cause. With those rows the command reads the top's slack item
as open, not passed: `signoff run signoff/swe_top.toml --only slack` on
T21 gave `OPEN slack 34 of 36 items passed` and `SIGNOFF PARTIAL`.

Release 1.0 was commit `f17b1e1` (release run R3,
[runs/r3_release.rst](runs/r3_release.rst)). Since then the top's RTL has
been mended in four places: the result stream is a plain valid/ready
stream again, a ring reset of any length hands the core the scale
registers' reset values, the core reset no longer stops or tears the
status crossing, and `iq_ready`, `res_valid` and `ring_out_valid` change
only on clock edges after a reset pin falls. The bench tests each of these
(`doc/verification.rst`). The top was laid out for the mended RTL in runs
T18 to T20. T20 (commit `85f410b`) gave `SIGNOFF PASS` on both
revisions, but it was assembled stage by stage in one build folder from
the flows of three commits (`71be518`, `e4a7337`, `85f410b`), and its
slice S11 came from a synthesis that the same sources no longer give
(`runs/r4_release.rst`, section 2). The committed files do not rebuild
either, so T20 is a layout of the past and not the current one.

R4 showed three causes of T21's misses (`runs/r4_release.rst`, section
4): no stage of the top's flow timed the shift mode, the only mode that
times the scan links into the slices; the ring clock net to slices 0 and
1 ran on M4 where T20's ran on M6, which clocked slice 0 22.8 ps later at
FF; and no stage repaired hold after the hold stage's routing. The top's
flow now has three more parts, each at one of these causes:

- The hold, setup and last hold stages time the shift mode's hold on the
  scan links in their functional session (`flow/top_view.tcl`).
- A trunk stage routes the nets on the slices' clock pins again from M4
  up, ahead of the hold stage's trims (`flow/trunk_route.tcl`,
  `TRUNK_MIN_LAYER`); M5 and M6 were tried and the detailed router put
  one net back on M4.
- Two last hold rounds after the setup stage each read the routed and
  extracted result of the stage before and put a hold cell of its own
  before each endpoint under its target, keeping setup margin
  (`flow/last_hold.tcl`).

The flow of commit `39df3b7` built the top T22 from T21's closing stage,
in a copy of R4's build folder, on S12's views
([runs/t22_trunk_last_hold.rst](runs/t22_trunk_last_hold.rst)). Its
sign-off passes slack in both modes at every corner: setup +17.0 ps at SS,
hold +10.0 ps at FF in both modes (+16.7 ps at TT, +22.6 ps at SS). With
R4's rows taken out of `signoff/pending`, the command gave `SIGNOFF PASS
swe_top: 30 passed` on it; with them, it failed the slack item on those
rows alone. On the changed revision (T22 merged with E6) it gave
`SIGNOFF PASS swe_top_eco: 30 passed`, once the patched tree's copy of
`runs/signoff.csv`, which R4's `--record` had left with T21's figures,
was the committed one again. The project's
flat timing and port skew pass on both revisions, and IR split, scan
shift, four-state, utilization and SLVT on the base; flat hold at FF is
+2.8 ps (+3.2 ps changed), on a crossing from slice 2. T22 is a
trial of the flow and not the clean run that the sign-off asks for: its
stages up to the closing stage are R4's, and no `make signoff` from a
clean checkout has yet run with the new stages. Until one passes, the
table below stays R4's and R4's misses stay in `signoff/pending`.

The changed revision carries the customer's change order for low-signal
pixels, applied as an ECO on the routed slice: 75 cells added, none moved
or removed, and every clock wire kept as routed. What stays open is listed
at the end.

## Targets and measured results

The table gives the layouts of the last clean run, release run R4 at
commit `014a494`: the slice S12, the top T21 on S12's views, the changed
slice E6 and T21 merged with E6, from `make -j 3 -k signoff
SIGNOFF_RECORD=--record` (14:54 to 19:52 on 2026-12-27; its summary lists
16 steps as passed and `swe_top`, `flat-timing`, `eco-signoff-top` and
`eco-flat-timing` as failed). The figures are the sign-off command's, on
its own extraction (`runs/excerpts/swe_slice_S12.txt`,
`swe_top_T21.txt`, `swe_slice_eco_E6.txt`, `swe_top_eco_T21.txt`), or,
marked "own", the project's checks in R4's build folder
(`runs/r4_release.rst`, section 5). Figures that touch the SRAMs or the
slices' views are estimates, since the SRAM models are typical-only.
`runs/signoff.csv` keeps T20's and S11's recorded figures, since T21 is
not signed off. The picture above and the others in `runs/pictures` are
S12's and T21's, drawn by `make flow-pictures` (`flow/picture.py`,
`flow/picture_routed.py`) in R4. [runs/runs.rst](runs/runs.rst) lists
every run.

| Target (specification's limit)              | Base revision                              | Changed revision                           | State |
|---------------------------------------------|--------------------------------------------|--------------------------------------------|-------|
| core_clk 888 ps, setup at SS                | slice +19.3 ps; top +16.6 ps, `iq_valid` to `u_iq_sched.beat_frame[2]`; flat +12.6 ps (own) | slice +14.1 ps; top +16.6 ps; flat +14.1 ps (own) | met |
| hold at FF (and TT, SS)                     | slice +10.7 ps at FF (+20.0 TT, +31.5 SS); top **-2.0 ps** at FF in functional mode (`res_ready` into `u_fit.u_res_out.port_head`) and **-16.7 ps** in shift mode (`scan_in[9]` into slice 0), +5.0 ps at TT, +12.5 ps at SS; flat **-10.7 ps** (func) and **-12.5 ps** (shift) at FF (own) | slice +10.7 ps at FF; top **-2.0 ps** (func) and **-17.7 ps** (shift) at FF; flat **-9.1 ps** and **-13.4 ps** at FF (own) | **not met**, in `signoff/pending` |
| port registers within 44.4 ps of the mean   | slice 18.5 ps; top 31.4 ps; across the slice boundary at most 39.0 ps at SS, `u_slice1` (own) | slice 19.0 ps; top 31.4 ps; across the slice boundary at most 39.1 ps at SS (own) | met |
| slew within Liberty's limits                | slice worst 266.3 ps against 320; top worst 261.5 ps | slice worst 266.3 ps; top as the base | met |
| clock slew 60 ps at TT                      | slice 50.0 ps; top 35.3 ps | slice 50.0 ps; top 35.3 ps | met |
| push every 43,500 cycles or fewer           | 43,139 cycles (bench workload) | 43,139 cycles | met |
| slice size 26,000 cells (limit 52,000)      | 54,904 placed cells, 51,114 synthesized (48,640 logic), LAG_MACS = 8 | 54,979 placed cells | within the synthesis limit, twice the estimate |
| top's own size 15,000 cells (limit 30,000)  | 24,094 synthesized cells (22,923 logic), 27,053 placed | the same cells (frozen) | synthesized within the limit |
| slice utilization 52 %                      | 52.8 % (own); 7,266.7 um2 of cells | 52.8 % (own) | met within 5 points |
| slice die area at most 20,400 um2           | 20,340 um2 | 20,340 um2 | met |
| block die area at most 202,000 um2          | 201,172 um2 | 201,172 um2 | met |
| outline about 4 to 1 (3.6 to 4.4)           | 899.856 x 223.56 um, 4.03 to 1 (floorplan check, T9) | the same outline | met |
| channels of 10 um at most                   | 9.396 um, kept free of signal wires | the same | met |
| SLVT at most 25 % of cells                  | 0 % at both levels (own) | 0 % at both levels (own) | met |
| routing M2 to M6 (slice), M2 to M7 (top)    | DRC and LVS clean at both levels | the same | met |
| static IR drop 3 % (1.0 % slice, 2.0 % top) | slice 0.46 % (VDD) and 0.66 % (VSS), top 1.75 % and 1.56 %, together 2.203 % and 2.217 % at 460.0 mW with the slices (own) | the same (own) | met |
| full scan, chains of about 1,500            | slice chains 1,540 to 1,541 and 75; top chains of 6,160 to 6,164 flops through the slices, 4,744 and 801 (own `make scan-shift`, 6 of 6 and 12 of 12 passed) | the same chains, passed (own) | met |
| bench, gate-level bench, coverage, mutants  | the command's bench, gate-level, coverage and mutant items pass at both levels | the same on the changed revision | met |
| change order: at most 300 cells a slice     | | 75 cells added, none removed, resized or moved (own `make eco-cells`, E6) | met |
| sign-off at both levels                     | `SIGNOFF PASS swe_slice: 28 passed`; `SIGNOFF FAIL swe_top (not signed off): 28 passed; failed: slack` | `SIGNOFF PASS swe_slice_eco: 28 passed`; `SIGNOFF FAIL swe_top_eco`, failed: slack | **not met** |

## Layout of the repository

| Folder        | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| `doc/`        | specification, interface description, design review, verification plan |
| `rtl/`        | SystemVerilog of both levels (`common`, `slice`, `top`)          |
| `models/`     | behavioural models of the two SRAM macros and the clock gate cell |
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
with the committed ones (and shows that comparison failing on one changed
character and on one missing file, `make check-cases-fault`), runs `signoff run --only lock,design,bench`,
coverage and mutants on both levels, runs the bench's `ensembles` test
over 128 ensembles outside sign-off (`make long-ensembles`, and
`long-ensembles-fault`, which must fail), takes the slice through global
placement and scan stitching with the flow's own checks, writes the
slice's views from that placement, synthesizes and floorplans the top,
holds both to the floorplan and scan targets and the block to an outline
of 3.6 to 4.4 to 1 (`scripts/check_floorplan.tcl`, also shown failing on a
deliberate fault of each kind), and runs `signoff run --early` on both
levels. On a fresh clone of commit `4d848a8` it passed in 12 minutes,
run at the lowest priority on this 15-core machine beside a sign-off run
(25 minutes on `959fce9` beside three). On a fresh clone of `f134b8a`,
whose synthesis runs as one job, it passed in 11 minutes beside two
sign-off runs. On a fresh clone of `f17b1e1`, with the 128-ensemble runs,
it passed in 27 minutes at the lowest priority beside the release run R3.
On a fresh clone of `6743082`, with the mended top RTL and its tests, it
passed in 28 minutes at the lowest priority beside the top's layout run
T18, and on a fresh clone of `c5ba5d8` in 23 minutes beside T18's
sign-off. On fresh clones of `e4a7337`, `85f410b` and `4b5d3d5` it passed
in 23, 21 and 29 minutes at the lowest priority, beside T19's hold stage,
T20's sign-off runs and T20's `--release` runs.

`make -j 3 signoff` rebuilds both levels to GDS, writes the slice's views
one corner a session, runs `signoff run` on both levels and the project's
own checks: `scan-shift`, `four-state`, `flat-timing`, `utilization`,
`vt-share`, `port-skew` and `ir-split`, each with a `-fault` target that
shows it failing on a bad input, and the 128-ensemble bench run. It then
builds the changed revision: the patched copy (`make eco-tree`), the
change order on the routed slice, its views and cell count check, the top
merged with it (`make eco-top`), the sign-off command on both (`make
eco-signoff-slice eco-signoff-top`) and the same own checks on both
(`make eco-scan-shift`, `eco-flat-timing` and so on, each into folders of
its own). The target is a graph of build steps and checks: with three
jobs the slice's sign-off and the change order run beside the top's flow,
a failed check does not stop the others, and each check's exit status is
kept in `build/steps` and listed at the end. Only one `make` may run in a
build folder at a time, since two would rebuild the same stages side by
side. In the release run R3 from a clean checkout, the slice took 37
minutes to GDS and views, the top's flow 1 hour 58 minutes, and the whole
target 4 hours 28 minutes (`runs/r3_release.rst`). With three jobs the top's
detailed routing and the change order's routing run at the same time, and
R3 used up to 36 GB then, so the target should run alone on a machine of
this size (47 GB, no swap).

Stage targets: `make slice-cts`, `slice-route`, `slice-eco`, `slice-final`,
`slice-abstract`, `top-cts`, `top-grt`, `top-route`, `top-eco` (one round
of clock-group correction and repair, routed again in full), `top-fix`
(repair of the round's extracted result, with only the changed nets routed
again), `top-close` (driver sizing, wide wires and the lane clock trim on
the fix stage's extracted result), `top-hold` (slice pin balance,
boundary clock trim, a delay cell for a port register far before the
mean, hold buffer recovery before and after the hold repair, on the
closing stage's extracted result, with only the changed nets routed
again), `top-setup` (a repeater half way on long wires of paths still
short of setup, run T20), `top-last` (two last hold rounds after the
setup stage, with a hold cell of its own before each endpoint under its
target, run T21), `top-final`, `flow-pictures`, `views`. `top-trunk`
routes the nets on the slices' clock pins again from M4 up between the
closing and hold stages (run T21), and the hold, setup and last hold
stages time the shift mode's hold on the scan links in their functional
session. The fix, closing, trunk, hold, setup and last hold stages
keep their repaired database before routing, and a stage that the router
stops on a pin without access point (DRT-1231) is routed again from it in
a new session, with the named cell moved two sites along its row
(`flow/route_again.tcl`, run T18). `make eco` applies the change order (`eco/`) to a copy of the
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
outline), reference model and vectors with a comparison that fails on
any changed or missing vector, RTL of every unit at full size (frozen as
of commit `477eb83`, later changes each with a reason from a report or a
failing test), the top's result port as a valid/ready stream with two
port entries, both clock-domain crossings with sending sides that no
reset touches, port closing registers of the ports' own clocks,
testbench of twelve runs with tests of each of these and the 128-ensemble
run beside them, coverage in CI, SDC of both modes at both levels, scan
stitching, clock trees and routing at both levels, the block outline of
4.03 to 1, slice sign-off (SIGNOFF PASS, S8, S9, S11 and S12 from the
clean run R4, also with `--release` on S9 and S11), top sign-off of the RTL
before the four mends (SIGNOFF PASS, runs T12 to T14, T16 and T17, also
with `--release` on T14 and T17), incremental routing that fails on any marker
left (`flow/route_procs.tcl`) and a retry from the kept database for a pin
without access point (`flow/route_again.tcl`), the closing and hold
stages on the routed top, a delay cell for a port register far before
the mean and a repeater on a long wire of a short setup path, the
project's own checks (flat timing, boundary port skew, scan shift,
four-state, IR split, utilization and SLVT share) on both revisions, the
change order's RTL, model and bench as a patch (`make eco`) and its ECO
on the routed slice with every clock wire kept as routed (`make
eco-slice`, runs E3, E5 and E6) with its own sign-off configurations and cell
count check (`make eco-cells`, 75 cells), the top merged with the changed
slice (`make eco-top`), `make signoff` as a graph of build steps and
checks for `make -j 3`, and release 1.0 at `f17b1e1` (release run R3).

Open:

- Sign-off. The design is not signed off: R4's T21 misses hold at FF on
  both revisions, and flat timing fails hold at FF on both
  (`signoff/pending`, `runs/r4_release.rst`, section 4). The flow's three
  new parts (the hold view of the scan links, the trunk stage and the last
  hold rounds) answer the three causes found there, and T22 met hold with
  them (`runs/t22_trunk_last_hold.rst`), but no `make signoff` from a
  clean checkout has run with them yet. A clean run that passes will fail
  the slack item on R4's rows in `signoff/pending` until they are removed.
- Thin margins on T22: flat timing reads +2.8 ps of hold at FF on the
  crossing from slice 2's `dly_valid` into the delay collector, which the
  top's own view reads at least 22 ps better; setup at SS is +17.0 ps at
  the top (from `iq_valid`) and +13.0 ps in flat timing, both into the IQ
  scheduler's beat counter.
- The trunk stage's least layer is M4: with M5 or M6 the detailed router
  put 108 um of one of the twelve nets back on M4, for a cause not found.
  The stage keeps the slices' clock nets off M2 and M3; which of M4 and M6
  their long segments take is the global router's (M4 for all four in
  T22).
- The flow's stages load SS and FF together, so the SDC's input reference
  is the register nearest the mean at both corners, where sign-off takes
  the one nearest each corner's mean; at T18's hold stage the two lay
  17.5 ps apart at SS. Since T19 the hold stage measures that distance and
  raises its setup bounds by it; the earlier stages still repair setup
  against the two-corner reference.
- T20 was built stage by stage: T18's stages up to the closing stage
  (flow of `71be518`), then the hold stage of `e4a7337` and the setup
  stage of `85f410b`, on S11, whose synthesis the same sources no longer
  give. The committed files rebuild neither.
- The slice's synthesis does not always give the same netlist from the
  same inputs: S11's differs from S9's, R3's and R4's in the names of
  five buffered CORDIC nets (`runs/r4_release.rst`, section 2). The cause
  was not found.
- The own boundary port skew check finds a port's registers through
  buffers and inverters only, so registers behind logic are not in its
  top-level figures (67 ports of T20, the result port's data among them);
  the sign-off command's port skew item covers them at the top.
- `flow/hold_eco.tcl` and `flow/setup_eco.tcl` insert their cells with
  code of the same shape as the timing ECO stage's `head_buffer`
  (`flow/timing_eco.tcl`). A shared procedure would change the inputs of
  stages that are built, so it waits for the next layout from those
  stages.
- The slice's view step publishes a port register mean that counts
  registers deeper than the ports and lies 25 ps before the port skew
  check's figure at SS (`runs/t13_north_trim.rst`, section 2). The tree
  and the timing ECO stage aim at it, and the hold stage corrects the
  groups against the check's figure afterwards (T14).
- Top input budget behind `iq_valid` and `iq_first`: the reference
  register of the input delay is clocked with the late derate and the
  capture registers with the early one, with no reconvergence credit, and
  the pin reaches the beat counter through five gates. `iq_first`'s pin
  also lies 150 um from the IQ scheduler (T20 put a repeater on that
  wire). It was again the worst path at T18's global routing (-82.2 ps
  before the later stages) and is the worst at T20's sign-off (+13.8 ps).
  A port register on `iq_valid` would remove the conflict but changes the
  interface timing, and has not been made.
- The fix stage sizes cells in place and legalizes only the cells that it
  adds; in T18 it left one cell overlapping its neighbour, which the
  closing stage now legalizes (`runs/t18_top_rtl.rst`, section 2). The
  fix stage itself was not changed, since that would have meant running
  it and every later stage again.
- The router's stop on a pin without access point (DRT-1231) in T18 is
  worked round by moving the cell, not explained. Two earlier runs (T8,
  T9) met it on other passes.
- Mutant survivors of the sign-off draw, listed with their reasons in
  `doc/verification.rst`, section 8. The top's number 6 (bit 7 of a
  slice's ENSEMBLES) is caught by `make long-ensembles`, which runs
  outside the command's bench. Two tests of the bench place their resets
  at positions chosen from an earlier RTL's transfer period (section 1
  of that document).
- Memory margin: `make -j 3 signoff` alone peaked at 36.2 GB in R3, and
  at 43.1 GB for a minute with a `--release` run beside it, on a machine
  of 47 GB with no swap (`runs/r3_release.rst`, section 1).
