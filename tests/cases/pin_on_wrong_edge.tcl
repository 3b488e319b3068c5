# ===========================================================================
# pin_on_wrong_edge.tcl
# Placed partition with one DFI pin moved north
# ===========================================================================

foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_def $env(CASE_INPUT)

set block [ord::get_db_block]
set die   [$block getDieArea]
set pin   [lindex [[$block findBTerm dfi_cke_p0] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x_min [$box xMin]
set x_max [$box xMax]
set depth [$box dy]

odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x_min [expr {[$die yMax] - $depth}] $x_max [$die yMax]

write_def $env(CASE_OUTPUT)
