# ===========================================================================
# edits.tcl
# Netlist reading, cell lists and net records of the ECO
# ===========================================================================

# ---------------------------------------------------------------------------
# Gate netlist of one flat module
# ---------------------------------------------------------------------------
# Returns a dict with ports (name -> {direction width}), aliases (net ->
# net, from assign statements) and instances ({name master {pin net ..}}).
proc read_gate_netlist {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text
    if {![regexp {module\s+(\S+)\s*\((.*?)\);(.*)endmodule} $text -> name port_list body]} {
        error "no module in $path"
    }

    set ports {}
    set aliases {}
    set instances {}
    foreach statement [split $body ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^(input|output|inout) (\[(\d+):(\d+)\] )?(.*)$} $statement -> direction - high low names]} {
            set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
            foreach port [split $names ","] {
                dict set ports [string trim $port] [list $direction $width [expr {$high ne ""}]]
            }
        } elseif {[regexp {^wire } $statement]} {
            continue
        } elseif {[regexp {^assign (.+?) = (.+)$} $statement -> target source]} {
            if {[regexp {^\d*'[bhd]} $source]} {
                error "constant $source on $target in $path: the ECO takes no tie cells"
            }
            dict set aliases [string trim $target] [string trim $source]
        } elseif {[regexp {^(\S+) (\\\S+ |\S+) ?\((.*)\)$} $statement -> master instance pins]} {
            set connections {}
            foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $pins] {
                if {$net eq ""} {
                    continue
                }
                if {[regexp {^\d*'[bhd]} $net]} {
                    error "constant $net on $instance/$pin in $path: the ECO takes no tie cells"
                }
                lappend connections $pin [string trim $net]
            }
            lappend instances [list [string trim $instance] $master $connections]
        } else {
            error "statement not understood in $path: $statement"
        }
    }
    return [dict create name $name ports $ports aliases $aliases instances $instances]
}

# Flat name in the database's form, brackets escaped
proc flat_name {prefix reference} {
    return "$prefix.[string map {\[ \\\[ \] \\\]} [string trim [string trimleft $reference \\]]]"
}

# Port name and bit of a netlist reference such as fill_next[3]
proc split_bit {reference} {
    if {[regexp {^\\?(.*?)\[(\d+)\]\s*$} $reference -> base bit]} {
        return [list $base $bit]
    }
    return [list [string trimleft [string trim $reference] "\\"] ""]
}

# ---------------------------------------------------------------------------
# Registers by name
# ---------------------------------------------------------------------------
# Synthesis names a register instance after its output with a suffix
# ($_DFF_PN0_ and the like), so the name ahead of the first $ is the key.
# The database holds brackets of flat names escaped.
proc register_instances {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        set name [$inst getName]
        set index [string first "\$" $name]
        if {$index > 0} {
            dict set registers [string map {\\\[ \[ \\\] \]} [string range $name 0 [expr {$index - 1}]]] $inst
        }
    }
    return $registers
}

# ---------------------------------------------------------------------------
# Cell lists
# ---------------------------------------------------------------------------
# Every standard cell but fill, with its master
proc cell_inventory {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller] && ![$master isBlock]} {
            dict set cells [$inst getName] [$master getName]
        }
    }
    return $cells
}

proc write_inventory {path} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    dict for {name master} [cell_inventory] {
        puts $channel [list $name $master]
    }
    close $channel
}

proc read_inventory {path} {
    set channel [open $path r]
    set cells {}
    while {[gets $channel line] >= 0} {
        dict set cells [lindex $line 0] [lindex $line 1]
    }
    close $channel
    return $cells
}

# Counts the cells added, removed and resized against the frozen list,
# prints and records them, and fails at the limit, a share of the frozen
# cells. An added cell is counted by its kind: the guard's own cells carry
# the instance's name.
proc check_changed_cells {frozen_path limit record listing} {
    set frozen  [read_inventory $frozen_path]
    set current [cell_inventory]
    set added   {}
    set removed {}
    set resized {}
    dict for {name master} $current {
        if {![dict exists $frozen $name]} {
            lappend added $name
        } elseif {[dict get $frozen $name] ne $master} {
            lappend resized $name
        }
    }
    dict for {name master} $frozen {
        if {![dict exists $current $name]} {
            lappend removed $name
        }
    }

    set kinds {guard 0 buffer 0 diode 0 other 0}
    foreach name $added {
        set master [dict get $current $name]
        if {[string match "$::guard_instance.*" $name]} {
            dict incr kinds guard
        } elseif {$master eq $::antenna_diode} {
            dict incr kinds diode
        } elseif {[get_property [get_lib_cells $master] is_buffer] || [get_property [get_lib_cells $master] is_inverter]} {
            dict incr kinds buffer
        } else {
            dict incr kinds other
        }
    }

    set channel [open $listing w]
    foreach {title names} [list added $added removed $removed resized $resized] {
        foreach name [lsort $names] {
            puts $channel "$title $name"
        }
    }
    close $channel

    set count   [dict size $frozen]
    set changed [expr {[llength $added] + [llength $removed] + [llength $resized]}]
    set share   [expr {100.0 * $changed / $count}]
    set lines {}
    lappend lines [format "%-16s frozen cells %6d" changed_cells $count]
    lappend lines [format "%-16s added %4d (guard %d, buffers %d, diodes %d, other %d)" changed_cells [llength $added] \
                       [dict get $kinds guard] [dict get $kinds buffer] [dict get $kinds diode] [dict get $kinds other]]
    lappend lines [format "%-16s removed %4d  resized %4d" changed_cells [llength $removed] [llength $resized]]
    lappend lines [format "%-16s total %4d  %.2f%% of the frozen cells, limit %g%%" changed_cells $changed $share \
                       [expr {100.0 * $limit}]]
    set channel [open $record a]
    foreach line $lines {
        puts "check: $line"
        puts $channel $line
    }
    close $channel

    if {$changed >= $limit * $count} {
        error [format "the ECO changed %d cells, %.2f%% of the partition, at or over the limit of %g%%" \
                   $changed $share [expr {100.0 * $limit}]]
    }
}

# ---------------------------------------------------------------------------
# Net records
# ---------------------------------------------------------------------------
# A net's record holds each of its pins with the pin's master and place, so
# a net differs where a pin joined or left it, or a cell on it was resized
# or moved.
proc net_records {} {
    set records {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                              [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName]]
        }
        dict set records [$net getName] [lsort $pins]
    }
    return $records
}

# Nets whose record differs from the earlier one, or that are new
proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_records] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# ---------------------------------------------------------------------------
# Parasitics without some nets
# ---------------------------------------------------------------------------
# Copies a SPEF file without the named nets, whose wiring has changed, so
# that the timer keeps its estimates for them.
proc spef_without_nets {source target nets} {
    set escaped {}
    foreach name $nets {
        set plain [string map {\\\[ \[ \\\] \]} $name]
        dict set escaped [regsub -all {([^A-Za-z0-9_])} $plain {\\\1}] 1
    }
    set input [open $source r]
    set output [open $target w]
    set dropped {}
    set skipping 0
    set in_map 0
    while {[gets $input line] >= 0} {
        if {$skipping} {
            if {[string match "\*END*" $line]} {
                set skipping 0
            }
            continue
        }
        if {[string match "\*NAME_MAP*" $line]} {
            set in_map 1
        } elseif {$in_map && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            if {[dict exists $escaped $name]} {
                dict set dropped "*$index" 1
            }
        } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
            set in_map 0
            if {[dict exists $dropped $index] || [dict exists $escaped $index]} {
                set skipping 1
                continue
            }
        }
        puts $output $line
    }
    close $input
    close $output
    return [dict size $dropped]
}

# ---------------------------------------------------------------------------
# Locks around legalization
# ---------------------------------------------------------------------------
# Every cell but the given ones is LOCKED, so that detailed placement moves
# only those; the earlier states come back afterwards.
proc lock_all_but {movable} {
    set keep {}
    foreach inst $movable {
        dict set keep $inst 1
    }
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $keep $inst]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status ne "LOCKED" && $status ne "FIRM" && $status ne "COVER"} {
            dict set states $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    return $states
}

proc unlock {states} {
    dict for {inst status} $states {
        $inst setPlacementStatus $status
    }
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Removes the fill cells that come within the margin, in database units, of
# any of the given cells, and returns their count.
proc clear_fill_around {insts margin} {
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set removed 0
    foreach fill [[ord::get_db_block] getInsts] {
        if {![[$fill getMaster] isFiller]} {
            continue
        }
        set box [$fill getBBox]
        foreach area $boxes {
            lassign $area x_min y_min x_max y_max
            if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
                odb::dbInst_destroy $fill
                incr removed
                break
            }
        }
    }
    return $removed
}

# ---------------------------------------------------------------------------
# Sizing of the changed paths
# ---------------------------------------------------------------------------
# Each candidate on a late path tries every size of its own cell (the same
# name up to the drive suffix), and keeps the one that gives the best worst
# setup slack, then total, without worse hold at any corner. Candidates are
# the new cells and the frozen drivers of changed nets, because sizing
# frozen gates further back moved them and their wires for less gain.
proc cell_sizes {master} {
    if {![regexp {^(.*_)\d+$} $master -> family]} {
        return [list $master]
    }
    set sizes {}
    foreach cell [get_lib_cells */${family}*] {
        set name [get_name $cell]
        if {[regexp "^[string map {. \\.} $family]\\d+\$" $name] && [lsearch -exact $sizes $name] < 0 &&
                ![dont_use_cell $name]} {
            lappend sizes $name
        }
    }
    return $sizes
}

proc dont_use_cell {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc timing_score {setup_corner} {
    set hold [tcl::mathfunc::min {*}[lmap corner $::env(TIMING_CORNERS) {worst_slack -min -corner $corner}]]
    return [list [worst_slack -max -corner $setup_corner] [total_negative_slack -max -corner $setup_corner] $hold]
}

proc better {score best} {
    lassign $score wns tns hold
    lassign $best best_wns best_tns best_hold
    if {$hold < min($best_hold, 0.0)} {
        return 0
    }
    return [expr {$wns > $best_wns + 1e-4 || ($wns > $best_wns - 1e-4 && $tns > $best_tns + 1e-4)}]
}

proc size_late_paths {candidates passes} {
    set setup_corner [lindex $::env(TIMING_CORNERS) 0]
    set allowed {}
    foreach inst $candidates {
        dict set allowed [$inst getName] $inst
    }
    set resized 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set on_paths {}
        foreach path [find_timing_paths -path_delay max -corner $setup_corner -group_path_count 100 -slack_max 0] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $allowed $name]} {
                    dict set on_paths $name [dict get $allowed $name]
                }
            }
        }
        if {![dict size $on_paths]} {
            break
        }
        set changed 0
        dict for {name inst} $on_paths {
            set original [[$inst getMaster] getName]
            set best_master $original
            set best [timing_score $setup_corner]
            foreach size [cell_sizes $original] {
                if {$size eq $best_master} {
                    continue
                }
                replace_cell $name $size
                set score [timing_score $setup_corner]
                if {[better $score $best]} {
                    set best $score
                    set best_master $size
                }
            }
            replace_cell $name $best_master
            if {$best_master ne $original} {
                incr changed
            }
        }
        incr resized $changed
        if {!$changed} {
            break
        }
    }
    return $resized
}
