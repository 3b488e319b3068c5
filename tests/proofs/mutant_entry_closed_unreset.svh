  // -------------------------------------------------------------------------
  // Mutant 91: entry 15's closed flag without its reset
  // -------------------------------------------------------------------------
  // The flag is taken from ~bank_open in every cycle, and bank_open is 0 in
  // reset, so after one clock edge in reset both flags are 1. They may differ
  // only in the first step of a reset, before that edge, where the mutated
  // flag still holds ~bank_open of the step before.
  reg       rst_n_last     = 1'b0;
  reg [7:0] bank_open_last = 8'd0;
  always @(posedge in_clk) begin
    rst_n_last     <= in_rst_n;
    bank_open_last <= \gold_u_window.bank_open ;
  end
  wire [15:0] closed_gold = \gold_u_window.entry_closed ;
  wire [15:0] closed_gate = \gate_u_window.entry_closed ;
  always @* begin
    assert (closed_gold[14:0] == closed_gate[14:0]);
    if (in_rst_n || (!step0 && !rst_n_last))
      assert (closed_gold[15] == closed_gate[15]);
    else if (!step0)
      assert (closed_gate[15] == !bank_open_last[7]);
  end
