# ===========================================================================
# check_floorplan_top.tcl
# Floorplan, pin and scan targets of the placed top
# ===========================================================================

# The database comes from CHECK_INPUT: a checkpoint of the flow, or a DEF
# read over the LEF files of KIT_LEFS.
if {[file extension $env(CHECK_INPUT)] eq ".def"} {
    foreach lef $env(KIT_LEFS) {
        read_lef $lef
    }
    read_def $env(CHECK_INPUT)
} else {
    read_db $env(CHECK_INPUT)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set aspect_target     2.0
set aspect_tolerance  0.05
set keepout_share     {0.20 0.25}
set channel_limit     40.0
set south_gap_limit   60.0
set partition_master  mcs_chan
set partition_count   4
set north_prefixes    {req_ ntc_ ring_ scan_ clk rst_n test_mode}
set dfi_order         {cke_p0 cke_p1 cs_n_p0 cs_n_p1 odt_p0 odt_p1 ras_n_p0 ras_n_p1
                       cas_n_p0 cas_n_p1 we_n_p0 we_n_p1 bank_p0 bank_p1
                       address_p0 address_p1 init_start init_complete}
set top_chains        {16 clk 17 clk 18 ring_clk}
set sync_first_stage  {\.meta(\$.*)?$}
set signal_top_layer  TopMetal1
set supply_only_layer TopMetal2
set wide_line         5.0
set wide_run          50.0
set wide_spacing      5.0

# ---------------------------------------------------------------------------
# Reporting
# ---------------------------------------------------------------------------
set failures 0

proc verdict {name faults} {
    if {[llength $faults]} {
        incr ::failures
        puts "check: FAIL  $name"
        foreach fault [lrange $faults 0 19] {
            puts "      $fault"
        }
        if {[llength $faults] > 20} {
            puts "      ... [expr {[llength $faults] - 20}] more"
        }
    } else {
        puts "check: pass  $name"
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# True when two boxes {x0 y0 x1 y1} share area
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# True when box a holds box b
proc covers {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx0 + 1e-3 && $ay0 <= $by0 + 1e-3 && $ax1 >= $bx1 - 1e-3 && $ay1 >= $by1 - 1e-3}
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect     [expr {$die_width / $die_height}]
puts [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]

set faults {}
if {abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target} {
    lappend faults [format "aspect %.3f is not within %.0f%% of %.1f" $aspect [expr {100 * $aspect_tolerance}] $aspect_target]
}
verdict "outline of about 2:1" $faults

# ---------------------------------------------------------------------------
# Fuse keep-out
# ---------------------------------------------------------------------------
lassign $keepout_share share_x share_y
set keepout [list [expr {$die_x1 - $share_x * $die_width}] [expr {$die_y1 - $share_y * $die_height}] $die_x1 $die_y1]
puts [format "keep-out %.2f %.2f %.2f %.2f um" {*}$keepout]

set faults {}
foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout]} {
        lappend faults "instance [$inst getName] lies in the keep-out"
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $keepout]} {
        lappend faults "row [$row getName] reaches into the keep-out"
    }
}
verdict "no cell or row in the keep-out" $faults

set faults {}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $keepout]} {
        set placement_blocked 1
    }
}
if {!$placement_blocked} {
    lappend faults "no hard placement blockage covers the keep-out"
}
set top_number [[$tech findLayer $signal_top_layer] getNumber]
foreach layer [$tech getLayers] {
    if {[$layer getNumber] >= $top_number || [$layer getType] ne "ROUTING"} {
        continue
    }
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [covers [box_um $box] $keepout]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        lappend faults "no routing blockage on [$layer getName] covers the keep-out"
    }
}
verdict "placement and routing blockages over the keep-out" $faults

set faults {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getNumber] < $top_number && [overlaps [box_um $wire] $keepout]} {
                lappend faults "[$net getName] has [$layer getName] metal in the keep-out"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getNumber] < $top_number &&
                [overlaps [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]] $keepout]} {
                lappend faults "[$net getName] is routed on [$layer getName] in the keep-out"
            }
        }
    }
}
verdict "no metal below $signal_top_layer in the keep-out" [lsort -unique $faults]

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions [list [lindex [box_um [$inst getBBox]] 0] $inst]
    }
}
set partitions [lmap item [lsort -real -index 0 $partitions] { lindex $item 1 }]

set faults {}
if {[llength $partitions] != $partition_count} {
    lappend faults "[llength $partitions] partitions of $partition_master, not $partition_count"
}
set channel 0
set previous ""
foreach inst $partitions {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getName] ne "u_chan$channel"} {
        lappend faults "[$inst getName] stands where u_chan$channel belongs in channel order"
    }
    if {[$inst getOrient] ne "R0"} {
        lappend faults "[$inst getName] is turned [$inst getOrient], so its DFI pins leave the south edge"
    }
    if {$y0 - $die_y0 > $south_gap_limit} {
        lappend faults [format "%s starts %.1f um above the south edge" [$inst getName] [expr {$y0 - $die_y0}]]
    }
    if {$previous ne ""} {
        set gap [expr {$x0 - $previous}]
        puts [format "channel u_chan%d to u_chan%d: %.2f um" [expr {$channel - 1}] $channel $gap]
        if {$gap > $channel_limit || $gap < 0} {
            lappend faults [format "channel before %s is %.2f um wide" [$inst getName] $gap]
        }
    }
    set previous $x1
    incr channel
}
if {[llength $partitions]} {
    set east_top [lindex [box_um [[lindex $partitions end] getBBox]] 3]
    puts [format "eastern partition top %.2f um, keep-out bottom %.2f um" $east_top [lindex $keepout 1]]
    if {$east_top > [lindex $keepout 1]} {
        lappend faults [format "eastern partition top at %.2f um enters the keep-out" $east_top]
    }
}
verdict "partitions along the south edge in channel order" $faults

# Every macro lies inside the core, is fixed and overlaps no other.
set faults {}
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    if {![covers [list $core_x0 $core_y0 $core_x1 $core_y1] [box_um [$inst getBBox]]]} {
        lappend faults "[$inst getName] reaches outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set a [lindex $macros $i]
        set b [lindex $macros $j]
        if {[overlaps [box_um [$a getBBox]] [box_um [$b getBBox]]]} {
            lappend faults "[$a getName] overlaps [$b getName]"
        }
    }
}
verdict "macros inside the core, fixed and apart" $faults

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc pin_box {term} {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            return [box_um $box]
        }
    }
    return {}
}

set faults {}
set north_x {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set box [pin_box $term]
    if {$box eq ""} {
        lappend faults "$name has no placed pin"
        continue
    }
    lassign $box x0 y0 x1 y1
    if {[regexp {^dfi(\d)_} $name -> channel]} {
        if {$y0 > $die_y0 + 1e-3} {
            lappend faults "$name is not on the south edge"
        }
        set inst [lindex $partitions $channel]
        if {$inst ne ""} {
            lassign [box_um [$inst getBBox]] px0 py0 px1 py1
            if {$x0 < $px0 || $x1 > $px1} {
                lappend faults "$name is not under u_chan$channel"
            }
        }
        continue
    }
    set north 0
    foreach prefix $north_prefixes {
        if {[string match "$prefix*" $name]} {
            set north 1
        }
    }
    if {!$north} {
        lappend faults "$name belongs to no edge of the floorplan"
    } elseif {$y1 < $die_y1 - 1e-3} {
        lappend faults "$name is not on the north edge"
    }
    if {[overlaps $box $keepout]} {
        lappend faults "$name lies in the keep-out"
    }
}
verdict "pin sides" $faults

# DFI pins follow the PHY pin order from west to east, and notice groups
# follow channel order.
set faults {}
for {set channel 0} {$channel < $partition_count} {incr channel} {
    set order {}
    foreach field $dfi_order {
        set bits [lsort -dictionary [lmap term [$block getBTerms] {
            set name [$term getName]
            expr {[regexp "^dfi${channel}_${field}(\\\[\\d+\\\])?$" $name] ? $name : [continue]}
        }]]
        lappend order {*}$bits
    }
    set last -1e9
    set last_name ""
    foreach name $order {
        set box [pin_box [$block findBTerm $name]]
        if {$box eq ""} {
            continue
        }
        set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        if {$x <= $last} {
            lappend faults "$name lies west of $last_name"
        }
        set last $x
        set last_name $name
    }
}
set previous_east -1e9
for {set channel 0} {$channel < $partition_count} {incr channel} {
    set xs {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[regexp {^ntc_(valid|data)\[(\d+)\]$} $name -> field bit]} {
            set owner [expr {$field eq "valid" ? $bit : $bit / 16}]
            if {$owner == $channel} {
                lappend xs [lindex [pin_box $term] 0]
            }
        }
    }
    if {![llength $xs]} {
        lappend faults "no notice pins of channel $channel"
        continue
    }
    set west [tcl::mathfunc::min {*}$xs]
    if {$west <= $previous_east} {
        lappend faults "notice pins of channel $channel reach west of channel [expr {$channel - 1}]"
    }
    set inst [lindex $partitions $channel]
    if {$inst ne ""} {
        lassign [box_um [$inst getBBox]] px0 py0 px1 py1
        set east [tcl::mathfunc::max {*}$xs]
        if {$west < $px0 || $east > $px1} {
            lappend faults [format "notice pins of channel %d (%.1f to %.1f um) are not above u_chan%d" $channel $west $east $channel]
        }
    }
    set previous_east [tcl::mathfunc::max {*}$xs]
}
verdict "DFI pin order and notice pin order" $faults

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set faults {}
set signal_top [[$tech findLayer $signal_top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level <= 0} {
    lappend faults "the database records no routing layers"
} elseif {$max_level > $signal_top} {
    lappend faults "signals may route up to level $max_level, above $signal_top_layer"
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$term getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $signal_top} {
                lappend faults "pin [$term getName] is on [$layer getName]"
            }
        }
    }
}
set supply_layer [$tech findLayer $supply_only_layer]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top} {
            lappend faults "[$net getName] is routed on [$layer getName]"
        }
    }
}
verdict "signals on Metal1 to $signal_top_layer" [lsort -unique $faults]

# Wide TopMetal2 lines that run side by side keep their distance.
set faults {}
set lines {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $supply_layer} {
                lappend lines [box_um $wire]
            }
        }
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $supply_layer} {
                lappend faults "signal pin [$term getName] is on $supply_only_layer"
            }
        }
    }
}
set lines [lsort -real -index 1 [lsort -unique $lines]]
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $lines $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $lines $j] bx0 by0 bx1 by1
        if {$by0 - $ay1 >= $wide_spacing} {
            break
        }
        set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide_line || min($bx1 - $bx0, $by1 - $by0) > $wide_line}]
        if {!$wide} {
            continue
        }
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
        if {($run_x > $wide_run && $gap_y > 0 && $gap_y < $wide_spacing) ||
            ($run_y > $wide_run && $gap_x > 0 && $gap_x < $wide_spacing)} {
            lappend faults [format "wide lines at (%.1f %.1f) and (%.1f %.1f) are closer than %.1f um" $ax0 $ay0 $bx0 $by0 $wide_spacing]
        }
    }
}
puts "$count $supply_only_layer supply lines measured"
verdict "$supply_only_layer for supply only, wide lines $wide_spacing um apart" $faults

# ---------------------------------------------------------------------------
# Scan chains of the top
# ---------------------------------------------------------------------------
proc single_path {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The clock port behind a register, through buffers, inverters and gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach pin {CLK A} {
                    if {[$driver findITerm $pin] ne "NULL"} {
                        set next [[$driver findITerm $pin] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return none
}

# Follows a net through single-input cells to the scan pins and ports it reaches
proc scan_loads {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL" || [dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach term [$current getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                lappend found [list port [$term getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[single_path [$inst getMaster]]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $found
}

set faults {}
set on_chain {}
foreach {chain clock} $top_chains {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} {
        lappend faults "no port scan_in\[$chain\]"
        continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    set ended 0
    while {!$ended} {
        set loads [scan_loads $net]
        set flops [lmap load $loads { expr {[lindex $load 0] eq "flop" ? [lindex $load 1] : [continue]} }]
        set ports [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]} }]
        if {"scan_out\[$chain\]" in $ports} {
            set ended 1
            break
        }
        if {[llength $flops] != 1} {
            lappend faults "chain $chain forks or breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $flops] scan loads)"
            break
        }
        set last [lindex $flops 0]
        if {[dict exists $on_chain $last]} {
            lappend faults "chain $chain meets [$last getName] a second time"
            break
        }
        dict set on_chain $last $chain
        set source [clock_source $last]
        if {$source ne $clock} {
            lappend faults "chain $chain of $clock holds [$last getName] clocked by $source"
        }
        incr length
        set net [output_net $last]
    }
    if {$ended && $last ne "" && [regexp $sync_first_stage [$last getName]]} {
        lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "scan chain $chain on $clock: $length flip-flops"
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL" && ![dict exists $on_chain $inst]} {
        lappend faults "[$inst getName] is on no chain"
    }
}
verdict "top scan chains on one clock each, none ending on a synchronizer" $faults

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
if {$failures} {
    puts "check: $failures checks of the top floorplan failed"
    exit 1
}
puts "check: every check of the top floorplan passed"
