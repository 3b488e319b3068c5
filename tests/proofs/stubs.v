// ===========================================================================
// stubs.v
// Cells that the proofs keep as boxes
// ===========================================================================

// The queue memory is taken out and its ports become ports of the proof's
// partitions: its inputs are compared, and its read data is one free input
// shared by both.
(* blackbox *)
module mcs_sram_2p_256x64 (
  input         clk,
  input         a_write,
  input  [7:0]  a_address,
  input  [63:0] a_data,
  input         b_read,
  input         b_write,
  input  [7:0]  b_address,
  input  [63:0] b_data,
  output [63:0] b_q
);
endmodule

// Turned into flop enables by clock_gates.py
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
