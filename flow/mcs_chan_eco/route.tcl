# ===========================================================================
# route.tcl
# Detailed route of the changed nets, antenna check and fill
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_chan/settings.tcl
source flow/mcs_chan_eco/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $env(FUNC_SDC)
set block   [ord::get_db_block]
set reports [file dirname $env(STAGE_RECORD)]

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# The router keeps every sound wire, so only the nets that the first stage
# left without wires are routed.
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets to route"

lassign $signal_layers bottom_layer top_layer
detailed_route -output_drc $reports/eco_2_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set antennas [check_antennas -report_file $reports/eco_2_antennas.rpt]
puts "check: $antennas antenna violations after detailed route"

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement -prefix $eco_filler_prefix $filler_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set channel [open $reports/eco_2_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "check: $violations route violations after detailed route"
set channel [open $env(STAGE_RECORD) a]
puts $channel [format "%-16s nets %6d routed  violations %d  antennas %d" detail_route $unrouted $violations $antennas]
close $channel
report_cell_area detail_route $env(STAGE_RECORD)

save_checkpoint $env(STAGE_OUTPUT)
