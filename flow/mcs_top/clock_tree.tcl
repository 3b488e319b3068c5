# ===========================================================================
# clock_tree.tcl
# Clock trees, fanout trees and repair of the top
# ===========================================================================

source flow/common/open.tcl
source flow/common/fanout_tree.tcl
source flow/common/clock_gates.tcl
source flow/mcs_top/latency.tcl
source flow/mcs_top/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
read_constraints $env(FUNC_SDC)
set reports [file dirname $env(STAGE_RECORD)]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
foreach port $fanout_tree_ports {
    build_fanout_tree $port $fanout_tree_buffers $fanout_tree_size
}

# ---------------------------------------------------------------------------
# Reset trees
# ---------------------------------------------------------------------------
# The synchronized reset is the output of the test-mode mux behind the
# synchronizer's last stage. Synthesis may put the stage on either data
# input of the mux and invert the select to match, and may build the mux on
# the inverted reset, whose loads then count as inverted.
proc reset_root {synchronizer} {
    foreach polarity {0 1} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match "$synchronizer.held*" [$inst getName]]} {
                continue
            }
            lassign [fanout_cone [[$inst findITerm Q] getNet]] cells loads
            foreach load $loads {
                lassign $load iterm inverted
                set master [[$iterm getInst] getMaster]
                if {$inverted == $polarity && [string match sg13g2_mux2* [$master getName]] &&
                    [[$iterm getMTerm] getName] in {A0 A1}} {
                    return [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
    }
    error "no reset mux found behind $synchronizer"
}

# Repair left the reset as chains of buffers and inverter pairs. Loads that
# take it inverted get one inverter of their own, which joins the tree as a
# load. The chains then go and the tree is built as for a port. Where the
# mux gives the inverted reset, most loads take it inverted, so their
# inverter stands at the mux and the tree is built behind it.
proc build_reset_tree {synchronizer buffer_cells size inverter_cell} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [reset_root $synchronizer]
    set name  [string map {u_ "" _sync ""} $synchronizer]

    lassign [fanout_cone $net] cells loads
    set tree_net $net
    set inverted_loads [lmap load $loads {expr {[lindex $load 1] ? [lindex $load 0] : [continue]}}]
    if {[llength $inverted_loads]} {
        set inverted_net [odb::dbNet_create $block ${name}_inverted]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_cell] ${name}_inverter]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted_net
        set centre [group_centre [lmap iterm $inverted_loads {
            lassign [$iterm getAvgXY] valid x y
            list $x $y
        }]]
        if {2 * [llength $inverted_loads] > [llength $loads]} {
            set centre [[[$net getFirstOutput] getInst] getLocation]
            set tree_net $inverted_net
        }
        $inverter setLocation {*}[lmap value $centre {expr {round($value)}}]
        $inverter setPlacementStatus PLACED
        foreach iterm $inverted_loads {
            $iterm disconnect
            $iterm connect $inverted_net
        }
    }
    foreach load $loads {
        lassign $load iterm inverted
        if {!$inverted && [$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach inst $cells {
        foreach output [$inst getITerms] {
            set old [$output getNet]
            if {[$output isOutputSignal] && $old ne "NULL"} {
                $output disconnect
                if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                    odb::dbNet_destroy $old
                }
            }
        }
        odb::dbInst_destroy $inst
    }

    set tree_loads {}
    foreach iterm [$tree_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] valid x y
            lappend tree_loads [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$iterm getName]]
        }
    }
    set buffers {}
    set level 0
    while {[llength $tree_loads] > 1} {
        set cell  [lindex $buffer_cells [expr {min($level, [llength $buffer_cells] - 1)}]]
        set next  {}
        set index 0
        foreach group [split_by_location $tree_loads $size] {
            set centre [group_centre $group]
            set buffer_name ${name}_tree_${level}_$index
            set buffer [insert_buffer -buffer_cell $cell \
                            -load_pins [get_pins [lmap item $group {lindex $item 2}]] \
                            -location $centre -buffer_name $buffer_name -net_name $buffer_name]
            lappend buffers $buffer
            lappend next [list {*}$centre [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]]
            incr index
        }
        set tree_loads $next
        incr level
    }
    foreach buffer $buffers {
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    }
    puts [format "tree: %-8s %5d buffers in %d levels, %d removed, %d loads inverted" \
              $name [llength $buffers] $level [llength $cells] [llength $inverted_loads]]
}

foreach synchronizer $reset_synchronizers {
    build_reset_tree $synchronizer $fanout_tree_buffers $fanout_tree_size $reset_inverter
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
place_clock_gates
detailed_placement

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# A clock buffer whose sinks spread wider than span um gets a copy beside
# it, which takes the sinks west of it. Both halves then see the same cell
# and about half the wire, so the branches stay balanced. The copy's net
# takes the name of the net it leaves with _west added, since a net and an
# instance of one name are read as one object from the parasitics.
proc split_wide_clock_nets {span} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[clock_cell_kind [$inst getMaster]] ne "buffer"} {
            continue
        }
        set net [output_net $inst]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
        if {[llength $loads] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $span * $dbu} {
            continue
        }
        lassign [$inst getLocation] x y
        set west [lmap iterm $loads {expr {[lindex [$iterm getAvgXY] 1] < $x ? $iterm : [continue]}}]
        if {![llength $west] || [llength $west] == [llength $loads]} {
            continue
        }
        set name [$inst getName]_west
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set copy_net [odb::dbNet_create $block [$net getName]_west]
        $copy_net setSigType CLOCK
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
            }
        }
        foreach iterm $west {
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        puts [format "tree: %s split, %d of %d sinks over %.0f um go to %s" [$net getName] [llength $west] \
                  [llength $loads] [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] $name]
    }
}

clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
    -max_slew $clock_max_slew -max_skew $clock_max_skew
report_cts -out_file $reports/clock_tree.cts.rpt

# The partitions' timing views make the tree builder give every level a
# wide rule, the nets into the partitions' clock pins too. Those pins stand
# 1.92 um from their neighbours, which leaves no room for it, so these short
# nets go without.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $chan_master} {
        [[$inst findITerm clk] getNet] setNonDefaultRule NULL
    }
}

# The tree builder may leave a clock with few registers on its port's net,
# which sign-off takes for a clock without a tree. Such a clock gets a root
# buffer.
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        set bare [lmap iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            expr {[$master isSequential] || [$master isBlock] ? $iterm : [continue]}
        }]
        if {[llength $bare]} {
            set name [get_full_name $port]_root
            insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] -buffer_name $name -net_name $name
            puts "tree: [get_full_name $port] drove [llength $bare] clock pins directly and gets a root buffer"
        }
    }
}
resize_ungated_leaves $clock_leaf_resize
resize_slow_branches $clock_branch_resize $clock_branch_slew
split_wide_clock_nets $clock_split_span
detailed_placement

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $env(FUNC_SDC)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $env(SHIFT_SDC) $env(FUNC_SDC) $hold_margin

# Setup repair may take a port's buffer off to gain slack, which leaves the
# port on logic. Every input that is neither a clock nor held by case
# analysis gets a buffer again, and keeps it.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {scan_en test_mode}} {
        continue
    }
    set net [[$block findBTerm $name] getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        set cell [lindex [get_lib_cells [[[$iterm getInst] getMaster] getName]] 0]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            set bare 1
        }
    }
    if {$bare || [llength [$net getITerms]] > 1} {
        set label [string map {[ _ ] _} $name]_port
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
                        -buffer_name $label -net_name $label]
        [$block findInst [get_full_name $buffer]] setDoNotTouch 1
        puts "tree: $name got a port buffer again"
    }
}

detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_timing clock_tree $env(STAGE_RECORD)
report_cell_area clock_tree $env(STAGE_RECORD)
report_top_latency clock_tree $env(STAGE_RECORD)
report_clock_gates $reports/clock_tree.clock_gates.rpt
report_clock_skew -digits 3 > $reports/clock_tree.skew.rpt
report_clock_latency -include_internal_latency -digits 3 > $reports/clock_tree.latency.rpt
report_checks -path_delay max -group_path_count 20 -format end -corner slow > $reports/clock_tree.setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end -corner fast > $reports/clock_tree.hold_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow > $reports/clock_tree.worst_path.rpt

save_checkpoint $env(STAGE_OUTPUT)
