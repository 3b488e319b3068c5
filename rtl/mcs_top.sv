// ===========================================================================
// mcs_top.sv
// Top level of the DRAM command scheduler
// ===========================================================================

module mcs_top (
  // Clock, reset and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out,

  // Requests
  input  logic        req_valid,
  input  logic [55:0] req_desc,
  output logic        req_ready,
  output logic        req_nack_valid,
  output logic [11:0] req_nack_tag,
  output logic [1:0]  req_nack_cause,

  // Issue notices
  output logic [3:0]  ntc_valid,
  output logic [63:0] ntc_data,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,

  // DFI, channel 0
  output logic [14:0] dfi0_address_p0,
  output logic [14:0] dfi0_address_p1,
  output logic [2:0]  dfi0_bank_p0,
  output logic [2:0]  dfi0_bank_p1,
  output logic        dfi0_ras_n_p0,
  output logic        dfi0_ras_n_p1,
  output logic        dfi0_cas_n_p0,
  output logic        dfi0_cas_n_p1,
  output logic        dfi0_we_n_p0,
  output logic        dfi0_we_n_p1,
  output logic        dfi0_cs_n_p0,
  output logic        dfi0_cs_n_p1,
  output logic        dfi0_cke_p0,
  output logic        dfi0_cke_p1,
  output logic        dfi0_odt_p0,
  output logic        dfi0_odt_p1,
  output logic        dfi0_init_start,
  input  logic        dfi0_init_complete,

  // DFI, channel 1
  output logic [14:0] dfi1_address_p0,
  output logic [14:0] dfi1_address_p1,
  output logic [2:0]  dfi1_bank_p0,
  output logic [2:0]  dfi1_bank_p1,
  output logic        dfi1_ras_n_p0,
  output logic        dfi1_ras_n_p1,
  output logic        dfi1_cas_n_p0,
  output logic        dfi1_cas_n_p1,
  output logic        dfi1_we_n_p0,
  output logic        dfi1_we_n_p1,
  output logic        dfi1_cs_n_p0,
  output logic        dfi1_cs_n_p1,
  output logic        dfi1_cke_p0,
  output logic        dfi1_cke_p1,
  output logic        dfi1_odt_p0,
  output logic        dfi1_odt_p1,
  output logic        dfi1_init_start,
  input  logic        dfi1_init_complete,

  // DFI, channel 2
  output logic [14:0] dfi2_address_p0,
  output logic [14:0] dfi2_address_p1,
  output logic [2:0]  dfi2_bank_p0,
  output logic [2:0]  dfi2_bank_p1,
  output logic        dfi2_ras_n_p0,
  output logic        dfi2_ras_n_p1,
  output logic        dfi2_cas_n_p0,
  output logic        dfi2_cas_n_p1,
  output logic        dfi2_we_n_p0,
  output logic        dfi2_we_n_p1,
  output logic        dfi2_cs_n_p0,
  output logic        dfi2_cs_n_p1,
  output logic        dfi2_cke_p0,
  output logic        dfi2_cke_p1,
  output logic        dfi2_odt_p0,
  output logic        dfi2_odt_p1,
  output logic        dfi2_init_start,
  input  logic        dfi2_init_complete,

  // DFI, channel 3
  output logic [14:0] dfi3_address_p0,
  output logic [14:0] dfi3_address_p1,
  output logic [2:0]  dfi3_bank_p0,
  output logic [2:0]  dfi3_bank_p1,
  output logic        dfi3_ras_n_p0,
  output logic        dfi3_ras_n_p1,
  output logic        dfi3_cas_n_p0,
  output logic        dfi3_cas_n_p1,
  output logic        dfi3_we_n_p0,
  output logic        dfi3_we_n_p1,
  output logic        dfi3_cs_n_p0,
  output logic        dfi3_cs_n_p1,
  output logic        dfi3_cke_p0,
  output logic        dfi3_cke_p1,
  output logic        dfi3_odt_p0,
  output logic        dfi3_odt_p1,
  output logic        dfi3_init_start,
  input  logic        dfi3_init_complete
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // One synchronized core reset serves the top and all four partitions
  logic core_rst_n;
  logic ring_sync_rst_n;

  mcs_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  mcs_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_sync_rst_n)
  );

  // Top chains are stitched after placement
  assign scan_out[18:16] = 3'b000;

  // ---------------------------------------------------------------------------
  // Request intake
  // ---------------------------------------------------------------------------

  logic [8:0]   dram_window;
  logic [127:0] budget;
  logic [127:0] budget_left;
  logic [7:0]   budget_zero;
  logic [31:0]  credit_zero;
  logic         pass_start;
  logic         intake_valid;
  logic         take_valid;
  logic [2:0]   take_part;
  logic [1:0]   take_channel;
  logic [3:0]   rq_valid;
  logic [43:0]  rq_entry;
  logic [3:0]   cr_valid;
  logic [11:0]  cr_part;

  mcs_top_intake u_intake (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_desc       (req_desc),
    .req_ready      (req_ready),
    .req_nack_valid (req_nack_valid),
    .req_nack_tag   (req_nack_tag),
    .req_nack_cause (req_nack_cause),
    .dram_window    (dram_window),
    .budget_zero    (budget_zero),
    .credit_zero    (credit_zero),
    .intake_valid   (intake_valid),
    .take_valid     (take_valid),
    .take_part      (take_part),
    .take_channel   (take_channel),
    .rq_valid       (rq_valid),
    .rq_entry       (rq_entry)
  );

  mcs_top_budget u_budget (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .budget       (budget),
    .pass_start   (pass_start),
    .intake_valid (intake_valid),
    .take_valid   (take_valid),
    .take_part    (take_part),
    .budget_left  (budget_left),
    .budget_zero  (budget_zero)
  );

  mcs_top_credit u_credit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .intake_valid (intake_valid),
    .take_valid   (take_valid),
    .take_part    (take_part),
    .take_channel (take_channel),
    .cr_valid     (cr_valid),
    .cr_part      (cr_part),
    .credit_zero  (credit_zero)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  logic        ring_request;
  logic        ring_write;
  logic [2:0]  ring_target;
  logic [5:0]  ring_register;
  logic [31:0] ring_data;
  logic        ring_acknowledge;
  logic        core_busy;
  logic        access_start;
  logic        access_write;
  logic [2:0]  access_target;
  logic [5:0]  access_register;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  mcs_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .rst_n           (ring_sync_rst_n),
    .core_rst_n      (rst_n),
    .test_mode       (test_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_first   (ring_in_first),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_first  (ring_out_first),
    .ring_out_data   (ring_out_data),
    .request         (ring_request),
    .write           (ring_write),
    .target          (ring_target),
    .register_number (ring_register),
    .data            (ring_data),
    .acknowledge     (ring_acknowledge),
    .core_busy       (core_busy),
    .read_data       (access_read_data)
  );

  mcs_ring_port u_ring_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ring_request      (ring_request),
    .ring_write        (ring_write),
    .ring_target       (ring_target),
    .ring_register     (ring_register),
    .ring_data         (ring_data),
    .ring_acknowledge  (ring_acknowledge),
    .core_busy         (core_busy),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_target     (access_target),
    .access_register   (access_register),
    .access_write_data (access_write_data),
    .access_done       (access_done)
  );

  // ---------------------------------------------------------------------------
  // Slot sequencer
  // ---------------------------------------------------------------------------

  logic        run;
  logic        arm_set;
  logic        arm;
  logic        active;
  logic [23:0] crit;
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_address;
  logic        table_done;
  logic [31:0] table_read_data;
  logic [7:0]  window_index;
  logic [2:0]  slot_owner;
  logic [1:0]  slot_kind;
  logic [7:0]  slot_mask;
  logic [11:0] slot_left;
  logic [2:0]  slot_next_owner;
  logic [1:0]  slot_next_kind;
  logic [7:0]  slot_next_mask;

  mcs_top_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .run              (run),
    .arm_set          (arm_set),
    .crit             (crit),
    .arm              (arm),
    .active           (active),
    .pass_start       (pass_start),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (access_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .window_index     (window_index),
    .slot_owner       (slot_owner),
    .slot_kind        (slot_kind),
    .slot_mask        (slot_mask),
    .slot_left        (slot_left),
    .slot_next_owner  (slot_next_owner),
    .slot_next_kind   (slot_next_kind),
    .slot_next_mask   (slot_next_mask)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [3:0]   cfg_req;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;

  mcs_top_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_target     (access_target),
    .access_register   (access_register),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .dram_window       (dram_window),
    .run               (run),
    .arm_set           (arm_set),
    .crit              (crit),
    .budget            (budget),
    .arm               (arm),
    .active            (active),
    .window_index      (window_index),
    .window_owner      (slot_owner),
    .window_kind       (slot_kind),
    .budget_left       (budget_left),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .cfg_req           (cfg_req),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Channel partitions, channel 0 westmost
  // ---------------------------------------------------------------------------

  mcs_chan u_chan0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .rq_valid          (rq_valid[0]),
    .rq_entry          (rq_entry),
    .cr_valid          (cr_valid[0]),
    .cr_part           (cr_part[2:0]),
    .slot_owner        (slot_owner),
    .slot_kind         (slot_kind),
    .slot_mask         (slot_mask),
    .slot_left         (slot_left),
    .slot_next_owner   (slot_next_owner),
    .slot_next_kind    (slot_next_kind),
    .slot_next_mask    (slot_next_mask),
    .cfg_req           (cfg_req[0]),
    .cfg_write         (access_write),
    .cfg_addr          (access_register),
    .cfg_wdata         (access_write_data),
    .cfg_ack           (cfg_ack[0]),
    .cfg_rdata         (cfg_rdata[31:0]),
    .ntc_valid         (ntc_valid[0]),
    .ntc_data          (ntc_data[15:0]),
    .dfi_address_p0    (dfi0_address_p0),
    .dfi_address_p1    (dfi0_address_p1),
    .dfi_bank_p0       (dfi0_bank_p0),
    .dfi_bank_p1       (dfi0_bank_p1),
    .dfi_ras_n_p0      (dfi0_ras_n_p0),
    .dfi_ras_n_p1      (dfi0_ras_n_p1),
    .dfi_cas_n_p0      (dfi0_cas_n_p0),
    .dfi_cas_n_p1      (dfi0_cas_n_p1),
    .dfi_we_n_p0       (dfi0_we_n_p0),
    .dfi_we_n_p1       (dfi0_we_n_p1),
    .dfi_cs_n_p0       (dfi0_cs_n_p0),
    .dfi_cs_n_p1       (dfi0_cs_n_p1),
    .dfi_cke_p0        (dfi0_cke_p0),
    .dfi_cke_p1        (dfi0_cke_p1),
    .dfi_odt_p0        (dfi0_odt_p0),
    .dfi_odt_p1        (dfi0_odt_p1),
    .dfi_init_start    (dfi0_init_start),
    .dfi_init_complete (dfi0_init_complete)
  );

  mcs_chan u_chan1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .rq_valid          (rq_valid[1]),
    .rq_entry          (rq_entry),
    .cr_valid          (cr_valid[1]),
    .cr_part           (cr_part[5:3]),
    .slot_owner        (slot_owner),
    .slot_kind         (slot_kind),
    .slot_mask         (slot_mask),
    .slot_left         (slot_left),
    .slot_next_owner   (slot_next_owner),
    .slot_next_kind    (slot_next_kind),
    .slot_next_mask    (slot_next_mask),
    .cfg_req           (cfg_req[1]),
    .cfg_write         (access_write),
    .cfg_addr          (access_register),
    .cfg_wdata         (access_write_data),
    .cfg_ack           (cfg_ack[1]),
    .cfg_rdata         (cfg_rdata[63:32]),
    .ntc_valid         (ntc_valid[1]),
    .ntc_data          (ntc_data[31:16]),
    .dfi_address_p0    (dfi1_address_p0),
    .dfi_address_p1    (dfi1_address_p1),
    .dfi_bank_p0       (dfi1_bank_p0),
    .dfi_bank_p1       (dfi1_bank_p1),
    .dfi_ras_n_p0      (dfi1_ras_n_p0),
    .dfi_ras_n_p1      (dfi1_ras_n_p1),
    .dfi_cas_n_p0      (dfi1_cas_n_p0),
    .dfi_cas_n_p1      (dfi1_cas_n_p1),
    .dfi_we_n_p0       (dfi1_we_n_p0),
    .dfi_we_n_p1       (dfi1_we_n_p1),
    .dfi_cs_n_p0       (dfi1_cs_n_p0),
    .dfi_cs_n_p1       (dfi1_cs_n_p1),
    .dfi_cke_p0        (dfi1_cke_p0),
    .dfi_cke_p1        (dfi1_cke_p1),
    .dfi_odt_p0        (dfi1_odt_p0),
    .dfi_odt_p1        (dfi1_odt_p1),
    .dfi_init_start    (dfi1_init_start),
    .dfi_init_complete (dfi1_init_complete)
  );

  mcs_chan u_chan2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .rq_valid          (rq_valid[2]),
    .rq_entry          (rq_entry),
    .cr_valid          (cr_valid[2]),
    .cr_part           (cr_part[8:6]),
    .slot_owner        (slot_owner),
    .slot_kind         (slot_kind),
    .slot_mask         (slot_mask),
    .slot_left         (slot_left),
    .slot_next_owner   (slot_next_owner),
    .slot_next_kind    (slot_next_kind),
    .slot_next_mask    (slot_next_mask),
    .cfg_req           (cfg_req[2]),
    .cfg_write         (access_write),
    .cfg_addr          (access_register),
    .cfg_wdata         (access_write_data),
    .cfg_ack           (cfg_ack[2]),
    .cfg_rdata         (cfg_rdata[95:64]),
    .ntc_valid         (ntc_valid[2]),
    .ntc_data          (ntc_data[47:32]),
    .dfi_address_p0    (dfi2_address_p0),
    .dfi_address_p1    (dfi2_address_p1),
    .dfi_bank_p0       (dfi2_bank_p0),
    .dfi_bank_p1       (dfi2_bank_p1),
    .dfi_ras_n_p0      (dfi2_ras_n_p0),
    .dfi_ras_n_p1      (dfi2_ras_n_p1),
    .dfi_cas_n_p0      (dfi2_cas_n_p0),
    .dfi_cas_n_p1      (dfi2_cas_n_p1),
    .dfi_we_n_p0       (dfi2_we_n_p0),
    .dfi_we_n_p1       (dfi2_we_n_p1),
    .dfi_cs_n_p0       (dfi2_cs_n_p0),
    .dfi_cs_n_p1       (dfi2_cs_n_p1),
    .dfi_cke_p0        (dfi2_cke_p0),
    .dfi_cke_p1        (dfi2_cke_p1),
    .dfi_odt_p0        (dfi2_odt_p0),
    .dfi_odt_p1        (dfi2_odt_p1),
    .dfi_init_start    (dfi2_init_start),
    .dfi_init_complete (dfi2_init_complete)
  );

  mcs_chan u_chan3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .rq_valid          (rq_valid[3]),
    .rq_entry          (rq_entry),
    .cr_valid          (cr_valid[3]),
    .cr_part           (cr_part[11:9]),
    .slot_owner        (slot_owner),
    .slot_kind         (slot_kind),
    .slot_mask         (slot_mask),
    .slot_left         (slot_left),
    .slot_next_owner   (slot_next_owner),
    .slot_next_kind    (slot_next_kind),
    .slot_next_mask    (slot_next_mask),
    .cfg_req           (cfg_req[3]),
    .cfg_write         (access_write),
    .cfg_addr          (access_register),
    .cfg_wdata         (access_write_data),
    .cfg_ack           (cfg_ack[3]),
    .cfg_rdata         (cfg_rdata[127:96]),
    .ntc_valid         (ntc_valid[3]),
    .ntc_data          (ntc_data[63:48]),
    .dfi_address_p0    (dfi3_address_p0),
    .dfi_address_p1    (dfi3_address_p1),
    .dfi_bank_p0       (dfi3_bank_p0),
    .dfi_bank_p1       (dfi3_bank_p1),
    .dfi_ras_n_p0      (dfi3_ras_n_p0),
    .dfi_ras_n_p1      (dfi3_ras_n_p1),
    .dfi_cas_n_p0      (dfi3_cas_n_p0),
    .dfi_cas_n_p1      (dfi3_cas_n_p1),
    .dfi_we_n_p0       (dfi3_we_n_p0),
    .dfi_we_n_p1       (dfi3_we_n_p1),
    .dfi_cs_n_p0       (dfi3_cs_n_p0),
    .dfi_cs_n_p1       (dfi3_cs_n_p1),
    .dfi_cke_p0        (dfi3_cke_p0),
    .dfi_cke_p1        (dfi3_cke_p1),
    .dfi_odt_p0        (dfi3_odt_p0),
    .dfi_odt_p1        (dfi3_odt_p1),
    .dfi_init_start    (dfi3_init_start),
    .dfi_init_complete (dfi3_init_complete)
  );

endmodule
