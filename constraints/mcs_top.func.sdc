# ===========================================================================
# mcs_top.func.sdc
# Functional-mode constraints of the scheduler top
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk      -period 7.2727 [get_ports clk]
create_clock -name ring_clk -period 20.0   [get_ports ring_clk]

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
# Functional mode holds both test controls low, so the scan muxes pass
# functional data and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {req_ready req_nack_* ntc_* ring_out_* scan_out[*]}]
set_load 0.010 [get_ports -filter "direction == output" dfi*]

# ---------------------------------------------------------------------------
# Port budgets, core clock
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set request_in  [get_ports {req_valid req_desc[*]}]
set request_out [get_ports {req_ready req_nack_*}]
set_input_delay  {*}$core -max 3.6 $request_in
set_input_delay  {*}$core -min 0.0 $request_in
set_output_delay {*}$core -max 3.6 $request_out
set_output_delay {*}$core -min 0.0 $request_out

set notice [get_ports ntc_*]
set_output_delay {*}$core -max 3.3 $notice
set_output_delay {*}$core -min 0.0 $notice

set dfi_in  [get_ports -filter "direction == input"  dfi*]
set dfi_out [get_ports -filter "direction == output" dfi*]
set_input_delay  {*}$core -max 2.6 $dfi_in
set_input_delay  {*}$core -min 0.0 $dfi_in
set_output_delay {*}$core -max 2.6 $dfi_out
set_output_delay {*}$core -min 0.0 $dfi_out

set core_chains_in  {}
set core_chains_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_chains_in  "scan_in\[$chain\]"
    lappend core_chains_out "scan_out\[$chain\]"
}
set test_in  [get_ports [concat scan_en test_mode $core_chains_in]]
set test_out [get_ports $core_chains_out]
set_input_delay  {*}$core -max 3.6 $test_in
set_input_delay  {*}$core -min 0.0 $test_in
set_output_delay {*}$core -max 3.6 $test_out
set_output_delay {*}$core -min 0.0 $test_out

# ---------------------------------------------------------------------------
# Port budgets, ring clock
# ---------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set ring_in  [get_ports {ring_in_*}]
set ring_out [get_ports {ring_out_*}]
set_input_delay  {*}$ring -max 10.0 $ring_in
set_input_delay  {*}$ring -min 0.0  $ring_in
set_output_delay {*}$ring -max 10.0 $ring_out
set_output_delay {*}$ring -min 0.0  $ring_out

set_input_delay  {*}$ring -max 3.6 [get_ports {scan_in[18]}]
set_input_delay  {*}$ring -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring -max 3.6 [get_ports {scan_out[18]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[18]}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# Each reset is driven like the other ports of its clock domain.
set_input_delay {*}$core -max 3.6 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring -max 3.6 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

# Both resets assert asynchronously and are released through a synchronizer,
# so only the delay to the synchronizers is bounded. Hold is not checked
# because the release is sampled again in the receiving domain.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 7.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ---------------------------------------------------------------------------
# Ring and core crossings
# ---------------------------------------------------------------------------
# The ring and core clocks are asynchronous. Each crossing is either a
# handshake level into a two-stage synchronizer or data that the handshake
# holds until the other side has seen that level, two or more of its cycles
# later. A bound below one core period keeps the data ahead of its level, and
# hold is not checked.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
