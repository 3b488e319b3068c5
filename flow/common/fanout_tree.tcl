# ===========================================================================
# fanout_tree.tcl
# Balanced buffer trees for high-fanout input ports
# ===========================================================================

# Buffers and inverters behind a net, and the loads that they reach, each
# with the count of inversions on its way
proc fanout_cone {net {inverted 0}} {
    set cells {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            lappend loads [list $iterm $inverted]
            continue
        }
        lappend cells $inst
        set parity [expr {$inverted ^ [get_property $cell is_inverter]}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [fanout_cone [$output getNet] $parity] more_cells more_loads
                lappend cells {*}$more_cells
                lappend loads {*}$more_loads
            }
        }
    }
    list $cells $loads
}

# Takes the buffers and inverter pairs off a port's net and puts every load
# back on it. Loads that take the port inverted share one new inverter on
# the net, placed at their centre. Returns the count of cells removed.
proc flatten_fanout {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    lassign [fanout_cone $net] cells loads

    set inverted_net "NULL"
    set inverted_loads [lmap load $loads {expr {[lindex $load 1] ? [lindex $load 0] : [continue]}}]
    if {[llength $inverted_loads]} {
        set master [[ord::get_db] findMaster sg13g2_inv_2]
        set inverter [odb::dbInst_create $block $master ${port}_inverter]
        set inverted_net [odb::dbNet_create $block ${port}_inverted]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted_net
        set x 0
        set y 0
        foreach iterm $inverted_loads {
            lassign [$iterm getAvgXY] valid load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set count [llength $inverted_loads]
        $inverter setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inverter setPlacementStatus PLACED
    }

    foreach load $loads {
        lassign $load iterm inverted
        set target [expr {$inverted ? $inverted_net : $net}]
        if {[$iterm getNet] ne $target} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    foreach inst $cells {
        foreach output [$inst getITerms] {
            set old [$output getNet]
            if {[$output isOutputSignal] && $old ne "NULL"} {
                $output disconnect
                if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                    odb::dbNet_destroy $old
                }
            }
        }
        odb::dbInst_destroy $inst
    }
    return [llength $cells]
}

# Splits {x y pin} items into groups of at most size items, cutting along
# the longer side so that each group stays compact.
proc split_by_location {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]

    set groups [expr {($count + $size - 1) / $size}]
    set cut    [expr {(($groups + 1) / 2) * $size}]
    concat [split_by_location [lrange $sorted 0 $cut-1] $size] \
           [split_by_location [lrange $sorted $cut end] $size]
}

proc group_centre {group} {
    set x 0.0
    set y 0.0
    foreach item $group {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

# Rebuilds the buffers behind an input port as a tree of groups of at most
# size loads, level by level from the loads up, to one buffer at the port.
# Level n takes the nth of the buffer cells, or the last one. The tree is
# kept from later repair, which would chain it again. Returns the buffer
# count.
proc build_fanout_tree {port buffer_cells size} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set removed [flatten_fanout $port]

    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] valid x y
            lappend loads [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$iterm getName]]
        }
    }

    set buffers {}
    set level 0
    while {[llength $loads] > 1} {
        set cell  [lindex $buffer_cells [expr {min($level, [llength $buffer_cells] - 1)}]]
        set next  {}
        set index 0
        foreach group [split_by_location $loads $size] {
            set centre [group_centre $group]
            set name   ${port}_tree_${level}_$index
            set buffer [insert_buffer -buffer_cell $cell \
                            -load_pins [get_pins [lmap item $group {lindex $item 2}]] \
                            -location $centre -buffer_name $name -net_name $name]
            lappend buffers $buffer
            lappend next [list {*}$centre [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]]
            incr index
        }
        set loads $next
        incr level
    }
    foreach buffer $buffers {
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    }
    puts [format "tree: %-8s %5d buffers in %d levels, %d removed" $port [llength $buffers] $level $removed]
    return [llength $buffers]
}
