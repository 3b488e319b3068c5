// ===========================================================================
// writeback_reset_check.v
// Queue read against its copy without the writeback reset
// ===========================================================================

// Inputs of the pair left open here are free in every step. Port B's write
// and writeback_q may differ while the reset is low, and nothing else ever.
module writeback_reset_check (
  input clk,
  input rst_n
);

  // The tail pointers come from registers reset with the queue read
  (* anyseq *) reg [47:0] tail_free;
  wire [47:0] tail = rst_n ? tail_free : 48'd0;

  wire same_outputs;
  wire same_port_b;
  wire same_state;
  wire same_writeback;
  wire started;

  writeback_pair u_pair (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .tail           (tail),
    .same_outputs   (same_outputs),
    .same_port_b    (same_port_b),
    .same_state     (same_state),
    .same_writeback (same_writeback)
  );

  core_reset_rules u_rules (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started)
  );

  always @($global_clock) begin
    if (started) begin
      assert (same_state);
      assert (same_outputs);
      if (rst_n) begin
        assert (same_writeback);
        assert (same_port_b);
      end
    end
  end

endmodule
