// ===========================================================================
// mcs_chan_bank_timer.sv
// Bank state and DRAM timing counters
// ===========================================================================

module mcs_chan_bank_timer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             reload,

  // Timing registers, DRAM clocks
  input  logic [7:0]       t_rcd,
  input  logic [7:0]       t_rp,
  input  logic [7:0]       t_ras,
  input  logic [7:0]       t_rc,
  input  logic [7:0]       t_rrd,
  input  logic [7:0]       t_faw,
  input  logic [7:0]       t_wr,
  input  logic [7:0]       t_wtr,
  input  logic [7:0]       t_rtp,
  input  logic [7:0]       t_cl,
  input  logic [7:0]       t_wl,
  input  logic [7:0]       t_rfc,

  // Command decided this cycle
  input  logic             cmd_act,
  input  logic             cmd_pre,
  input  logic             cmd_pre_all,
  input  logic             cmd_read,
  input  logic             cmd_write,
  input  logic             cmd_refresh,
  input  logic             cmd_mode,
  input  logic [7:0]       cmd_bank,
  input  logic             cmd_phase,
  input  logic [14:0]      act_row,

  // Ready flags for the next decision
  output logic [7:0]       bank_act_ready_p0,
  output logic [7:0]       bank_act_ready_p1,
  output logic [7:0]       bank_pre_ready_p0,
  output logic [7:0]       bank_pre_ready_p1,
  output logic [7:0]       bank_col_ready_p0,
  output logic [7:0]       bank_col_ready_p1,
  output logic             act_ready_p0,
  output logic             act_ready_p1,
  output logic             read_ready_p0,
  output logic             read_ready_p1,
  output logic             write_ready_p0,
  output logic             write_ready_p1,
  output logic [9:0]       rc_wait,
  output logic             any_ready_p0,
  output logic             any_ready_p1,
  output logic             act_after_precharge_ok,

  // Bank state
  output logic [7:0]       settle,
  output logic [7:0]       bank_open,
  output logic [7:0][14:0] bank_row
);

  localparam int W = 10;

  // ==========================================================================
  // Distances
  // ==========================================================================

  // Each distance is held for both phases as max(d + phase - 2, 0), the count
  // that the command leaves for the next cycle.
  typedef enum int {
    D_RCD, D_RAS, D_RC, D_RRD, D_FAW, D_RP, D_RTP, D_WTP,
    D_CCD, D_RTW, D_WTR, D_RFC, D_MRD, D_RPA, D_COUNT
  } distance_index_e;

  logic [D_COUNT-1:0][W-1:0] distance;
  logic [D_COUNT-1:0][W-1:0] distance_p0;
  logic [D_COUNT-1:0][W-1:0] distance_p1;
  logic [W-1:0]              rtp_floor;
  logic [W-1:0]              read_to_write;
  logic [W-1:0]              precharge_to_act;
  logic [W-1:0]              precharge_to_act_q;

  assign rtp_floor     = (t_rtp > 8'd2) ? W'(t_rtp) : W'(2);
  assign read_to_write = (W'(t_cl) + W'(6) > W'(t_wl)) ? W'(t_cl) + W'(6) - W'(t_wl) : '0;

  assign distance[D_RCD] = W'(t_rcd);
  assign distance[D_RAS] = W'(t_ras);
  assign distance[D_RC]  = W'(t_rc);
  assign distance[D_RRD] = W'(t_rrd);
  assign distance[D_FAW] = W'(t_faw);
  assign distance[D_RP]  = W'(t_rp);
  assign distance[D_RTP] = W'(2) + rtp_floor;
  assign distance[D_WTP] = W'(t_wl) + W'(4) + W'(t_wr);
  assign distance[D_CCD] = W'(4);
  assign distance[D_RTW] = read_to_write;
  assign distance[D_WTR] = W'(t_wl) + W'(4) + W'(t_wtr);
  assign distance[D_RFC] = W'(t_rfc);
  assign distance[D_MRD] = W'(2);
  assign distance[D_RPA] = W'(t_rp) + W'(1);

  // ACT after a precharge waits for tRP, or for tRC when tRC exceeds tRAS + tRP
  assign precharge_to_act = (W'(t_rc) > W'(t_ras) + W'(t_rp)) ? W'(t_rc) - W'(t_ras) : W'(t_rp);

  logic [D_COUNT-1:0][W-1:0] distance_p0_next;
  logic [D_COUNT-1:0][W-1:0] distance_p1_next;

  always_comb begin
    for (int index = 0; index < D_COUNT; index++) begin
      distance_p0_next[index] = (distance[index] > W'(2)) ? distance[index] - W'(2) : '0;
      distance_p1_next[index] = (distance[index] > W'(1)) ? distance[index] - W'(1) : '0;
    end
  end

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
      distance_p0 <= '0;
    end else begin
      distance_p0 <= distance_p0_next;
    end
  end

  always_ff @(posedge copies_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_p1 <= '0;
    end else begin
      distance_p1 <= distance_p1_next;
    end
  end

  always_ff @(posedge copies_clk or negedge rst_n) begin
    if (!rst_n) begin
      precharge_to_act_q <= '0;
    end else begin
      precharge_to_act_q <= precharge_to_act;
    end
  end

  // ==========================================================================
  // Bank counters
  // ==========================================================================

  logic [7:0] bank_act;
  logic [7:0] bank_pre_one;
  logic [7:0] bank_pre;
  logic [7:0] bank_read;
  logic [7:0] bank_write;

  assign bank_act   = cmd_bank & {8{cmd_act}};
  assign bank_pre_one = cmd_bank & {8{cmd_pre}};
  assign bank_pre     = bank_pre_one | {8{cmd_pre_all}};
  assign bank_read  = cmd_bank & {8{cmd_read}};
  assign bank_write = cmd_bank & {8{cmd_write}};

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank

    // ACT, REF and MRS: tRC after ACT, tRP after PRE, one more after PRE all
    mcs_chan_timing_counter #(.WIDTH(W), .EVENTS(3)) u_act (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       ({cmd_pre_all, bank_pre_one[bank], bank_act[bank]}),
      .phase       (cmd_phase),
      .distance_p0 ({distance_p0[D_RPA], distance_p0[D_RP], distance_p0[D_RC]}),
      .distance_p1 ({distance_p1[D_RPA], distance_p1[D_RP], distance_p1[D_RC]}),
      .ready_p0    (bank_act_ready_p0[bank]),
      .ready_p1    (bank_act_ready_p1[bank]),
      .count       ()
    );

    // PRE: tRAS after ACT, read and write recovery
    mcs_chan_timing_counter #(.WIDTH(W), .EVENTS(3)) u_pre (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       ({bank_write[bank], bank_read[bank], bank_act[bank]}),
      .phase       (cmd_phase),
      .distance_p0 ({distance_p0[D_WTP], distance_p0[D_RTP], distance_p0[D_RAS]}),
      .distance_p1 ({distance_p1[D_WTP], distance_p1[D_RTP], distance_p1[D_RAS]}),
      .ready_p0    (bank_pre_ready_p0[bank]),
      .ready_p1    (bank_pre_ready_p1[bank]),
      .count       ()
    );

    // Column: tRCD after ACT
    mcs_chan_timing_counter #(.WIDTH(W), .EVENTS(1)) u_col (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (bank_act[bank]),
      .phase       (cmd_phase),
      .distance_p0 (distance_p0[D_RCD]),
      .distance_p1 (distance_p1[D_RCD]),
      .ready_p0    (bank_col_ready_p0[bank]),
      .ready_p1    (bank_col_ready_p1[bank]),
      .count       ()
    );

  end

  // ==========================================================================
  // Channel counters
  // ==========================================================================

  logic            rrd_ready_p0;
  logic            rrd_ready_p1;
  logic [W-1:0]    rrd_count;

  mcs_chan_timing_counter #(.WIDTH(W), .EVENTS(1)) u_rrd (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (cmd_act),
    .phase       (cmd_phase),
    .distance_p0 (distance_p0[D_RRD]),
    .distance_p1 (distance_p1[D_RRD]),
    .ready_p0    (rrd_ready_p0),
    .ready_p1    (rrd_ready_p1),
    .count       (rrd_count)
  );

  // tRC after the last ACT to any bank, which a REF must also wait for
  mcs_chan_timing_counter #(.WIDTH(W), .EVENTS(1)) u_rc (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (cmd_act),
    .phase       (cmd_phase),
    .distance_p0 (distance_p0[D_RC]),
    .distance_p1 (distance_p1[D_RC]),
    .ready_p0    (),
    .ready_p1    (),
    .count       (rc_wait)
  );

  mcs_chan_timing_counter #(.WIDTH(W), .EVENTS(2)) u_read (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       ({cmd_write, cmd_read}),
    .phase       (cmd_phase),
    .distance_p0 ({distance_p0[D_WTR], distance_p0[D_CCD]}),
    .distance_p1 ({distance_p1[D_WTR], distance_p1[D_CCD]}),
    .ready_p0    (read_ready_p0),
    .ready_p1    (read_ready_p1),
    .count       ()
  );

  mcs_chan_timing_counter #(.WIDTH(W), .EVENTS(2)) u_write (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       ({cmd_read, cmd_write}),
    .phase       (cmd_phase),
    .distance_p0 ({distance_p0[D_RTW], distance_p0[D_CCD]}),
    .distance_p1 ({distance_p1[D_RTW], distance_p1[D_CCD]}),
    .ready_p0    (write_ready_p0),
    .ready_p1    (write_ready_p1),
    .count       ()
  );

  mcs_chan_timing_counter #(.WIDTH(W), .EVENTS(2)) u_any (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       ({cmd_mode, cmd_refresh}),
    .phase       (cmd_phase),
    .distance_p0 ({distance_p0[D_MRD], distance_p0[D_RFC]}),
    .distance_p1 ({distance_p1[D_MRD], distance_p1[D_RFC]}),
    .ready_p0    (any_ready_p0),
    .ready_p1    (any_ready_p1),
    .count       ()
  );

  // ==========================================================================
  // Four-activate window
  // ==========================================================================

  // Counts of the last four ACTs, newest first. The oldest gates a fifth ACT.
  logic [3:0][W-1:0] faw_count;
  logic [3:0][W-1:0] faw_base;
  logic [3:2]        faw_zero;
  logic [3:2]        faw_one;
  logic              faw_ready_p0;
  logic              faw_ready_p1;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      faw_base[index] = (faw_count[index] > W'(2)) ? faw_count[index] - W'(2) : '0;
    end
    for (int index = 2; index < 4; index++) begin
      faw_zero[index] = (faw_count[index] <= W'(2));
      faw_one[index]  = (faw_count[index] <= W'(3));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      faw_count    <= '0;
      faw_ready_p0 <= 1'b1;
      faw_ready_p1 <= 1'b1;
    end else if (cmd_act) begin
      faw_count[0] <= cmd_phase ? distance_p1[D_FAW] : distance_p0[D_FAW];
      faw_count[1] <= faw_base[0];
      faw_count[2] <= faw_base[1];
      faw_count[3] <= faw_base[2];
      faw_ready_p0 <= faw_zero[2];
      faw_ready_p1 <= faw_one[2];
    end else begin
      faw_count    <= faw_base;
      faw_ready_p0 <= faw_zero[3];
      faw_ready_p1 <= faw_one[3];
    end
  end

  assign act_ready_p0 = rrd_ready_p0 & faw_ready_p0;
  assign act_ready_p1 = rrd_ready_p1 & faw_ready_p1;

  // ==========================================================================
  // ACT after a precharge opened now
  // ==========================================================================

  // A PRE that opens a request needs its ACT legal tRP later. The check runs
  // a cycle early from the counts, and any ACT in between clears it.
  logic act_clear_q;
  logic act_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_clear_q <= 1'b1;
      act_last_q  <= 1'b0;
    end else begin
      act_clear_q <= (rrd_count <= precharge_to_act_q + W'(2)) & (faw_count[3] <= precharge_to_act_q + W'(2));
      act_last_q  <= cmd_act;
    end
  end

  assign act_after_precharge_ok = act_clear_q & ~act_last_q;

  // ==========================================================================
  // Bank state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle    <= '0;
      bank_open <= '0;
      bank_row  <= '0;
    end else begin
      settle <= bank_act | bank_pre;
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_act[bank]) begin
          bank_open[bank] <= 1'b1;
          bank_row[bank]  <= act_row;
        end else if (bank_pre[bank]) begin
          bank_open[bank] <= 1'b0;
        end
      end
    end
  end

endmodule
