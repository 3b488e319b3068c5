#!/usr/bin/env bash
# ===========================================================================
# equiv.sh
# Proves the placed partition netlist equal to its RTL
# ===========================================================================
# Usage: equiv.sh WORK_DIR FILE_LIST NETLIST STAGES CELL_LIB RAM_LIB
set -euo pipefail

work=$1
file_list=$2
netlist=$3
stages=$4
cell_lib=$5
ram_lib=$6

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top mcs_chan --lib "$cell_lib" --lib "$ram_lib" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f "$file_list"

# Netlist copy with the scan outputs turned into inner wires
sed -z -E \
    -e 's/,\n[[:space:]]*scan_out\)/)/' \
    -e 's/\n[[:space:]]*scan_out,//' \
    -e 's/output (\[[0-9]+:0\] )?scan_out;/wire \1scan_out;/' \
    "$netlist" > "$work/in/net.v"

cp -r "$(realpath "$stages")" "$work/in/stages"
cp "$(realpath "$cell_lib")" "$work/in/cells.lib"
cp "$(realpath "$ram_lib")" "$work/in/queue_ram.lib"
cp "$(dirname "$(realpath "$0")")/equiv.yaml" "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
    echo "equiv: eqcheck ended with $status, which is no proof" >&2
fi
exit "$status"
