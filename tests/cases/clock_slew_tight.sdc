# ===========================================================================
# clock_slew_tight.sdc
# Partition constraints with a clock-path limit below its tree
# ===========================================================================

source constraints/mcs_chan.func.sdc

# Most pins of the partition's tree exceed this at the slow corner
set_max_transition -clock_path 0.100 [get_clocks clk]
