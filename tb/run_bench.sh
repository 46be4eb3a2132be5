#!/bin/bash
# Builds the slice testbench once and runs every run of it
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
runs=(
  "+test=workload"
  "+test=peak"
  "+test=latency"
  "+test=shift"
  "+test=stream"
  "+test=random"
  "+test=hazards"
  "+test=buffers"
  "+test=errors"
  "+test=resets"
  "+test=regs"
  "+test=bist"
)
period_ns=1
seed=${SEED:-1}

# Kit cells instantiated by the RTL
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "kit cell models not found: $cells"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Uninitialised state starts random, as in the gate-level runs
mkdir -p "$build/logs"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique --output-split-cfuncs 1000 --top-module slc_tb \
     -f tb/slc_tb.f -v "$cells" -Mdir "$build/obj" -o slc_tb > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "bench build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  timeout 300 "$build/obj/slc_tb" +verilator+seed+$seed $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-24s %-5s %6.1f s  %s\n" "$name" "$result" "$seconds" "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
done
printf "total %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
