# ===========================================================================
# metal_final.tcl
# Final views, parasitics and timing of a metal-only change
# ===========================================================================

source flow/common/open.tcl
foreach settings $env(METAL_SETTINGS) {
    source $settings
}
source flow/common/metal_change.tcl
set_thread_count $threads
set started [clock milliseconds]
set reports [file dirname $env(STAGE_RECORD)]
set final   [file dirname $env(STAGE_OUTPUT)]
set def     $final/$design.def

foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_timing_views
read_def $def
set ::clock_tree_built 1
read_constraints $env(FUNC_SDC)
close [open $env(STAGE_RECORD) w]

# ---------------------------------------------------------------------------
# Layout views
# ---------------------------------------------------------------------------
save_checkpoint $env(STAGE_OUTPUT)
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_power.v

# ---------------------------------------------------------------------------
# Opens, rule spacing, clock rule and antennas
# ---------------------------------------------------------------------------
set changed [read_list $env(METAL_NETS)]
check_opens $changed $env(STAGE_RECORD)
check_rule_spacing $changed $env(STAGE_RECORD)
check_clock_rules $changed $env(STAGE_RECORD)
set antennas [check_antennas -report_file $reports/metal_4_antennas.rpt]
append_record $env(STAGE_RECORD) [format "%-16s violations %d" antennas $antennas]
if {$antennas} {
    error "$antennas antenna violations, see $reports/metal_4_antennas.rpt"
}

# ---------------------------------------------------------------------------
# Parasitics by corner
# ---------------------------------------------------------------------------
foreach corner $env(EXTRACTION_CORNERS) {
    set ::env(EXTRACT_DEF)    $def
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
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/metal_4_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/metal_4_hold_endpoints.rpt
report_checks -path_delay max -through [get_nets $changed] -fields {slew cap fanout} -digits 3 -corner slow \
    > $reports/metal_4_changed_setup.rpt
report_checks -path_delay min -through [get_nets $changed] -fields {slew cap fanout} -digits 3 -corner fast \
    > $reports/metal_4_changed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_4_electrical.rpt
append_record $env(STAGE_RECORD) [format "%-16s %.1f s" metal_final [expr {([clock milliseconds] - $started) / 1000.0}]]
