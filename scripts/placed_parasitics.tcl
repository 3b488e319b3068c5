# ===========================================================================
# placed_parasitics.tcl
# Estimated parasitics of a placed database
# ===========================================================================

foreach lib $env(KIT_LIBS) {
    read_liberty $lib
}
read_db $env(STAGE_INPUT)
source $env(KIT_RC)

estimate_parasitics -placement -spef_file $env(STAGE_OUTPUT)
