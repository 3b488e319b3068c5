// ===========================================================================
// mcs_top_credit.sv
// Queue credits per partition and channel
// ===========================================================================

module mcs_top_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        intake_valid,
  input  logic        take_valid,
  input  logic [2:0]  take_part,
  input  logic [1:0]  take_channel,

  input  logic [3:0]  cr_valid,
  input  logic [11:0] cr_part,

  output logic [31:0] credit_zero
);

  localparam logic [5:0] CREDIT_FULL = 6'd32;

  // ---------------------------------------------------------------------------
  // Returns from the partitions
  // ---------------------------------------------------------------------------

  logic [3:0]  return_valid;
  logic [11:0] return_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 4'd0;
      return_part  <= 12'd0;
    end else begin
      return_valid <= cr_valid;
      return_part  <= cr_part;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates by partition
  // ---------------------------------------------------------------------------

  // A gate opens for a request of its partition in the intake register or a
  // return to it, a superset of its counters' load conditions. The refusal
  // checks behind take_valid arrive too late in the cycle for the gate.
  logic       resetting;
  logic [7:0] part_clk;

  assign resetting = ~rst_n;

  for (genvar q = 0; q < 8; q++) begin : g_part
    logic [3:0] returned;
    logic       taken;

    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign returned[c] = return_valid[c] & (return_part[3*c +: 3] == 3'(q));
    end

    assign taken = intake_valid & (take_part == 3'(q));

    mcs_clock_gate u_credit_gate (
      .clk       (clk),
      .enable    (taken | (|returned) | resetting),
      .scan_en   (scan_en),
      .gated_clk (part_clk[q])
    );
  end

  // ---------------------------------------------------------------------------
  // Counters, partition p and channel c at index 4p+c
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 32; i++) begin : g_counter
    localparam logic [2:0] PART    = 3'(i / 4);
    localparam logic [1:0] CHANNEL = 2'(i % 4);

    logic [5:0] credit;
    logic       take;
    logic       give;

    assign take = take_valid & (take_part == PART) & (take_channel == CHANNEL);
    assign give = return_valid[CHANNEL] & (return_part[3*CHANNEL +: 3] == PART);

    always_ff @(posedge part_clk[PART] or negedge rst_n) begin
      if (!rst_n) begin
        credit <= CREDIT_FULL;
      end else if (take & ~give) begin
        credit <= credit - 6'd1;
      end else if (give & ~take) begin
        credit <= credit + 6'd1;
      end
    end

    assign credit_zero[i] = (credit == 6'd0);
  end

endmodule
