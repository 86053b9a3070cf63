#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# long_bench.sh : bench run of many ensembles on one RTL tree
# -----------------------------------------------------------------------------

set -euo pipefail

rtl=$1
out=$2
count=${3:-128}
period_ns=0.888

mkdir -p "$out"

# Sources in the order of the design description
sources=(
  models/fakeram_256x64.v
  models/fakeram_256x128.v
  models/icg_cell.sv
  "$rtl"/common/swe_pkg.sv
  "$rtl"/common/clock_gate.sv
  "$rtl"/common/reset_sync.sv
  "$rtl"/common/sync_2ff.sv
  "$rtl"/common/sram_256x64.sv
  "$rtl"/common/sram_256x128.sv
  "$rtl"/slice/*.sv
  "$rtl"/top/*.sv
  tb/swe_tb.sv
  tb/swe_tb_port_check.sv
)

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module swe_tb --prefix Vbench -o bench --Mdir "$out/obj" -j 4 \
  -I"$rtl"/common -I"$rtl"/slice -I"$rtl"/top -Itb "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL bench build, see $out/build.log"; exit 1; }

# Run
start=$(date +%s)
status=0
"$out/obj/bench" +verilator+seed+1 +verilator+quiet +test=ensembles +ensembles="$count" \
  +period_ns="$period_ns" > "$out/run.log" 2>&1 || status=$?
echo "run of $count ensembles: $(( $(date +%s) - start )) s, exit status $status"

# Verdict
grep -m 5 '^ERROR\|^BENCH FAIL\|%Error\|Assertion' "$out/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$out/run.log" \
   || grep -q '^BENCH FAIL\|%Error\|Assertion failed' "$out/run.log"; then
  echo "FAIL $count ensembles on $rtl, see $out/run.log"
  exit 1
fi
echo "PASS $count ensembles on $rtl"
