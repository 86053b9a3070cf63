# Kurume-SWE

Kurume-SWE is a shear-wave elastography tracking engine for an ultrasound
ASIC, built in ASAP7 at 1.125 GHz. It takes an ensemble of 64 IQ frames of
32 lines by 96 samples, tracks the shear wave between adjacent lines and
reports shear speed, Young's modulus and a correlation quality for 600
positions. Eight hardened `swe_slice` partitions (five SRAM macros each)
sit in one row under the block top `swe_top`.

![swe_top: eight slices with their five SRAM macros each, the channels, the west region and the two strips](runs/pictures/swe_top_layout.png)

Release 1.0 was commit `f17b1e1` (release run R3,
[runs/r3_release.rst](runs/r3_release.rst), which gives its figures).
Since then the top's RTL has been mended in four places: the result
stream is a plain valid/ready stream again, a ring reset of any length
hands the core the scale registers' reset values, the core reset no
longer stops or tears the status crossing, and `iq_ready`, `res_valid` and
`ring_out_valid` change only on clock edges after a reset pin falls. The
bench tests each of these (`doc/verification.rst`). The slice and the
change order are unchanged; they were built again on a replaced machine
(runs S11 and E5). The top was laid out again for the mended RTL: T18
([runs/t18_top_rtl.rst](runs/t18_top_rtl.rst)) missed setup and port
skew, and T19 and T20
([runs/t19_t20_port_delay.rst](runs/t19_t20_port_delay.rst)) are T18
again from its closing stage, with a delay cell for the register at the
head of scan chain 8, a second hold buffer recovery and setup bounds
raised by the distance between the flow's input reference and sign-off's
(T19), and a repeater on the long wire from `iq_first` (T20).

T20 (layout of commit `85f410b`) is signed off at both levels on both
revisions: `SIGNOFF PASS swe_top: 29 passed` and `SIGNOFF PASS
swe_top_eco: 29 passed`, on S11 (`SIGNOFF PASS swe_slice: 28 passed`) and
E5 (`SIGNOFF PASS swe_slice_eco: 28 passed`). The project's own checks
pass on both revisions, as the table says, and `--release` gave SIGNOFF
PASS with 30 checks on both. `--release` gave SIGNOFF PASS
with 29 checks on S11 and on E5 (`runs/runs.rst`, section 4).

Commit `014a494` changed two comments since T20's flow: the slice SDC's
description of the status crossing, which now names the toggle handshake
of the RTL, and one in `flow/route_retry.tcl`. S11 and E5 were signed off
again against that SDC, each into a folder of its own
(`runs/r4_release.rst`, section 7); T20's inputs did not change. The
release run R4 ([runs/r4_release.rst](runs/r4_release.rst)) then ran
`make -j 3 -k signoff` from a clean checkout of `014a494`. Its synthesis
of the slice gave S9's netlist and not S11's, so it built a slice (S12),
a change order (E6) and a top (T21) of their own. S12 and E6 gave SIGNOFF
PASS with 28 checks each. T21 gave `SIGNOFF FAIL swe_top (not signed off):
28 passed; failed: slack`, and the same on the changed revision, with two
hold misses at FF: -2.0 ps in functional mode from `res_ready` and -16.7
ps in shift mode from `scan_in[9]` into slice 0. So the committed flow
does not yet rebuild a signed-off top; the causes are listed under Open.
The figures below stay T20's.

The changed revision carries the customer's change order for low-signal
pixels, applied as an ECO on the routed slice: 75 cells added, none moved
or removed, and every clock wire kept as routed. `signoff/pending` is
empty. What stays open is listed at the end.

## Targets and measured results

The table gives the current layout: the slice S11, the top T20 on S11's
views, the changed slice E5 and T20 merged with E5, from
`make -j 3 -k signoff SIGNOFF_RECORD=--record` at commit `85f410b`
(09:32 to 12:39 on 2026-12-27; its summary lists all 20 steps as passed,
four of them, the slice's sign-off, the change order's cell count and
slice sign-off and the 128-ensemble run, from their runs of 01:00 to 03:24
that day at `42a7940`, taken with `-o` since neither level had changed).
The top's figures are the sign-off command's, on its own extraction, as
recorded in `runs/signoff.csv`; the slices' come from S11's and E5's
records. Figures marked "own" come from the project's checks on the
command's outputs. Figures that touch the SRAMs or the slices' views are
estimates, since the SRAM models are typical-only.
[runs/runs.rst](runs/runs.rst) lists every run.

| Target (specification's limit)              | Base revision                              | Changed revision                           | State |
|---------------------------------------------|--------------------------------------------|--------------------------------------------|-------|
| core_clk 888 ps, setup at SS                | slice +19.1 ps; top +13.8 ps, `iq_valid` to `u_iq_sched.beat_frame[2]`; flat +7.1 ps into `u_iq_sched.beat_frame[2]` (own) | slice +15.4 ps; top +13.8 ps; flat +6.3 ps into the same register (own) | met |
| hold at FF (and TT, SS)                     | slice +10.4 ps at FF (+20.1 TT, +31.8 SS); top +7.0 ps at FF in shift mode (`scan_in[9]` into slice 0), +10.1 ps in functional mode (+16.9 TT, +30.0 SS); flat +0.3 ps at FF, the crossing from `u_slice2`'s `dly_valid` (own) | slice +10.4 ps at FF; top +10.1 ps at FF in functional mode, +5.5 ps in shift mode; flat +0.6 ps at FF, the same crossing (own) | met |
| port registers within 44.4 ps of the mean   | slice 18.8 ps; top 36.2 ps; across the slice boundary at most 38.1 ps at SS, `u_slice0` (own) | slice 19.3 ps; top 36.2 ps; across the slice boundary at most 38.4 ps at SS (own) | met |
| slew within Liberty's limits                | slice worst 271.7 ps against 320; top met | slice worst 271.1 ps; top met | met |
| clock slew 60 ps at TT                      | slice 49.8 ps; top 37.1 ps | slice 49.8 ps; top 37.1 ps | met |
| push every 43,500 cycles or fewer           | 43,139 cycles (bench workload) | 43,139 cycles | met |
| slice size 26,000 cells (limit 52,000)      | 54,904 placed cells, 51,114 synthesized (48,640 logic), LAG_MACS = 8 | 54,979 placed cells | within the synthesis limit, twice the estimate |
| top's own size 15,000 cells (limit 30,000)  | 24,094 synthesized cells (22,923 logic), 27,081 placed | the same cells (frozen) | synthesized within the limit |
| slice utilization 52 %                      | 52.8 % (own); 7,266.7 um2 of cells | 52.8 % (own); 7,274.6 um2 | met within 5 points |
| slice die area at most 20,400 um2           | 20,340 um2 | 20,340 um2 | met |
| block die area at most 202,000 um2          | 201,172 um2 | 201,172 um2 | met |
| outline about 4 to 1 (3.6 to 4.4)           | 899.856 x 223.56 um, 4.03 to 1 (floorplan check, T9) | the same outline | met |
| channels of 10 um at most                   | 9.396 um, kept free of signal wires | the same | met |
| SLVT at most 25 % of cells                  | 0 % at both levels (own) | 0 % at both levels (own) | met |
| routing M2 to M6 (slice), M2 to M7 (top)    | 0 router markers, DRC and LVS clean at both levels | the same | met |
| static IR drop 3 % (1.0 % slice, 2.0 % top) | slice 0.46 % (VDD) and 0.66 % (VSS), top 1.75 % and 1.56 %, together 2.201 % and 2.215 % at 459.9 mW with the slices (own) | together 2.202 % and 2.215 % at 460.0 mW (own) | met |
| full scan, chains of about 1,500            | slice chains 1,540 to 1,541 and 75; top chains of 6,160 to 6,164 flops through the slices, 4,744 and 801 (own `make scan-shift`, 6 of 6 and 12 of 12 passed) | the same chains, passed (own) | met |
| bench, gate-level bench, coverage, mutants  | every run passes on RTL and both netlists at both levels; lines and branches 100 % (slice), 99.9 % and 99.6 % (top); mutants 90 % and 75 % (slice), 93 % and 85 % (top) | every run of the changed bench passes on the changed RTL and netlists; coverage and mutants as the base | met |
| change order: at most 300 cells a slice     | | 75 cells added, none moved or removed, all 392 clock nets as routed (own `make eco-cells`, E5) | met |
| `--release` on T20                          | SIGNOFF PASS swe_top: 30 passed | SIGNOFF PASS swe_top_eco: 30 passed | met |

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
short of setup, run T20), `top-final`, `flow-pictures`, `views`. The fix, closing, hold and setup stages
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
4.03 to 1, slice sign-off (SIGNOFF PASS, S8, S9 and S11, also with
`--release`), top sign-off of the RTL before the four mends (SIGNOFF PASS, runs T12
to T14, T16 and T17, also with `--release` on T14 and T17) and of the
mended RTL on both revisions (SIGNOFF PASS, run T20), incremental routing that fails on any marker
left (`flow/route_procs.tcl`) and a retry from the kept database for a pin
without access point (`flow/route_again.tcl`), the closing and hold
stages on the routed top, a delay cell for a port register far before
the mean and a repeater on a long wire of a short setup path, flat timing, boundary port skew, scan shift,
four-state, IR split, utilization and SLVT share on both revisions, the
change order's RTL, model and bench as a patch (`make eco`) and its ECO
on the routed slice with every clock wire kept as routed (`make
eco-slice`, runs E3 and E5) with its own sign-off configurations and cell
count check (`make eco-cells`, 75 cells), the top merged with the changed
slice (`make eco-top`), `make signoff` as a graph of build steps and
checks for `make -j 3`, and release 1.0 at `f17b1e1` (release run R3).

Open:

- Thin margins on T20: flat timing reads +0.3 ps of hold at FF on the
  crossing from slice 2's `dly_valid` into the delay collector (R3 read
  +3.7 ps on a crossing from slice 4), where the top alone reads at least
  +10.1 ps; the shift mode's hold at FF is +7.0 ps (+5.5 ps on the changed
  revision) on `scan_in[9]` into slice 0. Setup at SS is +13.8 ps at the
  top (from `iq_valid`) and +7.1 ps in flat timing, both into the IQ
  scheduler's beat counter.
- The flow's stages load SS and FF together, so the SDC's input reference
  is the register nearest the mean at both corners, where sign-off takes
  the one nearest each corner's mean; at T18's hold stage the two lay
  17.5 ps apart at SS. Since T19 the hold stage measures that distance and
  raises its setup bounds by it; the earlier stages still repair setup
  against the two-corner reference.
- A clean build of the committed files does not give a signed-off top.
  R4's T21 misses hold at FF on both revisions (`runs/r4_release.rst`,
  section 4). No stage of the top's flow times the shift mode, the only
  mode in which the paths into the slices' `scan_in` are timed, and the
  ring clock net to slices 0 and 1 ran on M4 in T21 where T20's ran on
  M6, which put slice 0's capture clock 22.8 ps later (-16.7 ps). No stage
  repairs hold after the hold stage's routing, which took the path from
  `res_ready` into `u_fit.u_res_out.port_head` from +10.0 ps to -0.7 ps on
  the stage's own view (-2.0 ps at sign-off). T20 itself was built stage
  by stage: T18's stages up to the closing stage (flow of `71be518`), then
  the hold stage of `e4a7337` and the setup stage of `85f410b`.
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
