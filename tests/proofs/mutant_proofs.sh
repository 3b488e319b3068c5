#!/usr/bin/env bash
# ===========================================================================
# mutant_proofs.sh
# Proofs that surviving draw mutants change no port of the partition
# ===========================================================================

# Usage: bash tests/proofs/mutant_proofs.sh [NAME ...]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/proofs
list=${PROOF_LIST:-$here/proofs.txt}
scratch=${PROOF_BUILD:-$root/build/mutant_proofs}

cd "$root"
mkdir -p "$scratch"
scratch=$(cd "$scratch" && pwd)

# Partition sources in compile order, the queue memory as a box
sources() {
  grep -v 'mcs_sram_2p_256x64' rtl/mcs_chan.f | sed "s#^rtl/#$1/#"
}

# RTL folder to an RTLIL module NAME with its registers and the memory's
# ports as ports
design() {
  local rtl=$1 name=$2 out=$3
  yosys -q -l "$out.read.log" -p "
    read_verilog -sv -lib $here/stubs.v
    read_slang --top mcs_chan -j 1 --single-unit --ignore-timing --ignore-assertions $(sources "$rtl" | tr '\n' ' ')
    hierarchy -top mcs_chan
    proc
    flatten
    delete t:\$scopeinfo
    opt_clean
    write_json $out.json" || return 1
  python3 "$here/clock_gates.py" "$out.json" "$out.enabled.json" mcs_chan > "$out.gates.log" || return 1
  yosys -q -l "$out.expose.log" -p "
    read_json $out.enabled.json
    hierarchy -top mcs_chan
    opt_clean
    expose -evert t:mcs_sram_2p_256x64
    expose -dff w:*
    rename mcs_chan $name
    write_rtlil $out" || return 1
}

prove() {
  local name=$1 depth=$2 apart=$3 environment=$4
  local work=$scratch/$name
  rm -rf "$work" && mkdir -p "$work"
  cp -r rtl "$work/rtl"
  local patch_file=$here/mutant_$name.patch
  [ -f "$patch_file" ] || patch_file=$root/tests/cases/bench_fault_$name.patch
  patch -s -p1 -F 0 -N -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 ||
    { echo "patch does not apply, see $work/patch.log" > "$work/result"; return; }
  design "$work/rtl" gate "$work/gate.il" ||
    { echo "gate design failed, see $work/gate.il.*.log" > "$work/result"; return; }
  yosys -q -l "$work/miter.log" -p "
    read_rtlil $scratch/gold.il
    read_rtlil $work/gate.il
    miter -equiv -flatten -make_outputs gold gate miter
    hierarchy -top miter
    opt_clean
    write_rtlil $work/miter.il" ||
    { echo "miter failed, see $work/miter.log" > "$work/result"; return; }
  local add=()
  for file in $(echo "$environment" | tr ',' ' '); do
    add+=(--add "$here/env_$file.svh")
  done
  [ -f "$here/mutant_$name.svh" ] && add+=(--add "$here/mutant_$name.svh")
  python3 "$here/wrapper.py" "$work/miter.il" "$work/wrapper.sv" --apart "$apart" "${add[@]}" > "$work/wrapper.log" ||
    { echo "wrapper failed" > "$work/result"; return; }
  cat > "$work/proof.sby" << SBY
[options]
mode prove
depth $depth

[engines]
smtbmc --syn yices

[script]
read_rtlil miter.il
read -formal wrapper.sv
prep -top proof_top

[files]
$work/miter.il
$work/wrapper.sv
SBY
  local start=$SECONDS
  (cd "$work" && sby -f proof.sby > sby.log 2>&1)
  local verdict
  verdict=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -n 1 | sed 's/DONE (//')
  if [ "$verdict" = PASS ] && grep -q 'successful proof by k-induction' "$work/sby.log"; then
    echo "pass, k-induction at depth $depth, $((SECONDS - start)) s" > "$work/result"
  elif grep -q 'summary: *failed assertion' "$work/sby.log"; then
    # The solver can stop while it writes the trace of a failed step, and
    # sby then ends in ERROR although the assertion failed
    echo "FAIL, $(grep -c 'summary: *failed assertion' "$work/sby.log") assertions failed, see $work/sby.log" > "$work/result"
  else
    echo "${verdict:-ERROR}, see $work/sby.log" > "$work/result"
  fi
}

# Gold once
design rtl gold "$scratch/gold.il" || { echo "mutant-proof: FAIL clean design, see $scratch"; exit 1; }

names=()
while read -r name depth apart environment; do
  case "$name" in ''|'#'*) continue ;; esac
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  names+=("$name")
  prove "$name" "$depth" "$apart" "$environment" &
done < "$list"
wait

failed=0
[ ${#names[@]} -eq 0 ] && { echo "mutant-proof: FAIL no proof chosen"; exit 1; }
for name in "${names[@]}"; do
  result=$(cat "$scratch/$name/result" 2>/dev/null || echo "no result")
  case "$result" in
    pass*) echo "mutant-proof: pass $name ($result)" ;;
    *) echo "mutant-proof: FAIL $name ($result)"; failed=1 ;;
  esac
done
exit $failed
