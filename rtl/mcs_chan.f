rtl/mcs_clock_gate.sv
rtl/mcs_sram_2p_256x64.sv
rtl/mcs_chan_pkg.sv
rtl/mcs_chan_ecc_encode.sv
rtl/mcs_chan_ecc_decode.sv
rtl/mcs_chan_timing_counter.sv
rtl/mcs_chan_queue_write.sv
rtl/mcs_chan_queue_read.sv
rtl/mcs_chan_window.sv
rtl/mcs_chan_bank_timer.sv
rtl/mcs_chan_slot_fit.sv
rtl/mcs_chan_selector.sv
rtl/mcs_chan_maintenance.sv
rtl/mcs_chan_registers.sv
rtl/mcs_chan_dfi.sv
rtl/mcs_chan.sv
