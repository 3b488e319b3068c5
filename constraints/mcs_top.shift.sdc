# ===========================================================================
# mcs_top.shift.sdc
# Scan-shift constraints of the scheduler top
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Clock-path slew limit, within the characterized clock-pin slews of the
# memories at the slow corner and with room for a metal-only change
set_max_transition -clock_path 0.350 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift holds both test controls high, so every scan mux takes its chain
# input and the resets come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
# The DFI outputs take the common port load in shift, not the PHY's.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets, core clock
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_chains_in  {}
set core_chains_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_chains_in  "scan_in\[$chain\]"
    lappend core_chains_out "scan_out\[$chain\]"
}

set core_in  [concat [get_ports {req_valid req_desc[*]}] \
                    [get_ports -filter "direction == input" dfi*] \
                    [get_ports [concat scan_en test_mode $core_chains_in]]]
set core_out [concat [get_ports {req_ready req_nack_* ntc_*}] \
                    [get_ports -filter "direction == output" dfi*] \
                    [get_ports $core_chains_out]]
set_input_delay  {*}$core -max 10.0 $core_in
set_input_delay  {*}$core -min 0.0  $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0  $core_out

# ---------------------------------------------------------------------------
# Port budgets, ring clock
# ---------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set ring_in  [get_ports {ring_in_* scan_in[18]}]
set ring_out [get_ports {ring_out_* scan_out[18]}]
set_input_delay  {*}$ring -max 10.0 $ring_in
set_input_delay  {*}$ring -min 0.0  $ring_in
set_output_delay {*}$ring -max 10.0 $ring_out
set_output_delay {*}$ring -min 0.0  $ring_out

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
set_input_delay {*}$core -max 10.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0  [get_ports rst_n]
set_input_delay {*}$ring -max 10.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0  [get_ports ring_rst_n]

# In shift the resets bypass their synchronizers and reach every register,
# so the bound is the rest of the 40 ns period. Hold is not checked because
# a reset is never released while the clocks pulse.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 30.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ---------------------------------------------------------------------------
# Ring and core crossings
# ---------------------------------------------------------------------------
# The tester runs both clocks at 40 ns with no fixed phase, and no chain
# mixes them. The functional crossings keep their bound of one core period
# for the same reason as in the functional mode, and hold is not checked.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
