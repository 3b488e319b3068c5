# ===========================================================================
# global_place.tcl
# Global placement, scan chains and repair of the top
# ===========================================================================

source flow/common/open.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/mcs_top/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
read_constraints $env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal [join $signal_layers -]

# ---------------------------------------------------------------------------
# Table read capture
# ---------------------------------------------------------------------------
# The SRAM read data takes most of a cycle, so the flip-flops that capture
# it are held to a band right under each SRAM's pins.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $table_master} {
        continue
    }
    set box [$inst getBBox]
    set top [expr {[$box yMin] - round($table_pin_halo * $dbu)}]
    set region [odb::dbRegion_create $block "[$inst getName]_capture"]
    odb::dbBox_create $region [$box xMin] [expr {$top - round($capture_depth * $dbu)}] [$box xMax] $top
    set group [odb::dbGroup_create $region "[$inst getName]_capture"]
    set captured 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [[$flop getMaster] isSequential]} {
                $group addInst $flop
                incr captured
            }
        }
    }
    puts "capture: $captured flip-flops of [$inst getName] held under its pins"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
insert_spares

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# The partitions own chains 0 to 15 through their own ports, so the top's
# chains start at 16: two on the core clock, then one on the ring clock.
set domains {}
foreach inst [scan_flops] {
    dict lappend domains [clock_domain $inst] $inst
}
foreach domain [dict keys $domains] {
    lassign $domain port inverted
    if {![dict exists $scan_chains $port] || $inverted} {
        error "scan: [llength [dict get $domains $domain]] flip-flops on $domain have no chain"
    }
}

set chain $scan_first_chain
set orphans {}
foreach {port count} $scan_chains {
    foreach slice [split_by_x [shift_runs [dict get $domains [list $port 0]]] $count] {
        set order    [order_slice $slice [expr {$scan_band * $dbu}]]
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
        lappend orphans [$out_term getNet]
        $out_term disconnect
        $out_term connect $previous
        puts [format "scan: chain %d  %-8s %5d flip-flops" $chain $port [llength $order]]
        incr chain
    }
}
remove_dead_drivers $orphans

# ---------------------------------------------------------------------------
# Buffers and repair
# ---------------------------------------------------------------------------
# Port buffers come after the stitch, so that the scan outputs get theirs.
estimate_parasitics -placement
buffer_ports

# Later repair may remove a port buffer to gain slack, and a bare port
# fails sign-off's port-buffer check, so the port buffers are held. The
# clock-tree stage buffers again an input that repair still leaves bare.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach tie_port $tie_ports {
    repair_tie_fanout $tie_port
}
repair_design

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Every endpoint and port is timed once the chains are stitched.
with_output_to_variable findings { check_setup -verbose }
set findings [findings_without_spares $findings]
if {[string trim $findings] ne ""} {
    error "timing setup is incomplete:\n$findings"
}

report_stage_timing global $env(STAGE_RECORD)
save_checkpoint $env(STAGE_OUTPUT)
