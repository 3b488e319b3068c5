// ===========================================================================
// mcs_sync.sv
// Two-flop synchronizer for a level signal
// ===========================================================================

module mcs_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= d;
      held <= meta;
    end
  end

  assign q = held;

endmodule
