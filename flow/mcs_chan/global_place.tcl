# ===========================================================================
# global_place.tcl
# Global placement of the channel partition
# ===========================================================================

source flow/common/open.tcl
source flow/common/spares.tcl
source flow/mcs_chan/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
read_constraints $env(FUNC_SDC)

global_placement -timing_driven -routability_driven -density $place_density -skip_io

# Spare cells
insert_spares

save_checkpoint $env(STAGE_OUTPUT)
