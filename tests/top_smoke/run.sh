#!/bin/sh
# ============================================================================
# run.sh : build and run the top-level smoke test
# ============================================================================

set -e
cd "$(dirname "$0")/../.."

# Outputs stay in the build folder
out=build/rtl-top/smoke
mkdir -p "$out"

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
  --x-initial unique --x-assign unique \
  --top-module top_smoke_tb -Mdir "$out/obj" \
  tests/models/ICGx1_ASAP7_75t_L.sv tests/models/ICGx5_ASAP7_75t_L.sv models/fakeram_32x46.sv models/fakeram_256x128.sv \
  models/fakeram_256x64.sv rtl/common/*.sv rtl/bank/*.sv rtl/top/*.sv \
  tests/top_smoke/top_smoke_tb.sv > "$out/build.log" 2>&1

# Three random start states
for seed in 1 2 3; do
  "$out/obj/Vtop_smoke_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/seed$seed.log"
  grep -E "passed|BENCH" "$out/seed$seed.log"
  grep -q "BENCH PASS" "$out/seed$seed.log"
done
