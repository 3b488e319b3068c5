# ===========================================================================
# list_spares.tcl
# Spare cells of a level with positions and clock places
# ===========================================================================

foreach name {LIST_INPUT LIST_OUTPUT KIT_LIBS} {
    if {![info exists env($name)]} {
        puts "spares: FAIL  $name is not set"
        exit 1
    }
}
foreach file [concat $env(KIT_LIBS) $env(LIST_INPUT)] {
    if {![file readable $file]} {
        puts "spares: FAIL  $file is not readable"
        exit 1
    }
}
foreach lib $env(KIT_LIBS) {
    read_liberty $lib
}
read_db $env(LIST_INPUT)
source flow/common/clock_gates.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ---------------------------------------------------------------------------
# Clock nets with a free place
# ---------------------------------------------------------------------------
# A leaf drives register or SRAM clock pins and a branch drives the tree's
# buffers and inverters only. A net is gated when a clock gate stands
# between it and the clock port, and only ungated nets are places for a
# spare. Their free places are those left under the fanout limit, at the
# pins of the net. A net into clock gates is tapped early in the tree, to
# make up for the tree behind the gates, so it is no place for a register.
set fanout_limit 8
set places {leaf {} branch {}}
set left_out {gate 0 other 0 tap 0}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set kinds {}
    set pins {}
    set loads 0
    foreach iterm [$net getITerms] {
        lappend pins [center [$iterm getInst]]
        if {[$iterm isInputSignal]} {
            incr loads
            set kind [clock_cell_kind [[$iterm getInst] getMaster]]
            if {$kind ne "passive"} {
                dict incr kinds $kind
            }
        }
    }
    if {![dict size $kinds] || [dict keys $kinds] eq "block"} {
        continue
    }
    if {[dict exists $kinds gate]} {
        dict incr left_out tap
        continue
    }
    set kind [expr {[dict keys $kinds] eq "buffer" ? "branch" : "leaf"}]
    lassign [clock_root $net] root port
    if {$root ne "port"} {
        dict incr left_out [expr {$root eq "gate" ? "gate" : "other"}]
        continue
    }
    if {$loads >= $fanout_limit} {
        continue
    }
    dict lappend places $kind [list [$net getName] $pins [expr {$fanout_limit - $loads}] $port]
}

proc nearest {candidates x y {clock *}} {
    set best [list none 0 inf {}]
    foreach candidate $candidates {
        lassign $candidate net pins free port
        if {![string match $clock $port]} {
            continue
        }
        foreach pin $pins {
            lassign $pin place_x place_y
            set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
            if {$distance < [lindex $best 2]} {
                set best [list $net $free $distance $port]
            }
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

# Nearest ungated leaf and branch with a free place, for each cluster, and
# the clusters within reach of a leaf of each clock
set reaches {60 100 150 200}
set ports [lsort -unique [lmap place [dict get $places leaf] {lindex $place 3}]]
set within {}
dict for {cluster point} $clusters {
    lassign $point x y
    lassign [nearest [dict get $places leaf] $x $y] leaf leaf_free leaf_distance leaf_port
    lassign [nearest [dict get $places branch] $x $y] branch branch_free branch_distance
    puts [format "spares: cluster %s  leaf %-26s %d free %5.0f um %-8s  branch %-26s %d free %5.0f um" $cluster \
              $leaf $leaf_free $leaf_distance $leaf_port $branch $branch_free $branch_distance]
    foreach port $ports {
        set distance [lindex [nearest [dict get $places leaf] $x $y $port] 2]
        foreach reach $reaches {
            dict incr within "$port $reach" [expr {$distance <= $reach}]
        }
    }
}
puts [format "spares: %d ungated leaves and %d ungated branches with a free place" \
          [llength [dict get $places leaf]] [llength [dict get $places branch]]]
puts [format "spares: left out %d gated nets, %d nets into clock gates and %d nets behind other logic" \
          [dict get $left_out gate] [dict get $left_out tap] [dict get $left_out other]]
foreach port $ports {
    puts "spares: clusters with an ungated leaf place of $port within [join [lmap reach $reaches {
        format "%d um: %d" $reach [dict get $within "$port $reach"]
    }] {, }] of [dict size $clusters]"
}
