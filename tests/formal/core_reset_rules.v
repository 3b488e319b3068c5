// ===========================================================================
// core_reset_rules.v
// Clock and core reset as the top delivers them
// ===========================================================================

// One clock phase per step. The top's synchronizer asserts the reset at any
// time and releases it just after a rising edge, and never before a rising
// edge has seen it low. The run starts in reset, and started rises with the
// first rising edge, after which every register of the queue has its reset
// value.
module core_reset_rules (
  input      clk,
  input      rst_n,
  output reg started
);

  reg       first     = 1'b1;
  reg [1:0] low_edges = 2'd0;

  initial started = 1'b0;

  always @($global_clock) begin
    first <= 1'b0;

    if (first)
      assume (!rst_n);
    else
      assume (clk != $past(clk));

    if (!first && rst_n && !$past(rst_n))
      assume (clk && !$past(clk) && low_edges != 2'd0);

    if (rst_n)
      low_edges <= 2'd0;
    else if (!first && clk && !$past(clk) && !$past(rst_n) && low_edges != 2'd3)
      low_edges <= low_edges + 2'd1;

    if (!first && clk && !$past(clk))
      started <= 1'b1;
  end

endmodule
