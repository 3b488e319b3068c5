// ===========================================================================
// mcs_chan_window.sv
// Pending windows, eight banks of D entries
// ===========================================================================

module mcs_chan_window
  import mcs_chan_pkg::*;
#(
  parameter int D  = 4,
  parameter int N  = 8 * D,
  parameter int PW = (D > 1) ? $clog2(D) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Insertion
  input  logic [N-1:0]         insert,
  input  logic [2:0]           insert_part,
  input  logic                 insert_write,
  input  logic [11:0]          insert_tag,
  input  logic [14:0]          insert_row,
  input  logic [9:0]           insert_column,
  input  logic                 insert_blocked,
  input  logic [PW-1:0]        insert_pointer,

  // Removal of an evicted entry
  input  logic [N-1:0]         evict_remove,

  // Command decided this cycle
  input  logic [N-1:0]         select,
  input  logic                 select_pre,
  input  logic                 select_column,

  // Bank state
  input  logic [7:0]           bank_open,
  input  logic [7:0][14:0]     bank_row,

  // Fit from the start of the current window and of the next owner's last
  input  logic [2:0]           window_fit,
  input  logic [2:0]           next_fit,

  // Window fields
  input  logic                 channel_enable,
  input  logic [2:0]           slot_owner,
  input  logic [1:0]           slot_kind,
  input  logic [7:0]           slot_mask,
  input  logic [11:0]          slot_left,
  input  logic [2:0]           slot_next_owner,
  input  logic [1:0]           slot_next_kind,
  input  logic [7:0]           slot_next_mask,

  // Entry state
  output logic [N-1:0]         entry_valid,
  output logic [N-1:0]         entry_started,
  output logic [N-1:0]         entry_need_act,
  output logic [N-1:0]         entry_burst,
  output logic [N-1:0]         entry_hit,
  output logic [N-1:0]         entry_closed,
  output logic [N-1:0]         entry_own,
  output logic [N-1:0]         entry_fill,
  output logic [N-1:0]         entry_blocked,
  output logic [N-1:0]         entry_write,
  output logic [N-1:0]         entry_dependent,
  output logic [N-1:0][D-1:0]  entry_older,
  output logic [N-1:0][2:0]    entry_part,
  output logic [N-1:0][14:0]   entry_row,
  output logic [N-1:0][9:0]    entry_column,
  output logic [N-1:0][11:0]   entry_tag,

  // Selected entry
  output logic [2:0]           selected_part,
  output logic                 selected_write,
  output logic [11:0]          selected_tag,
  output logic [14:0]          selected_row,
  output logic [9:0]           selected_column,
  output logic                 selected_burst,
  output logic [N-1:0]         entry_free,
  output logic [N-1:0]         entry_closing,
  output logic [N-1:0]         entry_window_fit,
  output logic [N-1:0]         entry_next_fit
);

  logic [N-1:0][PW-1:0] pointer;

  // The gated registers also take clock edges while the reset is low, so a
  // simulation whose reset is low from time zero still resets them.
  logic resetting;

  assign resetting = ~rst_n;

  // ==========================================================================
  // Owner and backfill by partition
  // ==========================================================================

  // The flags of the next window are taken in the last cycle of the current
  // one, so every entry is right in the first cycle of a new window.
  logic       use_next;
  logic [2:0] window_owner;
  logic [1:0] window_kind;
  logic [7:0] window_mask;
  logic [7:0] part_own;
  logic [7:0] part_fill;

  assign use_next     = (slot_left == 12'd1);
  assign window_owner = use_next ? slot_next_owner : slot_owner;
  assign window_kind  = use_next ? slot_next_kind : slot_kind;
  assign window_mask  = use_next ? slot_next_mask : slot_mask;

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      part_own[part]  = channel_enable & (window_kind == KIND_PARTITION) & (window_owner == 3'(part));
      part_fill[part] = channel_enable & ((window_kind == KIND_PARTITION) & window_mask[part] & (window_owner != 3'(part)) | window_kind[1]);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  assign entry_free    = select & entry_burst & {N{select_column}};
  assign entry_closing = select & ~entry_burst & {N{select_column}};

  for (genvar entry = 0; entry < N; entry++) begin : g_entry
    localparam int BANK = entry / D;
    localparam int SLOT = entry % D;

    logic        gated_clk;
    logic [2:0]  part_q;
    logic        write_q;
    logic [11:0] tag_q;
    logic [14:0] row_q;
    logic [9:0]  column_q;
    logic [2:0]  part_source;
    logic [14:0] row_source;
    logic        pointer_free;

    // Entry fields, written only at insertion
    mcs_clock_gate u_gate (
      .clk       (clk),
      .enable    (insert[entry] | resetting),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        part_q   <= '0;
        write_q  <= 1'b0;
        tag_q    <= '0;
        row_q    <= '0;
        column_q <= '0;
      end else begin
        part_q   <= insert_part;
        write_q  <= insert_write;
        tag_q    <= insert_tag;
        row_q    <= insert_row;
        column_q <= insert_column;
      end
    end

    assign entry_part[entry]   = part_q;
    assign entry_write[entry]  = write_q;
    assign entry_tag[entry]    = tag_q;
    assign entry_row[entry]    = row_q;
    assign entry_column[entry] = column_q;

    assign part_source  = insert[entry] ? insert_part : entry_part[entry];
    assign row_source   = insert[entry] ? insert_row : entry_row[entry];
    always_comb begin
      pointer_free = 1'b0;
      for (int other = 0; other < D; other++) begin
        if (entry_free[BANK*D + other] && (32'(pointer[entry]) == other)) begin
          pointer_free = 1'b1;
        end
      end
    end

    // Request progress
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry]    <= 1'b0;
        entry_started[entry]  <= 1'b0;
        entry_need_act[entry] <= 1'b0;
        entry_burst[entry]    <= 1'b0;
        entry_blocked[entry]  <= 1'b0;
        pointer[entry]        <= '0;
      end else if (insert[entry]) begin
        entry_valid[entry]    <= 1'b1;
        entry_started[entry]  <= 1'b0;
        entry_need_act[entry] <= 1'b0;
        entry_burst[entry]    <= 1'b0;
        entry_blocked[entry]  <= insert_blocked;
        pointer[entry]        <= insert_pointer;
      end else begin
        if (entry_free[entry] | evict_remove[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        if (select[entry]) begin
          entry_started[entry]  <= 1'b1;
          entry_need_act[entry] <= select_pre;
        end
        if (select[entry] & select_column) begin
          entry_burst[entry] <= 1'b1;
        end
        if (pointer_free) begin
          entry_blocked[entry] <= 1'b0;
        end
      end
    end

    // Row state and window flags, taken again every cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_hit[entry]    <= 1'b0;
        entry_closed[entry] <= 1'b1;
        entry_own[entry]    <= 1'b0;
        entry_fill[entry]   <= 1'b0;
      end else begin
        entry_hit[entry]    <= bank_open[BANK] & (row_source == bank_row[BANK]);
        entry_closed[entry] <= ~bank_open[BANK];
        entry_own[entry]    <= part_own[part_source];
        entry_fill[entry]   <= part_fill[part_source];
      end
    end

    // Age: every valid entry of the bank is older than a new one
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_older[entry] <= '0;
      end else begin
        for (int other = 0; other < D; other++) begin
          if (other == SLOT) begin
            entry_older[entry][other] <= 1'b0;
          end else if (insert[entry]) begin
            entry_older[entry][other] <= entry_valid[BANK*D + other];
          end else if (insert[BANK*D + other]) begin
            entry_older[entry][other] <= 1'b0;
          end
        end
      end
    end

    // Entries of the bank that wait for this one
    always_comb begin
      entry_dependent[entry] = 1'b0;
      for (int other = 0; other < D; other++) begin
        if ((entry_valid[BANK*D + other] & entry_blocked[BANK*D + other]) && (32'(pointer[BANK*D + other]) == SLOT)) begin
          entry_dependent[entry] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Selected entry
  // ==========================================================================

  always_comb begin
    selected_part   = '0;
    selected_write  = 1'b0;
    selected_tag    = '0;
    selected_row    = '0;
    selected_column = '0;
    selected_burst  = 1'b0;
    for (int entry = 0; entry < N; entry++) begin
      if (select[entry]) begin
        selected_part   = selected_part | entry_part[entry];
        selected_write  = selected_write | entry_write[entry];
        selected_tag    = selected_tag | entry_tag[entry];
        selected_row    = selected_row | entry_row[entry];
        selected_column = selected_column | entry_column[entry];
        selected_burst  = selected_burst | entry_burst[entry];
      end
    end
  end

  // ==========================================================================
  // Fit of each entry's request
  // ==========================================================================

  // The request's kind in its bank's row state against the start of the
  // current window, and of the last window that the next owner owned
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      if (entry_hit[entry]) begin
        entry_window_fit[entry] = window_fit[0];
        entry_next_fit[entry]   = next_fit[0];
      end else if (entry_closed[entry]) begin
        entry_window_fit[entry] = window_fit[1];
        entry_next_fit[entry]   = next_fit[1];
      end else begin
        entry_window_fit[entry] = window_fit[2];
        entry_next_fit[entry]   = next_fit[2];
      end
    end
  end

endmodule
