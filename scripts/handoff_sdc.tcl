# ===========================================================================
# handoff_sdc.tcl
# Hand-off constraints of one mode and corner
# ===========================================================================

source flow/common/open.tcl

set corner $env(HANDOFF_CORNER)
set source_sdc $env(HANDOFF_SDC)

open_checkpoint $env(STAGE_INPUT)
read_spef $env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Sourced at the top level, so that the budget references that the
# constraints build can be read back here
source $source_sdc

set channel [open $source_sdc]
set lines [split [read $channel] "\n"]
close $channel

# ---------------------------------------------------------------------------
# Budget references as plain SDC
# ---------------------------------------------------------------------------
# Each budget counts from the clock pin of the register nearest the mean
# clock arrival, as sign-off chooses it in a session of this one corner.
set output {}
set replaced 0
set sourced 0
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend output "# The layout's clock trees are built."
        lappend output "set_propagated_clock \[all_clocks\]"
        incr sourced
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        set words [set ::$variable]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "handoff: the budgets of $clock have no reference pin at $corner, so its tree is not built"
        }
        set pin [get_full_name [lindex $words [expr {$at + 1}]]]
        set mean [mean_clock_arrival $clock]
        lappend output [format "# Register nearest the mean arrival of %s at the %s corner (%.3f ns)" $clock $corner $mean]
        lappend output "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        puts [format "handoff: %s %s budgets count from %s, mean arrival %.3f ns" $clock $corner $pin $mean]
        incr replaced
        continue
    }
    if {$sourced && [regexp {^\s*create_(generated_)?clock\s} $line]} {
        error "handoff: a clock is created after the budget procedures are sourced: $line"
    }
    lappend output $line
}

if {$sourced != 1 || $replaced == 0} {
    error "handoff: $source_sdc has $sourced sourced procedure files and $replaced budget references"
}
set text [join $output "\n"]
if {[regexp {(?n)at_mean_arrival|mean_clock_arrival|/opt/|^\s*source\s} $text found]} {
    error "handoff: the hand-off constraints still hold '$found'"
}

set channel [open $env(HANDOFF_OUT) w]
puts $channel "# Hand-off constraints, [file tail $source_sdc] at the $corner corner,"
puts $channel "# written by scripts/handoff_sdc.tcl from the final layout."
puts -nonewline $channel $text
close $channel
puts "handoff: wrote $env(HANDOFF_OUT)"
