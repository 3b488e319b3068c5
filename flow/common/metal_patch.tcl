# ===========================================================================
# metal_patch.tcl
# Spare connections of a metal-only change
# ===========================================================================

source flow/common/open.tcl
foreach settings $env(METAL_SETTINGS) {
    source $settings
}
source flow/common/metal_change.tcl
set_thread_count $threads
set started [clock milliseconds]

foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_timing_views
read_def $env(STAGE_INPUT)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Tree nets for a spare flip-flop
# ---------------------------------------------------------------------------
if {[info exists env(METAL_SPARE)]} {
    report_free_tree_nets $env(METAL_SPARE) 6
    exit
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
set cells_before [llength [$block getInsts]]
source $env(METAL_CHANGE)
if {![dict size $::metal_changed_nets]} {
    error "the change file $env(METAL_CHANGE) changes no net"
}

# Every net whose pins changed is routed again from nothing
set changed [lsort [dict keys $::metal_changed_nets]]
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ---------------------------------------------------------------------------
# Clock rule
# ---------------------------------------------------------------------------
# A changed clock net takes the rule of the tree's nets, so that the router
# gives it the rule's width and spacing. This holds for tree nets that the
# tree builder left on the default rule too.
set ::clock_tree_built 1
read_constraints $env(FUNC_SDC)
set clock_nets [changed_clock_nets $changed]
set rule_name none
if {[llength $clock_nets]} {
    set rule [clock_tree_rule]
    set rule_name [$rule getName]
    foreach name $clock_nets {
        set net [$block findNet $name]
        $net setNonDefaultRule $rule
        $net setSigType CLOCK
        puts "metal: clock net $name takes the rule $rule_name"
    }
}

# ---------------------------------------------------------------------------
# Views and record
# ---------------------------------------------------------------------------
write_def $env(STAGE_OUTPUT)
write_db [file rootname $env(STAGE_OUTPUT)].odb
write_list $env(METAL_NETS) $changed

file mkdir [file dirname $env(STAGE_RECORD)]
close [open $env(STAGE_RECORD) w]
append_record $env(STAGE_RECORD) [format "%-16s edits %d  nets changed %d  cells %d before, %d after  %.1f s" \
    metal_patch [llength $::metal_edits] [llength $changed] $cells_before [llength [$block getInsts]] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
append_record $env(STAGE_RECORD) [format "%-16s clock nets %d  rule %s" clock_rule [llength $clock_nets] $rule_name]
