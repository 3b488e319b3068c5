# ===========================================================================
# global_route.tcl
# Global route, antenna repair and repair on routed estimates
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_chan/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $env(FUNC_SDC)
set reports [file dirname $env(STAGE_RECORD)]

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair on routed estimates
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_timing routed_estimate $env(STAGE_RECORD)

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $env(SHIFT_SDC) $env(FUNC_SDC) $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]
puts "check: $antennas antenna violations after global route"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_timing global_route $env(STAGE_RECORD)
report_cell_area global_route $env(STAGE_RECORD)
report_clock_latency_summary global_route $env(STAGE_RECORD)
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/5_1_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/5_1_hold_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow > $reports/5_1_worst_path.rpt

save_checkpoint $env(STAGE_OUTPUT)
