# ===========================================================================
# global_route.tcl
# Partition diodes, global route and antenna repair of the top
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_top/latency.tcl
source flow/mcs_top/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $env(FUNC_SDC)
set reports [file dirname $env(STAGE_RECORD)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Diodes at the partitions
# ---------------------------------------------------------------------------
# The router sees a partition only through the antenna figures of its
# abstract, while the kit's deck on the merged GDS follows each net across
# the partition edge. Each partition input gets a diode just outside the
# partition edge at its pin, and each gate that a partition output drives
# gets one beside it. The legalizer then takes them to the nearest free
# sites.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set offset [expr {round($antenna_offset * $dbu)}]
set diodes 0

proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    incr diodes
}

# Gates that already have their diode, by net and gate
set diode_gates {}

proc add_partition_diodes {with_inputs} {
    global block chan_master offset diode_gates
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $chan_master} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                if {!$with_inputs} {
                    continue
                }
                lassign [$iterm getAvgXY] valid x y
                if {$y - [$box yMin] < [$box yMax] - $y} {
                    set y [expr {[$box yMin] - $offset}]
                } else {
                    set y [expr {[$box yMax] + $offset}]
                }
                add_diode $net $x $y
                continue
            }
            foreach load [$net getITerms] {
                set gate [$load getInst]
                set master [$gate getMaster]
                if {![$load isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"
                    || [dict exists $diode_gates "[$net getName] [$gate getName]"]} {
                    continue
                }
                lassign [$gate getLocation] x y
                add_diode $net [expr {$x + [$master getWidth]}] $y
                dict set diode_gates "[$net getName] [$gate getName]" 1
            }
        }
    }
}

add_partition_diodes 1
puts "antenna: $diodes diodes at the partition pins and the gates that they drive"

global_connect
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# The keep-out's obstructions cover every layer below TopMetal1, so only
# TopMetal1 passes over the fuse bank.
set_routing_layers -signal [join $route_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes a congestion report only where some edge is over
# capacity, so reports of an earlier run go first.
file delete $reports/global_route.congestion.rpt $reports/global_route.congestion_repaired.rpt
global_route -congestion_report_file $reports/global_route.congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair on routed estimates
# ---------------------------------------------------------------------------
# The kit's wire values give Metal1 no capacitance, so estimates on global
# routes missed nets with Metal1 runs by up to five times. Metal1 takes about
# the capacitance that extraction gives it.
set_layer_rc -layer Metal1 -capacitance $metal1_capacitance
estimate_parasitics -global_routing
report_corner_timing routed_estimate $env(STAGE_RECORD)

global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $route_setup_margin

set table_cells [get_cells -filter "ref_name == $table_master" *]
if {[llength $table_cells] != 2} {
    error "found [llength $table_cells] table SRAMs, 2 expected"
}
set table_clocks [get_pins -of_objects $table_cells -filter "is_clock == 1"]
set_clock_uncertainty -hold $table_hold_uncertainty $table_clocks
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $table_clocks
repair_shift_hold $env(SHIFT_SDC) $env(FUNC_SDC) $hold_margin

# Repair puts buffers behind some partition outputs, and each takes a diode
# as the first gates did.
set before $diodes
add_partition_diodes 0
puts "antenna: [expr {$diodes - $before}] diodes at gates that repair added behind partition outputs"

detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route.congestion_repaired.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement
set antennas [check_antennas -report_file $reports/global_route.antennas.rpt]
puts "check: $antennas antenna violations after global route"

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Where an edge lacks real tracks, global_route stops with an error. The
# congestion reports also list the edges that only pass the capacity left
# after the layer adjustments, which still have free tracks, and these are
# counted for the record.
set overflow 0
foreach name {congestion congestion_repaired} {
    if {![file exists $reports/global_route.$name.rpt]} {
        continue
    }
    set channel [open $reports/global_route.$name.rpt]
    foreach {line excess} [regexp -all -inline -line {congestion:(\d+)$} [read $channel]] {
        incr overflow $excess
    }
    close $channel
}
set channel [open $env(STAGE_RECORD) a]
puts $channel [format "%-16s overflow 0 tracks, %d over the adjusted capacity" global_route $overflow]
close $channel
puts "check: global route overflow 0 tracks, $overflow over the adjusted capacity"

estimate_parasitics -global_routing
report_corner_timing global_route $env(STAGE_RECORD)
report_cell_area global_route $env(STAGE_RECORD)
report_top_latency global_route $env(STAGE_RECORD)
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/global_route.setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/global_route.hold_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow > $reports/global_route.worst_path.rpt

save_checkpoint $env(STAGE_OUTPUT)
