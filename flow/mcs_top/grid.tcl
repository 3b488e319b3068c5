# ===========================================================================
# grid.tcl
# Power grid of the top
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_top/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
read_constraints $env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set partitions [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $chan_master ? $inst : [continue]}
}]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
# The SRAMs' array supply shares VDD with their periphery.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Strap positions
# ---------------------------------------------------------------------------
# TopMetal1 straps are laid out from the middle of the die, where the two
# table SRAMs meet, so that no strap ends half over an SRAM's grid.
set core_left    [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set middle       [expr {[[$block getDieArea] xMax] / double($dbu) / 2}]
set strap_offset [expr {fmod($middle - $core_left - $strap_width / 2, $strap_pitch / 2)}]

# The rows under the partitions get a TopMetal2 pair inside their band.
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set band_top    [expr {[[[lindex $partitions 0] getBBox] yMin] / double($dbu)}]
set top_strap_offset [expr {($band_top - $core_bottom - 2 * $top_strap_width - $top_strap_spacing) / 2}]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# TopMetal2 carries power only. Its lines stay at most 5 um wide and at least
# 5 um apart, so the wide-line spacing rule of that layer holds throughout.
# The rails join TopMetal1 directly and the core has no Metal5 straps. Metal5
# straps along the rails would take vias over their whole length, which close
# Metal2 and Metal4 to every upright wire.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_ring    -grid top -layers {TopMetal2 TopMetal1} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe  -grid top -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid top -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_stripe  -grid top -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -spacing $top_strap_spacing -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# Their grid ends in upright TopMetal1 pins, which the TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -cells $chan_master -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Table SRAMs
# ---------------------------------------------------------------------------
# Their supplies are upright Metal4 stripes, so Metal5 straps cross them.
define_pdn_grid -name tables -macro -cells $table_master -voltage_domains CORE \
    -halo $table_grid_halo
add_pdn_stripe  -grid tables -layer Metal5 -width $table_strap_width -pitch $table_strap_pitch \
    -offset $table_strap_offset
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# The top's TopMetal1 straps stay off the partitions, whose own grid holds
# that layer there. The blockages serve pdngen alone and go afterwards.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set fences [lmap inst $partitions {
    set bounds [$inst getBBox]
    odb::dbObstruction_create $block $top_metal [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]
}]

pdngen

foreach fence $fences {
    odb::dbObstruction_destroy $fence
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_checkpoint $env(STAGE_OUTPUT)
write_def [file rootname $env(STAGE_OUTPUT)].def
