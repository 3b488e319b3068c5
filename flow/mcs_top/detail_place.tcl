# ===========================================================================
# detail_place.tcl
# Detailed placement and placed timing of the top
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_top/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
read_constraints $env(FUNC_SDC)

set_routing_layers -signal [join $signal_layers -]

detailed_placement
improve_placement
check_placement

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
report_stage_timing detailed $env(STAGE_RECORD)

set reports [file dirname $env(STAGE_RECORD)]
report_checks -path_delay max -group_path_count 20 -format end > $reports/detail_place.endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/detail_place.paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/detail_place.hold.rpt

write_def     [file rootname $env(STAGE_OUTPUT)].def
write_verilog [file rootname $env(STAGE_OUTPUT)].v

# A miss keeps its database beside the stage's for the paths to be read.
set wns [worst_slack -max]
if {$wns < $slack_target} {
    save_checkpoint [file rootname $env(STAGE_OUTPUT)].failed.odb
    error [format "placed setup slack %.3f ns misses the target of %.2f ns" $wns $slack_target]
}
save_checkpoint $env(STAGE_OUTPUT)
