#!/usr/bin/env bash
# ===========================================================================
# induction.sh
# Netlist mutant proved unseen from reset by invariants
# ===========================================================================
# Usage: induction.sh NAME CHECK FILE_LIST WORK_DIR
# CHECK.sv beside this script holds the module proof with the invariants.
set -uo pipefail

name=$1
check=$2
file_list=$(realpath "$3")
work=$(realpath -m "$4")
here=$(cd "$(dirname "$0")" && pwd)
source_file=$here/$check.sv

rm -rf "$work"
mkdir -p "$work"
cd "$work"
[ -f "$source_file" ] || { echo "induction: FAIL  no $source_file"; exit 1; }

# Original and mutant netlists, memory macros cut
"$here/read_rtl.sh" "$file_list" rtl.json || exit 1
python3 "$here/formal_netlist.py" rtl.json formal.json || exit 1
yosys -q -l gold.log -p "
  read_json formal.json
  hierarchy -top mcs_chan
  expose -evert t:RM_IHPSG13_2P_256x32_c2_bm_bist
  delete =RM_IHPSG13_* =sg13g2_slgcp_1
  opt_clean
  write_json gold.json" || exit 1
python3 "$here/mutate.py" "$here/mutants.txt" "$name" gold.json gate.json || exit 1

# The original shows its registers and the nets that the check reads. The
# mutant's registers are cut so that its logic reads the original's state.
# Enables are unmapped first, because a cut register with an enable would
# hold its own value.
nets=$(grep -o '\.\\gold_[^ ]*' "$source_file" | sed 's/^\.\\gold_//' | sort -u)
yosys -q -l ports.log -p "
  read_json gold.json
  rename mcs_chan gold
  expose $(for net in $nets; do printf ' w:%s' "$net"; done)
  expose -dff
  write_json gold_ports.json
  design -reset
  read_json gate.json
  rename mcs_chan gate
  dffunmap
  expose -dff -cut
  write_json gate_cut.json" || exit 1
python3 "$here/shared_state.py" gold_ports.json gate_cut.json miter.sv || exit 1

yosys -q -l proof.log -p "
  read_json gold_ports.json
  read_json gate_cut.json
  read_verilog -sv miter.sv
  read_verilog -formal -sv $source_file
  hierarchy -top proof
  proc
  flatten
  setundef -undriven -anyseq
  opt -full
  write_rtlil proof.il" || exit 1

# sby_run TASK MODE DEPTH ENGINE, 30 minutes at most
sby_run() {
  cat > "$1.sby" <<SBY
[options]
mode $2
depth $3
timeout 1800

[engines]
$4

[script]
read_rtlil proof.il
prep -top proof

[files]
proof.il
SBY
  local start=$SECONDS
  sby -f "$1.sby" > "$1.out" 2>&1
  echo "induction: $name under $check, $2 to depth $3: $(grep -o 'DONE (.*)' "$1.out" || echo 'no result') in $((SECONDS - start)) s"
}

sby_run proof prove 2 "smtbmc z3"
if grep -q 'DONE (PASS, rc=0)' proof.out; then

  # Every cover reached from reset
  sby_run cover cover 24 "smtbmc yices"
  if ! grep -q 'DONE (PASS, rc=0)' cover.out; then
    echo "induction: $name proved, but a cover of $check was not reached, so the proof may say nothing"
    exit 1
  fi
  grep -o 'reached cover statement.* step [0-9]*' cover.out | sed 's/^/induction: /'
  echo "induction: $name proved, no output or register changes from reset"
  exit 0
fi

# Unproved, so search from reset for the first cycle in which the mutant's
# logic makes another state or output of the original's state
sby_run search bmc 24 "smtbmc yices"
for trace in search/engine_0/trace.vcd proof/engine_0/trace_induct.vcd; do
  if [ -f "$trace" ]; then
    echo "induction: $trace"
    python3 "$here/first_difference.py" "$trace"
    break
  fi
done
echo "induction: $name not proved"
exit 1
