// ===========================================================================
// mcs_chan_registers.sv
// Partition registers and configuration access
// ===========================================================================

module mcs_chan_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Access from the input registers
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Control
  output logic        channel_enable,
  output logic        cke,
  output logic        odt,
  output logic        init_start,

  // Timing, DRAM clocks
  output logic [7:0]  t_rcd,
  output logic [7:0]  t_rp,
  output logic [7:0]  t_ras,
  output logic [7:0]  t_rc,
  output logic [7:0]  t_rrd,
  output logic [7:0]  t_faw,
  output logic [7:0]  t_wr,
  output logic [7:0]  t_wtr,
  output logic [7:0]  t_rtp,
  output logic [7:0]  t_cl,
  output logic [7:0]  t_wl,
  output logic [7:0]  t_rfc,
  output logic [15:0] t_refi,
  output logic        timing_reload,

  // Manual command
  output logic        manual_write,
  output logic [20:0] manual_value,

  // Error injection
  output logic        inject_single,
  output logic        inject_double,
  output logic [5:0]  inject_bit,
  input  logic        inject_done,

  // Status sources
  input  logic        init_complete,
  input  logic        manual_pending,
  input  logic [3:0]  debt,
  input  logic        forced_event,
  input  logic        uncorrectable_event,
  input  logic        refused_event,
  input  logic        corrected_event,
  input  logic        column_event
);

  localparam logic [5:0] A_CTRL       = 6'h00;
  localparam logic [5:0] A_TIMING0    = 6'h01;
  localparam logic [5:0] A_TIMING1    = 6'h02;
  localparam logic [5:0] A_TIMING2    = 6'h03;
  localparam logic [5:0] A_TIMING3    = 6'h04;
  localparam logic [5:0] A_MANUAL     = 6'h05;
  localparam logic [5:0] A_STATUS     = 6'h06;
  localparam logic [5:0] A_ECC_COUNT  = 6'h07;
  localparam logic [5:0] A_ECC_INJECT = 6'h08;
  localparam logic [5:0] A_CMD_COUNT  = 6'h09;

  // ==========================================================================
  // Access handshake
  // ==========================================================================

  // The request is held until the acknowledge, so a new access is taken only
  // after the request has been seen low.
  logic       armed_q;
  logic       access;
  logic       readback_q;
  logic [5:0] readback_address_q;
  logic       write;

  assign access = cfg_req & armed_q;
  assign write  = access & cfg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q            <= 1'b1;
      readback_q         <= 1'b0;
      readback_address_q <= '0;
    end else begin
      if (access) begin
        armed_q <= 1'b0;
      end else if (!cfg_req) begin
        armed_q <= 1'b1;
      end
      readback_q <= access;
      if (access) begin
        readback_address_q <= cfg_addr;
      end
    end
  end

  // ==========================================================================
  // Written registers
  // ==========================================================================

  localparam int BANKED = 6;

  // The gated registers also take clock edges while the reset is low, so a
  // simulation whose reset is low from time zero still resets them.
  logic resetting;

  assign resetting = ~rst_n;

  logic [BANKED-1:0]        bank_write;
  logic [BANKED-1:0]        bank_clk;
  logic [BANKED-1:0][31:0]  bank_value;
  logic [BANKED-1:0][31:0]  bank_reset;
  logic [BANKED-1:0][31:0]  bank_mask;

  assign bank_write[0] = write & (cfg_addr == A_CTRL);
  assign bank_write[1] = write & (cfg_addr == A_TIMING0);
  assign bank_write[2] = write & (cfg_addr == A_TIMING1);
  assign bank_write[3] = write & (cfg_addr == A_TIMING2);
  assign bank_write[4] = write & (cfg_addr == A_TIMING3);
  assign bank_write[5] = write & (cfg_addr == A_MANUAL);

  assign bank_reset[0] = 32'h0000_0000;
  assign bank_reset[1] = {8'd18, 8'd13, 8'd5, 8'd5};
  assign bank_reset[2] = {8'd3, 8'd5, 8'd14, 8'd3};
  assign bank_reset[3] = {8'd0, 8'd4, 8'd5, 8'd3};
  assign bank_reset[4] = {8'd0, 16'd2145, 8'd91};
  assign bank_reset[5] = 32'h0000_0000;

  assign bank_mask[0] = 32'h0000_000F;
  assign bank_mask[1] = 32'hFFFF_FFFF;
  assign bank_mask[2] = 32'hFFFF_FFFF;
  assign bank_mask[3] = 32'h00FF_FFFF;
  assign bank_mask[4] = 32'h00FF_FFFF;
  assign bank_mask[5] = 32'h001F_FFFF;

  for (genvar index = 0; index < BANKED; index++) begin : g_bank
    mcs_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_write[index] | resetting),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[index])
    );

    logic [31:0] value_q;

    always_ff @(posedge bank_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= bank_reset[index];
      end else begin
        value_q <= cfg_wdata & bank_mask[index];
      end
    end

    assign bank_value[index] = value_q;
  end

  assign channel_enable = bank_value[0][0];
  assign cke            = bank_value[0][1];
  assign odt            = bank_value[0][2];
  assign init_start     = bank_value[0][3];

  assign t_rcd  = bank_value[1][7:0];
  assign t_rp   = bank_value[1][15:8];
  assign t_ras  = bank_value[1][23:16];
  assign t_rc   = bank_value[1][31:24];
  assign t_rrd  = bank_value[2][7:0];
  assign t_faw  = bank_value[2][15:8];
  assign t_wr   = bank_value[2][23:16];
  assign t_wtr  = bank_value[2][31:24];
  assign t_rtp  = bank_value[3][7:0];
  assign t_cl   = bank_value[3][15:8];
  assign t_wl   = bank_value[3][23:16];
  assign t_rfc  = bank_value[4][7:0];
  assign t_refi = bank_value[4][23:8];

  // The configuration copies of the bank timer and the slot fit load in the
  // first cycle after the reset and in the cycle after a timing register is
  // written, the only cycles in which their sources can have changed.
  logic timing_written_q;
  logic timing_loaded_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_written_q <= 1'b0;
      timing_loaded_q  <= 1'b0;
    end else begin
      timing_written_q <= |bank_write[4:1];
      timing_loaded_q  <= 1'b1;
    end
  end

  assign timing_reload = timing_written_q | ~timing_loaded_q;

  assign manual_write = bank_write[5];
  assign manual_value = cfg_wdata[20:0];

  // ==========================================================================
  // Status, counts and injection
  // ==========================================================================

  logic        forced_q;
  logic        uncorrectable_q;
  logic        refused_q;
  logic [15:0] ecc_count_q;
  logic [31:0] cmd_count_q;
  logic [7:0]  inject_q;
  logic        status_write;
  logic        inject_write;

  assign status_write = write & (cfg_addr == A_STATUS);
  assign inject_write = write & (cfg_addr == A_ECC_INJECT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forced_q        <= 1'b0;
      uncorrectable_q <= 1'b0;
      refused_q       <= 1'b0;
    end else begin
      if (forced_event) begin
        forced_q <= 1'b1;
      end else if (status_write & cfg_wdata[2]) begin
        forced_q <= 1'b0;
      end
      if (uncorrectable_event) begin
        uncorrectable_q <= 1'b1;
      end else if (status_write & cfg_wdata[3]) begin
        uncorrectable_q <= 1'b0;
      end
      if (refused_event) begin
        refused_q <= 1'b1;
      end else if (status_write & cfg_wdata[4]) begin
        refused_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_count_q <= '0;
      cmd_count_q <= '0;
    end else begin
      if (corrected_event & (ecc_count_q != 16'hFFFF)) begin
        ecc_count_q <= ecc_count_q + 16'd1;
      end
      if (column_event) begin
        cmd_count_q <= cmd_count_q + 32'd1;
      end
    end
  end

  // The arm clears after the queue write that takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_q <= '0;
    end else if (inject_write) begin
      inject_q <= cfg_wdata[7:0];
    end else if (inject_done) begin
      inject_q[1:0] <= 2'b00;
    end
  end

  assign inject_single = inject_q[0];
  assign inject_double = inject_q[1];
  assign inject_bit    = inject_q[7:2];

  // ==========================================================================
  // Read-back
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (readback_address_q)
      A_CTRL:       read_value = bank_value[0];
      A_TIMING0:    read_value = bank_value[1];
      A_TIMING1:    read_value = bank_value[2];
      A_TIMING2:    read_value = bank_value[3];
      A_TIMING3:    read_value = bank_value[4];
      A_MANUAL:     read_value = bank_value[5];
      A_STATUS:     read_value = {20'd0, debt, 3'd0, refused_q, uncorrectable_q, forced_q, manual_pending, init_complete};
      A_ECC_COUNT:  read_value = {16'd0, ecc_count_q};
      A_ECC_INJECT: read_value = {24'd0, inject_q};
      A_CMD_COUNT:  read_value = cmd_count_q;
      default:      read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= readback_q;
      cfg_rdata <= readback_q ? read_value : 32'd0;
    end
  end

endmodule
