#!/bin/sh
# ============================================================================
# run_bench.sh : build the testbench once and run every run
# ============================================================================

set -e
cd "$(dirname "$0")/.."

out="${BENCH_OUT:-build/tb}"
mkdir -p "$out"

# Design files in the order of design.json, then the bench
design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
period=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 4 --build-jobs 4 \
  --top-module tcam_tb -Mdir "$out/obj" \
  models/*.sv tests/models/*.sv $design tb/tcam_model_pkg.sv tb/tcam_stimulus_pkg.sv tb/tcam_tb.sv > "$out/build.log" 2>&1 \
  || { grep -m 5 "%Error" "$out/build.log"; exit 1; }

runs="${RUNS:-+test=workload,+test=tables,+test=subwords,+test=ordering,+test=priority,+test=ecc,+test=apb,+test=core_reset,+test=apb_reset,+test=both_reset,+test=reset_random +verilator+rand+reset+2 +verilator+seed+7,+test=error_log}"

# One run per entry, with the core period added last as sign-off does
failed=0
start=$(date +%s.%N)
echo "$runs" | tr ',' '\n' | while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/run.$name.log"
  begin=$(date +%s.%N)
  "$out/obj/Vtcam_tb" $plusargs +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  verdict=$(grep -v -E "^(FIGURE|- |$)" "$log" | tail -n 1)
  printf "%-50s %6.2f s  %s\n" "$name" "$seconds" "$verdict"
  grep -q "^BENCH PASS" "$log" || echo "$name" >> "$out/failed.txt"
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf "all runs: %.1f s\n" "$total"
if [ -s "$out/failed.txt" ]; then
  rm -f "$out/failed.txt"
  exit 1
fi
