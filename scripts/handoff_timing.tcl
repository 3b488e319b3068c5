# ===========================================================================
# handoff_timing.tcl
# Worst slack of one level from its hand-off views
# ===========================================================================

foreach lib $env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $env(HANDOFF_NETLIST)
link_design $env(HANDOFF_TOP)
read_spef $env(HANDOFF_SPEF)
read_sdc $env(HANDOFF_SDC)

# Late checks include recovery and output setup, early ones removal and
# output hold, as the sign-off figures count them.
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "handoff-timing: %s setup %.4f hold %.4f" $env(HANDOFF_LABEL) $setup $hold]
