#!/usr/bin/env bash
# ===========================================================================
# mutant_netlist.sh
# Flat partition netlist with one mutant applied
# ===========================================================================
# Usage: mutant_netlist.sh NAME FILE_LIST OUT_DIR
set -euo pipefail

name=$1
file_list=$2
out=$(realpath -m "$3")
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"

"$here/read_rtl.sh" "$file_list" "$out/rtl.json"
python3 "$here/mutate.py" "$here/mutants.txt" "$name" "$out/rtl.json" "$out/$name.json"

# Yosys's gate cells, with the kit cells kept as instances. opt_dff turns
# the reader's async-load registers with constant data into async resets.
yosys -q -l "$out/$name.log" -p "
  read_json $out/$name.json
  opt_dff -nodffe -nosdff
  techmap
  opt_clean
  stat
  write_verilog -noexpr -noattr $out/$name.v"
