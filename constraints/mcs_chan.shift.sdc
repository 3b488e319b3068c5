# ===========================================================================
# mcs_chan.shift.sdc
# Scan shift mode constraints of the channel partition
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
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
# Shift holds scan_en high, so every flip-flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

set data_inputs [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay  {*}$outside -max 10.0 $data_inputs
set_input_delay  {*}$outside -min 0.0  $data_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0  [all_outputs]
