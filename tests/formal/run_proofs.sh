#!/usr/bin/env bash
# ===========================================================================
# run_proofs.sh
# Proofs that the writeback reset of the queue read is unseen
# ===========================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$root/build/formal

cd "$root"
rm -rf "$scratch"
mkdir -p "$scratch"

# Copies of rtl/ with one fault each
for fault in writeback_no_reset writeback_reset_one queue_write_ahead; do
  mkdir -p "$scratch/$fault"
  cp -r rtl "$scratch/$fault/rtl"
  if ! patch -s -p1 -F 0 -N -d "$scratch/$fault" < "tests/cases/proof_fault_$fault.patch" > "$scratch/$fault/patch.log" 2>&1; then
    echo "proof: FAIL tests/cases/proof_fault_$fault.patch no longer applies"
    exit 1
  fi
done

# The pair needs the changed queue read under a name of its own
for fault in writeback_no_reset writeback_reset_one; do
  sed 's/^module mcs_chan_queue_read$/module mcs_chan_queue_read_mutant/' \
    "$scratch/$fault/rtl/mcs_chan_queue_read.sv" > "$scratch/$fault/mcs_chan_queue_read_mutant.sv"
  if ! grep -q '^module mcs_chan_queue_read_mutant$' "$scratch/$fault/mcs_chan_queue_read_mutant.sv"; then
    echo "proof: FAIL no module line to rename in the $fault copy"
    exit 1
  fi
done

# Proof file, task, expected result
failed=0
cd tests/formal
while read -r file task expected; do
  job=${file%.sby}
  timeout 3600 sby -f --prefix "$scratch/$job" "$file" "$task" > "$scratch/${job}_$task.log" 2>&1
  result=$(grep -o 'DONE ([A-Z]*' "$scratch/${job}_$task.log" | tail -n 1 | cut -c7-)
  if [ "$result" = "$expected" ]; then
    echo "proof: pass $job $task, $result as expected"
  else
    echo "proof: FAIL $job $task gave ${result:-no result}, $expected expected, see $scratch/${job}_$task.log"
    failed=1
  fi
done <<'LIST'
writeback_reset.sby mutant PASS
writeback_reset.sby fault  FAIL
queue_fill.sby      design PASS
queue_fill.sby      fault  FAIL
LIST
exit $failed
