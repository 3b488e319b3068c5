// ===========================================================================
// mcs_chan_queue_read.sv
// Queue heads, read capture, ECC decode and window loader
// ===========================================================================

module mcs_chan_queue_read
  import mcs_chan_pkg::*;
#(
  parameter int D  = 4,
  parameter int N  = 8 * D,
  parameter int PW = (D > 1) ? $clog2(D) : 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Queue tails
  input  logic [7:0][5:0]      tail,

  // Window fields
  input  logic                 channel_enable,
  input  logic [2:0]           slot_owner,
  input  logic [1:0]           slot_kind,
  input  logic [7:0]           slot_mask,
  input  logic [11:0]          slot_left,
  input  logic [2:0]           slot_next_owner,
  input  logic [1:0]           slot_next_kind,

  // Pending windows
  input  logic [N-1:0]         entry_valid,
  input  logic [N-1:0]         entry_started,
  input  logic [N-1:0]         entry_own,
  input  logic [N-1:0]         entry_fill,
  input  logic [N-1:0]         entry_dependent,
  input  logic [N-1:0]         entry_free,
  input  logic [N-1:0]         entry_closing,
  input  logic [N-1:0]         entry_write,
  input  logic [N-1:0][D-1:0]  entry_older,
  input  logic [N-1:0][2:0]    entry_part,
  input  logic [N-1:0][14:0]   entry_row,
  input  logic [N-1:0][9:0]    entry_column,
  input  logic [N-1:0][11:0]   entry_tag,
  input  logic [N-1:0]         entry_window_fit,
  input  logic [N-1:0]         entry_next_fit,

  // Memory port B
  output logic                 sram_read,
  output logic                 sram_write,
  output logic [7:0]           sram_address,
  output logic [WORD_BITS-1:0] sram_data,
  input  logic [WORD_BITS-1:0] sram_q,

  // Insertion
  output logic [N-1:0]         insert,
  output logic [2:0]           insert_part,
  output logic                 insert_write,
  output logic [11:0]          insert_tag,
  output logic [14:0]          insert_row,
  output logic [9:0]           insert_column,
  output logic                 insert_blocked,
  output logic [PW-1:0]        insert_pointer,

  // Eviction
  output logic [N-1:0]         evict_mask,
  output logic [N-1:0]         evict_remove,

  // Dropped entry
  output logic                 drop_valid,
  output logic [2:0]           drop_part,
  output logic                 drop_write,
  output logic [11:0]          drop_tag,
  input  logic                 drop_taken,

  // ECC events
  output logic                 ecc_corrected,
  output logic                 ecc_uncorrectable
);

  logic [7:0][5:0] head;
  logic            window_change;
  logic            resetting;

  assign window_change = (slot_left == 12'd1);

  // ==========================================================================
  // Read choice
  // ==========================================================================

  logic       read_valid_q;
  logic [2:0] read_part_q;
  logic       capture_valid_q;
  logic [2:0] capture_part_q;
  logic       evict_request_q;
  logic       writeback_q;
  logic       writeback_last_q;
  logic [7:0] wait_q;
  logic [2:0] round_q;
  logic [7:0] candidate;
  logic       owner_candidate;
  logic       next_candidate;
  logic [2:0] round_part;
  logic       round_found;
  logic [2:0] read_part;
  logic       read_allowed;

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      candidate[part] = (head[part] != tail[part]) & ~wait_q[part]
                      & ~(read_valid_q & (read_part_q == 3'(part)))
                      & ~(capture_valid_q & (capture_part_q == 3'(part)));
    end
  end

  assign owner_candidate = (slot_kind == KIND_PARTITION) & candidate[slot_owner];
  assign next_candidate  = (slot_next_kind == KIND_PARTITION) & candidate[slot_next_owner];

  // Other partitions in turn from round_q
  always_comb begin
    round_part  = '0;
    round_found = 1'b0;
    for (int step = 7; step >= 0; step--) begin
      if (candidate[3'(round_q + 3'(step))]) begin
        round_part  = 3'(round_q + 3'(step));
        round_found = 1'b1;
      end
    end
  end

  always_comb begin
    if (owner_candidate) begin
      read_part = slot_owner;
    end else if (next_candidate) begin
      read_part = slot_next_owner;
    end else begin
      read_part = round_part;
    end
  end

  // Port B stays free for the returned entry during an eviction
  assign read_allowed = ~evict_request_q & ~writeback_q;
  assign sram_read    = read_allowed & round_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_part_q  <= '0;
      round_q      <= '0;
    end else begin
      read_valid_q <= sram_read;
      read_part_q  <= read_part;
      if (sram_read & ~owner_candidate & ~next_candidate) begin
        round_q <= round_part + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // Flops at the macro pins with nothing in front. They load every cycle, and
  // only the cycle after a read is used.
  logic [WORD_BITS-1:0] capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q       <= '0;
      capture_valid_q <= 1'b0;
      capture_part_q  <= '0;
    end else begin
      capture_q       <= sram_q;
      capture_valid_q <= read_valid_q;
      capture_part_q  <= read_part_q;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [ENTRY_BITS-1:0] decoded;
  logic                  corrected;
  logic                  uncorrectable;
  logic [2:0]            part;
  logic [2:0]            bank;
  logic [14:0]           row;
  logic [9:0]            column;
  logic                  kill;
  logic                  present;

  mcs_chan_ecc_decode u_decode (
    .word          (capture_q),
    .entry         (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  assign part    = capture_part_q;
  assign bank    = decoded[27:25];
  assign row     = decoded[24:10];
  assign column  = decoded[9:0];
  assign kill    = evict_request_q | writeback_q | writeback_last_q;
  assign present = capture_valid_q & ~kill;

  // ==========================================================================
  // Room in the bank window
  // ==========================================================================

  logic [D-1:0] bank_free;
  logic [D-1:0] first_free;
  logic         one_free;
  logic         two_free;
  logic         is_owner;
  logic         is_next;
  logic         is_fill;
  logic [7:0]   part_fill;
  logic [N-1:0] stalled;
  logic [N-1:0] parked;
  logic [7:0]   bank_parked;
  logic [7:0]   bank_replacer;
  logic         replacer;
  logic [7:0]   shared;
  logic         shared_room;
  logic         reserved;
  logic [7:0]   reserve_q;
  logic         room;

  always_comb begin
    bank_free = '0;
    for (int index = 0; index < 8; index++) begin
      if (bank == 3'(index)) begin
        bank_free = ~entry_valid[index*D +: D];
      end
    end
  end

  always_comb begin
    first_free = '0;
    two_free   = 1'b0;
    for (int slot = D - 1; slot >= 0; slot--) begin
      if (bank_free[slot]) begin
        first_free       = '0;
        first_free[slot] = 1'b1;
      end
    end
    for (int slot = 0; slot < D; slot++) begin
      for (int other = slot + 1; other < D; other++) begin
        two_free = two_free | (bank_free[slot] & bank_free[other]);
      end
    end
  end

  assign one_free = |bank_free;
  assign is_owner = (slot_kind == KIND_PARTITION) & (part == slot_owner);
  assign is_next  = (slot_next_kind == KIND_PARTITION) & (part == slot_next_owner);

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      part_fill[index] = channel_enable & ((slot_kind == KIND_PARTITION) & slot_mask[index] & (slot_owner != 3'(index))
                                         | slot_kind[1]);
    end
  end

  assign is_fill = part_fill[part];

  // A parked entry cannot issue in this window or the next, and no entry
  // depends on it. While a bank holds one, its last free entry also goes to
  // a backfill partition. While every entry of a bank is stalled, held for a
  // partition that may not backfill in the window, a backfill partition
  // takes the place of a parked one. An entry counts for the window only
  // where its request's kind fitted the whole window at its start, and for
  // its partition's next window only where it fitted the last window that
  // the partition owned, so a request that fits no window of its partition
  // keeps no one out. Owed column slots of other requests do not change an
  // entry's standing within a window. A stalled entry is read from the slot
  // fields and not from its backfill flag, because the tFAW rule of the ECO
  // release clears that flag for a few cycles. The terms are formed per bank
  // from registers, ahead of the decode.
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      logic next_owner;
      logic waiting;
      next_owner     = (slot_next_kind == KIND_PARTITION) & (entry_part[entry] == slot_next_owner);
      waiting        = entry_valid[entry] & ~entry_started[entry] & ~(entry_own[entry] & entry_window_fit[entry])
                     & ~(next_owner & entry_next_fit[entry]);
      parked[entry]  = waiting & ~entry_dependent[entry] & ~(entry_fill[entry] & entry_window_fit[entry]);
      stalled[entry] = waiting & ~(part_fill[entry_part[entry]] & entry_window_fit[entry]);
    end
    for (int index = 0; index < 8; index++) begin
      bank_parked[index]   = |parked[index*D +: D];
      bank_replacer[index] = is_owner | is_fill & (&stalled[index*D +: D]);
      shared[index]        = ~reserve_q[index] & (is_next | is_fill & bank_parked[index]);
    end
  end

  always_comb begin
    shared_room = 1'b0;
    reserved    = 1'b0;
    replacer    = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if (bank == 3'(index)) begin
        shared_room = shared[index];
        reserved    = reserve_q[index];
        replacer    = bank_replacer[index];
      end
    end
  end

  // The last free entry goes only to the current or next owner, or to a
  // backfill partition beside a parked entry, and an entry freed by an
  // eviction is kept for the owner.
  assign room = one_free & (is_owner | shared_room | ~reserved & two_free);

  // ==========================================================================
  // Same-address order and eviction victim
  // ==========================================================================

  logic [N-1:0]  same_address;
  logic [N-1:0]  youngest_same;
  logic [N-1:0]  victim_candidate;
  logic [N-1:0]  victim;
  logic [PW-1:0] pointer;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      logic in_bank;
      in_bank = (entry / D) == int'(bank);
      same_address[entry] = in_bank & entry_valid[entry] & ~entry_free[entry]
                          & (entry_part[entry] == part) & (entry_row[entry] == row)
                          & (entry_column[entry][9:4] == column[9:4]);
      victim_candidate[entry] = in_bank & entry_valid[entry] & ~entry_started[entry]
                              & ~entry_dependent[entry] & (entry_part[entry] != part);
    end
  end

  // Youngest of each set: no other member is younger
  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      int base;
      logic younger_same;
      logic younger_victim;
      base = (entry / D) * D;
      younger_same   = 1'b0;
      younger_victim = 1'b0;
      for (int other = 0; other < D; other++) begin
        younger_same   = younger_same | (same_address[base + other] & entry_older[base + other][entry % D]);
        younger_victim = younger_victim | (victim_candidate[base + other] & entry_older[base + other][entry % D]);
      end
      youngest_same[entry] = same_address[entry] & ~younger_same;
      victim[entry]        = victim_candidate[entry] & ~younger_victim;
    end
  end

  always_comb begin
    pointer = '0;
    for (int entry = 0; entry < N; entry++) begin
      if (youngest_same[entry]) begin
        pointer = pointer | PW'(entry % D);
      end
    end
  end

  // ==========================================================================
  // Outcome of the decoded entry
  // ==========================================================================

  // An owner entry takes the victim's place at once when the victim cannot
  // be opened in this window, so no command of this cycle can start it. A
  // victim that may backfill is taken out a cycle later, after the check that
  // it has not started. A backfill entry takes a victim's place only in a
  // bank whose every entry is stalled, where every victim is parked.
  logic do_insert;
  logic do_replace;
  logic do_drop;
  logic do_evict;
  logic do_wait;
  logic victim_fill;
  logic freed_in_bank;

  assign victim_fill = |(victim & entry_fill);
  assign do_drop     = present & uncorrectable & ~drop_valid;
  assign do_insert   = present & ~uncorrectable & room;
  assign do_replace  = present & ~uncorrectable & ~room & replacer & (|victim) & ~victim_fill;
  assign do_evict    = present & ~uncorrectable & ~room & is_owner & (|victim) & victim_fill;
  assign do_wait     = present & ~uncorrectable & ~room & ~replacer
                     | present & ~uncorrectable & ~room & replacer & ~(|victim);

  always_comb begin
    freed_in_bank = 1'b0;
    for (int entry = 0; entry < N; entry++) begin
      if ((entry / D) == int'(bank)) begin
        freed_in_bank = freed_in_bank | entry_free[entry] | entry_closing[entry];
      end
    end
  end

  always_comb begin
    insert = '0;
    for (int index = 0; index < 8; index++) begin
      if (do_insert && (bank == 3'(index))) begin
        insert[index*D +: D] = first_free;
      end
    end
    if (do_replace) begin
      insert = victim;
    end
  end

  assign insert_part    = part;
  assign insert_write   = decoded[40];
  assign insert_tag     = decoded[39:28];
  assign insert_row     = row;
  assign insert_column  = column;
  assign insert_blocked = |youngest_same;
  assign insert_pointer = pointer;

  assign ecc_corrected     = (do_insert | do_replace) & corrected;
  assign ecc_uncorrectable = do_drop;

  // ==========================================================================
  // Eviction
  // ==========================================================================

  logic [N-1:0]          evict_slot_q;
  logic [2:0]            evict_bank_q;
  logic                  evict_abort;
  logic [N-1:0]          leaving;
  logic [2:0]            leaving_bank;
  logic [ENTRY_BITS-1:0] victim_entry;
  logic [ENTRY_BITS-1:0] writeback_entry_q;
  logic [2:0]            writeback_part_q;
  logic [CODE_BITS-1:0]  writeback_code;

  assign evict_mask   = evict_request_q ? evict_slot_q : '0;
  assign evict_abort  = |(evict_slot_q & entry_started) | ~|(evict_slot_q & entry_valid);
  assign evict_remove = (evict_request_q & ~evict_abort) ? evict_slot_q : '0;

  assign leaving      = do_replace ? victim : evict_slot_q;
  assign leaving_bank = do_replace ? bank : evict_bank_q;

  always_comb begin
    victim_entry = '0;
    for (int entry = 0; entry < N; entry++) begin
      if (leaving[entry]) begin
        victim_entry = victim_entry | {entry_part[entry], entry_write[entry], entry_tag[entry],
                                       leaving_bank, entry_row[entry], entry_column[entry]};
      end
    end
  end

  logic evict_clk;
  logic writeback_clk;

  mcs_clock_gate u_evict_gate (
    .clk       (clk),
    .enable    (do_evict | resetting),
    .scan_en   (scan_en),
    .gated_clk (evict_clk)
  );

  mcs_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (do_replace | evict_request_q | resetting),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_request_q  <= 1'b0;
      writeback_q      <= 1'b0;
      writeback_last_q <= 1'b0;
    end else begin
      evict_request_q  <= do_evict;
      writeback_q      <= do_replace | (evict_request_q & ~evict_abort);
      writeback_last_q <= writeback_q;
    end
  end

  always_ff @(posedge evict_clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_slot_q <= '0;
      evict_bank_q <= '0;
    end else begin
      evict_slot_q <= victim;
      evict_bank_q <= bank;
    end
  end

  always_ff @(posedge writeback_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_entry_q <= '0;
      writeback_part_q  <= '0;
    end else begin
      writeback_entry_q <= victim_entry;
      writeback_part_q  <= victim_entry[43:41];
    end
  end

  mcs_chan_ecc_encode u_encode (
    .entry (writeback_entry_q),
    .code  (writeback_code)
  );

  // ==========================================================================
  // Port B
  // ==========================================================================

  logic [4:0] writeback_slot;

  assign writeback_slot = head[writeback_part_q][4:0] - 5'd1;
  assign sram_write     = writeback_q;
  assign sram_address   = writeback_q ? {writeback_part_q, writeback_slot} : {read_part, head[read_part][4:0]};
  assign sram_data      = {{(WORD_BITS-ENTRY_BITS-CODE_BITS){1'b0}}, writeback_code, writeback_entry_q};

  // ==========================================================================
  // Heads
  // ==========================================================================

  // The gates also open while the reset is low, so a simulation whose reset
  // is low from time zero still resets the heads.
  assign resetting = ~rst_n;

  for (genvar index = 0; index < 8; index++) begin : g_head
    logic       advance;
    logic       retreat;
    logic       gated_clk;
    logic [5:0] head_q;

    assign advance = (do_insert | do_replace | do_drop) & (part == 3'(index));
    assign retreat = writeback_q & (writeback_part_q == 3'(index));

    mcs_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance | retreat | resetting),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // An advance and a return never meet: reads stop during an eviction
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
      end else if (retreat) begin
        head_q <= head_q - 6'd1;
      end else begin
        head_q <= head_q + 6'd1;
      end
    end

    assign head[index] = head_q;
  end

  // ==========================================================================
  // Waiting partitions and reserved banks
  // ==========================================================================

  // A waiting partition is woken by the first burst of a request in its bank,
  // so its read is back when the second burst frees the entry. The decode
  // waits again if that burst comes later.
  logic [7:0][2:0] wait_bank_q;
  logic [7:0]      bank_freed;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      bank_freed[index] = |(entry_free[index*D +: D] | entry_closing[index*D +: D] | evict_remove[index*D +: D]);
    end
  end

  logic [7:0] wake;
  logic [7:0] sleep;
  logic       wait_bank_clk;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      wake[index]  = window_change | bank_freed[wait_bank_q[index]] | (writeback_q & (writeback_part_q == 3'(index)));
      sleep[index] = ~wake[index] & do_wait & ~freed_in_bank & (part == 3'(index));
    end
  end

  mcs_clock_gate u_wait_bank_gate (
    .clk       (clk),
    .enable    (do_wait | resetting),
    .scan_en   (scan_en),
    .gated_clk (wait_bank_clk)
  );

  always_ff @(posedge wait_bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_bank_q <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (sleep[index]) begin
          wait_bank_q[index] <= bank;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q    <= '0;
      reserve_q <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (wake[index]) begin
          wait_q[index] <= 1'b0;
        end else if (sleep[index]) begin
          wait_q[index] <= 1'b1;
        end
      end
      for (int index = 0; index < 8; index++) begin
        if (window_change | (do_insert & is_owner & (bank == 3'(index)))) begin
          reserve_q[index] <= 1'b0;
        end else if (evict_request_q & ~evict_abort & (evict_bank_q == 3'(index))) begin
          reserve_q[index] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Dropped entry
  // ==========================================================================

  logic drop_clk;

  mcs_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (do_drop | drop_taken | resetting),
    .scan_en   (scan_en),
    .gated_clk (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_part  <= '0;
      drop_write <= 1'b0;
      drop_tag   <= '0;
    end else if (do_drop) begin
      drop_valid <= 1'b1;
      drop_part  <= part;
      drop_write <= decoded[40];
      drop_tag   <= decoded[39:28];
    end else if (drop_taken) begin
      drop_valid <= 1'b0;
    end
  end

endmodule
