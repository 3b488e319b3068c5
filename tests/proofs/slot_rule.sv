// ===========================================================================
// slot_rule.sv
// Slot broadcast rule of the top's sequencer
// ===========================================================================

// One step is one cycle of clk. The core reset is low in the first step and
// free after it, and acts within the step in which it is low. RUN, ARM,
// CRIT, the register accesses and the table macros' read data are free, so
// the rules hold for any table contents and any software. The cycle count
// is cut and free as well, which covers its real sequence. The partitions
// take the slot fields from these outputs without a register between.
module slot_rule (
  input logic        clk,
  input logic        rst_n,
  input logic        run,
  input logic        arm_set,
  input logic [23:0] crit,
  input logic        table_request,
  input logic        table_write,
  input logic [7:0]  table_address,
  input logic [31:0] table_write_data,
  input logic [11:0] cycle_count,
  input logic [31:0] read_data_0,
  input logic [31:0] read_data_1
);

  localparam logic [1:0]  PARTITION   = 2'd0;
  localparam logic [1:0]  MAINTENANCE = 2'd1;
  localparam logic [11:0] ENDLESS     = 12'hFFF;

  logic [1:0]  state;
  logic [11:0] next_length;
  logic [2:0]  slot_owner;
  logic [1:0]  slot_kind;
  logic [11:0] slot_left;
  logic [2:0]  slot_next_owner;
  logic [1:0]  slot_next_kind;

  mcs_top_sequencer u_sequencer (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .run                          (run),
    .arm_set                      (arm_set),
    .crit                         (crit),
    .table_request                (table_request),
    .table_write                  (table_write),
    .table_address                (table_address),
    .table_write_data             (table_write_data),
    .cycle_count                  (cycle_count),
    .\u_table_0.u_macro.A_DOUT    (read_data_0),
    .\u_table_1.u_macro.A_DOUT    (read_data_1),
    .state                        (state),
    .next_length                  (next_length),
    .slot_owner                   (slot_owner),
    .slot_kind                    (slot_kind),
    .slot_left                    (slot_left),
    .slot_next_owner              (slot_next_owner),
    .slot_next_kind               (slot_next_kind)
  );

  // ---------------------------------------------------------------------------
  // Fields of the cycle before
  // ---------------------------------------------------------------------------
  logic        first      = 1'b1;
  logic        run_last   = 1'b0;
  logic [2:0]  owner_last = 3'd0;
  logic [1:0]  kind_last  = MAINTENANCE;
  logic [11:0] left_last  = ENDLESS;
  logic [2:0]  next_owner_last = 3'd0;
  logic [1:0]  next_kind_last  = MAINTENANCE;

  always_ff @(posedge clk) begin
    first           <= 1'b0;
    run_last        <= run;
    owner_last      <= slot_owner;
    kind_last       <= slot_kind;
    left_last       <= slot_left;
    next_owner_last <= slot_next_owner;
    next_kind_last  <= slot_next_kind;
  end

  // The window that the fields of the cycle before named
  logic [2:0] owner_named;
  logic [1:0] kind_named;
  logic       endless_last;
  logic       endless;

  assign owner_named  = (left_last == 12'd1) ? next_owner_last : owner_last;
  assign kind_named   = (left_last == 12'd1) ? next_kind_last : kind_last;
  assign endless_last = (kind_last == MAINTENANCE) && (left_last == ENDLESS);
  assign endless      = (slot_owner == 3'd0) && (slot_kind == MAINTENANCE) && (slot_left == ENDLESS) &&
                        (slot_next_owner == 3'd0) && (slot_next_kind == MAINTENANCE);

  // ---------------------------------------------------------------------------
  // Sequencer state for the induction
  // ---------------------------------------------------------------------------
  // Stopped (0) and priming (1) show the endless window, and the next
  // window's fields stay at their reset values while stopped
  localparam logic [1:0] STOPPED = 2'd0;
  localparam logic [1:0] PRIME   = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;

  always_comb begin
    if (!first) begin
      assert (state != 2'd3);
      assert (next_length >= 12'd16);
      if (state == STOPPED)
        assert (endless && next_length == 12'd16);
      if (state == PRIME)
        assert (slot_owner == 3'd0 && slot_kind == MAINTENANCE && slot_left == ENDLESS);
      if (state == RUNNING)
        assert (slot_left != 12'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Rules
  // ---------------------------------------------------------------------------
  always_comb begin
    if (first) assume (!rst_n);

    if (!first) begin

      // Owner rule. Where the fields of a cycle name a partition window and
      // the cycle after is in a partition window, its owner is the one
      // named. env_slot.svh assumes exactly this in the timer proofs.
      if (kind_named == PARTITION && slot_kind == PARTITION)
        owner_rule: assert (slot_owner == owner_named);

      // Endless maintenance window while stopped or in reset
      if (!run_last || !rst_n)
        assert (endless);

      // While it runs, the fields of a cycle name the window of the cycle
      // after, and slot_left counts that window's cycles down to 1
      if (run_last && rst_n && !endless_last) begin
        window_rule: assert (slot_owner == owner_named && slot_kind == kind_named);
        if (left_last == 12'd1) begin
          assert (slot_left >= 12'd16);
        end else begin
          assert (slot_left == left_last - 12'd1);
          assert (slot_next_owner == next_owner_last && slot_next_kind == next_kind_last);
        end
      end

      // The first window of a run follows the endless window and is the one
      // that the next-window fields named
      if (run_last && rst_n && endless_last)
        assert ((slot_owner == owner_last && slot_kind == kind_last) ||
                (slot_owner == next_owner_last && slot_kind == next_kind_last));
    end
  end

endmodule
