#!/usr/bin/env bash
# ===========================================================================
# run_bench.sh
# Builds the testbench with Verilator and runs every case
# ===========================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
rtl=${RTL_DIR:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=7.2727

cd "$root"
mkdir -p "$build"

# File list: RTL once each, kit SRAM models, clock-gate model, bench
{
  cat rtl/mcs_chan.f rtl/mcs_top.f | awk 'NF && !seen[$0]++' | sed "s#^rtl/#$rtl/#"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "tb/models/sg13g2_slgcp_1.v"
  echo "+incdir+tb"
  cat tb/mcs_tb.f
} > "$build/files.f"

# The file list alone, for another simulator
[ "${1:-}" = "--list" ] && exit 0

# Build
if [ "${1:-}" != "--no-build" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -DFUNCTIONAL --timescale 1ns/1ps --top-module mcs_tb \
    -Mdir "$build/obj" -j 4 -o mcs_tb \
    -f "$build/files.f" > "$build/build.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -m 20 "%Error" "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
  fi
fi

# Runs
failed=0
start=$(date +%s.%N)
while IFS= read -r line || [ -n "$line" ]; do
  [ -z "$line" ] && continue
  [ -n "${RUNS:-}" ] && ! echo "$line" | grep -q -- "${RUNS}" && continue
  name=$(echo "$line" | tr ' ' '\n' | grep -v '^+verilator' | sed 's/^+//' | paste -sd, -)
  log="$build/$(echo "$name" | tr '=,+' '___').log"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/mcs_tb" $line +period_ns=$period_ns > "$log" 2>&1
  rc=$?
  t1=$(date +%s.%N)
  last=$(tail -n 1 "$log")
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  printf "%-28s %s %6.1f s  %s\n" "$name" "$result" "$(echo "$t1 - $t0" | bc)" \
    "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
done < tb/runs.txt
printf "all runs %6.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"
exit $failed
