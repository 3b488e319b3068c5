// ===========================================================================
// mcs_chan_slot_fit.sv
// Slot-fit check against the end of the window
// ===========================================================================

module mcs_chan_slot_fit
  import mcs_chan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reload,

  // Timing registers, DRAM clocks
  input  logic [7:0]  t_rcd,
  input  logic [7:0]  t_rp,
  input  logic [7:0]  t_ras,
  input  logic [7:0]  t_rc,
  input  logic [7:0]  t_wtr,
  input  logic [7:0]  t_cl,
  input  logic [7:0]  t_wl,
  input  logic [7:0]  t_rfc,

  // Window
  input  logic [2:0]  slot_owner,
  input  logic [1:0]  slot_kind,
  input  logic [11:0] slot_left,
  input  logic [2:0]  slot_next_owner,

  // DRAM clocks until tRC after the last ACT has passed
  input  logic [9:0]  rc_wait,

  // Command decided this cycle
  input  logic        open_hit,
  input  logic        open_row,
  input  logic        started_first,
  input  logic        second_burst,

  // Registered results for the next decision
  output logic [5:0]  fit,
  output logic        maintenance_fit_precharge,
  output logic        maintenance_fit_refresh,

  // Fit from the start of the current window and of the next owner's last
  output logic [2:0]  window_fit,
  output logic [2:0]  next_fit
);

  localparam int W = 18;

  // ==========================================================================
  // Thresholds
  // ==========================================================================

  // All figures are DRAM clocks from the opening command to the end of the
  // request's last data beat. Each holds one read/write turnaround, and the
  // row steps hold two clocks for a command slot taken by another request.
  logic signed [W-1:0] turnaround;
  logic signed [W-1:0] read_end;
  logic signed [W-1:0] write_end;
  logic signed [W-1:0] precharge_to_act;
  logic signed [W-1:0] closed_lead;
  logic signed [W-1:0] conflict_lead;
  logic signed [W-1:0] read_turn;
  logic signed [W-1:0] write_turn;
  logic [5:0][W-1:0]   threshold;

  assign read_turn        = W'(t_cl) + W'(2) - W'(t_wl);
  assign write_turn       = W'(t_wl) + W'(t_wtr);
  assign turnaround       = (read_turn > write_turn) ? read_turn : write_turn;
  assign read_end         = W'(4) + W'(t_cl) + W'(4) + turnaround;
  assign write_end        = W'(4) + W'(t_wl) + W'(4) + turnaround;
  assign precharge_to_act = (W'(t_rc) > W'(t_ras) + W'(t_rp)) ? W'(t_rc) - W'(t_ras) : W'(t_rp);
  assign closed_lead      = W'(t_rcd) + W'(2);
  assign conflict_lead    = precharge_to_act + W'(2) + closed_lead;

  assign threshold[FIT_HIT_READ]       = read_end;
  assign threshold[FIT_HIT_WRITE]      = write_end;
  assign threshold[FIT_CLOSED_READ]    = closed_lead + read_end;
  assign threshold[FIT_CLOSED_WRITE]   = closed_lead + write_end;
  assign threshold[FIT_CONFLICT_READ]  = conflict_lead + read_end;
  assign threshold[FIT_CONFLICT_WRITE] = conflict_lead + write_end;

  // Limits with the charge of the command decided now: none, an opened hit
  // (its second burst) or an opened row request (both bursts and a turnaround)
  logic [5:0][W-1:0] limit_none_q;
  logic [5:0][W-1:0] limit_hit_q;
  logic [5:0][W-1:0] limit_row_q;
  logic [W-1:0]      charge_row_q;
  logic [W-1:0]      charge_first_q;
  logic [W-1:0]      limit_precharge_q;
  logic [W-1:0]      limit_refresh_q;

  logic [5:0][W-1:0] limit_none_next;
  logic [5:0][W-1:0] limit_hit_next;
  logic [5:0][W-1:0] limit_row_next;
  logic [W-1:0]      charge_row_next;
  logic [W-1:0]      charge_first_next;
  logic [W-1:0]      limit_precharge_next;
  logic [W-1:0]      limit_refresh_next;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      limit_none_next[index] = threshold[index];
      limit_hit_next[index]  = threshold[index] + W'(4);
      limit_row_next[index]  = threshold[index] + W'(8) + turnaround;
    end
  end

  assign charge_row_next      = W'(8) + turnaround;
  assign charge_first_next    = W'(4) + turnaround;
  assign limit_precharge_next = W'(t_rp) + W'(1) + W'(t_rfc) + W'(1);
  assign limit_refresh_next   = W'(t_rfc) + W'(1);

  // Configuration copies, reloaded only where their timing registers can
  // have changed
  logic resetting;
  logic copies_clk;

  assign resetting = ~rst_n;

  mcs_clock_gate u_copies_gate (
    .clk       (clk),
    .enable    (reload | resetting),
    .scan_en   (scan_en),
    .gated_clk (copies_clk)
  );

  always_ff @(posedge copies_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_none_q <= '0;
    end else begin
      limit_none_q <= limit_none_next;
    end
  end

  always_ff @(posedge copies_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_hit_q <= '0;
    end else begin
      limit_hit_q <= limit_hit_next;
    end
  end

  always_ff @(posedge copies_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_row_q <= '0;
    end else begin
      limit_row_q <= limit_row_next;
    end
  end

  always_ff @(posedge copies_clk or negedge rst_n) begin
    if (!rst_n) begin
      charge_row_q      <= '0;
      charge_first_q    <= '0;
      limit_precharge_q <= '0;
      limit_refresh_q   <= '0;
    end else begin
      charge_row_q      <= charge_row_next;
      charge_first_q    <= charge_first_next;
      limit_precharge_q <= limit_precharge_next;
      limit_refresh_q   <= limit_refresh_next;
    end
  end

  // ==========================================================================
  // Owed column slots
  // ==========================================================================

  // The running total of what started requests still owe is kept one cycle
  // behind the decision: the change of the last decision waits in change_q.
  logic [W-1:0]        owed_q;
  logic [W-1:0]        change_q;
  logic [W-1:0]        change;
  logic signed [W-1:0] room;
  logic                window_end;

  always_comb begin
    change = '0;
    if (open_hit) begin
      change = W'(4);
    end else if (open_row) begin
      change = charge_row_q;
    end else if (started_first) begin
      change = -charge_first_q;
    end else if (second_burst) begin
      change = -W'(4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_q   <= '0;
      change_q <= '0;
    end else begin
      owed_q   <= owed_q + change_q;
      change_q <= change;
    end
  end

  // Room for the next decision, with the command on the later phase
  assign room       = {5'b0, slot_left, 1'b0} - W'(3) - owed_q - change_q;
  assign window_end = (slot_left <= 12'd1);

  // ==========================================================================
  // Fit flags
  // ==========================================================================

  logic [5:0] fits_none;
  logic [5:0] fits_hit;
  logic [5:0] fits_row;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      fits_none[index] = (room >= $signed(limit_none_q[index]));
      fits_hit[index]  = (room >= $signed(limit_hit_q[index]));
      fits_row[index]  = (room >= $signed(limit_row_q[index]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit <= '0;
    end else if (window_end) begin
      fit <= '0;
    end else if (open_row) begin
      fit <= fits_row;
    end else if (open_hit) begin
      fit <= fits_hit;
    end else begin
      fit <= fits_none;
    end
  end

  // ==========================================================================
  // Fit from a window's start
  // ==========================================================================

  // A window starts in the cycle after a last cycle, or after the endless
  // window of a stopped table. Its room then holds no owed slot, since every
  // request of the window before has ended.
  logic after_last_q;
  logic after_stop_q;
  logic stopped;
  logic window_first;

  assign stopped = (slot_left == 12'hFFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last_q <= 1'b0;
      after_stop_q <= 1'b0;
    end else begin
      after_last_q <= (slot_left == 12'd1);
      after_stop_q <= stopped;
    end
  end

  assign window_first = (after_last_q | after_stop_q) & ~stopped;

  // Row hit, closed bank and conflict, each for reads and writes alike
  logic [2:0] start_fit;

  assign start_fit[0] = fits_none[FIT_HIT_READ] & fits_none[FIT_HIT_WRITE];
  assign start_fit[1] = fits_none[FIT_CLOSED_READ] & fits_none[FIT_CLOSED_WRITE];
  assign start_fit[2] = fits_none[FIT_CONFLICT_READ] & fits_none[FIT_CONFLICT_WRITE];

  // Before its first window every request of a partition counts as fitting
  logic [7:0][2:0] owner_fit;
  logic [7:0][2:0] owner_fit_next;
  logic            owner_start;
  logic            start_clk;

  assign owner_start = window_first & (slot_kind == KIND_PARTITION);

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      owner_fit_next[part] = owner_fit[part];
      if (owner_start & (slot_owner == 3'(part))) begin
        owner_fit_next[part] = start_fit;
      end
    end
  end

  mcs_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (window_first | window_end | stopped | resetting),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_fit <= '1;
    end else begin
      owner_fit <= owner_fit_next;
    end
  end

  // The flags of the current window count as fitting in its first cycle and
  // hold its start from the second, whatever the owed slots of the moment
  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_fit <= '1;
    end else if (window_end | stopped) begin
      window_fit <= '1;
    end else begin
      window_fit <= start_fit;
    end
  end

  // The next owner's flags follow the next owner a cycle late, which only
  // matters in a window's first cycle, where every request counts as fitting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_fit <= '1;
    end else if (window_end) begin
      next_fit <= '1;
    end else begin
      next_fit <= owner_fit_next[slot_next_owner];
    end
  end

  // Refresh and manual commands, in maintenance windows only. A window of
  // length 0 is the endless one of a stopped table.
  logic                maintenance;
  logic signed [W-1:0] maintenance_room;
  logic signed [W-1:0] rested_room;

  assign maintenance      = (slot_kind == KIND_MAINTENANCE);
  assign maintenance_room = {5'b0, slot_left, 1'b0} - W'(3);

  // The REF behind a PRE all also waits until tRC after the last ACT has
  // passed. The wait is taken a cycle before the decision and the PRE all
  // counted on the later phase, so the REF comes at most rc_wait - 3 DRAM
  // clocks after the PRE all.
  assign rested_room = maintenance_room - $signed(limit_refresh_q) + W'(3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maintenance_fit_precharge <= 1'b0;
      maintenance_fit_refresh   <= 1'b0;
    end else begin
      maintenance_fit_precharge <= maintenance & ((slot_left == '0) | (maintenance_room >= $signed(limit_precharge_q))
                                                   & (rested_room >= $signed(W'(rc_wait))));
      maintenance_fit_refresh   <= maintenance & ((slot_left == '0) | (maintenance_room >= $signed(limit_refresh_q)));
    end
  end

endmodule
