# ===========================================================================
# flat_timing_late_clock.sdc
# Functional constraints with more setup uncertainty than period
# ===========================================================================

source constraints/mcs_top.func.sdc

set_clock_uncertainty -setup 8.0 [get_clocks clk]
