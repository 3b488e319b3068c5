# ===========================================================================
# grid_check.tcl
# Supply joins and TopMetal2 spacing of the top grid
# ===========================================================================

source flow/mcs_top/settings.tcl

read_db $env(CHECK_INPUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

proc microns {value} {
    expr {$value / double($::dbu)}
}

# ---------------------------------------------------------------------------
# Supply shapes
# ---------------------------------------------------------------------------
# Wires as {net layer x0 y0 x1 y1}, vias as {net bottom_layer x y}
proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    [$via getBottomLayer] getName
}

set wires {}
set vias  {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias [list $net_name [via_bottom $box] \
                                  [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } else {
                lappend wires [list $net_name [[$box getTechLayer] getName] \
                                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# A damaged copy for the check's own test: a 6 um VSS line beside a VDD
# strap, 3 um from it over 100 um
if {[info exists env(CHECK_DAMAGE)]} {
    foreach wire $wires {
        lassign $wire net layer x0 y0 x1 y1
        if {$net eq "VDD" && $layer eq "TopMetal2" && $x1 - $x0 > 200 * $dbu} {
            set y [expr {$y1 + 3 * $dbu}]
            set x [expr {$x0 + 100 * $dbu}]
            set damage [odb::dbSWire_create [$block findNet VSS] ROUTED]
            odb::dbSBox_create $damage [$tech findLayer TopMetal2] $x $y [expr {$x + 100 * $dbu}] \
                [expr {$y + 6 * $dbu}] STRIPE
            lappend wires [list VSS TopMetal2 $x $y [expr {$x + 100 * $dbu}] [expr {$y + 6 * $dbu}]]
            puts "damage: VSS line 6 um wide, 3 um above the VDD strap at y [microns $y1] um"
            break
        }
    }
}

set failures 0
proc verdict {ok name detail} {
    puts [format "%-4s  %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

# The supply pin rectangles of an upright instance on one layer
proc pin_boxes {inst pin_name layer} {
    if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] is not upright"
    }
    lassign [$inst getLocation] origin_x origin_y
    set boxes {}
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                                    [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
            }
        }
    }
    return $boxes
}

# Pins of one net that hold at least one via of the given bottom layer
proc joined_pins {boxes net bottom_layer} {
    set joined 0
    foreach pin $boxes {
        lassign $pin x0 y0 x1 y1
        foreach via $::vias {
            lassign $via via_net via_layer x y
            if {$via_net eq $net && $via_layer eq $bottom_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                incr joined
                break
            }
        }
    }
    return $joined
}

# ---------------------------------------------------------------------------
# Partitions joined from TopMetal2
# ---------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $chan_master} {
        continue
    }
    foreach net {VDD VSS} {
        set boxes  [pin_boxes $inst $net TopMetal1]
        set joined [joined_pins $boxes $net TopMetal1]
        verdict [expr {[llength $boxes] > 0 && $joined == [llength $boxes]}] partition_join \
            "[$inst getName] $net: $joined of [llength $boxes] TopMetal1 pins reached from TopMetal2"
    }
}

# ---------------------------------------------------------------------------
# Table SRAMs crossed by Metal5
# ---------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $table_master} {
        continue
    }
    foreach pin $table_supply_pins {
        set net    [[$inst findITerm $pin] getNet]
        set boxes  [pin_boxes $inst $pin Metal4]
        set joined [joined_pins $boxes [$net getName] Metal4]
        verdict [expr {[llength $boxes] > 0 && $joined == [llength $boxes]}] table_straps \
            "[$inst getName] $pin: $joined of [llength $boxes] Metal4 pins reached from Metal5"
    }
}

# ---------------------------------------------------------------------------
# Core straps joined
# ---------------------------------------------------------------------------
foreach net {VDD VSS} {
    set count 0
    foreach via $vias {
        lassign $via via_net via_layer
        if {$via_net eq $net && $via_layer eq "TopMetal1"} {
            incr count
        }
    }
    verdict [expr {$count > 0}] core_join "$net: $count vias from TopMetal1 to TopMetal2"
}

# ---------------------------------------------------------------------------
# Wide TopMetal2 lines
# ---------------------------------------------------------------------------
# Pairs of lines that face each other over a gap, with the length of their
# common run. Touching or overlapping shapes form one line.
set lines [lmap wire $wires {expr {[lindex $wire 1] eq "TopMetal2" ? $wire : [continue]}}]
set widest 0.0
foreach line $lines {
    lassign $line net layer x0 y0 x1 y1
    set widest [expr {max($widest, [microns [expr {min($x1 - $x0, $y1 - $y0)}]])}]
}

set closest inf
set faults 0
for {set i 0} {$i < [llength $lines]} {incr i} {
    lassign [lindex $lines $i] net_a layer ax0 ay0 ax1 ay1
    set width_a [microns [expr {min($ax1 - $ax0, $ay1 - $ay0)}]]
    for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
        lassign [lindex $lines $j] net_b layer bx0 by0 bx1 by1
        set width_b [microns [expr {min($bx1 - $bx0, $by1 - $by0)}]]
        set run_x [microns [expr {min($ax1, $bx1) - max($ax0, $bx0)}]]
        set run_y [microns [expr {min($ay1, $by1) - max($ay0, $by0)}]]
        if {$run_x > 0 && $run_y < 0} {
            lassign [list $run_x [expr {-$run_y}]] run gap
        } elseif {$run_y > 0 && $run_x < 0} {
            lassign [list $run_y [expr {-$run_x}]] run gap
        } else {
            continue
        }
        if {max($width_a, $width_b) <= $wide_width || $run <= $wide_run} {
            continue
        }
        set closest [expr {min($closest, $gap)}]
        if {$gap < $wide_spacing} {
            incr faults
            puts [format "wide: %s %.2f um and %s %.2f um wide, %.2f um apart over %.1f um" \
                      $net_a $width_a $net_b $width_b $gap $run]
        }
    }
}
verdict [expr {$faults == 0}] wide_spacing \
    [format "%d TopMetal2 lines, widest %.2f um, %d pairs closer than %.1f um where one is wider than %.1f um over %.0f um, closest such pair %s um" \
         [llength $lines] $widest $faults $wide_spacing $wide_width $wide_run $closest]

# Spacing of all facing TopMetal2 lines, for the record
set closest_any inf
for {set i 0} {$i < [llength $lines]} {incr i} {
    lassign [lindex $lines $i] net_a layer ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
        lassign [lindex $lines $j] net_b layer bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {($gap_x > 0) != ($gap_y > 0)} {
            set closest_any [expr {min($closest_any, [microns [expr {max($gap_x, $gap_y)}]])}]
        }
    }
}
puts [format "grid: closest facing TopMetal2 lines %s um apart" $closest_any]

if {$failures} {
    puts "check: grid FAIL, $failures items"
    exit 1
}
puts "check: grid PASS"
