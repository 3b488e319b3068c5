# ===========================================================================
# floorplan.tcl
# Die, partitions, table SRAMs, keep-out and pins of the top
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_top/settings.tcl
set_thread_count $threads

open_netlist $env(STAGE_INPUT) $design
read_constraints $env(FUNC_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_of {object} {
    set box [$object getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# ---------------------------------------------------------------------------
# Hardened partitions and table SRAMs
# ---------------------------------------------------------------------------
set partitions {}
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    switch -- $master \
        $chan_master  { lappend partitions $inst } \
        $table_master { lappend tables $inst } \
        default       { error "unexpected macro [$inst getName] of $master" }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set tables     [lsort -command $by_name $tables]
if {[llength $partitions] != 4 || [llength $tables] != 2} {
    error "expected 4 partitions and 2 table SRAMs, found [llength $partitions] and [llength $tables]"
}

set chan_width   [microns [[[lindex $partitions 0] getMaster] getWidth]]
set chan_height  [microns [[[lindex $partitions 0] getMaster] getHeight]]
set table_width  [microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [microns [[[lindex $tables 0] getMaster] getHeight]]

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [microns [$found getWidth]]
        set row_height [microns [$found getHeight]]
    }
}

# ---------------------------------------------------------------------------
# Die and core
# ---------------------------------------------------------------------------
lassign $core_margin margin_x margin_y
set die_width   [snap [expr {2 * $side_margin + 4 * $chan_width + 3 * $channel_width}] $site_width]
set die_height  [snap [expr {$die_width / $aspect}] 0.01]
set chan_y      [expr {$margin_y + ($dfi_band_rows + 1) * $row_height}]
set north_strip [expr {$die_height - $chan_y - $chan_height}]
if {$north_strip < $north_strip_min} {
    error "north strip of [format %.1f $north_strip] um is below $north_strip_min um"
}
puts [format "outline: partitions %.2f x %.2f um, die %.2f x %.2f um, north strip %.1f um" \
          $chan_width $chan_height $die_width $die_height $north_strip]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks as in the partition, so its pins lie on the top's tracks too
lassign $track_pitch x_pitch y_pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch \
        -x_offset [expr {$x_pitch / 2}] -y_offset [expr {$y_pitch / 2}]
}
make_tracks TopMetal1
make_tracks TopMetal2

# ---------------------------------------------------------------------------
# Partitions along the south edge
# ---------------------------------------------------------------------------
# Each partition sits over its PHY with its DFI pins on the south edge.
set channel 0
foreach inst $partitions {
    set x [snap [expr {$side_margin + $channel * ($chan_width + $channel_width)}] $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $chan_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr channel
}

# ---------------------------------------------------------------------------
# Table SRAMs
# ---------------------------------------------------------------------------
# The slot sequencer drives all four partitions, so its tables sit at the
# middle of the die against the north core edge, pins facing the logic.
set middle   [expr {$die_width / 2.0}]
set core_top [microns [[$block getCoreArea] yMax]]
set table_y  [expr {floor(($core_top - $table_height) * 100) / 100}]
set table_x  [list [snap [expr {$middle - $table_gap / 2 - $table_width}] $site_width] \
                   [snap [expr {$middle + $table_gap / 2}] $site_width]]
foreach inst $tables x $table_x {
    place_macro -macro_name [$inst getName] -location [list $x $table_y] \
        -orientation $table_orientation -exact
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Fuse keep-out
# ---------------------------------------------------------------------------
lassign $keepout_share share_x share_y
set keepout [list [snap_down [expr {$die_width * (1 - $share_x)}] $site_width] \
                  [snap_down [expr {$die_height * (1 - $share_y)}] 0.01] \
                  $die_width $die_height]
set east_top [lindex [box_of [lindex $partitions end]] 3]
if {$east_top >= [lindex $keepout 1]} {
    error "eastern partition top at $east_top um reaches the keep-out at [lindex $keepout 1] um"
}
create_blockage -region $keepout

# Every routing and cut layer below TopMetal1 is closed over the fuse bank.
set top_number [[$tech findLayer TopMetal1] getNumber]
set box [lmap value $keepout { expr {round($value * $dbu)} }]
foreach layer [$tech getLayers] {
    if {[$layer getNumber] < $top_number && [$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$box
    }
}

# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------
# Row pieces in the channels are narrower than a channel and go, so the
# channels stay plain. The wider pieces in the side margins stay, because the
# placement checker fails on rows that stop for the partitions' whole height.
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $channel_width

# Rows that reach into the keep-out end at its west edge
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= [lindex $box 1] || [$bounds xMax] <= [lindex $box 0]} {
        continue
    }
    set name     [$row getName]
    set row_site [$row getSite]
    set orient   [$row getOrient]
    set origin   [$row getOrigin]
    set sites    [expr {([lindex $box 0] - [lindex $origin 0]) / [$row_site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
    }
}

# The router reaches the SRAM pins from below through a free band. The
# SRAM's Metal1 reaches its bottom edge, which its abstract does not show,
# so a thin Metal1 obstruction keeps wires there 0.22 um away (rule M1.e).
set metal1 [$tech findLayer Metal1]
foreach inst $tables {
    lassign [box_of $inst] x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 - $halo_x}] [expr {$y0 - $table_pin_halo}] [expr {$x1 + $halo_x}] $y0]
    odb::dbObstruction_create $block $metal1 {*}[lmap value [list $x0 [expr {$y0 - $table_metal1_gap}] $x1 $y0] {
        expr {round($value * $dbu)}
    }]
}

# ---------------------------------------------------------------------------
# DFI pins under their partitions
# ---------------------------------------------------------------------------
# Each DFI port takes the x of the partition pin that it joins, so the PHY
# pin order of the partition carries over to the die edge.
foreach inst $partitions {
    set inst_x [[$inst getBBox] xMin]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net   [$iterm getNet]
        if {![string match dfi_* [$mterm getName]] || $net eq "NULL"} {
            continue
        }
        set pin_box [$mterm getBBox]
        set x [microns [expr {$inst_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        foreach bterm [$net getBTerms] {
            place_pin -pin_name [$bterm getName] -layer $pin_layer -pin_size $pin_size \
                -location [list $x [expr {[lindex $pin_size 1] / 2}]]
        }
    }
}

# ---------------------------------------------------------------------------
# North edge pins
# ---------------------------------------------------------------------------
# The ring sits at the west end, the clock and test controls between the
# SRAMs and the requests east of them. The notices pass the top without a
# register, so each channel's group goes as near as the keep-out, the SRAMs
# and the requests allow to the notice pins of its partition.
proc span {range} {
    format "top:%.2f-%.2f" {*}$range
}

proc chain_ports {first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    return $names
}

proc notice_ports {channel} {
    set names [list "ntc_valid\[$channel\]"]
    for {set bit [expr {16 * $channel}]} {$bit < 16 * ($channel + 1)} {incr bit} {
        lappend names "ntc_data\[$bit\]"
    }
    concat $names [chain_ports [expr {4 * $channel}] [expr {4 * $channel + 3}]]
}

# The x span on the die of the pins of an upright instance that match a pattern
proc pin_span {inst pattern} {
    set origin [[$inst getBBox] xMin]
    set xs {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[string match $pattern [$mterm getName]]} {
            set box [$mterm getBBox]
            lappend xs [microns [expr {$origin + [$box xMin]}]] [microns [expr {$origin + [$box xMax]}]]
        }
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# The stretches of a span left free by the blocked spans
proc free_spans {range blocked} {
    set spans [list $range]
    foreach cut $blocked {
        lassign $cut c0 c1
        set next {}
        foreach piece $spans {
            lassign $piece s0 s1
            if {$c1 <= $s0 || $c0 >= $s1} {
                lappend next $piece
                continue
            }
            if {$c0 > $s0} {
                lappend next [list $s0 $c0]
            }
            if {$c1 < $s1} {
                lappend next [list $c1 $s1]
            }
        }
        set spans $next
    }
    return $spans
}

# A stretch of up to the given width in one of the spans, nearest to x
proc nearest_stretch {spans x width} {
    set best {}
    set best_distance inf
    foreach piece $spans {
        lassign $piece s0 s1
        if {$s1 - $s0 < $width / 2} {
            continue
        }
        set length [expr {min($width, $s1 - $s0)}]
        set low [expr {min(max($x - $length / 2, $s0), $s1 - $length)}]
        set distance [expr {abs($low + $length / 2 - $x)}]
        if {$distance < $best_distance} {
            set best [list $low [expr {$low + $length}]]
            set best_distance $distance
        }
    }
    if {![llength $best]} {
        error "no room on the north edge near x = $x um"
    }
    return $best
}

set table_west    [lindex $table_x 0]
set table_east    [expr {[lindex $table_x 1] + $table_width}]
set ring_span     [list $side_margin [expr {$side_margin + $ring_pin_span}]]
set control_span  [list [expr {$middle - $table_gap / 2 + 2}] [expr {$middle + $table_gap / 2 - 2}]]
set request_span  [list [expr {$table_east + $pin_clearance}] [expr {$table_east + $pin_clearance + $pin_group_width}]]
set blocked [list [list 0 [expr {[lindex $ring_span 1] + $pin_clearance}]] \
                  [list [expr {$table_west - $pin_clearance}] [expr {[lindex $request_span 1] + $pin_clearance}]] \
                  [list [expr {[lindex $keepout 0] - $pin_clearance}] $die_width]]

set_io_pin_constraint -pin_names [get_ports [concat {ring_*} [chain_ports 18 18]]] -region [span $ring_span]
set_io_pin_constraint -pin_names [get_ports [concat clk rst_n scan_en test_mode [chain_ports 16 17]]] \
    -region [span $control_span]
set_io_pin_constraint -pin_names [get_ports {req_*}] -region [span $request_span]

set channel 0
foreach inst $partitions {
    lassign [box_of $inst] x0 y0 x1 y1
    set spans   [free_spans [list [expr {$x0 + $pin_clearance}] [expr {$x1 - $pin_clearance}]] $blocked]
    set notices [pin_span $inst ntc_*]
    set stretch [nearest_stretch $spans [expr {([lindex $notices 0] + [lindex $notices 1]) / 2}] $pin_group_width]
    puts [format "pins: notices of channel %d at %.1f to %.1f um, partition pins at %.1f to %.1f um" \
              $channel {*}$stretch {*}$notices]
    set_io_pin_constraint -pin_names [get_ports [notice_ports $channel]] -region [span $stretch]
    incr channel
}

place_pins -hor_layers $pin_layer_across -ver_layers $pin_layer -corner_avoidance 20

set unplaced [lmap term [$block getBTerms] {
    expr {[$term getFirstPinPlacementStatus] eq "NONE" && [$term getSigType] ni {POWER GROUND} ? [$term getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "pins left without a place: $unplaced"
}

save_checkpoint $env(STAGE_OUTPUT)
write_def [file rootname $env(STAGE_OUTPUT)].def
