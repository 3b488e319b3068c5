# ===========================================================================
# abstract.tcl
# Abstract LEF and one corner's timing view of a level
# ===========================================================================

source flow/common/open.tcl
source $env(LEVEL_SETTINGS)
set_thread_count $threads

set corner $env(VIEW_CORNER)
set views  $env(STAGE_OUTPUT)

open_checkpoint $env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
read_spef $env(VIEW_SPEF)

# The level's settings name the layers that the level above cannot use
# over it. Supply pins on the first free layer stay pins.
if {$corner eq "slow"} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set region [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
    foreach layer $abstract_blocked_layers {
        create_obstruction -region $region -layer $layer
    }
    write_abstract_lef $views/$design.lef
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
