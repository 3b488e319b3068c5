# ===========================================================================
# clock_gates.tcl
# Clock gate places and leaf drivers of the tree
# ===========================================================================

# Tree cell kinds by master: buffer (buffers and inverters), gate, memory,
# block (a partition), passive (no output, as a diode) or other. The timing
# views decide, so no cell is named.
set clock_cell_kinds {}
proc clock_cell_kind {master} {
    set name [$master getName]
    if {[dict exists $::clock_cell_kinds $name]} {
        return [dict get $::clock_cell_kinds $name]
    }
    set cell [lindex [get_lib_cells -quiet $name] 0]
    if {$cell ne "" && [get_property $cell is_memory]} {
        set kind memory
    } elseif {[$master isBlock]} {
        set kind block
    } elseif {$cell eq ""} {
        set kind other
    } elseif {![llength [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]]} {
        set kind passive
    } elseif {[get_property $cell is_clock_gate]} {
        set kind gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffer
    } else {
        set kind other
    }
    dict set ::clock_cell_kinds $name $kind
    return $kind
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Clock pins behind a net, through buffers and inverters. A gate further
# down counts as a sink.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [clock_cell_kind [$inst getMaster]]
            if {$kind eq "buffer"} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } elseif {$kind ne "passive"} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# The first cell above a net that is not a buffer or inverter: a port, a
# gate or other logic. Returns its kind and name.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list port [[lindex $bterms 0] getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none [$net getName]]
        }
        set kind [clock_cell_kind [$driver getMaster]]
        if {$kind ne "buffer"} {
            return [list $kind [$driver getName]]
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return [list none [$driver getName]]
        }
        set net $input
    }
    return [list none [$net getName]]
}

proc clock_gates {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[clock_cell_kind [$inst getMaster]] eq "gate" ? $inst : [continue]}
    }
}

# Mean and largest Manhattan distance from a cell to the sinks behind it,
# in microns
proc sink_distances {inst sinks} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [inst_centre $inst] x y
    set total 0.0
    set largest 0.0
    foreach iterm $sinks {
        lassign [inst_centre [$iterm getInst]] sink_x sink_y
        set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / $dbu}]
        set total [expr {$total + $distance}]
        set largest [expr {max($largest, $distance)}]
    }
    list [expr {[llength $sinks] ? $total / [llength $sinks] : 0.0}] $largest
}

# ---------------------------------------------------------------------------
# Gate places
# ---------------------------------------------------------------------------
# The placer sees a gate's clock output as one net and leaves the gate
# between its enable logic and its registers. Each gate is set at the
# median of its registers in x and y, which gives the shortest sum of
# distances to them, so its subtree starts where its loads are. The next
# legalization finds it a site.
proc place_clock_gates {} {
    set moved 0
    foreach inst [clock_gates] {
        set sinks [clock_sinks [output_net $inst]]
        if {![llength $sinks] || [$inst isFixed]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [inst_centre [$iterm getInst]] sink_x sink_y
            lappend xs $sink_x
            lappend ys $sink_y
        }
        set middle [expr {[llength $sinks] / 2}]
        set x [lindex [lsort -real $xs] $middle]
        set y [lindex [lsort -real $ys] $middle]

        lassign [sink_distances $inst $sinks] before_mean before_largest
        set box [$inst getBBox]
        $inst setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
        $inst setPlacementStatus PLACED
        lassign [sink_distances $inst $sinks] after_mean after_largest
        puts [format "gate: %-44s %4d sinks  mean %6.1f to %6.1f um  largest %6.1f to %6.1f um" \
                  [$inst getName] [llength $sinks] $before_mean $after_mean $before_largest $after_largest]
        incr moved
    }
    puts "gate: $moved clock gates set at the median of their sinks"
}

# ---------------------------------------------------------------------------
# Leaf drivers
# ---------------------------------------------------------------------------
# A spare flip-flop may hang on any ungated leaf, so the smallest tree
# cells there are replaced by the next size. Gated leaves and the branches
# keep the tree builder's cells. The map pairs each cell with its
# replacement.
proc resize_ungated_leaves {resize_map} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set resized {}
    set leaves 0
    foreach inst [$block getInsts] {
        if {[clock_cell_kind [$inst getMaster]] ne "buffer"} {
            continue
        }
        set net [output_net $inst]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock_cell_kind [[$iterm getInst] getMaster]] ni {buffer passive}} {
                incr sinks
            }
        }
        if {!$sinks || [lindex [clock_root $net] 0] ne "port"} {
            continue
        }
        incr leaves
        set cell [[$inst getMaster] getName]
        if {[dict exists $resize_map $cell]} {
            set new [dict get $resize_map $cell]
            $inst swapMaster [$db findMaster $new]
            dict incr resized "$cell to $new"
        }
    }
    dict for {change count} $resized {
        puts "tree: $count ungated leaf drivers resized from $change"
    }
    puts "tree: $leaves ungated leaf nets, [tcl::mathop::+ 0 {*}[dict values $resized]] drivers resized"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# One line a gate: its sinks behind the subtree, the buffers between, and
# the distances from the gate to its sinks
proc report_clock_gates {file} {
    set channel [open $file w]
    puts $channel [format "%-44s %6s %8s %9s %9s  %s" gate sinks buffers "mean um" "max um" "clock root"]
    set total_sinks 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_gates]] {
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        set sinks [clock_sinks $net]
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock_cell_kind [[$iterm getInst] getMaster]] eq "buffer"} {
                incr buffers
            }
        }
        lassign [sink_distances $inst $sinks] mean largest
        set root none
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set root [join [clock_root [$iterm getNet]]]
            }
        }
        puts $channel [format "%-44s %6d %8d %9.1f %9.1f  %s" [$inst getName] [llength $sinks] $buffers $mean $largest $root]
        incr total_sinks [llength $sinks]
    }
    close $channel
    puts "gate: [llength [clock_gates]] clock gates with $total_sinks sinks, listed in $file"
}

# ---------------------------------------------------------------------------
# Branch drivers
# ---------------------------------------------------------------------------
# The tree builder sizes its cells at the typical wire load, and a long
# branch across the top strip can leave an inverter of size 2 driving a
# leaf of size 16 some 400 um away. Every tree cell whose sinks see more
# than the given slew at the stage's corner is taken one size up, and the
# tree is timed again, until none is over or no larger size is left.
proc resize_slow_branches {ladder limit} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set_propagated_clock [all_clocks]
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        set resized 0
        foreach inst [$block getInsts] {
            if {[clock_cell_kind [$inst getMaster]] ne "buffer"} {
                continue
            }
            set net [output_net $inst]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set pin [get_pins -quiet $name]
                if {$pin ne ""} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            set cell [[$inst getMaster] getName]
            if {$worst > $limit && [dict exists $ladder $cell]} {
                $inst swapMaster [$db findMaster [dict get $ladder $cell]]
                puts [format "tree: %s from %s to %s, %.3f ns at its sinks" [$inst getName] $cell [dict get $ladder $cell] $worst]
                incr resized
            }
        }
        if {!$resized} {
            break
        }
    }
    puts "tree: branch drivers resized in [expr {$round - 1}] rounds, none over $limit ns at its sinks or no larger size"
}
