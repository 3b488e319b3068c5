# ===========================================================================
# grid.tcl
# Power grid of the channel partition
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_chan/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
read_constraints $env(FUNC_SDC)

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
# The memories' array supply shares VDD with their periphery.
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails on the rows, joined to upright straps that are also the partition's
# supply pins. The top level lands its own grid on these straps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe  -grid core -layer $rail_layer  -width $rail_width -followpins
add_pdn_stripe  -grid core -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer]

# ---------------------------------------------------------------------------
# Memory grid
# ---------------------------------------------------------------------------
# The memories' supply pins run upright on Metal4 over their whole height.
# Straps across them on Metal5 reach those pins and the straps above.
define_pdn_grid -name memories -macro -cells $queue_macro -voltage_domains CORE \
    -halo $macro_grid_halo
add_pdn_stripe  -grid memories -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $strap_layer]

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_checkpoint $env(STAGE_OUTPUT)
