# ===========================================================================
# scan_swap.tcl
# Scan twins for every flip-flop of the partition
# ===========================================================================

source flow/common/open.tcl
source flow/common/scan.tcl
source flow/mcs_chan/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
read_constraints $env(FUNC_SDC)

# Scan replacement has been seen to crash on a built power grid, so the swap
# comes before the grid.
set left [swap_scan_flops $scan_twins $scan_enable]
if {$left} {
    error "$left flip-flops have no scan twin"
}

save_checkpoint $env(STAGE_OUTPUT)
