# ===========================================================================
# register_clock_tied.tcl
# Placed partition with one register clock tied low
# ===========================================================================

read_db $env(CASE_INPUT)

# The register is tied as a spare flip-flop is, under its own name
set block    [ord::get_db_block]
set register [$block findInst {u_window.entry_fill\[8\]$_DFF_PN0_}]
set tie      [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_tie]
set net      [odb::dbNet_create $block case_tie_low]
[$tie findITerm L_LO] connect $net
set clock    [$register findITerm CLK]
$clock disconnect
$clock connect $net
$tie setLocation {*}[$register getLocation]
$tie setPlacementStatus PLACED
global_connect

write_db $env(CASE_OUTPUT)
