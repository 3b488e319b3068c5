rtl/mcs_clock_gate.sv
rtl/mcs_sync.sv
rtl/mcs_reset_sync.sv
rtl/mcs_sram_1p_256x32.sv
rtl/mcs_top_budget.sv
rtl/mcs_top_credit.sv
rtl/mcs_top_intake.sv
rtl/mcs_top_sequencer.sv
rtl/mcs_top_regs.sv
rtl/mcs_ring_port.sv
rtl/mcs_ring_node.sv
rtl/mcs_top.sv
