# ===========================================================================
# metal_moved_cell.tcl
# Change file that moves a spare onto its neighbour
# ===========================================================================

set spare [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_*_inv_* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]

new_net metal_case_output
join_spare $spare Y metal_case_output

lassign [[find_instance $spare] getLocation] x y
[find_instance $spare] setLocation [expr {$x + 480}] $y
