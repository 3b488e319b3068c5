# ===========================================================================
# final.tcl
# Final database, DEF, netlist, parasitics and timing of the top
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_top/latency.tcl
source flow/mcs_top/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $env(FUNC_SDC)
set reports [file dirname $env(STAGE_RECORD)]
set final   [file dirname $env(STAGE_OUTPUT)]

# ---------------------------------------------------------------------------
# Layout views
# ---------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so the database
# and the DEF are written first.
save_checkpoint $env(STAGE_OUTPUT)
write_def     $final/$design.def
write_verilog $final/$design.v

# ---------------------------------------------------------------------------
# Parasitics by corner
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $env(KIT_RCX)
write_spef $final/${design}_nominal.spef

set channel [open $final/${design}_nominal.spef]
set nominal [read $channel]
close $channel
file delete $final/${design}_nominal.spef
if {![regexp -line {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $nominal line unit_value unit_name]} {
    error "no capacitance unit in the extracted parasitics"
}
foreach {corner scale} $extraction_corners {
    set unit [format "*C_UNIT %g %s" [expr {$unit_value * $scale}] $unit_name]
    set channel [open $final/${design}_$corner.spef w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT\s.*$} $nominal $unit]
    close $channel
}
unset nominal

foreach corner $env(TIMING_CORNERS) {
    read_spef -corner $corner $final/${design}_$corner.spef
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_corner_timing final $env(STAGE_RECORD)
report_cell_area final $env(STAGE_RECORD)
report_top_latency final $env(STAGE_RECORD)
report_clock_skew -digits 3 > $reports/final.skew.rpt
report_clock_latency -include_internal_latency -digits 3 > $reports/final.latency.rpt
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/final.setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/final.hold_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow > $reports/final.worst_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.rpt
