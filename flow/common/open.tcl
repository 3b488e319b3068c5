# ===========================================================================
# open.tcl
# Session start, checkpoints and timing summaries
# ===========================================================================

proc read_timing_views {} {
    foreach lib $::env(KIT_LIBS) {
        read_liberty $lib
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
