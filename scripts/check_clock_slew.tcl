# ===========================================================================
# check_clock_slew.tcl
# Clock-path slew of one level, mode and corner
# ===========================================================================

set_thread_count $env(THREADS)

set level  $env(SLEW_LEVEL)
set mode   $env(SLEW_MODE)
set corner $env(SLEW_CORNER)
set sdc    $env(SLEW_SDC)
set tag    [format "%-8s %-5s %-4s" $level $mode $corner]

proc fail {message} {
    puts "slew: FAIL  $::tag  $message"
    exit 1
}

foreach file [concat $env(SLEW_LIBS) $env(SLEW_NETLISTS) $env(SLEW_SPEF) $sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ---------------------------------------------------------------------------
# Limit from the constraints
# ---------------------------------------------------------------------------
# Every clock needs a limit of its own or one on all clocks. The value must
# be a plain number, because the check reads the file as text.
set channel [open $sdc]
set text [read $channel]
close $channel

set limits {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> words]} {
        continue
    }
    if {![regexp {^-clock_path\s+([0-9.]+)\s+(\[all_clocks\]|\[get_clocks\s+\{?([\w ]+)\}?\])\s*$} \
              $words -> value objects names]} {
        if {[string match "*-clock_path*" $words]} {
            fail "unparsed clock-path limit in $sdc: $line"
        }
        continue
    }
    set names [expr {$objects eq {[all_clocks]} ? "*" : $names}]
    foreach name $names {
        dict set limits $name $value
    }
}
if {![dict size $limits]} {
    fail "no set_max_transition -clock_path in $sdc"
}

# ---------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ---------------------------------------------------------------------------
foreach lib $env(SLEW_LIBS) {
    read_liberty $lib
}
foreach netlist $env(SLEW_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $env(SLEW_TOP)

read_spef $env(SLEW_SPEF)

# Flat timing reads each partition's parasitics into every instance
set partitions {}
if {[info exists env(SLEW_PARTITION_SPEF)] && $env(SLEW_PARTITION_SPEF) ne ""} {
    if {![file readable $env(SLEW_PARTITION_SPEF)]} {
        fail "cannot read $env(SLEW_PARTITION_SPEF)"
    }
    set partitions [lmap cell [get_cells -filter "ref_name == $env(SLEW_PARTITION)" *] { get_full_name $cell }]
    if {[llength $partitions] != $env(SLEW_PARTITION_COUNT)} {
        fail "[llength $partitions] instances of $env(SLEW_PARTITION), not $env(SLEW_PARTITION_COUNT)"
    }
    foreach inst $partitions {
        read_spef -path $inst $env(SLEW_PARTITION_SPEF)
    }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The partition's constraints leave its clock ideal, and an ideal clock
# carries no slew of its own, so every clock is propagated here.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

foreach clock [get_clocks *] {
    set name [get_name $clock]
    if {![dict exists $limits $name] && ![dict exists $limits *]} {
        fail "clock $name has no clock-path limit in $sdc"
    }
}

proc clock_limit {name} {
    return [expr {[dict exists $::limits $name] ? [dict get $::limits $name] : [dict get $::limits *]}]
}

# ---------------------------------------------------------------------------
# Slew at every pin of the clock network
# ---------------------------------------------------------------------------
# A pin is on the clock network where the timer carries a clock to it: tree
# buffers and inverters, clock gates, muxes, and the register, memory and
# partition clock pins at the ends.
set checked 0
set over    {}
set worst   {sink 0.0 tree 0.0}
set tightest ""
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        continue
    }
    set limit [tcl::mathfunc::min {*}[lmap clock $clocks { clock_limit [get_name $clock] }]]
    set slew  [get_property $pin slew_max]
    set name  [get_full_name $pin]
    incr checked

    set kind tree
    if {[get_property $pin direction] eq "input"} {
        set cell [get_property [get_property $pin liberty_port] lib_cell]
        if {[get_property $pin is_register_clock] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
            set kind sink
        }
    }
    if {$slew > [dict get $worst $kind]} {
        dict set worst $kind $slew
        dict set worst ${kind}_pin $name
    }
    if {$slew > $limit} {
        lappend over [list $slew $limit $name]
    }
    if {$tightest eq "" || $limit < $tightest} {
        set tightest $limit
    }
}

if {$checked == 0} {
    fail "no clock pin found"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
foreach kind {sink tree} label {"clock pins" "tree pins "} {
    if {[dict exists $worst ${kind}_pin]} {
        puts [format "slew:       %s  worst %s %.3f ns at %s" $tag $label [dict get $worst $kind] [dict get $worst ${kind}_pin]]
    }
}
set summary [format "%5d pins, worst %.3f ns, limit %.3f ns" $checked \
                 [expr {max([dict get $worst sink], [dict get $worst tree])}] $tightest]
if {[llength $over]} {
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
        lassign $item slew limit name
        puts [format "slew:       %s  %.3f ns over the limit of %.3f ns at %s" $tag $slew $limit $name]
    }
    fail "$summary, [llength $over] pins over the limit"
}
puts "slew: pass  $tag  $summary"
