# Kurume-SWE

Kurume-SWE is a shear-wave elastography tracking engine for an ultrasound
ASIC, built in ASAP7 at 1.125 GHz. It takes an ensemble of 64 IQ frames of
32 lines by 96 samples, tracks the shear wave between adjacent lines and
reports shear speed, Young's modulus and a correlation quality for 600
positions. Eight hardened `swe_slice` partitions (five SRAM macros each)
sit in one row under the block top `swe_top`.

![Placed swe_top: eight slices in one row, the west region and the two strips](runs/pictures/swe_top_placed.png)

The design is **not signed off**. Both levels are placed; clock tree,
routing and the full `signoff run` are the next work (section "Open").

## Targets and measured results

Figures come from commit `c44136e (runs S3 and T2)` and the runs named in
[runs/runs.rst](runs/runs.rst). Timing figures are from placement with
ideal clocks, estimated parasitics and the SRAMs' typical-only views
derated by 10 %, so they are estimates and not sign-off figures.

| Target (specification's limit)              | Measured                                   | State |
|---------------------------------------------|--------------------------------------------|-------|
| core_clk 888 ps, SS, setup                  | slice placed WNS -4.1 ps (TNS -32.4 ps), top placed WNS +1.7 ps | open (no tree or routing yet) |
| hold, FF                                    | slice placed WHS -18.1 ps at the macro inputs, before hold repair; top +2.6 ps | open |
| push every 43,500 cycles or fewer           | 43,139 cycles (bench workload)             | met |
| slice size 26,000 cells (limit 52,000)      | 52,093 placed cells (50,512 synthesized), LAG_MACS = 8     | within the synthesis limit of 1.5 x 52,000, twice the estimate |
| top's own size 15,000 cells (limit 30,000)  | 24,512 placed cells                     | within the limit |
| slice utilization 52 %                      | 48.5 % placed, outline 120.0 x 173.9 um                        | met within the check's 5 points |
| outline about 4 to 1                        | 1047.6 x 187.4 um, ratio 5.6 to 1                | open: longer than planned |
| channels of 10 um at most                   | 7.9 um                                     | met |
| SLVT at most 25 % of cells                  | 0 % (LVT and RVT only)                     | met |
| routing M2 to M6 (slice), M2 to M7 (top)    | set in the flow and checked                | set, not yet routed |
| static IR drop 3 % (1.0 % slice, 2.0 % top) | not measured                               | open |
| bench, mutants, coverage                    | 11 runs pass; mutants 27 of 30 and 17 of 20; coverage passes (RTL at commit 4f0b217) | met |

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

## Tools

The project needs the installed `signoff` command (the project's sign-off,
read with `signoff help`), OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, KLayout and
Python 3 with NumPy.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, regenerates the vectors and compares them
with the committed ones, runs `signoff run --only lock,design,bench` on both
levels and the mutants on the top, takes the slice through global placement
with the flow's own checks, holds it to the floorplan and scan targets
(`scripts/check_floorplan.tcl`, also shown failing on a deliberate fault),
writes the slice's views from that placement, synthesizes the top, and runs
`signoff run --early` on both levels. On a fresh clone it took 11 minutes
on this 15-core machine.

Other targets: `make slice-place`, `make slice-abstract`, `make top-place`,
`make flow-pictures`, `make check-floorplan`, `make mutants`.

## Closed and open

Closed: specification and interface description, review table (DR1 to
DR12, R1 to R5), reference model and vectors, RTL of every unit at full
size, testbench of eleven runs, SDC of both modes at both levels, the flow
through placement of both levels on the designed floorplans, the floorplan
and scan target check, CI.

Open, with the misses that have a figure listed in `signoff/pending`:

- Scan chains are not stitched; flip-flops are replaced by scan flip-flops.
- Clock trees, routing, GDS, `signoff run` of every check, IR drop, flat
  timing across the hierarchy, the scan shift and four-state simulations.
- The slice has about twice the planned cells, so the block outline is
  longer than the planned 4 to 1 (ratio 5.6).
- Mutant survivors, listed in `doc/verification.rst`.
- The change order (not started).
