# ===========================================================================
# check_leaf_load.tcl
# Clock leaf slew with one more flip-flop hung on
# ===========================================================================

set_thread_count $env(THREADS)

set level   $env(SLEW_LEVEL)
set sdc     $env(SLEW_SDC)
set spef    $env(SLEW_SPEF)
set out     $env(LEAF_OUT)
set cell    $env(LEAF_CELL)
set wire    $env(LEAF_WIRE)
set corner  slow
set tag     [format "%-8s %-4s" $level $corner]

proc fail {message} {
    puts "leaf: FAIL  $::tag  $message"
    exit 1
}

foreach file [concat $env(SLEW_LIBS) $env(SLEW_NETLISTS) $spef $sdc $env(KIT_RC) flow/common/extraction.tcl] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {![string is double -strict $wire] || $wire <= 0} {
    fail "wire length '$wire' is not a positive number of microns"
}
file mkdir $out

# ---------------------------------------------------------------------------
# Limit from the constraints
# ---------------------------------------------------------------------------
# The tightest clock-path limit of the file binds every leaf.
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel

set limit ""
foreach line $lines {
    if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> words] || ![string match "*-clock_path*" $words]} {
        continue
    }
    if {![regexp {^-clock_path\s+([0-9.]+)\s+\[(all_clocks|get_clocks\s[^\]]+)\]\s*$} $words -> value]} {
        fail "unparsed clock-path limit in $sdc: $line"
    }
    if {$limit eq "" || $value < $limit} {
        set limit $value
    }
}
if {$limit eq ""} {
    fail "no set_max_transition -clock_path in $sdc"
}

# ---------------------------------------------------------------------------
# Added wire
# ---------------------------------------------------------------------------
# The clock wire values of set_wire_rc, in kohm and pF per micron, scaled as
# the slow extraction is. The new wire's coupling is counted to ground, at
# the larger of the two capacitance factors.
set channel [open $env(KIT_RC)]
set rc_text [read $channel]
close $channel
if {![regexp -line {^\s*set_wire_rc\s+-clock\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
          $rc_text -> wire_r wire_c]} {
    fail "no set_wire_rc -clock line in $env(KIT_RC)"
}

source flow/common/extraction.tcl
lassign [dict get $extraction_factors $corner] factor_r factor_cc factor_cg
set ohm_per_um [expr {$wire_r * 1000.0 * $factor_r}]
set pf_per_um  [expr {$wire_c * max($factor_cc, $factor_cg)}]

set segments    20
set segment_r   [expr {$ohm_per_um * $wire / $segments}]
set segment_c   [expr {$pf_per_um * $wire / $segments}]
set wire_total_c [expr {$pf_per_um * $wire}]

# ---------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ---------------------------------------------------------------------------
foreach lib $env(SLEW_LIBS) {
    read_liberty $lib
}
foreach netlist $env(SLEW_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $env(SLEW_TOP)
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set clock_port [lindex [get_lib_pins */$cell/CLK] 0]
if {$clock_port eq ""} {
    fail "no cell $cell with a CLK pin in the libraries"
}
set pin_c [get_property $clock_port capacitance]
set added_c [expr {$pin_c + $wire_total_c}]

# ---------------------------------------------------------------------------
# Leaf nets
# ---------------------------------------------------------------------------
# A leaf is driven by a tree buffer or inverter, or by a clock gate, and
# every load is a register, SRAM or clock-gate clock pin. Antenna diodes
# have no output and are allowed. A partition's clock pin counts as a
# register clock in its timing view, so macros are ruled out.
proc cell_kind {lib_cell} {
    if {[dict exists $::kinds $lib_cell]} {
        return [dict get $::kinds $lib_cell]
    }
    set outputs [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == output"]
    if {[get_property $lib_cell is_memory]} {
        set kind memory
    } elseif {[get_property $lib_cell is_macro]} {
        set kind macro
    } elseif {![llength $outputs]} {
        set kind passive
    } elseif {[get_property $lib_cell is_clock_gate]} {
        set kind gate
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set kind buffer
    } else {
        set kind logic
    }
    dict set ::kinds $lib_cell $kind
    return $kind
}
set kinds {}

proc pin_cell {pin} {
    return [get_property [get_property $pin liberty_port] lib_cell]
}

proc is_sink {pin kind} {
    if {$kind eq "gate"} {
        return [get_property [get_property $pin liberty_port] is_clock]
    }
    return [expr {$kind eq "memory" || ($kind ne "macro" && [get_property $pin is_register_clock])}]
}

# The clock gate above a net, through buffers and inverters, or none where
# the tree reaches a port or other logic first
proc gate_above {name} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach pin [get_pins -of_objects [get_nets $name]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set kind [cell_kind [pin_cell $driver]]
        if {$kind eq "gate"} {
            return [get_full_name $cell]
        }
        if {$kind ne "buffer"} {
            return ""
        }
        set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        if {$input eq "" || [get_nets -quiet -of_objects $input] eq ""} {
            return ""
        }
        set name [get_full_name [get_nets -of_objects $input]]
    }
    fail "no end above $name after 64 levels"
}

set candidates {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
        continue
    }
    if {![llength [get_property $pin clocks]]} {
        continue
    }
    if {[is_sink $pin [cell_kind [pin_cell $pin]]]} {
        dict set candidates [get_full_name [get_nets -of_objects $pin]] 1
    }
}

# A spare flip-flop takes its clock from an ungated leaf only, so gated
# leaves are not loaded and keep the plain limit.
set leaves {}
set gated {}
set skipped {}
foreach name [dict keys $candidates] {
    set driver ""
    set leaf 1
    foreach pin [get_pins -of_objects [get_nets $name]] {
        set kind [cell_kind [pin_cell $pin]]
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
            set leaf [expr {$leaf && $kind in {buffer gate}}]
        } elseif {$kind ne "passive" && ![is_sink $pin $kind]} {
            set leaf 0
        }
    }
    if {$driver eq "" || !$leaf} {
        lappend skipped $name
        continue
    }
    set gate [gate_above $name]
    if {$gate ne ""} {
        dict set gated $name [list [get_full_name $driver] $gate]
        continue
    }
    dict set leaves $name [get_full_name $driver]
}
if {![dict size $leaves]} {
    fail "no ungated leaf net found"
}

# ---------------------------------------------------------------------------
# Extracted slews
# ---------------------------------------------------------------------------
# Each leaf takes the new flip-flop at its load of worst slew, where the
# wire is longest.
proc worst_slew {name {direction ""}} {
    set worst -1.0
    set worst_pin ""
    foreach pin [get_pins -of_objects [get_nets $name]] {
        if {$direction ne "" && [get_property $pin direction] ne $direction} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin]
}

set before {}
set attach {}
foreach name [dict keys $leaves] {
    dict set before $name [lindex [worst_slew $name] 0]
    dict set attach $name [lindex [worst_slew $name input] 1]
}

set gated_rows {}
dict for {name items} $gated {
    lassign $items driver gate
    lassign [worst_slew $name] slew pin
    lappend gated_rows [list $slew $name [get_name [pin_cell [get_pins $driver]]] $pin $gate]
}
set gated_rows [lsort -real -decreasing -index 0 $gated_rows]

# ---------------------------------------------------------------------------
# Parasitics of the loaded leaves
# ---------------------------------------------------------------------------
# Each leaf's net is copied from the extracted file with the wire and the
# new pin added, and read again over it, which replaces that net alone.
set channel [open $spef]
set spef_lines [split [read $channel] "\n"]
close $channel

foreach {unit expected} {*C_UNIT "1 PF" *R_UNIT "1 OHM"} {
    set line [lsearch -inline -glob $spef_lines "$unit *"]
    if {[string trim [string range $line [string length $unit] end]] ne $expected} {
        fail "$spef has '$line', not $unit $expected"
    }
}

# Name map both ways, without the file's escapes
set index_names {}
set name_indices {}
set header_end 0
set in_map 0
set line_number 0
foreach line $spef_lines {
    if {$line eq "*NAME_MAP"} {
        set in_map 1
    } elseif {[regexp {^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
        set header_end $line_number
        break
    } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        set plain [string map {\\ ""} $name]
        dict set index_names $index $plain
        dict set name_indices $plain $index
    }
    incr line_number
}
if {!$header_end || ![dict size $index_names]} {
    fail "no name map and header in $spef"
}

set leaf_indices {}
foreach name [dict keys $leaves] {
    if {![dict exists $name_indices $name]} {
        fail "leaf $name has no name in $spef"
    }
    dict set leaf_indices [dict get $name_indices $name] $name
}

set patched [file join $out $level.leaf_load.spef]
set channel [open $patched w]
puts $channel [join [lrange $spef_lines 0 [expr {$header_end - 1}]] "\n"]

set count 0
set loads {}
set written {}
set net_index ""
foreach line [lrange $spef_lines $header_end end] {
    if {[regexp {^\*D_NET\s+(\*\d+)\s+(\S+)} $line -> index total]} {
        if {[dict exists $leaf_indices $index]} {
            set net_index $index
            set name [dict get $leaf_indices $index]
            set sections {CONN {} CAP {} RES {}}
            set section ""
            set node_base 0
            set attach_node ""
        }
        continue
    }
    if {$net_index eq ""} {
        continue
    }
    if {[regexp {^\*(CONN|CAP|RES)$} $line -> section]} {
        continue
    }

    if {$line eq "*END"} {
        if {$attach_node eq ""} {
            fail "pin [dict get $attach $name] of leaf $name not found in $spef"
        }
        set pin "leaf_load_$count:CLK"
        set nodes [list $attach_node]
        for {set segment 1} {$segment < $segments} {incr segment} {
            lappend nodes "$net_index:[expr {$node_base + $segment}]"
        }
        lappend nodes $pin

        dict lappend sections CONN "*I $pin I *D $cell"
        set index [llength [dict get $sections CAP]]
        for {set position 0} {$position <= $segments} {incr position} {
            set share [expr {$position == 0 || $position == $segments ? 0.5 : 1.0}]
            dict lappend sections CAP "[incr index] [lindex $nodes $position] [format %g [expr {$share * $segment_c}]]"
        }
        set index [llength [dict get $sections RES]]
        foreach from [lrange $nodes 0 end-1] to [lrange $nodes 1 end] {
            dict lappend sections RES "[incr index] $from $to [format %g $segment_r]"
        }

        dict set written $name [expr {$total + $wire_total_c}]
        puts $channel [format "*D_NET %s %g" $net_index [dict get $written $name]]
        dict for {section entries} $sections {
            puts $channel "*$section\n[join $entries "\n"]"
        }
        puts $channel "*END\n"
        dict set loads $name [list "leaf_load_$count/CLK" [dict get $attach $name]]
        incr count
        set net_index ""
        continue
    }

    if {$section eq ""} {
        fail "unparsed line in net $name of $spef: $line"
    }
    dict lappend sections $section $line
    set words [split [string trim $line]]
    if {$section eq "CONN"} {
        if {[regexp {^(\*\d+):(\S+)$} [lindex $words 1] node instance pin] && [dict exists $index_names $instance] &&
            "[dict get $index_names $instance]/$pin" eq [dict get $attach $name]} {
            set attach_node $node
        }
        continue
    }
    foreach node [lrange $words 1 end-1] {
        set number [string range $node [string length $net_index:] end]
        if {[string match $net_index:* $node] && [string is integer -strict $number] && $number > $node_base} {
            set node_base $number
        }
    }
}
close $channel
if {$count != [dict size $leaves]} {
    fail "$count of [dict size $leaves] leaves found in $spef"
}

# ---------------------------------------------------------------------------
# Loaded slews
# ---------------------------------------------------------------------------
dict for {name pins} $loads {
    lassign $pins pin
    make_instance [lindex [split $pin /] 0] $cell
    connect_pin $name $pin
}
read_spef $patched

# Every loaded leaf must carry the wire that was written for it
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [split $annotation "\n "]
set rows {}
dict for {name pins} $loads {
    lassign $pins new_pin
    if {[lsearch -exact $unannotated [dict get $leaves $name]] >= 0} {
        fail "leaf $name has no parasitics after the second read"
    }
    with_output_to_variable text {report_net -digits 6 $name}
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> read_c] ||
        abs($read_c - [dict get $written $name]) > 1e-5} {
        fail "leaf $name does not carry the written wire after the second read"
    }
    lassign [worst_slew $name] after after_pin
    set driver [get_name [pin_cell [get_pins [dict get $leaves $name]]]]
    lappend rows [list $after $name [dict get $before $name] $after_pin $driver]
}

set report [open [file join $out $level.leaf_load.txt] w]
puts $report [format "%-32s  %-16s  %-8s  %-8s  %s" net driver before after "worst pin after"]
set rows [lsort -real -decreasing -index 0 $rows]
foreach row $rows {
    lassign $row after name slew_before after_pin driver
    puts $report [format "%-32s  %-16s  %8.3f  %8.3f  %s" $name $driver $slew_before $after $after_pin]
}
foreach row $gated_rows {
    lassign $row slew name driver pin gate
    puts $report [format "%-32s  %-16s  %8.3f  %8s  %s, gated by %s" $name $driver $slew "" $pin $gate]
}
foreach name [lsort $skipped] {
    puts $report [format "%-32s  not a leaf, not loaded" $name]
}
close $report

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set worst_before [tcl::mathfunc::max {*}[dict values $before]]
lassign [lindex $rows 0] worst name slew_before worst_pin driver

puts [format "leaf:       %s  added %.1f fF: %s CLK %.2f fF and %g um of wire at %.3f ohm and %.4f fF per um" \
          $tag [expr {$added_c * 1000}] $cell [expr {$pin_c * 1000}] $wire $ohm_per_um [expr {$pf_per_um * 1000}]]
puts [format "leaf:       %s  %d ungated leaf nets loaded, %d gated leaf nets not loaded, %d other clock nets with clock pins of registers or gates not loaded" \
          $tag [dict size $leaves] [dict size $gated] [llength $skipped]]
puts [format "leaf:       %s  worst ungated leaf %.3f ns extracted, %.3f ns loaded, on %s (%s) at %s" \
          $tag $worst_before $worst $name $driver $worst_pin]
set summary [format "worst loaded ungated leaf %.3f ns" $worst]
set gated_worst 0.0
if {[llength $gated_rows]} {
    lassign [lindex $gated_rows 0] gated_worst gated_name gated_driver gated_pin gate
    puts [format "leaf:       %s  worst gated leaf %.3f ns extracted, on %s (%s) at %s, gated by %s" \
              $tag $gated_worst $gated_name $gated_driver $gated_pin $gate]
    append summary [format ", worst gated leaf %.3f ns" $gated_worst]
}
append summary [format ", limit %.3f ns" $limit]

set over 0
foreach row $rows {
    lassign $row after name slew_before after_pin driver
    if {$after >= $limit && [incr over] <= 5} {
        puts [format "leaf:       %s  %.3f ns at or over the limit on %s (%s) at %s" $tag $after $name $driver $after_pin]
    }
}
set gated_over 0
foreach row $gated_rows {
    lassign $row slew name driver pin gate
    if {$slew >= $limit && [incr gated_over] <= 5} {
        puts [format "leaf:       %s  %.3f ns at or over the limit on gated %s (%s) at %s" $tag $slew $name $driver $pin]
    }
}
if {$over || $gated_over} {
    fail "$summary, $over ungated leaf nets loaded and $gated_over gated leaf nets at or over it"
}
puts "leaf: pass  $tag  $summary"
