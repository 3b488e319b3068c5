# ===========================================================================
# place.tcl
# Guard cells into the routed partition, placed and repaired
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_chan/settings.tcl
source flow/mcs_chan_eco/settings.tcl
source flow/mcs_chan_eco/edits.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $env(FUNC_SDC)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports [file dirname $env(STAGE_RECORD)]
set work    [file dirname $env(STAGE_OUTPUT)]

# ---------------------------------------------------------------------------
# Frozen figures
# ---------------------------------------------------------------------------
foreach corner $env(TIMING_CORNERS) {
    read_spef -corner $corner $env(FROZEN_SPEF_$corner)
}
report_corner_timing frozen $env(STAGE_RECORD)
report_cell_area frozen $env(STAGE_RECORD)
write_inventory $env(FROZEN_CELLS)
set frozen_cells [read_inventory $env(FROZEN_CELLS)]
set frozen_nets  [net_records]

# ---------------------------------------------------------------------------
# Guard netlist
# ---------------------------------------------------------------------------
set guard     [read_gate_netlist $env(GUARD_NETLIST)]
set registers [register_instances]
set db        [ord::get_db]

proc frozen_register {registers name} {
    if {![dict exists $registers $name]} {
        error "no register $name in the frozen partition"
    }
    return [dict get $registers $name]
}

proc frozen_net {iterm what} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "$what has no net"
    }
    return $net
}

# A register that resets to 1 stands on a flip-flop that resets to 0 and
# holds the complement, so its guard loads take it through a new inverter.
proc holds_complement {inst} {
    return [regexp {\$_DFFE?_[NP][NP]1} [$inst getName]]
}

proc true_output {inst} {
    global block db guard_instance eco_inverter new_insts
    set net [frozen_net [$inst findITerm Q] "[$inst getName]/Q"]
    if {![holds_complement $inst]} {
        return $net
    }
    set register [string map {\\\[ \[ \\\] \]} [lindex [split [$inst getName] \$] 0]]
    set name [flat_name $guard_instance "${register}_true"]
    set true_net [$block findNet $name]
    if {$true_net eq "NULL"} {
        set true_net [odb::dbNet_create $block $name]
        set inverter [odb::dbInst_create $block [$db findMaster $eco_inverter] "${name}_inverter"]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $true_net
        lappend new_insts $inverter
    }
    return $true_net
}

# Frozen nets and data pins for each guard port bit. Every data net is
# taken before any data pin moves.
set new_insts {}
set port_nets {}
set taken_pins {}
dict for {port properties} [dict get $guard ports] {
    lassign $properties direction width is_bus
    set rule [lsearch -exact -inline -index 0 $guard_ports $port]
    if {$rule eq ""} {
        error "guard port $port has no rule in the ECO settings"
    }
    lassign $rule - kind register offset
    for {set bit 0} {$bit < $width} {incr bit} {
        set reference [expr {$is_bus ? "$port\[$bit\]" : $port}]
        set index [expr {$bit + $offset}]
        set register_name [expr {$is_bus ? "$register\[$index\]" : $register}]
        set inst [frozen_register $registers $register_name]
        switch -- $kind {
            q {
                dict set port_nets $reference [true_output $inst]
            }
            d {
                if {[holds_complement $inst]} {
                    error "$register_name holds its complement, which the ECO cannot take as a data net"
                }
                dict set port_nets $reference [frozen_net [$inst findITerm D] "$register_name/D"]
            }
            pin {
                if {[holds_complement $inst]} {
                    error "$register_name holds its complement, which the ECO cannot drive from the guard"
                }
                if {$direction ne "output"} {
                    error "guard port $port takes over data pins but is an $direction"
                }
                dict set taken_pins $reference [$inst findITerm D]
            }
            default {
                error "unknown kind $kind for guard port $port"
            }
        }
    }
}

# ---------------------------------------------------------------------------
# Guard cells
# ---------------------------------------------------------------------------
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Inner nets take the instance's name ahead of their own. An output bit
# that an assign ties to another reference is resolved first.
proc resolve {aliases reference} {
    for {set depth 0} {$depth < 16 && [dict exists $aliases $reference]} {incr depth} {
        set reference [dict get $aliases $reference]
    }
    return $reference
}

set aliases  [dict get $guard aliases]
set new_nets {}
proc guard_net {reference} {
    global port_nets new_nets guard_instance block aliases
    set reference [resolve $aliases $reference]
    if {[dict exists $port_nets $reference]} {
        return [dict get $port_nets $reference]
    }
    if {![dict exists $new_nets $reference]} {
        set name [flat_name $guard_instance $reference]
        set net [odb::dbNet_create $block $name]
        if {$net eq "NULL"} {
            error "net $name exists already"
        }
        dict set new_nets $reference $net
    }
    return [dict get $new_nets $reference]
}

foreach instance [dict get $guard instances] {
    lassign $instance name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for guard cell $name"
    }
    set inst_name [flat_name $guard_instance $name]
    set inst [odb::dbInst_create $block $master $inst_name]
    if {$inst eq "NULL"} {
        error "instance $inst_name exists already"
    }
    foreach {pin reference} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master_name has no pin $pin"
        }
        $iterm connect [guard_net $reference]
    }
    lappend new_insts $inst
}

# Data pins of the guarded registers move onto the guard's outputs
set moved 0
dict for {reference iterm} $taken_pins {
    set net [guard_net $reference]
    if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr moved
    }
}
global_connect
puts "eco: [llength $new_insts] new cells, [dict size $new_nets] new nets, $moved data pins moved"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# A cell that drives a register's data pin stands at that register. Every
# other new cell goes to the weighted mean of the pins that it shares nets
# with, new ones moving with every pass. A net pulls with 1/(pins - 1), so
# the guard's wide control net does not draw the cells of each entry away
# from their flip-flops.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set is_new {}
foreach inst $new_insts {
    dict set is_new $inst 1
}
set anchored {}
dict for {reference iterm} $taken_pins {
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [dict exists $is_new [$driver getInst]]} {
            dict set anchored [$driver getInst] [inst_center [$iterm getInst]]
        }
    }
}

# A new cell whose output feeds one anchored cell alone stands with it, so
# the last gates before each register sit beside it.
proc single_new_load {inst is_new} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [lmap other [[$iterm getNet] getITerms] {$other getInst}] $inst]
        if {[llength $loads] == 1 && [dict exists $is_new [lindex $loads 0]]} {
            return [lindex $loads 0]
        }
    }
    return ""
}

for {set grown 1} {$grown} {} {
    set grown 0
    foreach inst $new_insts {
        set load [single_new_load $inst $is_new]
        if {![dict exists $anchored $inst] && $load ne "" && [dict exists $anchored $load]} {
            dict set anchored $inst [dict get $anchored $load]
            set grown 1
        }
    }
}

set core [$block getCoreArea]
set position {}
foreach inst $new_insts {
    if {[dict exists $anchored $inst]} {
        dict set position $inst [dict get $anchored $inst]
    } else {
        dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
    }
}
for {set pass 0} {$pass < $placement_passes} {incr pass} {
    foreach inst $new_insts {
        if {[dict exists $anchored $inst]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set sum_weight 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set others [lsearch -all -inline -not -exact [lmap other [$net getITerms] {$other getInst}] $inst]
            if {![llength $others]} {
                continue
            }
            set weight [expr {1.0 / [llength $others] / [llength $others]}]
            foreach other $others {
                if {[dict exists $is_new $other]} {
                    lassign [dict get $position $other] x y
                } else {
                    lassign [inst_center $other] x y
                }
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                set sum_weight [expr {$sum_weight + $weight}]
            }
        }
        if {$sum_weight > 0} {
            dict set position $inst [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
        }
    }
}

foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# A frozen driver that reaches guard pins far away gets a buffer beside it
# for them, so its own registers keep their load and the long wire has a
# strong driver.
set reach [expr {$buffer_reach * $dbu}]
set buffered 0
foreach net [lsort -unique [dict values $port_nets]] {
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [inst_center [$driver getInst]] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[dict exists $is_new [$iterm getInst]]} {
            lassign [inst_center [$iterm getInst]] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                lappend far [get_pins [$iterm getName]]
            }
        }
    }
    if {[llength $far]} {
        set buffer [insert_buffer -buffer_cell $eco_buffer -load_pins $far \
                        -location [list [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}]] \
                        -buffer_name $guard_instance.buffer -net_name $guard_instance.buffered]
        lappend new_insts [[ord::get_db_block] findInst [get_full_name $buffer]]
        incr buffered
    }
}
puts "eco: $buffered far guard inputs buffered at their drivers"

# Fill goes only where the new cells land
set removed_fill [clear_fill_around $new_insts [expr {round($fill_clearance * $dbu)}]]
puts "eco: $removed_fill fill cells removed around the new cells"

set locks [lock_all_but $new_insts]
detailed_placement
unlock $locks
check_placement

# ---------------------------------------------------------------------------
# Routes of the changed nets
# ---------------------------------------------------------------------------
set changed [changed_nets $frozen_nets]
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_1_congestion.rpt

# ---------------------------------------------------------------------------
# Timing of the change
# ---------------------------------------------------------------------------
# Changed nets are timed on their global routes and every other net on the
# frozen extraction.
proc read_frozen_parasitics {changed work} {
    estimate_parasitics -global_routing
    foreach corner $::env(TIMING_CORNERS) {
        set copy $work/frozen_$corner.spef
        set dropped [spef_without_nets $::env(FROZEN_SPEF_$corner) $copy $changed]
        read_spef -corner $corner $copy
        file delete $copy
    }
    return $dropped
}

set dropped [read_frozen_parasitics $changed $work]
puts "eco: [llength $changed] nets changed, $dropped of them estimated on global routes"
report_corner_timing placed $env(STAGE_RECORD)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set setup_slack [worst_slack -max -corner [lindex $env(TIMING_CORNERS) 0]]
set hold_slack  [tcl::mathfunc::min {*}[lmap corner $env(TIMING_CORNERS) {worst_slack -min -corner $corner}]]
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
    set before_repair [net_records]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_shift_hold $env(SHIFT_SDC) $env(FUNC_SDC) $eco_hold_margin

    set candidates {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller] && ![dict exists $frozen_cells [$inst getName]]} {
            lappend candidates $inst
        }
    }
    foreach name $changed {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
                lappend candidates [$iterm getInst]
            }
        }
    }
    set sized [size_late_paths [lsort -unique $candidates] $sizing_passes]
    puts "eco: $sized cells on late paths sized"

    set movable {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![[$inst getMaster] isFiller] && (![dict exists $frozen_cells $name] ||
                [dict get $frozen_cells $name] ne [[$inst getMaster] getName])} {
            lappend movable $inst
        }
    }
    set removed_fill [clear_fill_around $movable [expr {round($repair_clearance * $dbu)}]]
    set locks [lock_all_but $movable]
    detailed_placement
    unlock $locks
    check_placement

    set repaired [changed_nets $before_repair]
    foreach name $repaired {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $reports/eco_1_congestion_repaired.rpt
    set changed [changed_nets $frozen_nets]
    read_frozen_parasitics $changed $work
    puts "eco: [llength $movable] new and resized cells legalized, [llength $repaired] nets changed by repair, $removed_fill fill cells removed"
    report_corner_timing repaired $env(STAGE_RECORD)
} else {
    puts "eco: setup $setup_slack and hold $hold_slack need no repair"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set channel [open $reports/eco_1_changed_nets.txt w]
puts $channel [join [lsort $changed] "\n"]
close $channel
puts "eco: [llength $changed] nets to route again"
report_cell_area placed $env(STAGE_RECORD)
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/eco_1_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/eco_1_hold_endpoints.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells $guard_instance.*]] \
    -fields {slew cap fanout} -digits 3 -corner slow > $reports/eco_1_guard_path.rpt

save_checkpoint $env(STAGE_OUTPUT)
