#!/usr/bin/env bash
# ===========================================================================
# scan_files.sh
# File list and flip-flop count for the scan shift test
# ===========================================================================

set -euo pipefail

out=$1
top_netlist=$2
partition_netlist=${3:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for netlist in "$top_netlist" $partition_netlist; do
  if [ ! -s "$netlist" ]; then
    echo "scan: FAIL  netlist $netlist is missing or empty"
    exit 1
  fi
done
mkdir -p "$out"

# Scan flip-flops: the top's own, and each partition's once for every instance
count_flops() {
  grep -cE '^\s*sg13g2_sdf[a-z0-9_]+\s' "$1" || true
}
flops=$(count_flops "$top_netlist")
if [ -n "$partition_netlist" ]; then
  instances=$(grep -cE '^\s*mcs_chan\s' "$top_netlist" || true)
  flops=$((flops + instances * $(count_flops "$partition_netlist")))
fi
echo "+scan_flops=$flops" > "$out/plusargs"

# Kit models, netlists, bench
{
  if [ -n "$partition_netlist" ]; then
    echo "+define+SCAN_TOP"
  fi
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  for memory in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$memory.v"
  done
  echo "$top_netlist"
  if [ -n "$partition_netlist" ]; then
    echo "$partition_netlist"
  fi
  echo "tests/scan/scan_shift_tb.sv"
} > "$out/files.f"

echo "scan: $flops scan flip-flops in $top_netlist${partition_netlist:+ and its partitions}"
