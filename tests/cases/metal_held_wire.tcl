# ===========================================================================
# metal_held_wire.tcl
# Change file that also strips the wire of a held net
# ===========================================================================

set spare [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_*_inv_* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]

new_net metal_case_output
join_spare $spare Y metal_case_output

# The first routed net by name loses its wire without being listed
set held [lindex [lsort [lmap net [[ord::get_db_block] getNets] {
    expr {![$net isSpecial] && [$net getWire] ne "NULL" ? [$net getName] : [continue]}
}]] 0]
odb::dbWire_destroy [[find_net $held] getWire]
