# ===========================================================================
# scan.tcl
# Scan flip-flop swap and chain stitching by location
# ===========================================================================

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Each flip-flop is rebuilt on its scan twin under the same name, with its
# pins on the same nets and the scan enable on SCE. SCD stays open until the
# chains are stitched.
proc swap_scan_flops {twins scan_enable} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} {
            continue
        }
        set twin [$db findMaster [dict get $twins $master_name]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        incr swapped
    }

    set left 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCE] eq "NULL"} {
            puts "scan: no scan twin for [$inst getName] ([$master getName])"
            incr left
        }
    }
    puts "scan: $swapped flip-flops swapped, $left left without a twin"
    return $left
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# The clock port that drives a flip-flop, traced back through buffers,
# inverters and clock gates, with 1 where it clocks on the falling edge.
proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [list [$term getName] $inverted]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[get_property [get_lib_cells $master] is_inverter]} {
            set inverted [expr {!$inverted}]
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            break
        }
    }
    return [list none 0]
}

# Runs of flip-flops where one output feeds only the next one's data input,
# such as synchronizer stages, stay together and in order, so that no chain
# ends inside a synchronizer or puts a scan path between two of its stages.
proc shift_runs {flops} {
    set members {}
    foreach inst $flops {
        dict set members $inst 1
    }
    set next {}
    set has_previous {}
    foreach inst $flops {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        set follower [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $members $follower] && $follower ne $inst} {
            dict set next $inst $follower
            dict set has_previous $follower 1
        }
    }

    # Starts first, then whatever closes a loop of its own
    set runs {}
    set visited {}
    foreach pass {starts loops} {
        foreach inst $flops {
            if {[dict exists $visited $inst] || ($pass eq "starts" && [dict exists $has_previous $inst])} {
                continue
            }
            set run {}
            set current $inst
            while {$current ne "" && ![dict exists $visited $current]} {
                lappend run $current
                dict set visited $current 1
                set current [expr {[dict exists $next $current] ? [dict get $next $current] : ""}]
            }
            lappend runs $run
        }
    }
    return $runs
}

proc run_location {run} {
    set x 0.0
    set y 0.0
    foreach inst $run {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    list [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
}

# Splits the runs into slices of equal flip-flop count from west to east.
proc split_by_x {runs count} {
    set total 0
    set placed {}
    foreach run $runs {
        lassign [run_location $run] x y
        lappend placed [list $x $y $run]
        incr total [llength $run]
    }
    set placed [lsort -real -index 0 $placed]
    set slices {}
    set slice {}
    set filled 0
    set index 1
    foreach item $placed {
        lappend slice $item
        incr filled [llength [lindex $item 2]]
        if {$index < $count && $filled >= $index * $total / double($count)} {
            lappend slices $slice
            set slice {}
            incr index
        }
    }
    lappend slices $slice
    return $slices
}

# Orders one slice as a U: down its western half and up its eastern half, in
# bands whose direction alternates, so the chain starts and ends near the
# top-facing scan pins.
proc order_slice {slice band} {
    if {![llength $slice]} {
        return {}
    }
    set xs [lsort -real [lmap item $slice {lindex $item 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach item $slice {
        if {[lindex $item 0] < $middle} {
            lappend west $item
        } else {
            lappend east $item
        }
    }
    set order {}
    foreach {half downward} [list $west 1 $east 0] {
        set bands {}
        foreach item $half {
            dict lappend bands [expr {int([lindex $item 1] / $band)}] $item
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$downward} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set items [lsort -real -index 0 [dict get $bands $key]]
            if {$flip} {
                set items [lreverse $items]
            }
            foreach item $items {
                lappend order {*}[lindex $item 2]
            }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# chains: pairs of clock port and chain count, such as {clk 4}. Chains are
# numbered in that order and take scan_in[k] and scan_out[k].
proc stitch_scan_chains {chains scan_inputs scan_outputs band} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set domains {}
    foreach inst [scan_flops] {
        dict lappend domains [clock_domain $inst] $inst
    }
    foreach domain [dict keys $domains] {
        lassign $domain port inverted
        if {![dict exists $chains $port]} {
            error "scan: flip-flops on [llength [dict get $domains $domain]] clock pins of '$port' have no chain"
        }
    }

    set chain 0
    set report {}
    set orphans {}
    foreach {port count} $chains {
        # Falling-edge flip-flops get chains of their own.
        set groups {}
        foreach edge {0 1} {
            if {[dict exists $domains [list $port $edge]]} {
                lappend groups [dict get $domains [list $port $edge]]
            }
        }
        if {[llength $groups] > $count} {
            error "scan: $port clocks on both edges and needs at least two chains"
        }
        set shares [list $count]
        if {[llength $groups] == 2} {
            set falling [llength [lindex $groups 1]]
            set rising  [llength [lindex $groups 0]]
            set falling_chains [expr {max(1, round($count * $falling / double($rising + $falling)))}]
            set shares [list [expr {$count - $falling_chains}] $falling_chains]
        }
        foreach flops $groups share $shares {
            set runs [shift_runs $flops]
            set kept [lmap run $runs {expr {[llength $run] > 1 ? [llength $run] : [continue]}}]
            if {[llength $kept]} {
                lappend report [format "%d runs of %s kept in order, the longest %d" \
                                    [llength $kept] $port [tcl::mathfunc::max {*}$kept]]
            }
            set slices [split_by_x $runs $share]
            foreach slice $slices {
                set order [order_slice $slice [expr {$band * $dbu}]]
                set previous [[$block findBTerm "$scan_inputs\[$chain\]"] getNet]
                foreach inst $order {
                    set scan_pin [$inst findITerm SCD]
                    if {[$scan_pin getNet] ne "NULL"} {
                        $scan_pin disconnect
                    }
                    $scan_pin connect $previous
                    set previous [[$inst findITerm Q] getNet]
                    if {$previous eq "NULL"} {
                        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
                        [$inst findITerm Q] connect $previous
                    }
                }
                set out_term [$block findBTerm "$scan_outputs\[$chain\]"]
                set out_net [$out_term getNet]
                $out_term disconnect
                $out_term connect $previous
                if {$out_net ne "NULL"} {
                    lappend orphans $out_net
                }
                lappend report [format "chain %d  %-8s %5d flip-flops" $chain $port [llength $order]]
                incr chain
            }
        }
    }
    remove_dead_drivers $orphans
    foreach line $report {
        puts "scan: $line"
    }
    return $chain
}

# The buffers that tied the scan outputs low in the netlist drive nothing
# once the chains are stitched.
proc remove_dead_drivers {nets} {
    foreach net $nets {
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} {
            continue
        }
        set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
        set masters [lmap inst $drivers {[$inst getMaster] getName}]
        if {[llength $drivers] != 1 || ![get_property [get_lib_cells [lindex $masters 0]] is_buffer]} {
            continue
        }
        puts "scan: removed [[lindex $drivers 0] getName] ([lindex $masters 0]), which drove nothing"
        odb::dbInst_destroy [lindex $drivers 0]
        odb::dbNet_destroy $net
    }
}
