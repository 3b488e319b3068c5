# ===========================================================================
# floorplan.tcl
# Outline, queue memories, rows and pins of the channel partition
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_chan/settings.tcl
set_thread_count $threads

open_netlist $env(STAGE_INPUT) $design
read_constraints $env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------
# Flip-flops count at the area of their scan twins, which replace them
# before placement.
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        if {$name in $macro_masters} {
            lappend macros $inst
        }
    } elseif {[dict exists $scan_twins $name]} {
        set cell_area [expr {$cell_area + [master_area [[ord::get_db] findMaster [dict get $scan_twins $name]]]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 2} {
    error "expected two queue memories of $queue_macro, found [llength $macros]"
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
    }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

set core_area   [expr {($growth * $cell_area + $macro_area) / $utilization}]
set core_width  [snap_up [expr {max($core_area / $core_height, $macro_width + 2 * ($side_channel + $macro_halo))}] [expr {2 * $site_width}]]

# Where the SRAMs and their side channels set the width, the height follows
# from the area instead, so the utilization still meets its target.
set row_pitch   3.78
if {$core_width * $core_height > $core_area} {
    set core_height [expr {round($core_area / $core_width / $row_pitch) * $row_pitch}]
}

puts [format "outline: cells with scan %.0f um2, macros %.0f um2, core %.0f um2, %.2f x %.2f um" \
          $cell_area $macro_area $core_area $core_width $core_height]

# The outline was frozen with the RTL of release 1.1, and the top's
# floorplan and the die-area goal rest on it. The core keeps that size, and
# the utilization follows from the cells.
lassign $frozen_core core_width core_height
puts [format "outline: frozen core %.2f x %.2f um, %.1f%% of it for the derived core" \
          $core_width $core_height [expr {100.0 * $core_area / ($core_width * $core_height)}]]

lassign $core_margin margin_x margin_y
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set die_ux  [expr {$core_ux + $margin_x}]
set die_uy  [expr {$core_uy + $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

lassign $track_pitch x_pitch y_pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch \
        -x_offset [expr {$x_pitch / 2}] -y_offset [expr {$y_pitch / 2}]
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# ---------------------------------------------------------------------------
# Queue memories
# ---------------------------------------------------------------------------
# Both memories face north. The lower one sits on the core edge, and the band
# above it holds the capture flip-flops of its read data.
set macro_x [expr {$core_lx + floor(($core_width - $macro_width) / 2 / $site_width) * $site_width}]
set macro_y $core_ly
foreach macro $macros {
    place_macro -macro_name [$macro getName] -location [list $macro_x $macro_y] \
        -orientation $macro_orientation -exact
    $macro setPlacementStatus FIRM
    set macro_y [expr {$macro_y + $macro_height + $macro_band}]
}
set macro_top [expr {$macro_y - $macro_band}]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Side channels beside the memories carry the lower memory's nets and the
# DFI nets to the south edge, so cells there are kept sparse.
set channel_top  [expr {$macro_top + $macro_halo}]
set west_channel [list [expr {$macro_x - $macro_halo - $side_channel}] [expr {$macro_x - $macro_halo}]]
set east_channel [list [expr {$macro_x + $macro_width + $macro_halo}] \
                       [expr {$macro_x + $macro_width + $macro_halo + $side_channel}]]
foreach channel [list $west_channel $east_channel] {
    lassign $channel channel_lx channel_ux
    create_blockage -region [list $channel_lx $core_ly $channel_ux $channel_top] -max_density $channel_density
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc port_bits {prefix} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {[string match "$prefix*" $name] && [$term getSigType] ni {POWER GROUND}} {
            if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
                set base $name
                set index -1
            }
            lappend bits [list $base $index $name]
        }
    }
    set bits [lsort -integer -index 1 $bits]
    return [lmap bit [lsort -index 0 $bits] {lindex $bit 2}]
}

# Pin centres go on the tracks of the pin layer
set pin_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$pin_tracks getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {$track_origin / double($dbu)}]
set track_step   [expr {$track_step / double($dbu)}]

proc on_track {x} {
    expr {$::track_origin + round(($x - $::track_origin) / $::track_step) * $::track_step}
}

# The pin's centre lies half its length inside the edge
lassign $pin_size pin_width pin_length
set north_y [expr {$die_uy - $pin_length / 2}]
set south_y [expr {$pin_length / 2}]

proc place_pin_row {names x_start pitch y} {
    set x [on_track $x_start]
    foreach name $names {
        if {$name eq "gap"} {
            set x [expr {$x + $::pin_gap_tracks * $::track_step - $pitch}]
            continue
        }
        place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -pin_size $::pin_size
        set x [expr {$x + $pitch}]
    }
}

# North edge, west to east, with clk over the middle of the core
set pitch [expr {$pin_pitch_tracks * $track_step}]
set north {}
foreach group $west_pin_groups {
    lappend north {*}[port_bits $group] gap
}
foreach name $middle_pin_group {
    lappend north {*}[port_bits $name]
}
foreach group $east_pin_groups {
    lappend north gap {*}[port_bits $group]
}
set before_clk [lrange $north 0 [lsearch -exact $north clk]-1]
set gaps       [llength [lsearch -all -exact $before_clk gap]]
set clk_offset [expr {([llength $before_clk] - $gaps) * $pitch + $gaps * ($pin_gap_tracks * $track_step - $pitch)}]
place_pin_row $north [expr {($core_lx + $core_ux) / 2 - $clk_offset}] $pitch $north_y

# South edge, in the PHY's order, centred under the west side channel
set dfi {}
foreach name $dfi_pin_order {
    lappend dfi {*}[port_bits dfi_$name]
}
set dfi_pitch [expr {$dfi_pin_pitch_tracks * $track_step}]
set dfi_span  [expr {([llength $dfi] - 1) * $dfi_pitch}]
lassign $west_channel channel_lx channel_ux
place_pin_row $dfi [expr {($channel_lx + $channel_ux - $dfi_span) / 2}] $dfi_pitch $south_y

set unplaced [lmap term [$block getBTerms] {
    expr {[$term getFirstPinPlacementStatus] eq "NONE" && [$term getSigType] ni {POWER GROUND} ? [$term getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "pins left without a place: $unplaced"
}

save_checkpoint $env(STAGE_OUTPUT)
