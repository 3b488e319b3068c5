// ===========================================================================
// mcs_sram_2p_256x64.sv
// Two-port 256x64 queue memory from two 32-bit macros
// ===========================================================================

module mcs_sram_2p_256x64 (
  input  logic        clk,

  // Port A, write only
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [63:0] a_data,

  // Port B, read, and write for returned entries
  input  logic        b_read,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [63:0] b_data,
  output logic [63:0] b_q
);

  logic b_enable;

  assign b_enable = b_read | b_write;

  for (genvar half = 0; half < 2; half++) begin : g_half
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_write),
      .A_WEN       (a_write),
      .A_REN       (1'b0),
      .A_ADDR      (a_address),
      .A_DIN       (a_data[32*half +: 32]),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'b0),
      .A_BIST_DIN  (32'b0),
      .A_BIST_BM   (32'b0),
      .B_CLK       (clk),
      .B_MEN       (b_enable),
      .B_WEN       (b_write),
      .B_REN       (b_read),
      .B_ADDR      (b_address),
      .B_DIN       (b_data[32*half +: 32]),
      .B_DLY       (1'b1),
      .B_DOUT      (b_q[32*half +: 32]),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (8'b0),
      .B_BIST_DIN  (32'b0),
      .B_BIST_BM   (32'b0)
    );
  end

endmodule
