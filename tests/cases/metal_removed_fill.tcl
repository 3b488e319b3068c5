# ===========================================================================
# metal_removed_fill.tcl
# Change file that also removes a fill cell
# ===========================================================================

set spare [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_*_inv_* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]

new_net metal_case_output
join_spare $spare Y metal_case_output

set fill [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isFiller] ? [$inst getName] : [continue]}
}]] 0]
odb::dbInst_destroy [find_instance $fill]
