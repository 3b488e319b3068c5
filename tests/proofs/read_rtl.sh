#!/usr/bin/env bash
# ===========================================================================
# read_rtl.sh
# Flat word-level netlist of an RTL file list
# ===========================================================================
# Usage: read_rtl.sh FILE_LIST OUT.json [TOP]
set -euo pipefail

file_list=$(realpath "$1")
out=$(realpath -m "$2")
top=${3:-mcs_chan}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Listed files relative to the repository or absolute, for patched copies
sources=$(grep -v '^[[:space:]]*$' "$file_list" | tr '\n' ' ')
includes=$(for file in $sources; do printf ' -I%s' "$(dirname "$file")"; done | tr ' ' '\n' | sort -u | tr '\n' ' ')

# Read as the sign-off draw reads the RTL, so the mutated cells are the same
yosys -q -l "${out%.json}.log" -p "
  read_verilog -lib tests/proofs/cells.v
  read_slang --top $top -j 1 --single-unit --compat vcs --ignore-timing --ignore-assertions \
             --unroll-limit 100000 $includes $sources
  hierarchy -top $top
  proc
  flatten
  opt_expr -mux_undef -mux_bool
  opt_clean
  write_json $out"
