# ===========================================================================
# route_repair.tcl
# Metal1 repair of listed output pins on the routed top
# ===========================================================================

source flow/common/open.tcl
source flow/mcs_top/settings.tcl
set_thread_count $threads

open_checkpoint $env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $env(FUNC_SDC)
set reports [file dirname $env(STAGE_RECORD)]

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set metal1 [[ord::get_db_tech] findLayer Metal1]

# ---------------------------------------------------------------------------
# Openings blocked, nets unrouted
# ---------------------------------------------------------------------------
# A missing instance or an unknown cell stops the stage, because the list
# names instances of one routed database.
set obstructions {}
set nets {}
foreach pin_name $route_repair_pins {
    lassign [split $pin_name /] inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "route repair: no instance $inst_name"
    }
    set cell_pin [[$inst getMaster] getName]/$pin
    if {![dict exists $pin_openings $cell_pin]} {
        error "route repair: no opening of $cell_pin is known"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "route repair: $pin_name has no routed net"
    }

    set box [odb::Rect {*}[lmap value [dict get $pin_openings $cell_pin] {expr {round($value * $dbu)}}]]
    [$inst getTransform] apply $box
    lappend obstructions [odb::dbObstruction_create $block $metal1 \
                              [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbWire_destroy [$net getWire]
    lappend nets [$net getName]
    puts "route repair: $pin_name ($cell_pin), net [$net getName], Metal1 blocked at\
          [format {%.3f %.3f %.3f %.3f} {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]"
}

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# Only the unrouted nets are routed again, along their global-route guides
lassign $route_layers bottom_layer top_layer
detailed_route -output_drc $reports/route_repair.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

foreach name $nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "route repair: net $name is left unrouted"
    }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/route_repair.antennas.rpt]
puts "check: $antennas antenna violations after route repair"

set channel [open $reports/route_repair.drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "check: $violations route violations after route repair of [llength $nets] nets"
report_cell_area route_repair $env(STAGE_RECORD)

save_checkpoint $env(STAGE_OUTPUT)
