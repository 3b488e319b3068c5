# ===========================================================================
# eco_change_limit.tcl
# ECO cell count held to a limit of 0.1%
# ===========================================================================

source flow/mcs_chan/settings.tcl
source flow/mcs_chan_eco/settings.tcl
source flow/mcs_chan_eco/edits.tcl

foreach lib $env(KIT_LIBS) {
    read_liberty $lib
}
read_db $env(CASE_INPUT)

check_changed_cells $env(FROZEN_CELLS) 0.001 $env(CASE_RECORD) $env(CASE_LISTING)
