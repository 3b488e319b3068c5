// ===========================================================================
// mcs_top_budget.sv
// Remaining request budget of each partition
// ===========================================================================

module mcs_top_budget (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] budget,
  input  logic         pass_start,

  input  logic         intake_valid,
  input  logic         take_valid,
  input  logic [2:0]   take_part,

  output logic [127:0] budget_left,
  output logic [7:0]   budget_zero
);

  // Each gate opens at a pass start or for a request of its partition in the
  // intake register, a superset of the load condition. The refusal checks
  // behind take_valid arrive too late in the cycle for the gate.
  logic resetting;

  assign resetting = ~rst_n;

  // Partition q sits in bits 16q+15:16q of both buses
  for (genvar q = 0; q < 8; q++) begin : g_part
    logic [15:0] left;
    logic        take;
    logic        left_clk;

    assign take = take_valid & (take_part == q);

    mcs_clock_gate u_left_gate (
      .clk       (clk),
      .enable    (pass_start | (intake_valid & (take_part == q)) | resetting),
      .scan_en   (scan_en),
      .gated_clk (left_clk)
    );

    always_ff @(posedge left_clk or negedge rst_n) begin
      if (!rst_n) begin
        left <= 16'hFFFF;
      end else if (pass_start) begin
        left <= budget[16*q +: 16];
      end else if (take) begin
        left <= left - 16'd1;
      end
    end

    assign budget_left[16*q +: 16] = left;
    assign budget_zero[q]          = (left == 16'd0);
  end

endmodule
