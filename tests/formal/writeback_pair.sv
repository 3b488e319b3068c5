// ===========================================================================
// writeback_pair.sv
// Queue read beside its copy without the writeback reset
// ===========================================================================

module writeback_pair
  import mcs_chan_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0][5:0]       tail,
  input  logic                  channel_enable,
  input  logic [2:0]            slot_owner,
  input  logic [1:0]            slot_kind,
  input  logic [7:0]            slot_mask,
  input  logic [11:0]           slot_left,
  input  logic [2:0]            slot_next_owner,
  input  logic [1:0]            slot_next_kind,
  input  logic [15:0]           entry_valid,
  input  logic [15:0]           entry_started,
  input  logic [15:0]           entry_own,
  input  logic [15:0]           entry_fill,
  input  logic [15:0]           entry_dependent,
  input  logic [15:0]           entry_free,
  input  logic [15:0]           entry_closing,
  input  logic [15:0]           entry_write,
  input  logic [15:0][1:0]      entry_older,
  input  logic [15:0][2:0]      entry_part,
  input  logic [15:0][14:0]     entry_row,
  input  logic [15:0][9:0]      entry_column,
  input  logic [15:0][11:0]     entry_tag,
  input  logic [WORD_BITS-1:0]  sram_q,
  input  logic                  drop_taken,

  output logic                  same_outputs,
  output logic                  same_port_b,
  output logic                  same_state,
  output logic                  same_writeback
);

  // ==========================================================================
  // Both copies
  // ==========================================================================

  logic                 gold_sram_read;
  logic                 gold_sram_write;
  logic [7:0]           gold_sram_address;
  logic [WORD_BITS-1:0] gold_sram_data;
  logic [15:0]          gold_insert;
  logic [2:0]           gold_insert_part;
  logic                 gold_insert_write;
  logic [11:0]          gold_insert_tag;
  logic [14:0]          gold_insert_row;
  logic [9:0]           gold_insert_column;
  logic                 gold_insert_blocked;
  logic                 gold_insert_pointer;
  logic [15:0]          gold_evict_mask;
  logic [15:0]          gold_evict_remove;
  logic                 gold_drop_valid;
  logic [2:0]           gold_drop_part;
  logic                 gold_drop_write;
  logic [11:0]          gold_drop_tag;
  logic                 gold_ecc_corrected;
  logic                 gold_ecc_uncorrectable;

  logic                 gate_sram_read;
  logic                 gate_sram_write;
  logic [7:0]           gate_sram_address;
  logic [WORD_BITS-1:0] gate_sram_data;
  logic [15:0]          gate_insert;
  logic [2:0]           gate_insert_part;
  logic                 gate_insert_write;
  logic [11:0]          gate_insert_tag;
  logic [14:0]          gate_insert_row;
  logic [9:0]           gate_insert_column;
  logic                 gate_insert_blocked;
  logic                 gate_insert_pointer;
  logic [15:0]          gate_evict_mask;
  logic [15:0]          gate_evict_remove;
  logic                 gate_drop_valid;
  logic [2:0]           gate_drop_part;
  logic                 gate_drop_write;
  logic [11:0]          gate_drop_tag;
  logic                 gate_ecc_corrected;
  logic                 gate_ecc_uncorrectable;

  mcs_chan_queue_read #(.D(2)) gold (
    .*,
    .sram_read         (gold_sram_read),
    .sram_write        (gold_sram_write),
    .sram_address      (gold_sram_address),
    .sram_data         (gold_sram_data),
    .insert            (gold_insert),
    .insert_part       (gold_insert_part),
    .insert_write      (gold_insert_write),
    .insert_tag        (gold_insert_tag),
    .insert_row        (gold_insert_row),
    .insert_column     (gold_insert_column),
    .insert_blocked    (gold_insert_blocked),
    .insert_pointer    (gold_insert_pointer),
    .evict_mask        (gold_evict_mask),
    .evict_remove      (gold_evict_remove),
    .drop_valid        (gold_drop_valid),
    .drop_part         (gold_drop_part),
    .drop_write        (gold_drop_write),
    .drop_tag          (gold_drop_tag),
    .ecc_corrected     (gold_ecc_corrected),
    .ecc_uncorrectable (gold_ecc_uncorrectable)
  );

  mcs_chan_queue_read_mutant #(.D(2)) gate (
    .*,
    .sram_read         (gate_sram_read),
    .sram_write        (gate_sram_write),
    .sram_address      (gate_sram_address),
    .sram_data         (gate_sram_data),
    .insert            (gate_insert),
    .insert_part       (gate_insert_part),
    .insert_write      (gate_insert_write),
    .insert_tag        (gate_insert_tag),
    .insert_row        (gate_insert_row),
    .insert_column     (gate_insert_column),
    .insert_blocked    (gate_insert_blocked),
    .insert_pointer    (gate_insert_pointer),
    .evict_mask        (gate_evict_mask),
    .evict_remove      (gate_evict_remove),
    .drop_valid        (gate_drop_valid),
    .drop_part         (gate_drop_part),
    .drop_write        (gate_drop_write),
    .drop_tag          (gate_drop_tag),
    .ecc_corrected     (gate_ecc_corrected),
    .ecc_uncorrectable (gate_ecc_uncorrectable)
  );

  // ==========================================================================
  // Comparisons
  // ==========================================================================

  assign same_port_b = {gold_sram_write, gold_sram_address, gold_sram_data} ==
                       {gate_sram_write, gate_sram_address, gate_sram_data};

  assign same_outputs = {gold_sram_read, gold_insert, gold_insert_part, gold_insert_write, gold_insert_tag,
                         gold_insert_row, gold_insert_column, gold_insert_blocked, gold_insert_pointer,
                         gold_evict_mask, gold_evict_remove, gold_drop_valid, gold_drop_part, gold_drop_write,
                         gold_drop_tag, gold_ecc_corrected, gold_ecc_uncorrectable} ==
                        {gate_sram_read, gate_insert, gate_insert_part, gate_insert_write, gate_insert_tag,
                         gate_insert_row, gate_insert_column, gate_insert_blocked, gate_insert_pointer,
                         gate_evict_mask, gate_evict_remove, gate_drop_valid, gate_drop_part, gate_drop_write,
                         gate_drop_tag, gate_ecc_corrected, gate_ecc_uncorrectable};

  // Every register but writeback_q, clock-gate latches included
  logic [7:0] gold_latches;
  logic [7:0] gate_latches;

  for (genvar index = 0; index < 8; index++) begin : g_latch
    assign gold_latches[index] = gold.g_head[index].u_gate.u_cell.enable_latched;
    assign gate_latches[index] = gate.g_head[index].u_gate.u_cell.enable_latched;
  end

  assign same_state = {gold.read_valid_q, gold.read_part_q, gold.round_q, gold.capture_q, gold.capture_valid_q,
                       gold.capture_part_q, gold.evict_request_q, gold.evict_slot_q, gold.evict_bank_q,
                       gold.writeback_last_q, gold.writeback_entry_q, gold.writeback_part_q, gold.head,
                       gold.wait_q, gold.wait_bank_q, gold.reserve_q, gold.drop_valid, gold.drop_part,
                       gold.drop_write, gold.drop_tag, gold_latches} ==
                      {gate.read_valid_q, gate.read_part_q, gate.round_q, gate.capture_q, gate.capture_valid_q,
                       gate.capture_part_q, gate.evict_request_q, gate.evict_slot_q, gate.evict_bank_q,
                       gate.writeback_last_q, gate.writeback_entry_q, gate.writeback_part_q, gate.head,
                       gate.wait_q, gate.wait_bank_q, gate.reserve_q, gate.drop_valid, gate.drop_part,
                       gate.drop_write, gate.drop_tag, gate_latches};

  assign same_writeback = gold.writeback_q == gate.writeback_q;

endmodule
