# ===========================================================================
# power_netlist.tcl
# Netlist with supply connections of a final database
# ===========================================================================

read_db $env(STAGE_INPUT)
write_verilog -include_pwr_gnd $env(STAGE_OUTPUT)
