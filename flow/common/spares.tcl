# ===========================================================================
# spares.tcl
# Spare cells in clusters on a weighted grid
# ===========================================================================

# Instances are named spare_<cluster>_<kind>_<index>, the cluster in two
# digits, and their tie nets spare_<cluster>_low_<index>. A metal-only change
# finds the spares by these names.

# ---------------------------------------------------------------------------
# Centroids
# ---------------------------------------------------------------------------
# Placed centre of the standard cells under each hierarchy prefix, or of
# the bits of a register
proc spare_centroids {prefixes} {
    set sums {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        foreach prefix $prefixes {
            if {[string match "$prefix.*" $name] || [string match "$prefix\\\[*" $name]} {
                lassign [$inst getLocation] x y
                dict lappend sums $prefix [list $x $y]
                break
            }
        }
    }

    set centroids {}
    foreach prefix $prefixes {
        if {![dict exists $sums $prefix]} {
            error "spares: no placed cell under $prefix"
        }
        set points [dict get $sums $prefix]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lappend centroids [list $prefix $x $y [llength $points]]
    }
    return $centroids
}

# ---------------------------------------------------------------------------
# Sites
# ---------------------------------------------------------------------------
# Grid points over the core, away from macros and placement blockages, and
# only where logic was placed. Each point is pulled part of the way toward
# the nearest centroid, at most half a pitch, so the grid stays regular.
proc spare_sites {pitch clearance pull centroids} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set step  [expr {round($pitch * $dbu)}]
    set gap   [expr {round($clearance * $dbu)}]

    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keepouts [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                                   [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Logic density on a coarse map, one bin per grid cell
    set columns [expr {max(1, [$core dx] / $step)}]
    set rows    [expr {max(1, [$core dy] / $step)}]
    set cell_w  [expr {[$core dx] / double($columns)}]
    set cell_h  [expr {[$core dy] / double($rows)}]
    set counts  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        lassign [$inst getLocation] x y
        set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $cell_w)))}]
        set row    [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $cell_h)))}]
        dict incr counts "$column $row"
    }

    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {![dict exists $counts "$column $row"] || [dict get $counts "$column $row"] < $::spare_min_cells} {
                continue
            }
            set x [expr {[$core xMin] + ($column + 0.5) * $cell_w}]
            set y [expr {[$core yMin] + ($row + 0.5) * $cell_h}]

            set nearest ""
            set best inf
            foreach centroid $centroids {
                lassign $centroid prefix cx cy
                set distance [expr {hypot($cx - $x, $cy - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $centroid
                }
            }
            if {$nearest ne ""} {
                lassign $nearest prefix cx cy
                set move [expr {min($pull * $best, 0.5 * $step)}]
                if {$best > 0} {
                    set x [expr {$x + $move * ($cx - $x) / $best}]
                    set y [expr {$y + $move * ($cy - $y) / $best}]
                }
            }

            set blocked 0
            foreach box $keepouts {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} {
                lappend sites [list [expr {round($x)}] [expr {round($y)}] $prefix]
            }
        }
    }
    return $sites
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
# kinds: triples of kind, master and count. Every signal input is tied low,
# at most fanout inputs to one tie cell, and every output stays open. Diodes
# stay unconnected until a change needs them.
proc place_spare_clusters {sites kinds tie_master fanout row_width} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width_limit [expr {round($row_width * $dbu)}]
    set core [$block getCoreArea]

    set cluster 0
    set gates {}
    set flops {}
    set ties {}
    foreach site $sites {
        lassign $site x y prefix
        set label [format %02d $cluster]

        set members {}
        foreach {kind master_name count} $kinds {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            for {set index 0} {$index < $count} {incr index} {
                lappend members [odb::dbInst_create $block $master "spare_${label}_${kind}_${index}"]
            }
        }

        # Tie cells, shared within the fanout limit
        set inputs {}
        foreach inst $members {
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
        set tie_cells {}
        set tie_master_db [$db findMaster [lindex [split $tie_master /] 0]]
        set tie_pin [lindex [split $tie_master /] 1]
        for {set start 0} {$start < [llength $inputs]} {incr start $fanout} {
            set index [llength $tie_cells]
            set tie [odb::dbInst_create $block $tie_master_db "spare_${label}_tielo_${index}"]
            set net [odb::dbNet_create $block "spare_${label}_low_${index}"]
            [$tie findITerm $tie_pin] connect $net
            foreach iterm [lrange $inputs $start [expr {$start + $fanout - 1}]] {
                $iterm connect $net
            }
            lappend tie_cells $tie
            lappend ties $tie
        }

        # Rows of cells around the site
        set row_x  [expr {max([$core xMin], $x - $width_limit / 2)}]
        set cursor $row_x
        set row_y  [expr {max([$core yMin], $y - $site_height)}]
        foreach inst [concat $members $tie_cells] {
            set width [[$inst getMaster] getWidth]
            if {$cursor + $width - $row_x > $width_limit} {
                set cursor $row_x
                set row_y [expr {$row_y + $site_height}]
            }
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + $width}]
        }

        foreach inst $members {
            if {[[$inst getMaster] isSequential]} {
                lappend flops $inst
            } else {
                lappend gates $inst
            }
        }
        puts [format "spares: cluster %s at %.1f %.1f um, toward %s, %d cells and %d tie cells" \
                  $label [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $prefix \
                  [llength $members] [llength $tie_cells]]
        incr cluster
    }
    if {$cluster > 100} {
        error "spares: $cluster clusters do not fit two-digit cluster numbers"
    }
    return [list $gates $flops $ties]
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------
# Repair must not remove the spare gates or split their tie nets, so they
# carry dont_touch. The flip-flops stay free, because the tree builder
# stops on a dont_touch flip-flop (ODB-0370).
proc insert_spares {} {
    set centroids [spare_centroids $::spare_groups]
    foreach centroid $centroids {
        lassign $centroid prefix x y count
        puts [format "spares: %-24s %5d cells, centroid %.1f %.1f um" $prefix $count \
                  [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
                  [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    }
    set sites [spare_sites $::spare_pitch $::spare_clearance $::spare_pull $centroids]
    if {![llength $sites]} {
        error "spares: no site for a cluster"
    }
    lassign [place_spare_clusters $sites $::spare_kinds $::spare_tie $::spare_tie_fanout $::spare_row_width] \
        gates flops ties

    global_connect
    set_dont_touch [get_cells [lmap inst [concat $gates $ties] {$inst getName}]]
    foreach tie $ties {
        set_dont_touch [get_nets [[[$tie findITerm [lindex [split $::spare_tie /] 1]] getNet] getName]]
    }
    puts [format "spares: %d clusters, %d gates, %d flip-flops, %d tie cells" \
              [llength $sites] [llength $gates] [llength $flops] [llength $ties]]
}

# ---------------------------------------------------------------------------
# Constraint findings
# ---------------------------------------------------------------------------
# check_setup lists the spare flip-flops' clock pins as unclocked, because
# they are tied low. Those pins are dropped from its findings, and a list of
# unclocked pins that held only spares goes with them. Every other line is
# kept.
proc findings_without_spares {findings} {
    set kept   {}
    set header ""
    set pins   {}
    set spares 0
    foreach line [concat [split $findings \n] [list ""]] {
        if {[regexp {^\s+\S} $line]} {
            if {[regexp {^\s*spare_\d\d_dff_\d+/CLK$} $line]} {
                incr spares
            } else {
                lappend pins $line
            }
            continue
        }
        set spares_only [expr {$spares && ![llength $pins] && [string match *unclocked* $header]}]
        if {[string trim $header] ne "" && !$spares_only} {
            lappend kept $header {*}$pins
        }
        set header $line
        set pins   {}
        set spares 0
    }
    join $kept \n
}
