// ===========================================================================
// mcs_chan_selector.sv
// Command selector of the channel partition
// ===========================================================================

module mcs_chan_selector
  import mcs_chan_pkg::*;
#(
  parameter int D = 4,
  parameter int N = 8 * D
) (
  input  logic                clk,
  input  logic                rst_n,

  // Entry state
  input  logic [N-1:0]        entry_valid,
  input  logic [N-1:0]        entry_started,
  input  logic [N-1:0]        entry_need_act,
  input  logic [N-1:0]        entry_burst,
  input  logic [N-1:0]        entry_hit,
  input  logic [N-1:0]        entry_closed,
  input  logic [N-1:0]        entry_own,
  input  logic [N-1:0]        entry_fill,
  input  logic [N-1:0]        entry_blocked,
  input  logic [N-1:0]        entry_write,
  input  logic [N-1:0][D-1:0] entry_older,
  input  logic [N-1:0]        entry_window_fit,
  input  logic [N-1:0]        evict_mask,

  // Ready flags
  input  logic [7:0]          bank_act_ready_p0,
  input  logic [7:0]          bank_act_ready_p1,
  input  logic [7:0]          bank_pre_ready_p0,
  input  logic [7:0]          bank_pre_ready_p1,
  input  logic [7:0]          bank_col_ready_p0,
  input  logic [7:0]          bank_col_ready_p1,
  input  logic [7:0]          settle,
  input  logic                act_ready_p0,
  input  logic                act_ready_p1,
  input  logic                read_ready_p0,
  input  logic                read_ready_p1,
  input  logic                write_ready_p0,
  input  logic                write_ready_p1,
  input  logic                any_ready_p0,
  input  logic                any_ready_p1,
  input  logic                act_after_precharge_ok,
  input  logic [5:0]          fit,
  input  logic                open_block,

  // Decision
  output logic [N-1:0]        select,
  output logic [7:0]          select_bank,
  output logic                select_valid,
  output logic                select_act,
  output logic                select_pre,
  output logic                select_read,
  output logic                select_write,
  output logic                select_column,
  output logic                select_phase,
  output logic                select_open_hit,
  output logic                select_open_row,
  output logic                select_started_first,
  output logic                select_second_burst
);

  // Classes in falling priority
  localparam int C_STARTED_COLUMN = 0;
  localparam int C_STARTED_ACT    = 1;
  localparam int C_OWN_COLUMN     = 2;
  localparam int C_OWN_ROW        = 3;
  localparam int C_FILL_COLUMN    = 4;
  localparam int C_FILL_ROW       = 5;
  localparam int CLASSES          = 6;

  // ==========================================================================
  // Legal commands per bank
  // ==========================================================================

  logic [7:0] act_ok_p0;
  logic [7:0] act_ok_p1;
  logic [7:0] pre_ok_p0;
  logic [7:0] pre_ok_p1;
  logic [7:0] read_ok_p0;
  logic [7:0] read_ok_p1;
  logic [7:0] write_ok_p0;
  logic [7:0] write_ok_p1;
  logic [7:0] bank_busy;
  logic [7:0] owner_row_waits;
  logic       any_need_act;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      act_ok_p0[bank]   = bank_act_ready_p0[bank] & act_ready_p0 & any_ready_p0 & ~settle[bank];
      act_ok_p1[bank]   = bank_act_ready_p1[bank] & act_ready_p1 & any_ready_p1 & ~settle[bank];
      pre_ok_p0[bank]   = bank_pre_ready_p0[bank] & any_ready_p0 & ~settle[bank];
      pre_ok_p1[bank]   = bank_pre_ready_p1[bank] & any_ready_p1 & ~settle[bank];
      read_ok_p0[bank]  = bank_col_ready_p0[bank] & read_ready_p0 & any_ready_p0 & ~settle[bank];
      read_ok_p1[bank]  = bank_col_ready_p1[bank] & read_ready_p1 & any_ready_p1 & ~settle[bank];
      write_ok_p0[bank] = bank_col_ready_p0[bank] & write_ready_p0 & any_ready_p0 & ~settle[bank];
      write_ok_p1[bank] = bank_col_ready_p1[bank] & write_ready_p1 & any_ready_p1 & ~settle[bank];
      bank_busy[bank]   = |(entry_valid[bank*D +: D] & entry_started[bank*D +: D]);

      // Backfill stays out of a bank where an owner request waits for its row,
      // because backfill hits would keep pushing the owner's PRE out. An
      // owner request that did not fit the window at its start holds no one.
      owner_row_waits[bank] = |(entry_valid[bank*D +: D] & ~entry_started[bank*D +: D]
                                & entry_own[bank*D +: D] & ~entry_hit[bank*D +: D]
                                & entry_window_fit[bank*D +: D]);
    end
  end

  // Only one started request may wait for its ACT, and no other request opens
  // an ACT meanwhile, so that ACT meets the tRRD and tFAW room checked at its PRE.
  assign any_need_act = |(entry_valid & entry_need_act);

  // ==========================================================================
  // Eligible entries by class
  // ==========================================================================

  logic [N-1:0]              is_act;
  logic [N-1:0]              is_pre;
  logic [N-1:0]              is_column;
  logic [N-1:0]              legal_p0;
  logic [N-1:0]              legal_p1;
  logic [N-1:0]              fits;
  logic [N-1:0]              may_open;
  logic [CLASSES-1:0][N-1:0] eligible;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      int bank;
      bank = entry / D;

      is_act[entry]    = entry_started[entry] ? entry_need_act[entry] : entry_closed[entry];
      is_pre[entry]    = ~entry_started[entry] & ~entry_closed[entry] & ~entry_hit[entry];
      is_column[entry] = ~entry_need_act[entry] & entry_hit[entry];

      legal_p0[entry] = (is_act[entry] & act_ok_p0[bank])
                      | (is_pre[entry] & pre_ok_p0[bank])
                      | (is_column[entry] & (entry_write[entry] ? write_ok_p0[bank] : read_ok_p0[bank]));
      legal_p1[entry] = (is_act[entry] & act_ok_p1[bank])
                      | (is_pre[entry] & pre_ok_p1[bank])
                      | (is_column[entry] & (entry_write[entry] ? write_ok_p1[bank] : read_ok_p1[bank]));

      case ({entry_hit[entry], entry_closed[entry], entry_write[entry]})
        3'b100:  fits[entry] = fit[FIT_HIT_READ];
        3'b101:  fits[entry] = fit[FIT_HIT_WRITE];
        3'b010:  fits[entry] = fit[FIT_CLOSED_READ];
        3'b011:  fits[entry] = fit[FIT_CLOSED_WRITE];
        3'b000:  fits[entry] = fit[FIT_CONFLICT_READ];
        3'b001:  fits[entry] = fit[FIT_CONFLICT_WRITE];
        default: fits[entry] = 1'b0;
      endcase

      // Opening commands: a row command needs a bank without started requests
      may_open[entry] = entry_valid[entry] & ~entry_started[entry] & ~entry_blocked[entry]
                      & ~evict_mask[entry] & ~open_block & fits[entry] & legal_p1[entry]
                      & (is_column[entry]
                         | (~bank_busy[bank] & ~any_need_act & (is_act[entry] | act_after_precharge_ok)));

      eligible[C_STARTED_COLUMN][entry] = entry_valid[entry] & entry_started[entry] & is_column[entry] & legal_p1[entry];
      eligible[C_STARTED_ACT][entry]    = entry_valid[entry] & entry_started[entry] & entry_need_act[entry] & legal_p1[entry];
      eligible[C_OWN_COLUMN][entry]     = may_open[entry] & entry_own[entry] & is_column[entry];
      eligible[C_OWN_ROW][entry]        = may_open[entry] & entry_own[entry] & ~is_column[entry];
      eligible[C_FILL_COLUMN][entry]    = may_open[entry] & entry_fill[entry] & ~owner_row_waits[bank] & is_column[entry];
      eligible[C_FILL_ROW][entry]       = may_open[entry] & entry_fill[entry] & ~owner_row_waits[bank] & ~is_column[entry];
    end
  end

  // ==========================================================================
  // Oldest per bank and class
  // ==========================================================================

  logic [CLASSES-1:0][N-1:0] oldest;
  logic [CLASSES-1:0][7:0]   bank_has;
  logic [CLASSES-1:0]        class_has;
  logic [CLASSES-1:0]        class_top;

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      for (int entry = 0; entry < N; entry++) begin
        int base;
        logic older_eligible;
        base = (entry / D) * D;
        older_eligible = 1'b0;
        for (int other = 0; other < D; other++) begin
          older_eligible = older_eligible | (eligible[class_index][base + other] & entry_older[entry][other]);
        end
        oldest[class_index][entry] = eligible[class_index][entry] & ~older_eligible;
      end
      for (int bank = 0; bank < 8; bank++) begin
        bank_has[class_index][bank] = |eligible[class_index][bank*D +: D];
      end
      class_has[class_index] = |bank_has[class_index];
    end
  end

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      class_top[class_index] = class_has[class_index];
      for (int higher = 0; higher < class_index; higher++) begin
        class_top[class_index] = class_top[class_index] & ~class_has[higher];
      end
    end
  end

  // ==========================================================================
  // Rotating choice among banks
  // ==========================================================================

  logic [7:0] request;
  logic [7:0] request_high;
  logic [7:0] pick_high;
  logic [7:0] pick_low;
  logic [7:0] from_bank_q;

  always_comb begin
    request = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      request = request | (bank_has[class_index] & {8{class_top[class_index]}});
    end
  end

  // from_bank_q marks the banks at and after the rotating pointer
  assign request_high = request & from_bank_q;

  always_comb begin
    pick_high = '0;
    pick_low  = '0;
    for (int bank = 0; bank < 8; bank++) begin
      pick_high[bank] = request_high[bank] & ~|(request_high & ((8'd1 << bank) - 8'd1));
      pick_low[bank]  = request[bank] & ~|(request & ((8'd1 << bank) - 8'd1));
    end
  end

  assign select_bank  = (|request_high) ? pick_high : pick_low;
  assign select_valid = |request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_bank_q <= '1;
    end else if (select_valid) begin
      for (int bank = 0; bank < 8; bank++) begin
        from_bank_q[bank] <= |(select_bank & ((8'd1 << bank) - 8'd1));
      end
    end
  end

  // ==========================================================================
  // Chosen entry and command
  // ==========================================================================

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      logic in_class;
      in_class = 1'b0;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        in_class = in_class | (oldest[class_index][entry] & class_top[class_index]);
      end
      select[entry] = in_class & select_bank[entry / D];
    end
  end

  assign select_act           = |(select & is_act);
  assign select_pre           = |(select & is_pre);
  assign select_column        = |(select & is_column);
  assign select_read          = |(select & is_column & ~entry_write);
  assign select_write         = |(select & is_column & entry_write);
  assign select_phase         = ~|(select & legal_p0);
  assign select_open_hit      = |(select & is_column & ~entry_started);
  assign select_open_row      = |(select & ~is_column & ~entry_started);
  assign select_started_first = |(select & is_column & entry_started & ~entry_burst);
  assign select_second_burst  = |(select & is_column & entry_burst);

endmodule
