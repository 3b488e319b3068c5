# ===========================================================================
# scan_stitch.tcl
# Scan chains by location, then port buffers and repair
# ===========================================================================

source flow/common/open.tcl
source flow/common/scan.tcl
source flow/mcs_chan/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
read_constraints $env(FUNC_SDC)

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set stitched [stitch_scan_chains $scan_chains $scan_inputs $scan_outputs $scan_band]
if {$stitched != [llength [get_ports $scan_inputs*]]} {
    error "$stitched chains stitched for [llength [get_ports $scan_inputs*]] scan inputs"
}

# ---------------------------------------------------------------------------
# Buffers and repair
# ---------------------------------------------------------------------------
# Port buffers come after the stitch, so that the scan outputs get theirs.
estimate_parasitics -placement
buffer_ports
foreach tie_port $tie_ports {
    repair_tie_fanout $tie_port
}
repair_design
repair_timing -setup

report_stage_timing global $env(STAGE_RECORD) $slack_target
save_checkpoint $env(STAGE_OUTPUT)
write_def     [file rootname $env(STAGE_OUTPUT)].def
write_verilog [file rootname $env(STAGE_OUTPUT)].v
