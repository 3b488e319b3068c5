# ===========================================================================
# cell_classes.tcl
# Placed cells of a level by origin
# ===========================================================================

# The database comes from CLASS_INPUT and the synthesized netlist of the same
# level from CLASS_NETLIST. A cell takes the first class that it matches, and
# a cell that matches none stops the script.
foreach name {CLASS_INPUT CLASS_NETLIST} {
    if {![info exists env($name)] || ![file readable $env($name)]} {
        puts "cells: FAIL  $name names no readable file"
        exit 1
    }
}
read_db $env(CLASS_INPUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "cells: FAIL  $env(CLASS_INPUT) holds no design"
    exit 1
}

# ---------------------------------------------------------------------------
# Synthesized instances
# ---------------------------------------------------------------------------
# Names are compared without the escapes of Verilog and of the database.
set channel [open $env(CLASS_NETLIST)]
set synthesized [dict create]
foreach {line master name} [regexp -all -inline -line {^\s+([A-Za-z_]\w*)\s+\\?(\S+)\s+\($} [read $channel]] {
    dict set synthesized $name $master
}
close $channel
if {![dict size $synthesized]} {
    puts "cells: FAIL  no instance found in $env(CLASS_NETLIST)"
    exit 1
}

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# Names of inserted cells are those that the flow's scripts and the repair
# commands give them.
set classes {
    logic        "logic from synthesis"
    scan         "scan flip-flops"
    clock        "clock tree"
    fanout_tree  "scan-enable and reset trees"
    port         "port buffers"
    wire_length  "wire-length buffers"
    electrical   "slew, load and fanout repair"
    rebuilt      "logic rebuilt by setup repair"
    setup        "setup repair buffers and copies"
    hold         "hold buffers"
    tie          "tie cells"
    block_diode  "diodes at partition pins"
    repair_diode "antenna repair diodes"
    spare        "spare cells and their tie cells"
    physical     "physical-only cells"
}
set count [dict create]
foreach {key label} $classes {
    dict set count $key 0
}

proc class_of {inst} {
    set master [$inst getMaster]
    set name   [$inst getName]
    set plain  [string map {\\ ""} $name]
    set type   [$master getType]
    if {[$master isFiller] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]
        || [string match -nocase *decap* [$master getName]]} {
        return physical
    }
    if {[regexp {^spare_\d\d_[a-z]+_\d+$} $name]} {
        return spare
    }
    if {$type eq "CORE_ANTENNACELL"} {
        return [expr {[string match partition_diode_* $name] ? "block_diode" : "repair_diode"}]
    }
    if {[$master findMTerm L_LO] ne "NULL" || [$master findMTerm L_HI] ne "NULL"} {
        return tie
    }
    if {[$master findMTerm SCD] ne "NULL"} {
        return [expr {[dict exists $::synthesized $plain] ? "scan" : "unknown"}]
    }
    if {[dict exists $::synthesized $plain]} {
        return logic
    }
    foreach {pattern class} {
        {^(clkbuf|clkload|cts)_|^\w+_root$}              clock
        {_tree_\d+_\d+$|^\w+_inverter$}                  fanout_tree
        {^(input|output)\d+$}                            port
        {^max_length\d+$}                                wire_length
        {^(load_slew|max_cap|fanout)\d+$}                electrical
        {^remap\d+$}                                     rebuilt
        {^(rebuffer|split|clone|gate_clone)\d+$}         setup
        {^hold\d+$}                                      hold
    } {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return unknown
}

set unknown {}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        continue
    }
    set class [class_of $inst]
    if {$class eq "unknown"} {
        lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
        continue
    }
    dict incr count $class
}
if {[llength $unknown]} {
    puts "cells: FAIL  [llength $unknown] cells of no class, such as:"
    foreach item [lrange $unknown 0 9] {
        puts "        $item"
    }
    exit 1
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
set physical [dict get $count physical]
set placed   [expr {[llength [$block getInsts]] - $macros - $physical}]
set kept     [expr {[dict get $count logic] + [dict get $count scan]}]
set from_synthesis 0
dict for {name master} $synthesized {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL" || ![$found isBlock]} {
        incr from_synthesis
    }
}

puts [format "cells: %s, %s" [$block getName] $env(CLASS_INPUT)]
puts [format "cells: %-36s %8s %7s" class cells share]
foreach {key label} $classes {
    if {$key ne "physical"} {
        set cells [dict get $count $key]
        puts [format "cells: %-36s %8d %6.1f%%" $label $cells [expr {100.0 * $cells / $placed}]]
    }
}
puts [format "cells: %-36s %8d" "placed cells" $placed]
puts [format "cells: %-36s %8d" [dict get $classes physical] $physical]
puts [format "cells: %-36s %8d" "placed and physical-only cells" [expr {$placed + $physical}]]
puts [format "cells: %-36s %8d" "macros, not counted" $macros]
puts [format "cells: %-36s %8d" "synthesized cells" $from_synthesis]
puts [format "cells: %-36s %8d" "synthesized cells still placed" $kept]
