# ===========================================================================
# mcs_chan.func.sdc
# Functional mode constraints of the channel partition
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 7.2727 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Clock-path slew limit, within the characterized clock-pin slews of the
# memories at the slow corner and with room for a metal-only change
set_max_transition -clock_path 0.350 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift is off in this mode, so the scan multiplexers of the flip-flops
# and the test enables of the clock gates carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set dfi_outputs [get_ports {dfi_address_* dfi_bank_* dfi_ras_n_* dfi_cas_n_* dfi_we_n_*
                            dfi_cs_n_* dfi_cke_* dfi_odt_* dfi_init_start}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 $dfi_outputs

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Top interface, registered at both ends
set top_inputs  [get_ports {rst_n rq_valid rq_entry* slot_* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set top_outputs [get_ports {cr_valid cr_part* cfg_ack cfg_rdata*}]

set_input_delay  {*}$outside -max 3.6 $top_inputs
set_input_delay  {*}$outside -min 0.0 $top_inputs
set_output_delay {*}$outside -max 3.6 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# Issue notice, unregistered through the top
set_output_delay {*}$outside -max 4.3 [get_ports {ntc_valid ntc_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {ntc_valid ntc_data*}]

# DFI, abutting the PHY
set_input_delay  {*}$outside -max 2.8 [get_ports dfi_init_complete]
set_input_delay  {*}$outside -min 0.0 [get_ports dfi_init_complete]
set_output_delay {*}$outside -max 2.8 $dfi_outputs
set_output_delay {*}$outside -min 0.0 $dfi_outputs

# Scan ports
set_input_delay  {*}$outside -max 3.6 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3.6 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
