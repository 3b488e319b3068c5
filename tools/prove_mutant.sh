#!/usr/bin/env bash
# ===========================================================================
# prove_mutant.sh
# Proves a mutated partition equal to its RTL from reset
# ===========================================================================
# Usage: prove_mutant.sh WORK_DIR NAME FILE_LIST CELL_LIB RAM_LIB
set -euo pipefail

work=$1
name=$2
file_list=$3
cell_lib=$4
ram_lib=$5

root=$(cd "$(dirname "$0")/.." && pwd)

# Inputs one level below the resolved work folder, as for equiv.sh
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/netlist" "$work/report.json" "$work/equiv.log" "$work/difference.vcd"
mkdir -p "$work/in"
start=$(date +%s)

gatesyn ref --top mcs_chan --lib "$cell_lib" --lib "$ram_lib" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f "$file_list" > "$work/ref.log" 2>&1

"$root/tests/proofs/mutant_netlist.sh" "$name" "$file_list" "$work/netlist"
cp "$work/netlist/$name.v" "$work/in/mutant.v"
cp "$(realpath "$cell_lib")" "$work/in/cells.lib"
cp "$(realpath "$ram_lib")" "$work/in/queue_ram.lib"
cp "$root/tools/mutant.yaml" "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

case $status in
    0) result="equivalent from reset" ;;
    1) result="not equivalent, difference in $work/difference.vcd" ;;
    2) result="no answer" ;;
    *) result="refused or not run" ;;
esac
grep -h 'Verdict' run.log || true
echo "proof: $name $result (exit $status, ${seconds} s)"
exit "$status"
