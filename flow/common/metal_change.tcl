# ===========================================================================
# metal_change.tcl
# Spare edits, tree look-up and wire checks
# ===========================================================================

# ---------------------------------------------------------------------------
# Change record
# ---------------------------------------------------------------------------
# Every net whose pins change, by name, with the edits that touched it
set ::metal_changed_nets {}
set ::metal_edits        {}

proc metal_block {} {
    return [ord::get_db_block]
}

proc mark_changed {net edit} {
    if {$net eq "NULL"} {
        return
    }
    dict lappend ::metal_changed_nets [$net getName] $edit
}

proc find_instance {name} {
    set inst [[metal_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[metal_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    if {[$net isSpecial]} {
        error "net $name is a supply net"
    }
    return $net
}

proc find_pin {instance pin} {
    set iterm [[find_instance $instance] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $instance"
    }
    return $iterm
}

# A net is a tie net when a tie cell drives it
proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set port "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        if {[lsearch -exact $::tie_ports $port] >= 0} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Edits of a change file
# ---------------------------------------------------------------------------
proc new_net {name} {
    if {[[metal_block] findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create [metal_block] $name]
    $net setSigType SIGNAL
    mark_changed $net "new net"
    lappend ::metal_edits "new_net $name"
    puts "metal: new net $name"
}

# A spare's pin leaves its tie, or an open output, and joins a net. The
# clock and reset pins of a spare flip-flop may only join a leaf of the
# ungated tree with a free place, or a net that a spare buffer drives from
# that tree.
proc join_spare {instance pin net_name} {
    if {![string match $::spare_pattern $instance]} {
        error "$instance is no spare: join_spare takes only instances named $::spare_pattern"
    }
    set iterm [find_pin $instance $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && [$iterm isInputSignal] && ![tie_net $old]} {
        error "$instance/$pin is on [$old getName], which is no tie net"
    }
    if {$old ne "NULL" && [$iterm isOutputSignal] && [llength [$old getITerms]] + [llength [$old getBTerms]] > 1} {
        error "$instance/$pin drives [$old getName], so it is no open spare output"
    }
    set net [find_net $net_name]
    dict for {root sink} $::leaf_trees {
        if {$pin eq $sink} {
            check_free_leaf $root $sink $net $iterm
        }
    }
    move_iterm $iterm $net "join_spare $instance $pin"
}

# An existing pin moves from its net to another
proc move_pin {instance pin net_name} {
    set iterm [find_pin $instance $pin]
    if {[$iterm getNet] eq "NULL"} {
        error "$instance/$pin is on no net: use join_spare for spare pins"
    }
    move_iterm $iterm [find_net $net_name] "move_pin $instance $pin"
}

proc move_iterm {iterm net edit} {
    set old [$iterm getNet]
    set from [expr {$old eq "NULL" ? "no net" : [$old getName]}]
    mark_changed $old $edit
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    mark_changed $net $edit
    lappend ::metal_edits "$edit [$net getName]"
    puts "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $from to [$net getName]"
}

# ---------------------------------------------------------------------------
# Nets of the ungated trees
# ---------------------------------------------------------------------------
# Nets reached from the root port through buffers and inverters alone, so
# every net behind a clock gate is left out, as {loads sinks phase}. Sinks
# are the given pin of flip-flops, and clock gates count as loads only.
# Phase 1 follows an odd count of inverters.
proc tree_nets {root sink} {
    set bterm [[metal_block] findBTerm $root]
    if {$bterm eq "NULL"} {
        error "no port $root"
    }
    set found {}
    set queue [list [list [$bterm getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net phase
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        set loads 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq $sink && [cell_matches [$master getName] $::register_cells]} {
                incr sinks
            }
            if {![cell_matches [$master getName] $::tree_cells]} {
                continue
            }
            set next_phase [expr {[cell_matches [$master getName] $::inverter_cells] ? 1 - $phase : $phase}]
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next_phase]
                }
            }
        }
        dict set found [$net getName] [list $loads $sinks $phase]
    }
    return $found
}

proc cell_matches {master patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Distance in microns from an instance to the nearest pin of a net
proc distance_to_net {inst net} {
    set dbu [[metal_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach iterm [$net getITerms] {
        set other [[$iterm getInst] getBBox]
        set distance [expr {(abs(([$other xMin] + [$other xMax]) / 2 - $x) +
                             abs(([$other yMin] + [$other yMax]) / 2 - $y)) / double($dbu)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Tree nets of the true phase with a free place under the fanout limit,
# nearest first, as {net loads distance}. Leaves take a spare flip-flop
# directly, and other nets can drive it through a spare buffer.
proc free_tree_nets {root sink instance leaves {count 5}} {
    set inst [find_instance $instance]
    set found {}
    dict for {name figures} [tree_nets $root $sink] {
        lassign $figures loads sinks phase
        if {$loads < $::leaf_fanout_limit && $phase == 0 && ($sinks > 0) == $leaves} {
            set net [[metal_block] findNet $name]
            lappend found [list $name $loads [distance_to_net $inst $net]]
        }
    }
    return [lrange [lsort -real -index 2 $found] 0 [expr {$count - 1}]]
}

proc report_free_tree_nets {instance {count 5}} {
    dict for {root sink} $::leaf_trees {
        foreach {leaves title} {1 "leaf nets" 0 "nets for a spare buffer"} {
            puts "metal: $title of the ungated $root tree with a free place, nearest to $instance"
            foreach entry [free_tree_nets $root $sink $instance $leaves $count] {
                lassign $entry name loads distance
                puts [format "metal:   %-32s loads %d  distance %7.1f um" $name $loads $distance]
            }
        }
    }
}

# A spare flip-flop's pin joins a leaf of the ungated tree with a free
# place, or a net that a spare buffer drives from that tree
proc check_free_leaf {root sink net iterm} {
    set nets [tree_nets $root $sink]
    set name [$net getName]
    set pin "[[$iterm getInst] getName]/$sink"
    if {![dict exists $nets $name]} {
        error "$name is not on the ungated $root tree, so it cannot take $pin"
    }
    lassign [dict get $nets $name] loads sinks phase
    if {$phase} {
        error "$name follows an odd count of inverters from $root, so it cannot take $pin"
    }
    if {$loads >= $::leaf_fanout_limit} {
        error "$name has $loads loads, at the fanout limit of $::leaf_fanout_limit, so it cannot take $pin"
    }
    set driver [net_driver $net]
    if {!$sinks && ($driver eq "NULL" || ![string match $::spare_pattern [$driver getName]])} {
        error "$name is no leaf and no spare drives it, so it cannot take $pin"
    }

    # The spare buffer itself counts on the net that it joined
    if {!$sinks} {
        foreach input [$driver getITerms] {
            set feed [$input getNet]
            if {[$input isInputSignal] && $feed ne "NULL" && [dict exists $nets [$feed getName]]} {
                set feed_loads [lindex [dict get $nets [$feed getName]] 0]
                if {$feed_loads > $::leaf_fanout_limit} {
                    error "[$feed getName] has $feed_loads loads with [$driver getName], over the fanout limit of $::leaf_fanout_limit"
                }
            }
        }
    }
    puts [format "metal: %s is on the ungated %s tree with %d loads, %.1f um from %s" \
              $name $root $loads [distance_to_net [$iterm getInst] $net] [[$iterm getInst] getName]]
}

# ---------------------------------------------------------------------------
# Wire shapes
# ---------------------------------------------------------------------------
# Each segment of a net's wire as {LAYER xmin ymin xmax ymax} and each via
# as {VIA via x y}
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [odb::dbShape_getViaXY $shape] x y
            lappend shapes [list VIA $via $x $y]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# A via as one rectangle on each of its layers
proc via_rects {via x y} {
    set rects {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            lappend rects [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                               [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $rects
}

# Moves a net's wire into special wires of the same shapes and makes the
# net special, so that the router keeps it as it is
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $net] {
            if {[lindex $shape 0] eq "VIA"} {
                lassign $shape - via x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                lassign $shape layer x0 y0 x1 y1
                odb::dbSBox_create $swire [[[metal_block] getTech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# ---------------------------------------------------------------------------
# Opens
# ---------------------------------------------------------------------------
# A net is whole when its wire shapes and its pins' shapes form one
# connected group. Shapes join where they overlap or touch on one layer,
# and the shapes of one via or one pin belong together.
proc pin_shapes {iterm} {
    set shapes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

proc group_root {parents index} {
    upvar $parents parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# Returns the count of groups, 1 for a whole net, 0 for a net with fewer
# than two pins
proc net_groups {net} {
    set members {}
    set vias 0
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq "VIA"} {
            incr vias
            foreach rect [via_rects {*}[lrange $shape 1 end]] {
                lappend members [list "via $vias" $rect]
            }
        } else {
            lappend members [list wire $shape]
        }
    }
    set pins 0
    foreach iterm [$net getITerms] {
        incr pins
        foreach shape [pin_shapes $iterm] {
            lappend members [list "pin $pins" $shape]
        }
    }
    foreach bterm [$net getBTerms] {
        incr pins
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend members [list "pin $pins" [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                                                      [$box xMax] [$box yMax]]]
            }
        }
    }
    if {$pins < 2} {
        return 0
    }

    set count [llength $members]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $members $i] owner shape
        lassign $shape layer x0 y0 x1 y1
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $members $j] other other_shape
            lassign $other_shape other_layer u0 v0 u1 v1
            if {$owner eq $other && $owner ne "wire"} {
                set touch 1
            } else {
                set touch [expr {$layer eq $other_layer && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}]
            }
            if {$touch} {
                set parent([group_root parent $i]) [group_root parent $j]
            }
        }
    }
    set roots {}
    for {set i 0} {$i < $count} {incr i} {
        dict set roots [group_root parent $i] 1
    }
    return [dict size $roots]
}

# Fails on any listed net that has two or more pins and is not one group
proc check_opens {names record} {
    set open {}
    set checked 0
    foreach name $names {
        set net [[metal_block] findNet $name]
        if {$net eq "NULL"} {
            error "no net $name to check for opens"
        }
        set groups [net_groups $net]
        if {$groups == 0} {
            continue
        }
        incr checked
        if {$groups > 1} {
            lappend open "$name ($groups pieces)"
        }
    }
    append_record $record [format "%-16s nets %d checked  open %d" opens $checked [llength $open]]
    if {[llength $open]} {
        error "open nets: [join $open {, }]"
    }
}

# ---------------------------------------------------------------------------
# Clock nets and the tree's rule
# ---------------------------------------------------------------------------
# Listed nets in the timer's clock network, which needs the constraints.
# A tie net on a spare flip-flop's clock pin carries no clock, so it is
# left out.
proc changed_clock_nets {names} {
    set clocks {}
    foreach net [sta::find_all_clk_nets] {
        dict set clocks [$net getName] 1
    }
    set found {}
    foreach name $names {
        if {[dict exists $clocks $name]} {
            lappend found $name
        }
    }
    return $found
}

# The one non-default rule that the clock nets carry
proc clock_tree_rule {} {
    set rules {}
    foreach net [sta::find_all_clk_nets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            dict incr rules [$rule getName]
        }
    }
    if {[dict size $rules] != 1} {
        error "the clock nets carry [dict size $rules] non-default rules ([dict keys $rules]), not exactly one"
    }
    return [[metal_block] findNonDefaultRule [lindex [dict keys $rules] 0]]
}

proc check_clock_rules {names record} {
    set clocks [changed_clock_nets $names]
    if {![llength $clocks]} {
        append_record $record [format "%-16s clock nets 0" clock_rule]
        return
    }
    set rule [[clock_tree_rule] getName]
    set missing {}
    foreach name $clocks {
        set own [[[metal_block] findNet $name] getNonDefaultRule]
        if {$own eq "NULL" || [$own getName] ne $rule} {
            lappend missing $name
        }
    }
    append_record $record [format "%-16s clock nets %d  rule %s  without it %d" clock_rule \
        [llength $clocks] $rule [llength $missing]]
    if {[llength $missing]} {
        error "changed clock nets without the rule $rule: [join $missing {, }]"
    }
}

# ---------------------------------------------------------------------------
# Spacing of the rule
# ---------------------------------------------------------------------------
# Shape ids of a net's wire that lie on paths with a rule. The router
# tapers a wire to the default rule next to pins, and such paths carry
# no rule.
proc ruled_shape_ids {wire} {
    set ids {}
    set ruled 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE]} {
            set ruled 0
        } elseif {$opcode == $odb::dbWireDecoder_RULE} {
            set ruled 1
        } elseif {$ruled} {
            dict set ids [$decoder getJunctionId] 1
        }
    }
    return $ids
}

# Metal rectangles of a net's wire and vias, as {LAYER xmin ymin xmax ymax
# RULED}, where RULED is 1 on a path with the net's rule
proc metal_rects {net} {
    set rects {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $rects
    }
    set ruled_ids {}
    if {[$net getNonDefaultRule] ne "NULL"} {
        set ruled_ids [ruled_shape_ids $wire]
    }
    set tech [[metal_block] getTech]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set ruled [dict exists $ruled_ids [$iterator getShapeId]]
        if {![$shape isVia]} {
            lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                               $ruled]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        lassign [odb::dbShape_getViaXY $shape] x y
        foreach rect [via_rects $via $x $y] {
            if {[[$tech findLayer [lindex $rect 0]] getType] eq "ROUTING"} {
                lappend rects [list {*}$rect $ruled]
            }
        }
    }
    return $rects
}

# Spacing of a net's rule on a layer in DBU, 0 without a rule
proc rule_spacing {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    foreach layer_rule [$rule getLayerRules] {
        if {[[$layer_rule getLayer] getName] eq $layer} {
            return [$layer_rule getSpacing]
        }
    }
    return 0
}

# Every wire and via of a listed net against those of every other net on
# the same layer, wherever one of the two shapes lies on a path with a
# rule. Cell pins are left out. Fails on a gap under the larger spacing of
# the rules that apply.
proc check_rule_spacing {names record} {
    set block [metal_block]
    set dbu [$block getDbUnitsPerMicron]
    set listed {}
    foreach name $names {
        dict set listed $name 1
    }

    # Listed shapes by layer. Pairs are measured within twice the largest
    # rule spacing of the layer, so that the closest pair is reported even
    # where the rule is met.
    array set reach {}
    foreach rule [$block getNonDefaultRules] {
        foreach layer_rule [$rule getLayerRules] {
            set layer [[$layer_rule getLayer] getName]
            set spacing [expr {2 * [$layer_rule getSpacing]}]
            if {![info exists reach($layer)] || $spacing > $reach($layer)} {
                set reach($layer) $spacing
            }
        }
    }
    array set own {}
    array set window {}
    foreach name $names {
        set net [$block findNet $name]
        foreach rect [metal_rects $net] {
            lassign $rect layer x0 y0 x1 y1 ruled
            if {![info exists reach($layer)]} {
                continue
            }
            lappend own($layer) [list $net $x0 $y0 $x1 $y1 $ruled]
            if {![info exists window($layer)]} {
                set window($layer) [list $x0 $y0 $x1 $y1]
            }
            lassign $window($layer) u0 v0 u1 v1
            set window($layer) [list [expr {min($u0, $x0)}] [expr {min($v0, $y0)}] \
                                     [expr {max($u1, $x1)}] [expr {max($v1, $y1)}]]
        }
    }

    # Closest pair and shortfalls, once where a listed net's shape has the
    # rule and once where only its neighbour's shape has it
    set classes {own neighbour}
    foreach class $classes {
        set closest($class) ""
        set under($class) 0
    }
    foreach other [$block getNets] {
        if {[$other isSpecial]} {
            continue
        }
        set other_name [$other getName]
        set other_listed [dict exists $listed $other_name]
        foreach rect [metal_rects $other] {
            lassign $rect layer x0 y0 x1 y1 other_ruled
            if {![info exists window($layer)]} {
                continue
            }
            set limit $reach($layer)
            lassign $window($layer) u0 v0 u1 v1
            if {$x0 >= $u1 + $limit || $u0 >= $x1 + $limit || $y0 >= $v1 + $limit || $v0 >= $y1 + $limit} {
                continue
            }
            foreach entry $own($layer) {
                lassign $entry net u0 v0 u1 v1 ruled
                if {$net eq $other || ($other_listed && [string compare [$net getName] $other_name] >= 0)} {
                    continue
                }
                set dx [expr {max(0, $u0 - $x1, $x0 - $u1)}]
                set dy [expr {max(0, $v0 - $y1, $y0 - $v1)}]
                if {$dx >= $limit || $dy >= $limit} {
                    continue
                }
                set need_own [expr {$ruled ? [rule_spacing $net $layer] : 0}]
                set need_other [expr {$other_ruled ? [rule_spacing $other $layer] : 0}]
                set need [expr {max($need_own, $need_other)}]
                if {!$need} {
                    continue
                }
                set gap [expr {hypot($dx, $dy)}]
                set class [expr {$need_own >= $need_other ? "own" : "neighbour"}]
                if {$closest($class) eq "" || $gap - $need < [lindex $closest($class) 0] - [lindex $closest($class) 1]} {
                    set closest($class) [list $gap $need $layer [$net getName] $other_name]
                }
                if {$gap < $need} {
                    incr under($class)
                }
            }
        }
    }

    foreach class $classes title {"rule of the net" "rule of a neighbour"} {
        if {$closest($class) eq ""} {
            append_record $record [format "%-16s %-19s  no pair within twice the rule's spacing" rule_spacing $title]
            continue
        }
        lassign $closest($class) gap need layer name other_name
        append_record $record [format "%-16s %-19s  closest %.3f um, need %.3f um, on %s between %s and %s  under %d" \
            rule_spacing $title [expr {$gap / $dbu}] [expr {double($need) / $dbu}] $layer $name $other_name \
            $under($class)]
    }
    if {$under(own) + $under(neighbour)} {
        error "[expr {$under(own) + $under(neighbour)}] gaps under a non-default rule's spacing, see $record"
    }
}

# ---------------------------------------------------------------------------
# Lists
# ---------------------------------------------------------------------------
proc read_list {path} {
    set channel [open $path r]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    return $names
}

proc write_list {path names} {
    set channel [open $path w]
    puts $channel [join $names "\n"]
    close $channel
}

proc append_record {record line} {
    puts "check: $line"
    set channel [open $record a]
    puts $channel $line
    close $channel
}
