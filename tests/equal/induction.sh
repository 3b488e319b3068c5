#!/usr/bin/env bash
# ===========================================================================
# induction.sh
# Partition RTL equal to the release's by k-induction
# ===========================================================================
# Usage: induction.sh WORK_DIR NAME RELEASE_LIST PRESENT_LIST DEPTH TIMEOUT_S
set -uo pipefail

work=$(realpath -m "$1")
name=$2
release_list=$(realpath "$3")
present_list=$(realpath "$4")
depth=$5
timeout=$6
root=$(cd "$(dirname "$0")/../.." && pwd)
proofs=$root/tests/proofs
start=$SECONDS

# $(verdict STATUS TEXT): the one line of the proof
verdict() {
    echo "prove-equal-induction: $name $2 (exit $1, $((SECONDS - start)) s)"
    exit "$1"
}

rm -rf "$work"
mkdir -p "$work"
cd "$work"

# Netlists of both sides
# Gated registers take enables, and each SRAM macro is cut: its inputs
# become outputs to compare, its read data an input that both sides share.
# The table macro's box, which the cell stubs carry, goes as well.
# The release shows its registers as outputs. Start values are dropped,
# because the reset in the first cycle sets every register.
for side in release present; do
    list=${side}_list
    "$proofs/read_rtl.sh" "${!list}" "$side.json" || verdict 3 "$side RTL not read"
    python3 "$proofs/formal_netlist.py" "$side.json" "${side}_formal.json" || verdict 3 "$side netlist not prepared"
    expose=
    [ "$side" = present ] || expose="expose -dff"
    yosys -q -l "${side}_ports.log" -p "
      read_json ${side}_formal.json
      hierarchy -top mcs_chan
      expose -evert t:RM_IHPSG13_2P_256x32_c2_bm_bist
      delete =RM_IHPSG13_2P_256x32_c2_bm_bist =RM_IHPSG13_1P_256x32_c2_bm_bist =sg13g2_slgcp_1
      setattr -unset init w:*
      $expose
      opt_clean
      rename mcs_chan $side
      write_json ${side}_ports.json" || verdict 3 "$side netlist not cut"
done

# Miter on the release's registers
python3 "$root/tests/equal/miter.py" release.json release_ports.json present_ports.json present_cut.json miter.sv || \
    verdict 3 "miter not written"
yosys -q -l miter.log -p "
  read_json release_ports.json
  read_json present_cut.json
  read_verilog -formal -sv miter.sv
  hierarchy -top miter
  proc
  flatten
  setundef -undriven -anyseq
  opt -full
  check -assert
  write_rtlil miter.il" || verdict 3 "miter not built"

cat > proof.sby <<SBY
[options]
mode prove
depth $depth
timeout $timeout

[engines]
smtbmc yices

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
SBY

# Basecase and induction run as two processes
sby -f proof.sby > proof.out 2>&1
status=$?
grep -h 'summary: engine\|summary: successful\|Assert failed\|DONE' proof.out | sed 's/^.*\] */sby: /'

result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' proof.out | tail -1)
basecase=$(grep -c 'returned FAIL for basecase\|basecase: *Assert failed' proof.out)
case $result in
    PASS)
        [ "$status" -eq 0 ] || verdict 2 "FAIL sby ended with $status after PASS"
        verdict 0 "PASS equal from reset at every port, SRAM input and register of the release, k-induction to depth $depth" ;;
    FAIL)
        trace=$(ls proof/engine_*/trace.vcd 2>/dev/null | head -1)
        if [ "$basecase" -gt 0 ] && [ -n "$trace" ]; then
            step=$(sed -n 's/.*failed assertion .* step \([0-9]*\)$/\1/p' proof.out | head -1)
            failed=$(sed -n 's/.*Assert failed in miter: \([a-z_0-9]*\).*/\1/p' proof.out | sort -u | \
                     while read -r label; do sed -n "s#^ *$label: .*// ##p" miter.sv; done | head -8 | paste -sd, -)
            verdict 1 "FAIL not equal in cycle ${step:-?} from reset at ${failed:-an assertion not named}, trace $work/$trace"
        fi
        verdict 2 "FAIL induction step failed, no difference from reset within $depth cycles" ;;
    "")
        verdict 4 "FAIL no result from sby" ;;
    *)
        verdict 2 "FAIL $result" ;;
esac
