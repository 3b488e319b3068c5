# ===========================================================================
# list_spares.tcl
# Spare cells of a level with positions and clock places
# ===========================================================================

foreach name {LIST_INPUT LIST_OUTPUT} {
    if {![info exists env($name)]} {
        puts "spares: FAIL  $name is not set"
        exit 1
    }
}
if {![file readable $env(LIST_INPUT)]} {
    puts "spares: FAIL  $env(LIST_INPUT) is not readable"
    exit 1
}
read_db $env(LIST_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ---------------------------------------------------------------------------
# Clock nets with a free place
# ---------------------------------------------------------------------------
# A leaf drives register clock pins and a branch drives the tree's buffers.
# A net is gated when a clock gate stands between it and the clock port.
# Its free places are those left under the fanout limit.
set fanout_limit 8
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc gated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver [driver_of $net]
        if {$driver eq "" || [[$driver getMaster] findMTerm GATE] ne "NULL"} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 1
        }
        set net [$input getNet]
    }
    return 1
}

set places {leaf {} branch {}}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
        continue
    }
    set sinks 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
            incr sinks
        }
    }
    set driver [driver_of $net]
    if {$driver eq "" || $loads >= $fanout_limit || [gated $net]} {
        continue
    }
    lassign [center $driver] x y
    dict lappend places [expr {$sinks ? "leaf" : "branch"}] [list [$net getName] $x $y [expr {$fanout_limit - $loads}]]
}

proc nearest {candidates x y} {
    set best [list none 0 0 0 inf]
    foreach candidate $candidates {
        lassign $candidate net place_x place_y free
        set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
        if {$distance < [lindex $best 4]} {
            set best [list $net $place_x $place_y $free $distance]
        }
    }
    return $best
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
set channel [open $env(LIST_OUTPUT) w]
puts $channel [format "%-24s %-18s %10s %10s" name master x_um y_um]
set clusters {}
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^spare_(\d\d)_([a-z]+)_(\d+)$} $name -> cluster kind index]} {
        continue
    }
    lassign [center $inst] x y
    puts $channel [format "%-24s %-18s %10.2f %10.2f" $name [[$inst getMaster] getName] $x $y]
    incr count
    if {$kind eq "dff" && $index == 0} {
        dict set clusters $cluster [list $x $y]
    }
}
close $channel
if {!$count} {
    puts "spares: FAIL  no spare cell in $env(LIST_INPUT)"
    exit 1
}
puts "spares: $count spare cells in [dict size $clusters] clusters, listed in $env(LIST_OUTPUT)"

# Nearest ungated leaf and branch with a free place, for each cluster
dict for {cluster point} $clusters {
    lassign $point x y
    lassign [nearest [dict get $places leaf] $x $y] leaf - - leaf_free leaf_distance
    lassign [nearest [dict get $places branch] $x $y] branch - - branch_free branch_distance
    puts [format "spares: cluster %s  leaf %-22s %d free %5.0f um   branch %-22s %d free %5.0f um" $cluster \
              $leaf $leaf_free $leaf_distance $branch $branch_free $branch_distance]
}
puts [format "spares: %d ungated leaves and %d ungated branches with a free place" \
          [llength [dict get $places leaf]] [llength [dict get $places branch]]]
