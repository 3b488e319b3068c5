// ===========================================================================
// mcs_top_intake.sv
// Request intake, checks and steering
// ===========================================================================

module mcs_top_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [55:0] req_desc,
  output logic        req_ready,
  output logic        req_nack_valid,
  output logic [11:0] req_nack_tag,
  output logic [1:0]  req_nack_cause,

  input  logic [8:0]  dram_window,
  input  logic [7:0]  budget_zero,
  input  logic [31:0] credit_zero,

  output logic        intake_valid,
  output logic        take_valid,
  output logic [2:0]  take_part,
  output logic [1:0]  take_channel,

  output logic [3:0]  rq_valid,
  output logic [43:0] rq_entry
);

  localparam logic [1:0] CAUSE_BUDGET  = 2'd0;
  localparam logic [1:0] CAUSE_QUEUE   = 2'd1;
  localparam logic [1:0] CAUSE_ADDRESS = 2'd2;
  localparam logic [1:0] CAUSE_ORDER   = 2'd3;

  // ---------------------------------------------------------------------------
  // Intake register
  // ---------------------------------------------------------------------------

  logic [55:0] intake_desc;
  logic        accept;

  assign accept = req_valid & req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready    <= 1'b0;
      intake_valid <= 1'b0;
    end else begin
      req_ready    <= 1'b1;
      intake_valid <= accept;
    end
  end

  // The gates stay open while the reset is low, so a simulation whose reset
  // is low from time zero still resets the gated registers
  logic resetting;
  logic desc_clk;

  assign resetting = ~rst_n;

  mcs_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (accept | resetting),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_desc <= 56'd0;
    end else begin
      intake_desc <= req_desc;
    end
  end

  // Descriptor fields
  logic [2:0]  part;
  logic        write;
  logic [11:0] tag;
  logic [39:0] address;
  logic [1:0]  channel;

  assign part    = intake_desc[55:53];
  assign write   = intake_desc[52];
  assign tag     = intake_desc[51:40];
  assign address = intake_desc[39:0];
  assign channel = address[12:11];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [7:0]       refusing;
  logic [7:0][11:0] stored_tag;

  logic address_bad;
  logic order_bad;
  logic budget_bad;
  logic queue_bad;
  logic short;
  logic refuse;
  logic [1:0] cause;

  assign address_bad = address[0] | (address[39:31] != dram_window);
  assign order_bad   = refusing[part] & (tag != stored_tag[part]);
  assign budget_bad  = budget_zero[part];
  assign queue_bad   = credit_zero[{part, channel}];
  assign short       = budget_bad | queue_bad;
  assign refuse      = address_bad | order_bad | short;

  always_comb begin
    if (address_bad) begin
      cause = CAUSE_ADDRESS;
    end else if (order_bad) begin
      cause = CAUSE_ORDER;
    end else if (budget_bad) begin
      cause = CAUSE_BUDGET;
    end else begin
      cause = CAUSE_QUEUE;
    end
  end

  assign take_valid   = intake_valid & ~refuse;
  assign take_part    = part;
  assign take_channel = channel;

  // ---------------------------------------------------------------------------
  // Refusal state
  // ---------------------------------------------------------------------------

  // Only a request that passed the address and order checks moves the state
  logic in_order;

  assign in_order = intake_valid & ~address_bad & ~order_bad;

  // Each gate opens for any request of its partition in the intake register,
  // a superset of the load condition. The checks and the budget and credit
  // flags arrive too late in the cycle for the gate, so they stay on the
  // registers' own inputs.
  for (genvar p = 0; p < 8; p++) begin : g_refusal
    logic refusal_clk;

    mcs_clock_gate u_refusal_gate (
      .clk       (clk),
      .enable    ((intake_valid & (part == p)) | resetting),
      .scan_en   (scan_en),
      .gated_clk (refusal_clk)
    );

    always_ff @(posedge refusal_clk or negedge rst_n) begin
      if (!rst_n) begin
        refusing[p]   <= 1'b0;
        stored_tag[p] <= 12'd0;
      end else if (in_order & (part == p)) begin
        refusing[p] <= short;
        if (short) begin
          stored_tag[p] <= tag;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Nack and steer registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_nack_valid <= 1'b0;
      rq_valid       <= 4'd0;
    end else begin
      req_nack_valid <= intake_valid & refuse;
      rq_valid       <= {4{take_valid}} & (4'b0001 << channel);
    end
  end

  // Opened by the intake register's valid, a superset of both load
  // conditions, for the same reason as the refusal gates
  logic steer_clk;

  mcs_clock_gate u_steer_gate (
    .clk       (clk),
    .enable    (intake_valid | resetting),
    .scan_en   (scan_en),
    .gated_clk (steer_clk)
  );

  always_ff @(posedge steer_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_nack_tag   <= 12'd0;
      req_nack_cause <= 2'd0;
      rq_entry       <= 44'd0;
    end else begin
      if (intake_valid & refuse) begin
        req_nack_tag   <= tag;
        req_nack_cause <= cause;
      end
      if (take_valid) begin
        rq_entry <= {part, write, tag, address[15:13], address[30:16], address[10:1]};
      end
    end
  end

endmodule
