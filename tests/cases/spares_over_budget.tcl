# ===========================================================================
# spares_over_budget.tcl
# Placed partition with spare cells beyond the budget
# ===========================================================================

foreach lef $env(KIT_LEFS) {
    read_lef $lef
}
read_def $env(CASE_INPUT)

# Another 700 multiplexers, 12,700 um2, stacked in the first spare cluster
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_mux2_1]
lassign [[$block findInst spare_00_mux_0] getLocation] x y
for {set index 0} {$index < 700} {incr index} {
    set inst [odb::dbInst_create $block $master "spare_99_mux_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

write_def $env(CASE_OUTPUT)
