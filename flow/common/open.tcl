# ===========================================================================
# open.tcl
# Session start, checkpoints and timing summaries
# ===========================================================================

# With TIMING_CORNERS set, each corner reads its own KIT_LIBS_<corner>
proc read_timing_views {} {
    if {![info exists ::env(TIMING_CORNERS)]} {
        foreach lib $::env(KIT_LIBS) {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$::env(TIMING_CORNERS)
    foreach corner $::env(TIMING_CORNERS) {
        foreach lib $::env(KIT_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_wire_values {} {
    source $::env(KIT_RC)
}

proc open_netlist {netlist top} {
    foreach lef $::env(KIT_LEFS) {
        read_lef $lef
    }
    read_timing_views
    read_verilog $netlist
    link_design $top
    set_wire_values
}

proc open_checkpoint {odb} {
    read_timing_views
    read_db $odb
    set_wire_values
}

proc read_constraints {sdc} {
    read_sdc $sdc
    set_dont_use $::dont_use_cells
}

proc save_checkpoint {odb} {
    file mkdir [file dirname $odb]
    write_db $odb
}

# One line of slack figures, printed and written to the stage's record,
# with the verdict against a slack target where one is given
proc report_stage_timing {stage record {target ""}} {
    estimate_parasitics -placement
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set line [format "%-16s wns %8.3f  tns %10.3f" $stage $wns $tns]
    if {$target ne ""} {
        append line [format "  target %.2f %s" $target [expr {$wns >= $target ? "met" : "missed"}]]
    }
    puts "timing: $line"
    file mkdir [file dirname $record]
    set channel [open $record w]
    puts $channel $line
    close $channel
}

# Setup at the first corner and hold at every corner, printed and written
# to the stage's record. The caller sets the parasitics.
proc report_corner_timing {stage record} {
    set corners $::env(TIMING_CORNERS)
    set setup_corner [lindex $corners 0]
    set line [format "%-16s setup %-5s wns %7.3f tns %9.3f" $stage $setup_corner \
                  [worst_slack -max -corner $setup_corner] [total_negative_slack -max -corner $setup_corner]]
    foreach corner $corners {
        append line [format "  hold %-5s %7.3f tns %8.3f" $corner \
                         [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts "timing: $line"
    file mkdir [file dirname $record]
    set channel [open $record a]
    puts $channel $line
    close $channel
}

# Cell count and area without fill, and the share of the core they take
# with the macros
proc report_cell_area {stage record} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {![$master isFiller]} {
            incr cells
            set area [expr {$area + $size}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set line [format "%-16s cells %6d  area %9.0f um2  utilization %.1f%%" $stage $cells $area \
                  [expr {100.0 * ($area + $macro_area) / $core_area}]]
    puts "timing: $line"
    set channel [open $record a]
    puts $channel $line
    close $channel
}

# Hold of the shift mode, whose scan paths the functional constraints turn
# off. The functional constraints are read again afterwards.
proc repair_shift_hold {shift_sdc func_sdc margin} {
    read_sdc $shift_sdc
    repair_timing -hold -hold_margin $margin
    read_constraints $func_sdc
}

# Latency of the rising clock edge at the registers, earliest and latest,
# at each corner
proc report_clock_latency_summary {stage record} {
    set channel [open $record a]
    foreach corner $::env(TIMING_CORNERS) {
        with_output_to_variable text {report_clock_latency -corner $corner -digits 3}
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
            error "no clock latency at $corner"
        }
        set line [format "%-16s latency %-5s %6.3f to %6.3f  skew %6.3f" $stage $corner $early $late \
                      [expr {$late - $early}]]
        puts "timing: $line"
        puts $channel $line
    }
    close $channel
}
