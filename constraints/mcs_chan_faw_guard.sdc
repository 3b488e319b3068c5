# ===========================================================================
# mcs_chan_faw_guard.sdc
# Synthesis constraints of the ECO's activate-window guard
# ===========================================================================

# The guard is synthesized alone against a virtual clock. Its register
# inputs arrive early, while the next-state flag comes late from the
# partition's own logic and feed flip-flops through the guard, which asks
# for the least depth from them.
create_clock -name clk -period 7.2727
set_clock_uncertainty -setup 0.22 [get_clocks clk]

set_input_delay  1.6 -clock clk [all_inputs]
set_input_delay  6.0 -clock clk [get_ports fill_next*]
set_output_delay 0.5 -clock clk [all_outputs]
set_load 0.010 [all_outputs]
