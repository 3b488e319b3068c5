#!/usr/bin/env bash
# ===========================================================================
# prove_release_equal.sh
# Proves a level's RTL equal to the release's from reset
# ===========================================================================
# Usage: prove_release_equal.sh WORK_DIR NAME TOP GOLDEN_LIST CANDIDATE_LIST BOX LIBS...
# BOX names a module kept as a black box on both sides, or is "-".
set -euo pipefail

work=$1
name=$2
top=$3
golden_list=$(realpath "$4")
candidate_list=$(realpath "$5")
box=$6
shift 6
libraries=("$@")

root=$(cd "$(dirname "$0")/.." && pwd)
equal=$root/tests/equal

# Inputs one level below the resolved work folder, as for equiv.sh
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/netlist" "$work/report.json" "$work/equiv.log" "$work/difference.vcd" "$work/run.log"
mkdir -p "$work/in" "$work/netlist"
start=$(date +%s)

# $(verdict STATUS TEXT): the one line of the proof
verdict() {
    echo "prove-equal: $name $2 (exit $1, $(( $(date +%s) - start )) s)"
    exit "$1"
}

# Golden: the release as the synthesis reads it
library_options=()
for library in "${libraries[@]}"; do library_options+=(--lib "$library"); done
box_options=()
[ "$box" = - ] || box_options=(--blackbox "$box")
gatesyn ref --top "$top" "${library_options[@]}" "${box_options[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f "$golden_list" > "$work/ref.log" 2>&1 || \
    { tail -20 "$work/ref.log"; verdict 4 "golden not read"; }
grep -vE '^(wire|module|memory|file|box) ' "$work/in/ref.findings" | sed 's/^/findings: /' || true
"$equal/netlist.sh" golden "$work/in/ref.v" "$work/registers.txt" "$work/netlist/golden.v" || verdict 4 "golden not prepared"
cp "$work/netlist/golden.v" "$work/in/golden.v"

# Candidate: the present RTL as Yosys reads it, with the release's registers
"$equal/netlist.sh" candidate "$top" "$candidate_list" "$work/registers.txt" "$work/netlist/candidate.v" \
    "$box" "${libraries[@]}" || verdict 3 "candidate not prepared"
cp "$work/netlist/candidate.v" "$work/in/candidate.v"

# Job of the level
index=0
library_list=
for library in "${libraries[@]}"; do
    cp "$(realpath "$library")" "$work/in/library$index.lib"
    library_list+="${library_list:+, }'in/library$index.lib'"
    index=$((index + 1))
done
{
    cat "$root/tools/release_equal.yaml"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$library_list]"
    case $top in
        mcs_top)
            echo "clock: ['clk', 'ring_clk']"
            echo "reset: {rst_n: 0, ring_rst_n: 0}"
            echo "control_rule: off" ;;
        *)
            echo "clock: ['clk']"
            echo "reset: {rst_n: 0}" ;;
    esac
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -5 run.log
points=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' run.log | sort -u | head -4 | paste -sd, -)
case $status in
    0) verdict 0 "PASS equal from reset at every port and register" ;;
    1) verdict 1 "FAIL not equal at ${points:-a point not named}, difference in $work/difference.vcd" ;;
    2) verdict 2 "FAIL no answer" ;;
    *) verdict "$status" "FAIL refused or not run" ;;
esac
