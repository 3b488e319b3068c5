// ===========================================================================
// queue_fill.sv
// Queue write and read ports of one channel
// ===========================================================================

module queue_fill
  import mcs_chan_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  request_valid,
  input  logic [ENTRY_BITS-1:0] request_entry,
  input  logic                  inject_single,
  input  logic                  inject_double,
  input  logic [5:0]            inject_bit,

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

  output logic                  a_write,
  output logic [7:0]            a_address,
  output logic                  b_read,
  output logic                  b_write,
  output logic [7:0]            b_address,

  // Queue state for the invariant
  output logic [7:0][5:0]       heads,
  output logic [7:0][5:0]       tails,
  output logic                  read_valid,
  output logic [2:0]            read_part,
  output logic                  capture_valid,
  output logic [2:0]            capture_part
);

  logic [7:0][5:0] tail;

  mcs_chan_queue_write u_write (
    .clk,
    .rst_n,
    .request_valid,
    .request_entry,
    .inject_single,
    .inject_double,
    .inject_bit,
    .inject_done  (),
    .sram_write   (a_write),
    .sram_address (a_address),
    .sram_data    (),
    .tail
  );

  mcs_chan_queue_read #(.D(2)) u_read (
    .clk,
    .rst_n,
    .scan_en,
    .tail,
    .channel_enable,
    .slot_owner,
    .slot_kind,
    .slot_mask,
    .slot_left,
    .slot_next_owner,
    .slot_next_kind,
    .entry_valid,
    .entry_started,
    .entry_own,
    .entry_fill,
    .entry_dependent,
    .entry_free,
    .entry_closing,
    .entry_write,
    .entry_older,
    .entry_part,
    .entry_row,
    .entry_column,
    .entry_tag,
    .sram_read         (b_read),
    .sram_write        (b_write),
    .sram_address      (b_address),
    .sram_data         (),
    .sram_q,
    .insert            (),
    .insert_part       (),
    .insert_write      (),
    .insert_tag        (),
    .insert_row        (),
    .insert_column     (),
    .insert_blocked    (),
    .insert_pointer    (),
    .evict_mask        (),
    .evict_remove      (),
    .drop_valid        (),
    .drop_part         (),
    .drop_write        (),
    .drop_tag          (),
    .drop_taken,
    .ecc_corrected     (),
    .ecc_uncorrectable ()
  );

  assign heads         = u_read.head;
  assign tails         = tail;
  assign read_valid    = u_read.read_valid_q;
  assign read_part     = u_read.read_part_q;
  assign capture_valid = u_read.capture_valid_q;
  assign capture_part  = u_read.capture_part_q;

endmodule
