# ===========================================================================
# scan_swap.tcl
# Scan twins for every flip-flop of the top
# ===========================================================================

source flow/common/open.tcl
source flow/common/scan.tcl
source flow/mcs_top/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
read_constraints $env(FUNC_SDC)

# The swap runs before the grid, because odb edits of instances crash once
# the supply wires are in place.
set left [swap_scan_flops $scan_twins $scan_enable]
if {$left} {
    error "$left flip-flops have no scan twin"
}

save_checkpoint $env(STAGE_OUTPUT)
