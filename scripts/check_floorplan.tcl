# ===========================================================================
# check_floorplan.tcl
# Floorplan and scan targets of the placed partition
# ===========================================================================

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------
set target_utilization   52.0
set target_spare_points  1.5
set target_spare_ceiling 54.0
set target_orientation   MX
set target_chains        4
set target_signal_top    Metal5
set target_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set target_pin_layers    {Metal3 Metal4}
set target_supply_layer  TopMetal1
set dfi_order            {cke_p0 cke_p1 cs_n_p0 cs_n_p1 odt_p0 odt_p1 ras_n_p0 ras_n_p1
                          cas_n_p0 cas_n_p1 we_n_p0 we_n_p1 bank_p0 bank_p1
                          address_p0 address_p1 init_start init_complete}

set failures 0
set listed_failures 0

# Misses listed in signoff/pending under check-floorplan, by target name.
# A listed target still fails, and one that passes again must leave the list.
set listed {}
if {[info exists env(CHECK_PENDING)]} {
    set pending [open $env(CHECK_PENDING)]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^check-floorplan\s+(\S+)} $line -> target]} {
            lappend listed $target
        }
    }
    close $pending
}

proc verdict {name passed detail} {
    set is_listed [expr {$name in $::listed}]
    if {$passed && !$is_listed} {
        puts [format "check: pass  %-22s %s" $name $detail]
    } elseif {$passed} {
        puts [format "check: FAIL  %-22s %s, passes but is listed in signoff/pending" $name $detail]
        incr ::failures
    } elseif {$is_listed} {
        puts [format "check: FAIL  %-22s %s, listed in signoff/pending" $name $detail]
        incr ::listed_failures
    } else {
        puts [format "check: FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
source $env(CHECK_SETTINGS)

foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc listing {items} {
    expr {[llength $items] ? [join $items {, }] : "none"}
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Spare cells and their tie cells are read apart from the design's own
# cells, against a budget of their own.
set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {fill|decap} [$master getName]]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set spares    [expr {100.0 * $spare_area / $core_area}]
verdict utilization [expr {$placed <= $target_utilization}] \
    [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), at most %.0f%%" \
         $placed $core_area $cell_area $macro_area $target_utilization]
verdict spare_budget [expr {$spares <= $target_spare_points && $placed + $spares <= $target_spare_ceiling}] \
    [format "spares %.0f um2, %.2f points, at most %.1f; with them %.1f%%, at most %.0f%%" \
         $spare_area $spares $target_spare_points [expr {$placed + $spares}] $target_spare_ceiling]
verdict outline_settings [expr {abs(100.0 * $utilization - $target_utilization) < 1e-6
                                && $macro_orientation eq $target_orientation}] \
    "utilization $utilization, memories $macro_orientation"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
verdict macro_count [expr {[llength $macros] == 2}] "[llength $macros] macros"

set grid [$tech getManufacturingGrid]
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    verdict "orientation" [expr {[$macro getOrient] eq $target_orientation}] "$name [$macro getOrient]"
    verdict "inside_core" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                                 && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] $name
    lassign [$macro getLocation] x y
    verdict "on_grid" [expr {$x % $grid == 0 && $y % $grid == 0}] "$name at [um $x] [um $y]"
    verdict "placed" [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$macro getPlacementStatus]"

    # Every signal pin lies on the macro's north edge
    set south_pins 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {[$box yMax] - [$pin_box yMax] > $dbu} {
            incr south_pins
        }
    }
    verdict "pins_north" [expr {$south_pins == 0}] "$name, $south_pins pins away from the north edge"
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]
                         || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
        verdict "no_overlap" $apart "[$first getName] and [$second getName]"
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set dfi_pins {}
foreach name $dfi_order {
    set bits {}
    set pattern [format {^dfi_%s(\[(\d+)\])?$} $name]
    foreach term [$block getBTerms] {
        if {[regexp $pattern [$term getName] -> - index]} {
            lappend bits [list [expr {$index eq "" ? 0 : $index}] [$term getName]]
        }
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend dfi_pins [lindex $bit 1]
    }
}

set wrong_edge {}
set wrong_layer {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend wrong_edge "$name (no pin)"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $target_pin_layers} {
        lappend wrong_layer "$name ($layer)"
    }
    if {$name in $dfi_pins} {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
    } else {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
    }
    if {!$on_edge} {
        lappend wrong_edge $name
    }
}
verdict pin_sides  [expr {![llength $wrong_edge]}]  "off their edge: [listing $wrong_edge]"
verdict pin_layers [expr {![llength $wrong_layer]}] "off Metal3 and Metal4: [listing $wrong_layer]"

set previous ""
set out_of_order {}
foreach name $dfi_pins {
    set term [$block findBTerm $name]
    if {$term eq "NULL" || ![llength [$term getBPins]]} {
        lappend out_of_order "$name (missing)"
        continue
    }
    set x [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] xMin]
    if {$previous ne "" && $x <= $previous} {
        lappend out_of_order $name
    }
    set previous $x
}
verdict dfi_order [expr {[llength $dfi_pins] == 50 && ![llength $out_of_order]}] \
    "[llength $dfi_pins] pins, out of order: [listing $out_of_order]"

# ---------------------------------------------------------------------------
# Routing layers and grid
# ---------------------------------------------------------------------------
set layer_names [lmap layer [$tech getLayers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
lassign $signal_layers bottom top
set in_range [lrange $layer_names [lsearch $layer_names $bottom] [lsearch $layer_names $top]]
set outside [lmap layer $in_range {expr {$layer in $target_signal_layers ? [continue] : $layer}}]
verdict signal_layers [expr {$top eq $target_signal_top && ![llength $outside]}] "settings $bottom to $top"

set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni $target_signal_layers} {
            incr high_wires
        }
    }
}
verdict signal_wires [expr {$high_wires == 0}] "$high_wires signal wires above $target_signal_top"

set supply_layers {}
foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        lappend supply_layers "$name (no pin)"
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq [list $target_supply_layer] && $supply_pin_layer eq $target_supply_layer}] \
    "pins on [join $supply_layers {, }], settings $supply_pin_layer"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc output_iterms {inst} {
    lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}
}

proc input_iterms {inst} {
    lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# A plain cell with one input and one output passes a scan path or a clock
proc passes {inst} {
    set master [$inst getMaster]
    expr {![$master isSequential] && ![$master isBlock]
          && [llength [input_iterms $inst]] == 1 && [llength [output_iterms $inst]] == 1}
}

# The scan inputs and scan outputs reached from a net through plain cells
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach term [$current getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [string match {scan_out*} [$term getName]]} {
                lappend found [list port [$term getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[passes $inst]} {
                set next [[lindex [output_iterms $inst] 0] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $found
}

# The input port at the root of a flip-flop's clock, through buffers,
# inverters and clock gates
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL" && [passes $driver]} {
            set iterm [lindex [input_iterms $driver] 0]
        }
    }
    return unclocked
}

set flop_count 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr flop_count
    }
}

set chains 0
set stitched 0
set mixed {}
set broken {}
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} {
        continue
    }
    set net [$term getNet]
    set length 0
    set clocks {}
    set end ""
    while {$net ne "NULL" && $length <= $flop_count} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads after $length flip-flops"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        dict set clocks [clock_root $object] 1
        set net [[$object findITerm Q] getNet]
    }
    if {$end eq "scan_out\[$index\]"} {
        incr chains
        incr stitched $length
        if {[dict size $clocks] != 1} {
            lappend mixed "chain $index ([join [dict keys $clocks] {, }])"
        }
        puts [format "check: chain %s  %5d flip-flops on %s" $index $length [join [dict keys $clocks] {, }]]
    } else {
        lappend broken "chain $index ends at '$end'"
    }
}
verdict scan_chains [expr {$chains == $target_chains && ![llength $broken]}] \
    "$chains chains from scan_in to scan_out, broken: [listing $broken]"
verdict scan_cover [expr {$stitched == $flop_count}] "$stitched of $flop_count scan flip-flops on chains"
verdict scan_clocks [expr {![llength $mixed]}] "chains on several clocks: [listing $mixed]"
verdict scan_settings [expr {[dict get $scan_chains clk] == $target_chains}] "settings $scan_chains"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures} {
    puts "check: $failures failed, $listed_failures listed"
    exit 1
}
if {$listed_failures} {
    puts "check: $listed_failures failed, every one listed in signoff/pending"
    exit 0
}
puts "check: all passed"
