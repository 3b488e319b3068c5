# ===========================================================================
# detail_place.tcl
# Detailed placement of the channel partition
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_chan/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
read_constraints $env(FUNC_SDC)

detailed_placement
improve_placement
check_placement

report_stage_timing detailed $env(STAGE_RECORD) $slack_target

# Slowest paths and the routes' crowding, for reading before any change
set reports [file dirname $env(STAGE_RECORD)]
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_3_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/3_3_worst_path.rpt
set_routing_layers -signal [join $signal_layers -]
check_routability -report_file $reports/3_3_congestion.rpt
save_checkpoint $env(STAGE_OUTPUT)
write_def [file rootname $env(STAGE_OUTPUT)].def
