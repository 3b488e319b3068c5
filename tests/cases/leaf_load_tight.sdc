# ===========================================================================
# leaf_load_tight.sdc
# Partition constraints with a limit between extracted and loaded leaves
# ===========================================================================

source constraints/mcs_chan.func.sdc

# Every extracted leaf meets this at the slow corner, and the weakest
# loaded ones do not
set_max_transition -clock_path 0.200 [get_clocks clk]
