#!/usr/bin/env bash
# ===========================================================================
# netlist.sh
# Netlists of the equality proof with their registers as outputs
# ===========================================================================
# Usage: netlist.sh golden REF.v REGISTERS OUT.v
#        netlist.sh candidate TOP FILE_LIST REGISTERS OUT.v BOX LIBS...
# BOX names a module read as a black box, or is "-".
set -euo pipefail

mode=$1
shift

# Names of a selection that Yosys wrote, without the module
registers_of() {
    grep -v '^[[:space:]]*$' "$1" | sed 's#^[^/]*/##' | sort -u
}

case $mode in
golden)
    ref=$(realpath "$1")
    registers=$(realpath -m "$2")
    out=$(realpath -m "$3")

    # The reference keeps the word-level cells. Every register's output
    # becomes a port of the same name.
    yosys -q -l "${out%.v}.log" -p "
      read_verilog -icells $ref
      select -write $registers.raw t:\$*dff* t:\$*dlatch* %u %co:+[Q] w:* %i
      expose -dff
      write_verilog -noexpr -noattr $out"
    registers_of "$registers.raw" > "$registers"
    rm "$registers.raw"
    echo "netlist: golden with $(wc -l < "$registers") register outputs"
    ;;

candidate)
    top=$1
    file_list=$(realpath "$2")
    registers=$(realpath "$3")
    out=$(realpath -m "$4")
    box=$5
    shift 5
    libraries=$*
    sources=$(grep -v '^[[:space:]]*$' "$file_list" | tr '\n' ' ')
    include=$(dirname "$(head -1 "$file_list")")
    sed "s#^#$top/#" "$registers" > "$out.selection"
    box_option=
    [ "$box" = - ] || box_option="--blackboxed-module $box"

    # Read as the mutant proofs read the RTL, the kit cells and memories as
    # boxes from their libraries. The equivalence checker takes no x in a
    # candidate, so an x left after mapping is tied to 0. That cannot hide a
    # difference, because the proof leaves every x of the golden free.
    yosys -q -l "${out%.v}.log" -p "
      read_liberty -lib $libraries
      read_slang --top $top -j 1 --single-unit --compat vcs --ignore-timing --ignore-assertions \
                 --unroll-limit 100000 $box_option -I$include $sources
      hierarchy -top $top
      proc
      flatten
      opt_expr -mux_undef -mux_bool
      opt_clean
      select -write $out.registers.raw t:\$*dff* t:\$*dlatch* %u %co:+[Q] w:* %i
      select -read $out.selection
      expose -dff
      select -clear
      opt_dff -nodffe -nosdff
      techmap
      opt_expr -mux_undef
      setundef -zero
      opt_clean
      stat
      write_verilog -noexpr -noattr $out"
    # The box is one box whatever its parameters, as in the golden
    if [ "$box" != - ]; then
        perl -0pi -e "s/^(\s*)\Q$box\E #\(.*?\n\s*\) /\$1$box /gms" "$out"
    fi

    # Every register of the golden must be a register here, under its own name
    missing=$(comm -23 "$registers" <(registers_of "$out.registers.raw"))
    if [ -n "$missing" ]; then
        echo "netlist: FAIL  registers of the golden that the candidate lacks:"
        echo "$missing" | head -20 | sed 's/^/  /'
        exit 1
    fi
    added=$(comm -13 "$registers" <(registers_of "$out.registers.raw") | wc -l)
    echo "netlist: candidate with $(wc -l < "$registers") register outputs, $added registers of its own"
    ;;

*)
    echo "netlist: mode golden or candidate, not $mode"
    exit 1
    ;;
esac
