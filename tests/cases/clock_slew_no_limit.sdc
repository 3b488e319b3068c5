# ===========================================================================
# clock_slew_no_limit.sdc
# Partition clock without a clock-path limit
# ===========================================================================

create_clock -name clk -period 7.2727 [get_ports clk]
