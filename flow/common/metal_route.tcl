# ===========================================================================
# metal_route.tcl
# Route of changed nets around held wires
# ===========================================================================

source flow/common/open.tcl
foreach settings $env(METAL_SETTINGS) {
    source $settings
}
source flow/common/metal_change.tcl
set_thread_count $threads
set started [clock milliseconds]
set reports [file dirname $env(STAGE_RECORD)]

# The scratch session reads the patched DEF, because holding nets in a
# session read from a database crashes the router.
foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_def $env(STAGE_INPUT)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Held wires
# ---------------------------------------------------------------------------
# The router moves neighbours and clock trunks of a net it routes, whatever
# their wire type, so each other net becomes special with its wire as
# special wires. The scratch database is never a view of the design.
set changed {}
foreach name [read_list $env(METAL_NETS)] {
    dict set changed $name 1
}
set held 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
        hold_net $net
        incr held
    }
}
puts "metal: $held nets held, [dict size $changed] to route"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/metal_2_congestion.rpt
detailed_route -output_drc $reports/metal_2_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
close [open $env(STAGE_RECORD) w]
if {![file exists $reports/metal_2_drc.rpt]} {
    error "the router wrote no violation report"
}
set channel [open $reports/metal_2_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
append_record $env(STAGE_RECORD) [format "%-16s nets %d routed  %d held  violations %d  %.1f s" metal_route \
    [dict size $changed] $held $violations [expr {([clock milliseconds] - $started) / 1000.0}]]
check_opens [dict keys $changed] $env(STAGE_RECORD)
if {$violations} {
    error "the router left $violations violations, see $reports/metal_2_drc.rpt"
}

# ---------------------------------------------------------------------------
# Routed nets
# ---------------------------------------------------------------------------
# Some held shapes are narrower than their layer's width (pin patches), and
# a DEF cannot give such a special wire, so the held nets lose their copies
# before the DEF is written. Only the changed nets are read from it.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
}
write_def $env(STAGE_OUTPUT)
