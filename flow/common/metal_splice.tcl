# ===========================================================================
# metal_splice.tcl
# Routed changed nets spliced into the patched DEF
# ===========================================================================

set started [clock milliseconds]

# ---------------------------------------------------------------------------
# DEF parts
# ---------------------------------------------------------------------------
# Returns head (all ahead of NETS), count line, nets (name -> statement),
# order and tail (END NETS onwards)
proc read_def_parts {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS\n" $text]
    if {$start < 0 || $end < 0} {
        error "$path has no NETS section"
    }
    set line_end [string first "\n" $text [expr {$start + 1}]]
    set nets {}
    set order {}
    set name ""
    foreach line [split [string range $text [expr {$line_end + 1}] $end] "\n"] {
        if {[regexp {^    - (\S+)} $line -> next]} {
            set name $next
            lappend order $name
            dict set nets $name $line
        } elseif {$name ne "" && $line ne ""} {
            dict append nets $name "\n$line"
        }
    }
    return [dict create head [string range $text 0 $start] \
                count [string range $text [expr {$start + 1}] $line_end] \
                nets $nets order $order tail [string range $text [expr {$end + 1}] end]]
}

# The part of a DEF ahead of SPECIALNETS: outline, rows, tracks, vias,
# components, pins and blockages
proc base_part {parts} {
    set head [dict get $parts head]
    return [string range $head 0 [string first "\nSPECIALNETS " $head]]
}

set start   [read_def_parts $env(METAL_START)]
set patched [read_def_parts $env(STAGE_INPUT)]
set routed  [read_def_parts $env(METAL_ROUTED)]
set channel [open $env(METAL_NETS) r]
set changed [split [string trim [read $channel]] "\n"]
close $channel

set failures {}

# ---------------------------------------------------------------------------
# Base layers and supply wires
# ---------------------------------------------------------------------------
# Cells, fill, places, pins and supply wires stay as they were, byte for
# byte, in the patched DEF. The router's scratch DEF must agree up to its
# supply nets too, so that the spliced wires name only vias that exist.
if {[dict get $patched head] ne [dict get $start head]} {
    lappend failures "the patched DEF differs from the start ahead of its nets (cells, places, pins or supply wires)"
}
if {[base_part $routed] ne [base_part $start]} {
    lappend failures "the router's DEF differs from the start in cells, places, pins or vias"
}

# ---------------------------------------------------------------------------
# Splice
# ---------------------------------------------------------------------------
set nets [dict get $patched nets]
set rerouted 0
foreach name $changed {
    if {![dict exists $nets $name] || ![dict exists [dict get $routed nets] $name]} {
        lappend failures "changed net $name is missing from the patched or the routed DEF"
        continue
    }
    set bare [string trimright [dict get $nets $name] " ;"]
    set wired [dict get [dict get $routed nets] $name]
    if {$wired eq [dict get $nets $name]} {
        continue
    }
    if {[string first "$bare\n      + ROUTED " $wired] != 0} {
        lappend failures "changed net $name has other pins or properties in the routed DEF"
        continue
    }
    dict set nets $name $wired
    incr rerouted
}

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------
set held 0
set changed_set {}
foreach name $changed {
    dict set changed_set $name 1
}
dict for {name statement} [dict get $start nets] {
    if {[dict exists $changed_set $name]} {
        continue
    }
    if {![dict exists $nets $name]} {
        lappend failures "held net $name is missing"
    } elseif {[dict get $nets $name] ne $statement} {
        lappend failures "held net $name differs from the start"
    } else {
        incr held
    }
}
foreach name [dict keys $nets] {
    if {![dict exists [dict get $start nets] $name] && ![dict exists $changed_set $name]} {
        lappend failures "net $name is new but not listed as changed"
    }
}

# ---------------------------------------------------------------------------
# Final DEF and record
# ---------------------------------------------------------------------------
set line [format "%-16s nets %d held  %d rerouted  %d changed  failures %d  %.1f s" metal_splice $held $rerouted \
              [llength $changed] [llength $failures] [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "check: $line"
set channel [open $env(STAGE_RECORD) w]
puts $channel $line
foreach failure [lrange $failures 0 19] {
    puts "check: FAIL  $failure"
    puts $channel "FAIL  $failure"
}
close $channel
if {[llength $failures]} {
    error "[llength $failures] failures of the held layers, see $env(STAGE_RECORD)"
}

file mkdir [file dirname $env(STAGE_OUTPUT)]
set channel [open $env(STAGE_OUTPUT) w]
fconfigure $channel -translation binary
puts -nonewline $channel [dict get $patched head]
puts -nonewline $channel [dict get $patched count]
foreach name [dict get $patched order] {
    puts $channel [dict get $nets $name]
}
puts -nonewline $channel [dict get $patched tail]
close $channel
