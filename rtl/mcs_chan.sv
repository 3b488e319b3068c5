// ===========================================================================
// mcs_chan.sv
// Channel partition of the DRAM command scheduler
// ===========================================================================

module mcs_chan
  import mcs_chan_pkg::*;
#(
  parameter int D = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        rq_valid,
  input  logic [43:0] rq_entry,
  output logic        cr_valid,
  output logic [2:0]  cr_part,

  input  logic [2:0]  slot_owner,
  input  logic [1:0]  slot_kind,
  input  logic [7:0]  slot_mask,
  input  logic [11:0] slot_left,
  input  logic [2:0]  slot_next_owner,
  input  logic [1:0]  slot_next_kind,
  input  logic [7:0]  slot_next_mask,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        ntc_valid,
  output logic [15:0] ntc_data,

  output logic [14:0] dfi_address_p0,
  output logic [14:0] dfi_address_p1,
  output logic [2:0]  dfi_bank_p0,
  output logic [2:0]  dfi_bank_p1,
  output logic        dfi_ras_n_p0,
  output logic        dfi_ras_n_p1,
  output logic        dfi_cas_n_p0,
  output logic        dfi_cas_n_p1,
  output logic        dfi_we_n_p0,
  output logic        dfi_we_n_p1,
  output logic        dfi_cs_n_p0,
  output logic        dfi_cs_n_p1,
  output logic        dfi_cke_p0,
  output logic        dfi_cke_p1,
  output logic        dfi_odt_p0,
  output logic        dfi_odt_p1,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete
);

  localparam int N  = 8 * D;
  localparam int PW = (D > 1) ? $clog2(D) : 1;

  // Chains are stitched after placement
  assign scan_out = 4'b0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        rq_valid_q;
  logic [43:0] rq_entry_q;
  logic [2:0]  slot_owner_q;
  logic [1:0]  slot_kind_q;
  logic [7:0]  slot_mask_q;
  logic [11:0] slot_left_q;
  logic [2:0]  slot_next_owner_q;
  logic [1:0]  slot_next_kind_q;
  logic [7:0]  slot_next_mask_q;
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [5:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        init_complete_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid_q        <= 1'b0;
      rq_entry_q        <= '0;
      slot_owner_q      <= '0;
      slot_kind_q       <= KIND_MAINTENANCE;
      slot_mask_q       <= '0;
      slot_left_q       <= '0;
      slot_next_owner_q <= '0;
      slot_next_kind_q  <= KIND_MAINTENANCE;
      slot_next_mask_q  <= '0;
      cfg_req_q         <= 1'b0;
      cfg_write_q       <= 1'b0;
      cfg_addr_q        <= '0;
      cfg_wdata_q       <= '0;
      init_complete_q   <= 1'b0;
    end else begin
      rq_valid_q        <= rq_valid;
      rq_entry_q        <= rq_entry;
      slot_owner_q      <= slot_owner;
      slot_kind_q       <= slot_kind;
      slot_mask_q       <= slot_mask;
      slot_left_q       <= slot_left;
      slot_next_owner_q <= slot_next_owner;
      slot_next_kind_q  <= slot_next_kind;
      slot_next_mask_q  <= slot_next_mask;
      cfg_req_q         <= cfg_req;
      cfg_write_q       <= cfg_write;
      cfg_addr_q        <= cfg_addr;
      cfg_wdata_q       <= cfg_wdata;
      init_complete_q   <= dfi_init_complete;
    end
  end

  // ==========================================================================
  // Partition registers
  // ==========================================================================

  logic        channel_enable;
  logic        cke;
  logic        odt;
  logic        init_start;
  logic [7:0]  t_rcd;
  logic [7:0]  t_rp;
  logic [7:0]  t_ras;
  logic [7:0]  t_rc;
  logic [7:0]  t_rrd;
  logic [7:0]  t_faw;
  logic [7:0]  t_wr;
  logic [7:0]  t_wtr;
  logic [7:0]  t_rtp;
  logic [7:0]  t_cl;
  logic [7:0]  t_wl;
  logic [7:0]  t_rfc;
  logic [15:0] t_refi;
  logic        timing_reload;
  logic        manual_write;
  logic [20:0] manual_value;
  logic        inject_single;
  logic        inject_double;
  logic [5:0]  inject_bit;
  logic        inject_done;
  logic        manual_pending;
  logic [3:0]  debt;
  logic        forced_event;
  logic        refused_event;
  logic        ecc_corrected;
  logic        ecc_uncorrectable;
  logic        select_column;

  mcs_chan_registers u_registers (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_req             (cfg_req_q),
    .cfg_write           (cfg_write_q),
    .cfg_addr            (cfg_addr_q),
    .cfg_wdata           (cfg_wdata_q),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .channel_enable      (channel_enable),
    .cke                 (cke),
    .odt                 (odt),
    .init_start          (init_start),
    .t_rcd               (t_rcd),
    .t_rp                (t_rp),
    .t_ras               (t_ras),
    .t_rc                (t_rc),
    .t_rrd               (t_rrd),
    .t_faw               (t_faw),
    .t_wr                (t_wr),
    .t_wtr               (t_wtr),
    .t_rtp               (t_rtp),
    .t_cl                (t_cl),
    .t_wl                (t_wl),
    .t_rfc               (t_rfc),
    .t_refi              (t_refi),
    .timing_reload       (timing_reload),
    .manual_write        (manual_write),
    .manual_value        (manual_value),
    .inject_single       (inject_single),
    .inject_double       (inject_double),
    .inject_bit          (inject_bit),
    .inject_done         (inject_done),
    .init_complete       (init_complete_q),
    .manual_pending      (manual_pending),
    .debt                (debt),
    .forced_event        (forced_event),
    .uncorrectable_event (ecc_uncorrectable),
    .refused_event       (refused_event),
    .corrected_event     (ecc_corrected),
    .column_event        (select_column)
  );

  // ==========================================================================
  // Request queue
  // ==========================================================================

  logic                 queue_write;
  logic [7:0]           queue_write_address;
  logic [WORD_BITS-1:0] queue_write_data;
  logic [7:0][5:0]      tail;
  logic                 queue_read;
  logic                 queue_return;
  logic [7:0]           queue_read_address;
  logic [WORD_BITS-1:0] queue_return_data;
  logic [WORD_BITS-1:0] queue_read_data;

  mcs_chan_queue_write u_queue_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .request_valid (rq_valid_q),
    .request_entry (rq_entry_q),
    .inject_single (inject_single),
    .inject_double (inject_double),
    .inject_bit    (inject_bit),
    .inject_done   (inject_done),
    .sram_write    (queue_write),
    .sram_address  (queue_write_address),
    .sram_data     (queue_write_data),
    .tail          (tail)
  );

  mcs_sram_2p_256x64 u_queue (
    .clk       (clk),
    .a_write   (queue_write),
    .a_address (queue_write_address),
    .a_data    (queue_write_data),
    .b_read    (queue_read),
    .b_write   (queue_return),
    .b_address (queue_read_address),
    .b_data    (queue_return_data),
    .b_q       (queue_read_data)
  );

  // ==========================================================================
  // Loader
  // ==========================================================================

  logic [N-1:0]         entry_valid;
  logic [N-1:0]         entry_started;
  logic [N-1:0]         entry_need_act;
  logic [N-1:0]         entry_burst;
  logic [N-1:0]         entry_hit;
  logic [N-1:0]         entry_closed;
  logic [N-1:0]         entry_own;
  logic [N-1:0]         entry_fill;
  logic [N-1:0]         entry_blocked;
  logic [N-1:0]         entry_write;
  logic [N-1:0]         entry_dependent;
  logic [N-1:0]         entry_free;
  logic [N-1:0]         entry_closing;
  logic [N-1:0][D-1:0]  entry_older;
  logic [N-1:0][2:0]    entry_part;
  logic [N-1:0][14:0]   entry_row;
  logic [N-1:0][9:0]    entry_column;
  logic [N-1:0][11:0]   entry_tag;

  logic [N-1:0]         insert;
  logic [2:0]           insert_part;
  logic                 insert_write;
  logic [11:0]          insert_tag;
  logic [14:0]          insert_row;
  logic [9:0]           insert_column;
  logic                 insert_blocked;
  logic [PW-1:0]        insert_pointer;
  logic [N-1:0]         evict_mask;
  logic [N-1:0]         evict_remove;
  logic                 drop_valid;
  logic [2:0]           drop_part;
  logic                 drop_write;
  logic [11:0]          drop_tag;
  logic                 drop_taken;

  logic [2:0]           window_fit;
  logic [2:0]           next_fit;
  logic [N-1:0]         entry_window_fit;
  logic [N-1:0]         entry_next_fit;

  mcs_chan_queue_read #(.D(D)) u_queue_read (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tail              (tail),
    .channel_enable    (channel_enable),
    .slot_owner        (slot_owner_q),
    .slot_kind         (slot_kind_q),
    .slot_mask         (slot_mask_q),
    .slot_left         (slot_left_q),
    .slot_next_owner   (slot_next_owner_q),
    .slot_next_kind    (slot_next_kind_q),
    .entry_valid       (entry_valid),
    .entry_started     (entry_started),
    .entry_own         (entry_own),
    .entry_fill        (entry_fill),
    .entry_dependent   (entry_dependent),
    .entry_free        (entry_free),
    .entry_closing     (entry_closing),
    .entry_write       (entry_write),
    .entry_older       (entry_older),
    .entry_part        (entry_part),
    .entry_row         (entry_row),
    .entry_column      (entry_column),
    .entry_tag         (entry_tag),
    .entry_window_fit  (entry_window_fit),
    .entry_next_fit    (entry_next_fit),
    .sram_read         (queue_read),
    .sram_write        (queue_return),
    .sram_address      (queue_read_address),
    .sram_data         (queue_return_data),
    .sram_q            (queue_read_data),
    .insert            (insert),
    .insert_part       (insert_part),
    .insert_write      (insert_write),
    .insert_tag        (insert_tag),
    .insert_row        (insert_row),
    .insert_column     (insert_column),
    .insert_blocked    (insert_blocked),
    .insert_pointer    (insert_pointer),
    .evict_mask        (evict_mask),
    .evict_remove      (evict_remove),
    .drop_valid        (drop_valid),
    .drop_part         (drop_part),
    .drop_write        (drop_write),
    .drop_tag          (drop_tag),
    .drop_taken        (drop_taken),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  // ==========================================================================
  // Pending windows
  // ==========================================================================

  logic [N-1:0]    select;
  logic            select_pre;
  logic [7:0]      bank_open;
  logic [7:0][14:0] bank_row;
  logic [2:0]      selected_part;
  logic            selected_write;
  logic [11:0]     selected_tag;
  logic [14:0]     selected_row;
  logic [9:0]      selected_column;
  logic            selected_burst;

  mcs_chan_window #(.D(D)) u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .insert          (insert),
    .insert_part     (insert_part),
    .insert_write    (insert_write),
    .insert_tag      (insert_tag),
    .insert_row      (insert_row),
    .insert_column   (insert_column),
    .insert_blocked  (insert_blocked),
    .insert_pointer  (insert_pointer),
    .evict_remove    (evict_remove),
    .select          (select),
    .select_pre      (select_pre),
    .select_column   (select_column),
    .bank_open       (bank_open),
    .bank_row        (bank_row),
    .channel_enable  (channel_enable),
    .slot_owner      (slot_owner_q),
    .slot_kind       (slot_kind_q),
    .slot_mask       (slot_mask_q),
    .slot_left       (slot_left_q),
    .slot_next_owner (slot_next_owner_q),
    .slot_next_kind  (slot_next_kind_q),
    .slot_next_mask  (slot_next_mask_q),
    .entry_valid     (entry_valid),
    .entry_started   (entry_started),
    .entry_need_act  (entry_need_act),
    .entry_burst     (entry_burst),
    .entry_hit       (entry_hit),
    .entry_closed    (entry_closed),
    .entry_own       (entry_own),
    .entry_fill      (entry_fill),
    .entry_blocked   (entry_blocked),
    .entry_write     (entry_write),
    .entry_dependent (entry_dependent),
    .entry_older     (entry_older),
    .entry_part      (entry_part),
    .entry_row       (entry_row),
    .entry_column    (entry_column),
    .entry_tag       (entry_tag),
    .selected_part   (selected_part),
    .selected_write  (selected_write),
    .selected_tag    (selected_tag),
    .selected_row    (selected_row),
    .selected_column (selected_column),
    .selected_burst  (selected_burst),
    .entry_free      (entry_free),
    .entry_closing   (entry_closing),
    .window_fit       (window_fit),
    .next_fit         (next_fit),
    .entry_window_fit (entry_window_fit),
    .entry_next_fit   (entry_next_fit)
  );

  // ==========================================================================
  // Selector, timers and fit
  // ==========================================================================

  logic [7:0] bank_act_ready_p0;
  logic [7:0] bank_act_ready_p1;
  logic [7:0] bank_pre_ready_p0;
  logic [7:0] bank_pre_ready_p1;
  logic [7:0] bank_col_ready_p0;
  logic [7:0] bank_col_ready_p1;
  logic [7:0] settle;
  logic       act_ready_p0;
  logic       act_ready_p1;
  logic       read_ready_p0;
  logic       read_ready_p1;
  logic       write_ready_p0;
  logic       write_ready_p1;
  logic       any_ready_p0;
  logic       any_ready_p1;
  logic       act_after_precharge_ok;
  logic [9:0] rc_wait;
  logic [5:0] fit;
  logic       fit_precharge;
  logic       fit_refresh;
  logic       open_block;
  logic       maintenance_now;

  // Also covers a table stopped without a last window cycle, where the
  // window flags of the entries are one cycle late
  assign maintenance_now = (slot_kind_q == KIND_MAINTENANCE);

  logic [7:0] select_bank;
  logic       select_valid;
  logic       select_act;
  logic       select_read;
  logic       select_write;
  logic       select_phase;
  logic       select_open_hit;
  logic       select_open_row;
  logic       select_started_first;
  logic       select_second_burst;

  mcs_chan_selector #(.D(D)) u_selector (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .entry_valid            (entry_valid),
    .entry_started          (entry_started),
    .entry_need_act         (entry_need_act),
    .entry_burst            (entry_burst),
    .entry_hit              (entry_hit),
    .entry_closed           (entry_closed),
    .entry_own              (entry_own),
    .entry_fill             (entry_fill),
    .entry_blocked          (entry_blocked),
    .entry_write            (entry_write),
    .entry_older            (entry_older),
    .entry_window_fit       (entry_window_fit),
    .evict_mask             (evict_mask),
    .bank_act_ready_p0      (bank_act_ready_p0),
    .bank_act_ready_p1      (bank_act_ready_p1),
    .bank_pre_ready_p0      (bank_pre_ready_p0),
    .bank_pre_ready_p1      (bank_pre_ready_p1),
    .bank_col_ready_p0      (bank_col_ready_p0),
    .bank_col_ready_p1      (bank_col_ready_p1),
    .settle                 (settle),
    .act_ready_p0           (act_ready_p0),
    .act_ready_p1           (act_ready_p1),
    .read_ready_p0          (read_ready_p0),
    .read_ready_p1          (read_ready_p1),
    .write_ready_p0         (write_ready_p0),
    .write_ready_p1         (write_ready_p1),
    .any_ready_p0           (any_ready_p0),
    .any_ready_p1           (any_ready_p1),
    .act_after_precharge_ok (act_after_precharge_ok),
    .fit                    (fit),
    .open_block             (open_block | maintenance_now),
    .select                 (select),
    .select_bank            (select_bank),
    .select_valid           (select_valid),
    .select_act             (select_act),
    .select_pre             (select_pre),
    .select_read            (select_read),
    .select_write           (select_write),
    .select_column          (select_column),
    .select_phase           (select_phase),
    .select_open_hit        (select_open_hit),
    .select_open_row        (select_open_row),
    .select_started_first   (select_started_first),
    .select_second_burst    (select_second_burst)
  );

  // Refresh and manual commands
  logic        issue;
  logic [2:0]  issue_code;
  logic [2:0]  issue_bank;
  logic [14:0] issue_address;
  logic        issue_phase;
  logic        issue_pre;
  logic        issue_pre_all;
  logic        issue_refresh;
  logic        issue_mode;
  logic        no_started;

  assign no_started = ~|(entry_valid & entry_started);

  mcs_chan_maintenance u_maintenance (
    .clk               (clk),
    .rst_n             (rst_n),
    .channel_enable    (channel_enable),
    .t_refi            (t_refi),
    .manual_write      (manual_write),
    .manual_value      (manual_value),
    .slot_kind         (slot_kind_q),
    .fit_precharge     (fit_precharge),
    .fit_refresh       (fit_refresh),
    .no_started        (no_started),
    .bank_open         (bank_open),
    .bank_pre_ready_p0 (bank_pre_ready_p0),
    .bank_pre_ready_p1 (bank_pre_ready_p1),
    .bank_act_ready_p0 (bank_act_ready_p0),
    .bank_act_ready_p1 (bank_act_ready_p1),
    .any_ready_p0      (any_ready_p0),
    .any_ready_p1      (any_ready_p1),
    .open_block        (open_block),
    .issue             (issue),
    .issue_code        (issue_code),
    .issue_bank        (issue_bank),
    .issue_address     (issue_address),
    .issue_phase       (issue_phase),
    .issue_pre         (issue_pre),
    .issue_pre_all     (issue_pre_all),
    .issue_refresh     (issue_refresh),
    .issue_mode        (issue_mode),
    .debt              (debt),
    .manual_pending    (manual_pending),
    .forced_event      (forced_event),
    .refused_event     (refused_event)
  );

  // Command to the timers. The maintenance unit issues only while no request
  // is started and openings are blocked, so the two never meet.
  logic [7:0] issue_bank_hot;
  logic [7:0] command_bank_hot;
  logic       command_phase;

  assign issue_bank_hot   = 8'd1 << issue_bank;
  assign command_bank_hot = issue ? issue_bank_hot : select_bank;
  assign command_phase    = issue ? issue_phase : select_phase;

  mcs_chan_bank_timer u_bank_timer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .reload                 (timing_reload),
    .t_rcd                  (t_rcd),
    .t_rp                   (t_rp),
    .t_ras                  (t_ras),
    .t_rc                   (t_rc),
    .t_rrd                  (t_rrd),
    .t_faw                  (t_faw),
    .t_wr                   (t_wr),
    .t_wtr                  (t_wtr),
    .t_rtp                  (t_rtp),
    .t_cl                   (t_cl),
    .t_wl                   (t_wl),
    .t_rfc                  (t_rfc),
    .cmd_act                (select_act),
    .cmd_pre                (select_pre | issue_pre),
    .cmd_pre_all            (issue_pre_all),
    .cmd_read               (select_read),
    .cmd_write              (select_write),
    .cmd_refresh            (issue_refresh),
    .cmd_mode               (issue_mode),
    .cmd_bank               (command_bank_hot),
    .cmd_phase              (command_phase),
    .act_row                (selected_row),
    .bank_act_ready_p0      (bank_act_ready_p0),
    .bank_act_ready_p1      (bank_act_ready_p1),
    .bank_pre_ready_p0      (bank_pre_ready_p0),
    .bank_pre_ready_p1      (bank_pre_ready_p1),
    .bank_col_ready_p0      (bank_col_ready_p0),
    .bank_col_ready_p1      (bank_col_ready_p1),
    .act_ready_p0           (act_ready_p0),
    .act_ready_p1           (act_ready_p1),
    .read_ready_p0          (read_ready_p0),
    .read_ready_p1          (read_ready_p1),
    .write_ready_p0         (write_ready_p0),
    .write_ready_p1         (write_ready_p1),
    .rc_wait                (rc_wait),
    .any_ready_p0           (any_ready_p0),
    .any_ready_p1           (any_ready_p1),
    .act_after_precharge_ok (act_after_precharge_ok),
    .settle                 (settle),
    .bank_open              (bank_open),
    .bank_row               (bank_row)
  );

  mcs_chan_slot_fit u_slot_fit (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .reload                    (timing_reload),
    .t_rcd                     (t_rcd),
    .t_rp                      (t_rp),
    .t_ras                     (t_ras),
    .t_rc                      (t_rc),
    .t_wtr                     (t_wtr),
    .t_cl                      (t_cl),
    .t_wl                      (t_wl),
    .t_rfc                     (t_rfc),
    .slot_owner                (slot_owner_q),
    .slot_kind                 (slot_kind_q),
    .slot_left                 (slot_left_q),
    .slot_next_owner           (slot_next_owner_q),
    .rc_wait                   (rc_wait),
    .open_hit                  (select_open_hit),
    .open_row                  (select_open_row),
    .started_first             (select_started_first),
    .second_burst              (select_second_burst),
    .fit                       (fit),
    .maintenance_fit_precharge (fit_precharge),
    .maintenance_fit_refresh   (fit_refresh),
    .window_fit                (window_fit),
    .next_fit                  (next_fit)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic        command;
  logic [2:0]  command_code;
  logic [2:0]  command_bank;
  logic [14:0] command_address;
  logic [2:0]  select_bank_index;
  logic [14:0] column_address;

  always_comb begin
    select_bank_index = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (select_bank[bank]) begin
        select_bank_index = select_bank_index | 3'(bank);
      end
    end
  end

  // Burst 1 takes the other half of the 32-byte block, A10 stays 0
  assign column_address = {5'd0, selected_column[9:4], selected_column[3] ^ selected_burst, selected_column[2:0]};

  always_comb begin
    command         = issue | select_valid;
    command_code    = CODE_NOP;
    command_bank    = select_bank_index;
    command_address = '0;
    if (issue) begin
      command_code    = issue_code;
      command_bank    = issue_bank;
      command_address = issue_address;
    end else if (select_act) begin
      command_code    = CODE_ACT;
      command_address = selected_row;
    end else if (select_pre) begin
      command_code    = CODE_PRE;
    end else if (select_read) begin
      command_code    = CODE_RD;
      command_address = column_address;
    end else if (select_write) begin
      command_code    = CODE_WR;
      command_address = column_address;
    end
  end

  mcs_chan_dfi u_dfi (
    .clk             (clk),
    .rst_n           (rst_n),
    .command         (command),
    .command_code    (command_code),
    .command_bank    (command_bank),
    .command_address (command_address),
    .command_phase   (command_phase),
    .column          (select_column),
    .column_write    (selected_write),
    .column_burst    (selected_burst),
    .column_tag      (selected_tag),
    .free            (select_second_burst),
    .free_part       (selected_part),
    .drop_valid      (drop_valid),
    .drop_part       (drop_part),
    .drop_write      (drop_write),
    .drop_tag        (drop_tag),
    .drop_taken      (drop_taken),
    .cke             (cke),
    .odt             (odt),
    .init_start      (init_start),
    .ntc_valid       (ntc_valid),
    .ntc_data        (ntc_data),
    .cr_valid        (cr_valid),
    .cr_part         (cr_part),
    .dfi_address_p0  (dfi_address_p0),
    .dfi_address_p1  (dfi_address_p1),
    .dfi_bank_p0     (dfi_bank_p0),
    .dfi_bank_p1     (dfi_bank_p1),
    .dfi_ras_n_p0    (dfi_ras_n_p0),
    .dfi_ras_n_p1    (dfi_ras_n_p1),
    .dfi_cas_n_p0    (dfi_cas_n_p0),
    .dfi_cas_n_p1    (dfi_cas_n_p1),
    .dfi_we_n_p0     (dfi_we_n_p0),
    .dfi_we_n_p1     (dfi_we_n_p1),
    .dfi_cs_n_p0     (dfi_cs_n_p0),
    .dfi_cs_n_p1     (dfi_cs_n_p1),
    .dfi_cke_p0      (dfi_cke_p0),
    .dfi_cke_p1      (dfi_cke_p1),
    .dfi_odt_p0      (dfi_odt_p0),
    .dfi_odt_p1      (dfi_odt_p1),
    .dfi_init_start  (dfi_init_start)
  );

endmodule
