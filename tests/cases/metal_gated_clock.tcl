# ===========================================================================
# metal_gated_clock.tcl
# Change file that clocks a spare flip-flop behind a clock gate
# ===========================================================================

set spare [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_*_dff_* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]

set gated [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? [[[$inst findITerm GCLK] getNet] getName] : [continue]}
}]] 0]

join_spare $spare CLK $gated
