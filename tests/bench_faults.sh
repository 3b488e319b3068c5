#!/usr/bin/env bash
# ===========================================================================
# bench_faults.sh
# Testbench checks seen failing on faulty RTL copies
# ===========================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
list=${1:-$root/tests/cases/bench_faults.txt}
scratch=$root/build/bench_faults

cd "$root"
rm -rf "$scratch"
mkdir -p "$scratch"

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

declare -A clean_result
failed=0
count=0

while read -r patch run regex; do
  case "$patch" in ''|'#'*) continue ;; esac
  count=$((count + 1))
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

  # Faulty copy
  if [ -z "$reason" ]; then
    copy=$scratch/$name
    if [ ! -d "$copy/rtl" ]; then
      mkdir -p "$copy"
      cp -r rtl "$copy/rtl"
      if ! patch -s -p1 -F 0 -N -d "$copy" < "tests/cases/$patch" > "$copy/patch.log" 2>&1; then
        reason="patch no longer applies, see $copy/patch.log"
        rm -rf "$copy/rtl"
      fi
    fi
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

  if [ -z "$reason" ]; then
    echo "bench-fault: pass $name"
  else
    echo "bench-fault: FAIL $name $reason"
    failed=1
  fi
done < "$list"

if [ $count -eq 0 ]; then
  echo "bench-fault: FAIL list $list holds no fault"
  failed=1
fi
exit $failed
