# ===========================================================================
# flat_timing.tcl
# Flat timing of the top and its four partitions
# ===========================================================================

set_thread_count $env(THREADS)

set mode    $env(FLAT_MODE)
set corners $env(FLAT_CORNERS)

foreach name {FLAT_TOP_NETLIST FLAT_CHAN_NETLIST FLAT_SDC} {
    if {![file readable $env($name)]} {
        puts "flat: FAIL  $name names $env($name), which cannot be read"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    foreach lib $env(FLAT_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

read_verilog $env(FLAT_TOP_NETLIST)
read_verilog $env(FLAT_CHAN_NETLIST)
link_design -hier mcs_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == mcs_chan" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
    puts "flat: FAIL  [llength $partitions] instances of mcs_chan after linking, not 4"
    exit 1
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
foreach corner $corners {
    foreach file [list $env(FLAT_TOP_SPEF_$corner) $env(FLAT_CHAN_SPEF_$corner)] {
        if {![file readable $file]} {
            puts "flat: FAIL  no parasitics $file for corner $corner"
            exit 1
        }
    }
    read_spef -corner $corner $env(FLAT_TOP_SPEF_$corner)
    foreach inst $partitions {
        read_spef -corner $corner -path $inst $env(FLAT_CHAN_SPEF_$corner)
    }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Until the top has its clock tree the whole clock network stays ideal,
# because a propagated clock would add the partitions' insertion delay to
# one side of every crossing and none to the other.
set ::clock_tree_built $env(FLAT_CLOCK_TREE)
read_sdc $env(FLAT_SDC)

# ---------------------------------------------------------------------------
# Slack by corner
# ---------------------------------------------------------------------------
set failed 0
foreach corner $corners {
    set setup_wns [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_wns  [worst_slack -min -corner $corner]
    set hold_tns  [total_negative_slack -min -corner $corner]
    set verdict   pass
    if {$setup_wns < 0 || $hold_wns < 0} {
        set verdict FAIL
        incr failed
    }
    puts [format "flat: %-4s  %-5s %-5s  setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" \
              $verdict $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------
set excerpt $env(FLAT_EXCERPT)
file mkdir [file dirname $excerpt]
set channel [open $excerpt w]
puts $channel "Flat timing, mode $mode, netlists $env(FLAT_TOP_NETLIST) and $env(FLAT_CHAN_NETLIST)"
close $channel
foreach corner $corners {
    report_checks -path_delay max -corner $corner -format end -group_path_count 5 >> $excerpt
    report_checks -path_delay min -corner $corner -format end -group_path_count 5 >> $excerpt
}
report_checks -path_delay max -corner [lindex $corners 0] -fields {slew cap} -digits 3 >> $excerpt
report_checks -path_delay min -corner [lindex $corners end] -fields {slew cap} -digits 3 >> $excerpt

if {$failed} {
    puts "flat: FAIL  negative slack in mode $mode at $failed corners, worst paths in $excerpt"
    exit 1
}
puts "flat: pass  mode $mode, worst paths in $excerpt"
