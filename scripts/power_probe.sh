#!/usr/bin/env bash
# ===========================================================================
# power_probe.sh
# Workload run of the testbench with power probes
# ===========================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_root=${PROBE_SOURCES:-$root/build/eco/src}
build=${BENCH_BUILD:-$root/build/bench_power}
test=${PROBE_TEST:-workload}

if [ ! -x "$source_root/tb/run_bench.sh" ]; then
  echo "power probe: FAIL  no testbench in $source_root (make build/eco/src/applied.txt)"
  exit 1
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)
log=${PROBE_LOG:-$build/${test}_probe.log}

# File list of the sources' own testbench
BENCH_BUILD=$build "$source_root/tb/run_bench.sh" --list || { echo "power probe: FAIL  no file list"; exit 1; }

# Build
cd "$source_root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module mcs_tb \
  -Mdir "$build/obj" -j 4 -o mcs_tb \
  -f "$build/files.f" "$root/scripts/power_probe.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 "%Error" "$build/build.log"
  echo "power probe: FAIL  build, see $build/build.log"
  exit 1
fi

# Run
start=$(date +%s.%N)
timeout 600 "$build/obj/mcs_tb" +test=$test +verilator+quiet +period_ns=7.2727 > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^POWER_PROBE ' "$log"; then
  tail -20 "$log"
  echo "power probe: FAIL  run $test, see $log"
  exit 1
fi
printf "power probe: %s passed in %.1f s, %d probes, log %s\n" "$test" "$seconds" \
  "$(grep -c '^POWER_PROBE ' "$log")" "$log"
