# ===========================================================================
# detail_route.tcl
# Detailed route, antenna check and fill of the top
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_top/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $env(FUNC_SDC)
set reports [file dirname $env(STAGE_RECORD)]

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
lassign $route_layers bottom_layer top_layer
detailed_route -output_drc $reports/detail_route.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set antennas [check_antennas -report_file $reports/detail_route.antennas.rpt]
puts "check: $antennas antenna violations after detailed route"

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set channel [open $reports/detail_route.drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "check: $violations route violations after detailed route"
report_cell_area detail_route $env(STAGE_RECORD)

save_checkpoint $env(STAGE_OUTPUT)
