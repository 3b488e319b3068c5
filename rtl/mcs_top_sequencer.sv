// ===========================================================================
// mcs_top_sequencer.sv
// Slot table sequencer and window broadcast
// ===========================================================================

module mcs_top_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run,
  input  logic        arm_set,
  input  logic [23:0] crit,
  output logic        arm,
  output logic        active,
  output logic        pass_start,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic        table_done,
  output logic [31:0] table_read_data,

  output logic [7:0]  window_index,
  output logic [2:0]  slot_owner,
  output logic [1:0]  slot_kind,
  output logic [7:0]  slot_mask,
  output logic [11:0] slot_left,
  output logic [2:0]  slot_next_owner,
  output logic [1:0]  slot_next_kind,
  output logic [7:0]  slot_next_mask
);

  localparam logic [1:0] STOPPED = 2'd0;
  localparam logic [1:0] PRIME   = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;

  localparam logic [1:0] KIND_PARTITION   = 2'd0;
  localparam logic [1:0] KIND_MAINTENANCE = 2'd1;
  localparam logic [1:0] KIND_IDLE        = 2'd2;

  // The broadcast leads the DFI ports by two cycles (partition input register
  // and DFI output register). Window 0 is therefore broadcast from epoch + 2,
  // and entries 0 and 1 must be read before it, so RUN is sampled at epoch - 6.
  localparam logic [11:0] COUNT_COMMIT = 12'd4090;
  localparam logic [11:0] COUNT_LOAD   = 12'd4093;
  localparam logic [11:0] COUNT_FETCH  = 12'd4094;
  localparam logic [11:0] COUNT_CHANGE = 12'd1;

  localparam logic [11:0] LEFT_ENDLESS = 12'hFFF;
  localparam logic [11:0] LEFT_FETCH   = 12'd4;
  localparam logic [11:0] LEFT_LAST    = 12'd1;
  localparam logic [11:0] LENGTH_MIN   = 12'd16;

  function automatic logic [7:0] backfill_mask (
    input logic [2:0]  owner,
    input logic [1:0]  kind,
    input logic [23:0] levels
  );
    logic [2:0] owner_level;
    logic [7:0] lower;
    owner_level = levels[3*owner +: 3];
    for (int q = 0; q < 8; q++) begin
      lower[q] = levels[3*q +: 3] < owner_level;
    end
    case (kind)
      KIND_PARTITION:   backfill_mask = lower;
      KIND_MAINTENANCE: backfill_mask = 8'h00;
      default:          backfill_mask = 8'hFF;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle count
  // ---------------------------------------------------------------------------

  // The reset value puts 0 in cycle 0, the first cycle with req_ready high
  logic [11:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 12'hFFF;
    end else begin
      cycle_count <= cycle_count + 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer control
  // ---------------------------------------------------------------------------

  logic [1:0]  state;
  logic        fetch_table;

  logic [2:0]  next_owner;
  logic [1:0]  next_kind;
  logic [11:0] next_length;
  logic        next_last;
  logic [7:0]  next_index;
  logic        next_swap;

  logic commit;
  logic stop;
  logic prime_load;
  logic prime_fetch;
  logic prime_change;
  logic window_fetch;
  logic window_end;
  logic fetch_next;
  logic change;

  assign commit       = (state == STOPPED) & run & (cycle_count == COUNT_COMMIT);
  assign stop         = (state != STOPPED) & ~run;
  assign prime_load   = (state == PRIME) & run & (cycle_count == COUNT_LOAD);
  assign prime_fetch  = (state == PRIME) & (cycle_count == COUNT_FETCH);
  assign prime_change = (state == PRIME) & (cycle_count == COUNT_CHANGE);
  assign window_fetch = (state == RUNNING) & (slot_left == LEFT_FETCH);
  assign window_end   = (state == RUNNING) & (slot_left == LEFT_LAST);
  assign fetch_next   = run & (prime_fetch | window_fetch);
  assign change       = run & (prime_change | window_end);

  // Successor of the next entry. A swap is pending while the fetch table
  // differs from the active one, and a second arm is not taken then.
  logic       wrap;
  logic       swap_free;
  logic       take_arm;
  logic       epoch_swap;
  logic       pass_swap;
  logic       seq_fetch;
  logic       seq_table;
  logic [7:0] seq_address;

  assign wrap        = next_last | (next_index == 8'hFF);
  assign swap_free   = (fetch_table == active);
  assign take_arm    = fetch_next & wrap & arm & swap_free;
  assign epoch_swap  = commit & arm;
  assign pass_swap   = change & next_swap;
  assign seq_fetch   = commit | fetch_next;
  assign seq_table   = fetch_table ^ (epoch_swap | take_arm);
  assign seq_address = (commit | wrap) ? 8'd0 : next_index + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STOPPED;
      arm         <= 1'b0;
      active      <= 1'b0;
      fetch_table <= 1'b0;
    end else begin
      if (stop) begin
        state <= STOPPED;
      end else if (commit) begin
        state <= PRIME;
      end else if (change) begin
        state <= RUNNING;
      end

      if (arm_set) begin
        arm <= 1'b1;
      end else if (epoch_swap | pass_swap) begin
        arm <= 1'b0;
      end

      if (epoch_swap | pass_swap) begin
        active <= ~active;
      end

      if (stop) begin
        fetch_table <= active;
      end else if (epoch_swap | take_arm) begin
        fetch_table <= ~fetch_table;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table SRAMs
  // ---------------------------------------------------------------------------

  logic [1:0]  sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [31:0] read_data_0;
  logic [31:0] read_data_1;
  logic [31:0] capture_0;
  logic [31:0] capture_1;

  logic        table_issue;
  logic        table_wait;
  logic        table_select;
  logic        table_busy;
  logic        grant;

  // The sequencer's fetch wins the port, and a register access waits a cycle
  assign table_busy = table_issue | table_wait | table_done;
  assign grant      = table_request & ~table_busy & ~seq_fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable  <= 2'b00;
      sram_write   <= 1'b0;
      sram_address <= 8'd0;
      table_issue  <= 1'b0;
      table_wait   <= 1'b0;
      table_done   <= 1'b0;
      table_select <= 1'b0;
    end else begin
      if (seq_fetch) begin
        sram_enable <= seq_table ? 2'b10 : 2'b01;
      end else if (grant) begin
        sram_enable <= active ? 2'b01 : 2'b10;
      end else begin
        sram_enable <= 2'b00;
      end
      sram_write   <= grant & table_write;
      sram_address <= seq_fetch ? seq_address : table_address;
      table_issue  <= grant;
      table_wait   <= table_issue;
      table_done   <= table_wait;
      if (grant) begin
        table_select <= ~active;
      end
    end
  end

  // Write data comes from the access register, held for the whole access
  mcs_sram_1p_256x32 u_table_0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (table_write_data),
    .read_data  (read_data_0)
  );

  mcs_sram_1p_256x32 u_table_1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (table_write_data),
    .read_data  (read_data_1)
  );

  // Read data capture, nothing else on the SRAM outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_0 <= 32'd0;
      capture_1 <= 32'd0;
    end else begin
      capture_0 <= read_data_0;
      capture_1 <= read_data_1;
    end
  end

  assign table_read_data = table_select ? capture_1 : capture_0;

  // ---------------------------------------------------------------------------
  // Fetched entry
  // ---------------------------------------------------------------------------

  logic        fetch_select;
  logic [7:0]  fetch_index;
  logic        fetch_swap;
  logic [17:0] fetched;
  logic [2:0]  entry_owner;
  logic [1:0]  entry_kind;
  logic [11:0] entry_length;
  logic        entry_last;

  // The gates stay open while the reset is low, so a simulation whose reset
  // is low from time zero still resets the gated registers
  logic resetting;
  logic fetch_clk;

  assign resetting = ~rst_n;

  mcs_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (seq_fetch | resetting),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_select <= 1'b0;
      fetch_index  <= 8'd0;
      fetch_swap   <= 1'b0;
    end else begin
      fetch_select <= seq_table;
      fetch_index  <= seq_address;
      fetch_swap   <= take_arm;
    end
  end

  assign fetched      = fetch_select ? capture_1[17:0] : capture_0[17:0];
  assign entry_owner  = fetched[2:0];
  assign entry_kind   = (fetched[4:3] == 2'd3) ? KIND_IDLE : fetched[4:3];
  assign entry_length = (fetched[16:5] < LENGTH_MIN) ? LENGTH_MIN : fetched[16:5];
  assign entry_last   = fetched[17];

  // ---------------------------------------------------------------------------
  // Current and next window
  // ---------------------------------------------------------------------------

  logic [2:0]  owner_d;
  logic [1:0]  kind_d;
  logic [11:0] left_d;
  logic [7:0]  index_d;
  logic [2:0]  next_owner_d;
  logic [1:0]  next_kind_d;
  logic [11:0] next_length_d;
  logic        next_last_d;
  logic [7:0]  next_index_d;
  logic        next_swap_d;

  always_comb begin
    owner_d       = slot_owner;
    kind_d        = slot_kind;
    left_d        = slot_left;
    index_d       = window_index;
    next_owner_d  = next_owner;
    next_kind_d   = next_kind;
    next_length_d = next_length;
    next_last_d   = next_last;
    next_index_d  = next_index;
    next_swap_d   = next_swap;

    if (stop) begin
      owner_d       = 3'd0;
      kind_d        = KIND_MAINTENANCE;
      left_d        = LEFT_ENDLESS;
      index_d       = 8'd0;
      next_owner_d  = 3'd0;
      next_kind_d   = KIND_MAINTENANCE;
      next_length_d = LENGTH_MIN;
      next_last_d   = 1'b0;
      next_index_d  = 8'd0;
      next_swap_d   = 1'b0;
    end else begin
      if (change) begin
        owner_d = next_owner;
        kind_d  = next_kind;
        left_d  = next_length;
        index_d = next_index;
      end else if (state == RUNNING) begin
        left_d = slot_left - 12'd1;
      end

      if (change | prime_load) begin
        next_owner_d  = entry_owner;
        next_kind_d   = entry_kind;
        next_length_d = entry_length;
        next_last_d   = entry_last;
        next_index_d  = fetch_index;
        next_swap_d   = fetch_swap;
      end
    end
  end

  // Masks follow CRIT in every cycle, and the count runs in every window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_mask      <= 8'h00;
      slot_left      <= LEFT_ENDLESS;
      slot_next_mask <= 8'h00;
    end else begin
      slot_mask      <= backfill_mask(owner_d, kind_d, crit);
      slot_left      <= left_d;
      slot_next_mask <= backfill_mask(next_owner_d, next_kind_d, crit);
    end
  end

  // Current window, loaded on a change or a stop
  logic window_clk;

  mcs_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (stop | change | resetting),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_owner   <= 3'd0;
      slot_kind    <= KIND_MAINTENANCE;
      window_index <= 8'd0;
    end else begin
      slot_owner   <= owner_d;
      slot_kind    <= kind_d;
      window_index <= index_d;
    end
  end

  // Next window, loaded on a change, the priming load or a stop
  logic next_clk;

  mcs_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (stop | change | prime_load | resetting),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_owner  <= 3'd0;
      next_kind   <= KIND_MAINTENANCE;
      next_length <= LENGTH_MIN;
      next_last   <= 1'b0;
      next_index  <= 8'd0;
      next_swap   <= 1'b0;
    end else begin
      next_owner  <= next_owner_d;
      next_kind   <= next_kind_d;
      next_length <= next_length_d;
      next_last   <= next_last_d;
      next_index  <= next_index_d;
      next_swap   <= next_swap_d;
    end
  end

  assign slot_next_owner = next_owner;
  assign slot_next_kind  = next_kind;

  // ---------------------------------------------------------------------------
  // Pass start
  // ---------------------------------------------------------------------------

  // High in the cycle in which entry 0 opens at the DFI ports
  logic [1:0] pass_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_stage <= 2'b00;
      pass_start <= 1'b0;
    end else begin
      pass_stage <= {pass_stage[0], change & (next_index == 8'd0)};
      pass_start <= pass_stage[1];
    end
  end

endmodule
