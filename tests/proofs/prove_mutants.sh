#!/usr/bin/env bash
# ===========================================================================
# prove_mutants.sh
# Proofs that listed mutants change no port of the partition
# ===========================================================================
# Usage: prove_mutants.sh LIST BUILD_DIR [NAME ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/proofs
list=$(realpath "$1")
scratch=$(realpath -m "$2")
shift 2
jobs=${PROOF_JOBS:-2}
rtl_list=${PROOF_RTL_LIST:-rtl/mcs_chan.f}

cd "$root"
mkdir -p "$scratch"

# ---------------------------------------------------------------------------
# Partition for the patch proofs
# ---------------------------------------------------------------------------
# design RTL_DIR NAME OUT.il [--free-start] reads the partition from a
# copy of rtl/ as module NAME, with its registers and the queue macros'
# pins as ports
design() {
  local rtl=$1 name=$2 out=$3 free=${4:-}
  sed "s#^rtl/#$rtl/#" "$rtl_list" > "$out.f"
  bash "$here/read_rtl.sh" "$out.f" "$out.json" || return 1
  python3 "$here/formal_netlist.py" "$out.json" "$out.formal.json" $free > "$out.formal.log" || return 1
  yosys -q -l "$out.expose.log" -p "
    read_json $out.formal.json
    hierarchy -top mcs_chan
    delete t:\$scopeinfo
    expose -evert t:RM_IHPSG13_2P_256x32_c2_bm_bist
    expose -dff w:*
    rename mcs_chan $name
    write_rtlil $out" || return 1
}

# Gold and gate from reset in one miter, every output, memory pin and
# register compared but those the mutant's own properties take
prove_patch() {
  local name=$1 work=$2 depth=$3 apart=$4 environment=$5
  local patch_file=$here/mutant_$name.patch
  [ -f "$patch_file" ] || patch_file=$root/tests/cases/bench_fault_$name.patch
  [ -f "$scratch/gold.il" ] || { echo "error, no gold design" > "$work/result"; return; }

  # Found by their changed lines, since lines may move in a changed RTL
  cp -r rtl "$work/rtl"
  if ! python3 "$here/search_patch.py" "$patch_file" "$work" > "$work/patch.log" 2>&1; then
    echo "error, patch does not apply, see $work/patch.log" > "$work/result"
    return
  fi
  design "$work/rtl" gate "$work/gate.il" --free-start ||
    { echo "error, gate design failed, see $work/gate.il.*" > "$work/result"; return; }
  yosys -q -l "$work/miter.log" -p "
    read_rtlil $scratch/gold.il
    read_rtlil $work/gate.il
    miter -equiv -flatten -make_outputs gold gate miter
    hierarchy -top miter
    opt_clean
    write_rtlil $work/miter.il" ||
    { echo "error, miter failed, see $work/miter.log" > "$work/result"; return; }

  local add=()
  for file in ${environment//,/ }; do
    add+=(--add "$here/env_$file.svh")
  done
  [ -f "$here/mutant_$name.svh" ] && add+=(--add "$here/mutant_$name.svh")
  python3 "$here/wrapper.py" "$work/miter.il" "$work/wrapper.sv" --apart "$apart" "${add[@]}" > "$work/wrapper.log" ||
    { echo "error, wrapper failed, see $work/wrapper.log" > "$work/result"; return; }

  cat > "$work/proof.sby" << SBY
[options]
mode prove
depth $depth
timeout 5400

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
  local seconds=$((SECONDS - start))
  local verdict
  verdict=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -n 1 | sed 's/DONE (//')
  if [ "$verdict" = PASS ] && grep -q 'successful proof by k-induction' "$work/sby.log"; then
    echo "pass, k-induction at depth $depth, $seconds s" > "$work/result"
  elif grep -q 'summary: *failed assertion' "$work/sby.log"; then
    # The solver can stop while it writes the trace of a failed step, and
    # sby then ends in ERROR although the assertion failed
    local step=induction
    grep -q 'returned pass for basecase' "$work/sby.log" || step=basecase
    echo "fail, $(grep -c 'summary: *failed assertion' "$work/sby.log") assertions failed in the $step, $seconds s" > "$work/result"
  elif [ "$verdict" = UNKNOWN ]; then
    echo "fail, induction did not close at depth $depth (UNKNOWN), $seconds s" > "$work/result"
  else
    echo "error, ${verdict:-no result} after $seconds s, see $work/sby.log" > "$work/result"
  fi
}

# ---------------------------------------------------------------------------
# Netlist mutants
# ---------------------------------------------------------------------------
# m0 and its kin by invariants on the original's state
prove_induction() {
  local name=$1 work=$2 check=$3
  local status=0
  bash "$here/induction.sh" "$name" "$check" "$rtl_list" "$work/run" > "$work/induction.log" 2>&1 || status=$?
  local times
  times=$(grep -o 'in [0-9]* s$' "$work/induction.log" | awk '{ sum += $2 } END { print sum }')
  if [ $status -eq 0 ]; then
    echo "pass, inductive under $check, ${times:-0} s" > "$work/result"
  elif grep -q '^induction: search/engine_0/trace.vcd' "$work/induction.log" &&
       grep -q '^first difference' "$work/induction.log"; then
    echo "fail, $(grep '^first difference' "$work/induction.log" | sed 's/:$//'), ${times:-0} s" > "$work/result"
  else
    echo "error, see $work/induction.log" > "$work/result"
  fi
}

# Equivalence from reset, by the script in tools/ that the Makefile names
prove_equivalence() {
  local name=$1 work=$2
  if [ -z "${PROOF_EQUIVALENCE:-}" ]; then
    echo "error, no equivalence command given (PROOF_EQUIVALENCE)" > "$work/result"
    return
  fi
  local status=0
  env $PROOF_EQUIVALENCE "$work/run" "$name" "$rtl_list" "${PROOF_CELL_LIB:-}" "${PROOF_RAM_LIB:-}" \
      > "$work/equivalence.log" 2>&1 || status=$?
  local line
  line=$(grep '^proof:' "$work/equivalence.log" | tail -n 1)
  if [ $status -eq 0 ]; then
    echo "pass, ${line#proof: }" > "$work/result"
  elif [ $status -eq 1 ] && [ -s "$work/run/difference.vcd" ]; then
    echo "fail, ${line#proof: }" > "$work/result"
  else
    echo "error, exit $status, ${line:-no result}, see $work/equivalence.log" > "$work/result"
  fi
}

# ---------------------------------------------------------------------------
# Run the list
# ---------------------------------------------------------------------------
entries=()
while read -r name method expect arguments; do
  case "$name" in ''|'#'*) continue ;; esac
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  entries+=("$name $method $expect $arguments")
done < "$list"
[ ${#entries[@]} -eq 0 ] && { echo "proof: FAIL no proof chosen from $list"; exit 1; }

if printf '%s\n' "${entries[@]}" | grep -q '^[^ ]* patch '; then
  design "$root/rtl" gold "$scratch/gold.il" || echo "proof: clean design failed, see $scratch/gold.il.*"
fi

start=$SECONDS
for entry in "${entries[@]}"; do
  read -r name method expect arguments <<< "$entry"
  work=$scratch/${name}_$method
  rm -rf "$work" && mkdir -p "$work"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  case $method in
    patch)       prove_patch "$name" "$work" $arguments & ;;
    induction)   prove_induction "$name" "$work" $arguments & ;;
    equivalence) prove_equivalence "$name" "$work" & ;;
    *)           echo "error, unknown method $method" > "$work/result" ;;
  esac
done
wait

# A failing case must fail for the proof's own reason, never on an error
failed=0
for entry in "${entries[@]}"; do
  read -r name method expect arguments <<< "$entry"
  result=$(cat "$scratch/${name}_$method/result" 2>/dev/null || echo "error, no result")
  if [ "${result%%,*}" = "$expect" ]; then
    echo "proof: pass $name $method, $expect as expected ($result)"
  else
    echo "proof: FAIL $name $method, $expect expected ($result)"
    failed=1
  fi
done
echo "proof: ${#entries[@]} proofs in $((SECONDS - start)) s, $jobs at a time"
exit $failed
