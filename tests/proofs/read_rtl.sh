#!/usr/bin/env bash
# ===========================================================================
# read_rtl.sh
# Flat word-level netlist of the partition RTL
# ===========================================================================
# Usage: read_rtl.sh FILE_LIST OUT.json
set -euo pipefail

file_list=$(realpath "$1")
out=$(realpath -m "$2")
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Read as the sign-off draw reads the RTL, so the mutated cells are the same
sources=$(grep -v '^[[:space:]]*$' "$file_list" | tr '\n' ' ')
yosys -q -l "${out%.json}.log" -p "
  read_verilog -lib tests/proofs/cells.v
  read_slang --top mcs_chan -j 1 --single-unit --compat vcs --ignore-timing --ignore-assertions \
             --unroll-limit 100000 -Irtl $sources
  hierarchy -top mcs_chan
  proc
  flatten
  opt_expr -mux_undef -mux_bool
  opt_clean
  write_json $out"
