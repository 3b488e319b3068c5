# ===========================================================================
# check_layout.tcl
# Utilization, channels and keep-out of the final layouts
# ===========================================================================

# The layout comes from CHECK_INPUT: a database of the flow, or a DEF read
# over the LEF files of KIT_LEFS.
if {![file readable $env(CHECK_INPUT)]} {
    puts "layout: FAIL  $env(CHECK_INPUT) cannot be read"
    exit 1
}
if {[file extension $env(CHECK_INPUT)] eq ".def"} {
    foreach lef $env(KIT_LEFS) {
        read_lef $lef
    }
    read_def $env(CHECK_INPUT)
} else {
    read_db $env(CHECK_INPUT)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set utilization_range {50.0 54.0}
set channel_limit     40.0
set partition_master  mcs_chan
set partition_count   4
set keepout_share     {0.20 0.25}
set keepout_top_layer TopMetal1

set failures 0

proc verdict {name faults} {
    if {[llength $faults]} {
        incr ::failures
        puts "layout: FAIL  $name"
        foreach fault [lrange $faults 0 19] {
            puts "        $fault"
        }
        if {[llength $faults] > 20} {
            puts "        ... [expr {[llength $faults] - 20}] more"
        }
    } else {
        puts "layout: pass  $name"
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc area_um2 {box} {
    expr {[um [$box dx]] * [um [$box dy]]}
}

puts "layout: [$block getName] from $env(CHECK_INPUT)"

# ---------------------------------------------------------------------------
# Partition utilization
# ---------------------------------------------------------------------------
# Standard cells and macros over the core, without fill
if {[$block getName] eq $partition_master} {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $size}]
        }
    }
    set core_area [area_um2 [$block getCoreArea]]
    if {$core_area <= 0} {
        verdict "utilization" [list "the layout has no core rows"]
    } else {
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        puts [format "layout: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%" \
                  $cell_area $macro_area $core_area $utilization]
        lassign $utilization_range low high
        set faults {}
        if {$utilization < $low || $utilization > $high} {
            lappend faults [format "utilization %.2f%% is outside %.0f to %.0f%%" $utilization $low $high]
        }
        verdict [format "utilization %.2f%%" $utilization] $faults
    }
}

# ---------------------------------------------------------------------------
# Channels between the partitions
# ---------------------------------------------------------------------------
if {[$block getName] ne $partition_master} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partitions [list [lindex [box_um [$inst getBBox]] 0] $inst]
        }
    }
    set partitions [lmap item [lsort -real -index 0 $partitions] { lindex $item 1 }]

    set faults {}
    if {[llength $partitions] != $partition_count} {
        lappend faults "[llength $partitions] partitions of $partition_master, not $partition_count"
    }
    set channels {}
    set widest 0.0
    for {set i 1} {$i < [llength $partitions]} {incr i} {
        set west [lindex $partitions [expr {$i - 1}]]
        set east [lindex $partitions $i]
        lassign [box_um [$west getBBox]] wx0 wy0 wx1 wy1
        lassign [box_um [$east getBBox]] ex0 ey0 ex1 ey1
        set width [expr {$ex0 - $wx1}]
        set widest [expr {max($widest, $width)}]
        puts [format "layout: channel %s to %s %.2f um" [$west getName] [$east getName] $width]
        if {$width < 0 || $width > $channel_limit} {
            lappend faults [format "channel between %s and %s is %.2f um wide" [$west getName] [$east getName] $width]
        }
        lappend channels [list $wx1 [expr {max($wy0, $ey0)}] $ex0 [expr {min($wy1, $ey1)}]]
    }

    # A plain channel holds no cell
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        foreach channel $channels {
            if {[overlaps [box_um [$inst getBBox]] $channel]} {
                lappend faults "[$inst getName] stands in a channel"
            }
        }
    }
    verdict [format "plain channels of at most %.0f um, widest %.2f um" $channel_limit $widest] $faults
}

# ---------------------------------------------------------------------------
# Fuse keep-out
# ---------------------------------------------------------------------------
if {[$block getName] ne $partition_master} {
    lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    lassign $keepout_share share_x share_y
    set keepout [list [expr {$die_x1 - $share_x * ($die_x1 - $die_x0)}] [expr {$die_y1 - $share_y * ($die_y1 - $die_y0)}] \
                     $die_x1 $die_y1]
    puts [format "layout: keep-out %.2f %.2f %.2f %.2f um" {*}$keepout]
    set top_number [[$tech findLayer $keepout_top_layer] getNumber]

    set faults {}
    foreach inst [$block getInsts] {
        if {[overlaps [box_um [$inst getBBox]] $keepout]} {
            lappend faults "instance [$inst getName] lies in the keep-out"
        }
    }

    # Routed wires, vias and supply shapes below the top layer
    proc below_top {layer} {
        expr {$layer ne "NULL" && [$layer getNumber] < $::top_number}
    }

    # A via counts by its bottom layer, whether the technology or the block
    # defines it
    proc shape_layer {shape block_via} {
        if {![$shape isVia]} {
            return [$shape getTechLayer]
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape $block_via]
        }
        expr {$via eq "NULL" ? "NULL" : [$via getBottomLayer]}
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [shape_layer $wire getBlockVia]
                set box [box_um $wire]
                if {[below_top $layer] && [overlaps $box $keepout]} {
                    lappend faults [format "%s has %s supply metal in the keep-out at %.2f %.2f %.2f %.2f um" \
                                        [$net getName] [$layer getName] {*}$box]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        set shape  [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set layer [shape_layer $shape getVia]
            set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
            if {[below_top $layer] && [overlaps $box $keepout]} {
                lappend faults [format "%s is routed on %s in the keep-out at %.2f %.2f %.2f %.2f um" \
                                    [$net getName] [$layer getName] {*}$box]
            }
        }
    }
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[below_top [$box getTechLayer]] && [overlaps [box_um $box] $keepout]} {
                    lappend faults "pin [$term getName] lies in the keep-out"
                }
            }
        }
    }
    verdict "no cell and no metal below $keepout_top_layer in the keep-out" [lsort -unique $faults]
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
if {$failures} {
    puts "layout: $failures checks of [$block getName] failed"
    exit 1
}
puts "layout: every check of [$block getName] passed"
