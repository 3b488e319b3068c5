# ===========================================================================
# final.tcl
# Final views of the ECO and its count of changed cells
# ===========================================================================

source flow/mcs_chan/final.tcl
source flow/mcs_chan_eco/settings.tcl
source flow/mcs_chan_eco/edits.tcl

write_verilog -include_pwr_gnd $final/${design}_power.v

# ---------------------------------------------------------------------------
# Changed cells
# ---------------------------------------------------------------------------
check_changed_cells $env(FROZEN_CELLS) $changed_cells_limit $env(STAGE_RECORD) $reports/eco_3_changed_cells.txt
