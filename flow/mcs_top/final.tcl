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
save_checkpoint $env(STAGE_OUTPUT)
write_def     $final/$design.def
write_verilog $final/$design.v

# ---------------------------------------------------------------------------
# Parasitics by corner
# ---------------------------------------------------------------------------
# OpenROAD's extractor, which sign-off uses too, runs one corner to a
# session from the DEF, with the wire RC factors of each corner.
foreach corner $env(EXTRACTION_CORNERS) {
    set ::env(EXTRACT_DEF)    $final/$design.def
    set ::env(EXTRACT_CORNER) $corner
    set ::env(EXTRACT_SPEF)   $final/${design}_$corner.spef
    exec openroad -exit -no_splash -threads $threads flow/common/extract.tcl >& $reports/extract_$corner.log
}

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
