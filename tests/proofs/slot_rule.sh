#!/usr/bin/env bash
# ===========================================================================
# slot_rule.sh
# Slot broadcast rule proved on the top's sequencer
# ===========================================================================
# Usage: slot_rule.sh BUILD_DIR [PATCH]
# With a patch the sequencer is a faulty copy, and the proof must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/proofs
work=$(realpath -m "$1")
patch_file=${2:+$(realpath "$2")}

cd "$root"
rm -rf "$work" && mkdir -p "$work"

# Sequencer with its table SRAM wrappers
rtl=rtl
if [ -n "$patch_file" ]; then
  cp -r rtl "$work/rtl"
  if ! python3 "$here/search_patch.py" "$patch_file" "$work" > "$work/patch.log" 2>&1; then
    echo "slot-rule: FAIL $patch_file does not apply, see $work/patch.log"
    exit 1
  fi
  rtl=$work/rtl
fi
printf '%s\n' "$rtl/mcs_clock_gate.sv" "$rtl/mcs_sram_1p_256x32.sv" "$rtl/mcs_top_sequencer.sv" > "$work/sequencer.f"

# Clock gates become enables, and the macros' read data are free. The cycle
# count is cut and free in every cycle, which covers its real sequence, so
# that an epoch can come at once and a fault shows within a few cycles
# instead of after 4,090.
bash "$here/read_rtl.sh" "$work/sequencer.f" "$work/sequencer.json" mcs_top_sequencer ||
  { echo "slot-rule: FAIL reading the sequencer, see $work/sequencer.log"; exit 1; }
python3 "$here/formal_netlist.py" "$work/sequencer.json" "$work/formal.json" > "$work/formal.log" ||
  { cat "$work/formal.log"; echo "slot-rule: FAIL preparing the netlist"; exit 1; }
cat "$work/formal.log"

# Functional mode, should the sequencer take scan_en for clock gates
scan_tie=
grep -q '"scan_en"' "$work/formal.json" && scan_tie="delete -port w:scan_en; connect -set scan_en 1'b0"

yosys -q -l "$work/expose.log" -p "
  read_json $work/formal.json
  hierarchy -top mcs_top_sequencer
  $scan_tie
  delete t:\$scopeinfo
  expose -evert t:RM_IHPSG13_1P_256x32_c2_bm_bist
  delete =RM_IHPSG13_* =sg13g2_slgcp_1
  select -assert-min 1 w:cycle_count %ci1 t:*dff* %i
  expose -input w:cycle_count
  expose w:state w:next_length
  opt_clean
  write_rtlil $work/sequencer.il" ||
  { echo "slot-rule: FAIL cutting the macros and the cycle count, see $work/expose.log"; exit 1; }

cat > "$work/slot_rule.sby" << SBY
[options]
mode prove
depth 24
timeout 3600

[engines]
smtbmc z3

[script]
read_rtlil sequencer.il
read -formal slot_rule.sv
prep -top slot_rule
flatten
setundef -undriven -anyseq

[files]
$work/sequencer.il
$here/slot_rule.sv
SBY

start=$SECONDS
(cd "$work" && sby -f slot_rule.sby > sby.log 2>&1)
seconds=$((SECONDS - start))
verdict=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -n 1 | sed 's/DONE (//')
grep -h 'Assert failed\|failed assertion\|successful proof' "$work/sby.log" | sed 's/^.*\] */slot-rule: /' | sort -u | head -n 8

# A faulty copy must break the rule itself in a trace from reset
if [ -z "$patch_file" ] && [ "$verdict" = PASS ] && grep -q 'successful proof by k-induction' "$work/sby.log"; then
  echo "slot-rule: pass, proved by k-induction at depth 24 in $seconds s"
elif [ -n "$patch_file" ] && [ "$verdict" = FAIL ] && grep -Eq 'basecase.*Assert failed.*(owner|window)_rule' "$work/sby.log" &&
     [ -s "$work/slot_rule/engine_0/trace.vcd" ]; then
  echo "slot-rule: pass, the faulty copy breaks the rule from reset, in $seconds s"
else
  echo "slot-rule: FAIL, ${verdict:-no result} after $seconds s, see $work/sby.log"
  exit 1
fi
