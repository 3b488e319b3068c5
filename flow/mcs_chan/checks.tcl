# ===========================================================================
# checks.tcl
# Constraint and supply checks of the placed partition
# ===========================================================================

source flow/common/open.tcl
source flow/common/spares.tcl
source flow/mcs_chan/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
read_constraints $env(FUNC_SDC)

set report_dir [file dirname $env(STAGE_RECORD)]
set failures {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Any line from check_setup names an unclocked register, a port without a
# delay, an unconstrained endpoint, a loop or a stray generated clock. The
# report keeps every line, the spare flip-flops' included.
set setup_report $report_dir/check_setup.rpt
with_output_to_variable findings { check_setup -verbose }
set channel [open $setup_report w]
puts -nonewline $channel $findings
close $channel
set findings [findings_without_spares $findings]
if {[string trim $findings] ne ""} {
    puts $findings
    lappend failures "constraints: see $setup_report"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    lappend failures "[llength $open_supplies] supply pins unconnected, such as [lrange $open_supplies 0 4]"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt} message]} {
        lappend failures "grid $net: $message"
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set record [open $env(STAGE_RECORD) w]
foreach failure $failures {
    puts "check: FAIL $failure"
    puts $record "FAIL $failure"
}
if {![llength $failures]} {
    puts "check: constraints and supplies pass"
    puts $record "PASS constraints and supplies"
}
close $record
if {[llength $failures]} {
    exit 1
}
