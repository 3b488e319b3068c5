#!/usr/bin/env bash
# ===========================================================================
# bench_faults.sh
# Testbench checks seen failing on faulty RTL copies
# ===========================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
list=${1:-$root/tests/cases/bench_faults.txt}
scratch=$root/build/bench_faults
jobs=${FAULT_JOBS:-1}

cd "$root"
rm -rf "$scratch"
mkdir -p "$scratch/results"
started=$(date +%s)

# A run is a +test name, or plusargs joined by commas (test=random,seed=1)
run_pattern() {
  local run=${1#+}
  case "$run" in
    test=*) ;;
    *) run="test=$run" ;;
  esac
  echo "+${run//,/ +}"
}

# Runs one run of the bench; builds only when the build folder is new
bench_run() {
  local rtl_dir=$1 build=$2 pattern=$3 build_flag=""
  [ -x "$build/obj/mcs_tb" ] && build_flag=--no-build
  rm -f "$build"/test*.log
  RTL_DIR=$rtl_dir BENCH_BUILD=$build RUNS=$pattern bash tb/run_bench.sh $build_flag > "$build.out" 2>&1
}

run_log() {
  ls "$1"/test*.log 2>/dev/null | head -n 1
}

# One faulty copy: patch, build, run, and the expected line
check_fault() {
  local name=$1 patch=$2 run=$3 regex=$4 pattern=$5
  local copy=$scratch/$name reason="" rc log
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if ! patch -s -p1 -F 0 -N -d "$copy" < "tests/cases/$patch" > "$copy/patch.log" 2>&1; then
    reason="patch no longer applies, see $copy/patch.log"
  fi
  if [ -z "$reason" ]; then
    bench_run "$copy/rtl" "$copy/bench" "$pattern"
    rc=$?
    log=$(run_log "$copy/bench")
    if grep -q "bench build failed" "$copy/bench.out"; then
      reason="build failed, see $copy/bench/build.log"
    elif [ $rc -eq 0 ] || [ -z "$log" ]; then
      reason="run $run passes on the faulty copy"
    elif ! grep -q -E -- "$regex" "$log"; then
      reason="run $run fails without the expected line, see $log"
    fi
  fi
  echo "$reason" > "$scratch/results/$name"
}

# ---------------------------------------------------------------------------
# List
# ---------------------------------------------------------------------------
declare -A clean_result
names=()
reasons=()
faults=()
while read -r patch run regex; do
  case "$patch" in ''|'#'*) continue ;; esac
  name=$(basename "$patch" .patch)
  name=${name#bench_fault_}
  pattern=$(run_pattern "$run")
  reason=""

  # The run must exist once in the run list
  lines=$(grep -c -F -- "$pattern" tb/runs.txt)
  if [ -z "$regex" ]; then
    reason="no expected line given"
  elif [ "$lines" -ne 1 ]; then
    reason="run $run matches $lines lines of tb/runs.txt"
  elif [ ! -f "tests/cases/$patch" ]; then
    reason="no patch tests/cases/$patch"
  fi

  # Clean RTL passes the run, once per run
  if [ -z "$reason" ] && [ -z "${clean_result[$pattern]:-}" ]; then
    mkdir -p "$scratch/clean"
    if bench_run rtl "$scratch/clean" "$pattern" && [ -n "$(run_log "$scratch/clean")" ]; then
      clean_result[$pattern]=pass
    else
      clean_result[$pattern]=fail
    fi
  fi
  if [ -z "$reason" ] && [ "${clean_result[$pattern]}" != pass ]; then
    reason="clean RTL fails run $run, see $scratch/clean.out"
  fi

  names+=("$name")
  reasons+=("$reason")
  [ -z "$reason" ] && faults+=("$name"$'\t'"$patch"$'\t'"$run"$'\t'"$regex"$'\t'"$pattern")
done < "$list"

# ---------------------------------------------------------------------------
# Faulty copies, FAULT_JOBS at a time
# ---------------------------------------------------------------------------
for fault in ${faults[@]+"${faults[@]}"}; do
  IFS=$'\t' read -r name patch run regex pattern <<< "$fault"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  check_fault "$name" "$patch" "$run" "$regex" "$pattern" &
done
wait

# ---------------------------------------------------------------------------
# Verdicts in list order
# ---------------------------------------------------------------------------
failed=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  reason=${reasons[$index]}
  if [ -z "$reason" ]; then
    if [ -f "$scratch/results/$name" ]; then
      reason=$(cat "$scratch/results/$name")
    else
      reason="no result, the check of the copy did not end"
    fi
  fi
  if [ -z "$reason" ]; then
    echo "bench-fault: pass $name"
  else
    echo "bench-fault: FAIL $name $reason"
    failed=1
  fi
done

if [ ${#names[@]} -eq 0 ]; then
  echo "bench-fault: FAIL list $list holds no fault"
  failed=1
fi
echo "bench-fault: ${#names[@]} faulty copies in $(( $(date +%s) - started )) s, $jobs at a time"
exit $failed
