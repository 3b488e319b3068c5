// ===========================================================================
// mcs_tb.sv
// Self-checking top-level testbench of the scheduler
// ===========================================================================

`timescale 1ns/1ps

module mcs_tb;
  import mcs_model_pkg::*;
  import mcs_tb_scoreboard_pkg::*;

  // =========================================================================
  // Clocks, resets and test pins
  // =========================================================================

  real         period_ns;
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [18:0] scan_in;
  wire  [18:0] scan_out;

  // =========================================================================
  // Request link, notices and ring
  // =========================================================================

  wire         req_valid;
  wire  [55:0] req_desc;
  wire         req_ready;
  wire         req_nack_valid;
  wire  [11:0] req_nack_tag;
  wire  [1:0]  req_nack_cause;
  wire  [3:0]  ntc_valid;
  wire  [63:0] ntc_data;
  wire         ring_in_valid;
  wire         ring_in_first;
  wire  [15:0] ring_in_data;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire  [15:0] ring_out_data;

  // =========================================================================
  // DFI, by channel and phase
  // =========================================================================

  wire  [1:0][14:0] dfi_address       [4];
  wire  [1:0][2:0]  dfi_bank          [4];
  wire  [1:0]       dfi_ras_n         [4];
  wire  [1:0]       dfi_cas_n         [4];
  wire  [1:0]       dfi_we_n          [4];
  wire  [1:0]       dfi_cs_n          [4];
  wire  [1:0]       dfi_cke           [4];
  wire  [1:0]       dfi_odt           [4];
  wire              dfi_init_start    [4];
  wire              dfi_init_complete [4];

  // =========================================================================
  // Design
  // =========================================================================

  mcs_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .req_valid          (req_valid),
    .req_desc           (req_desc),
    .req_ready          (req_ready),
    .req_nack_valid     (req_nack_valid),
    .req_nack_tag       (req_nack_tag),
    .req_nack_cause     (req_nack_cause),
    .ntc_valid          (ntc_valid),
    .ntc_data           (ntc_data),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_first      (ring_in_first),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_first     (ring_out_first),
    .ring_out_data      (ring_out_data),
    .dfi0_address_p0    (dfi_address[0][0]),
    .dfi0_bank_p0       (dfi_bank[0][0]),
    .dfi0_ras_n_p0      (dfi_ras_n[0][0]),
    .dfi0_cas_n_p0      (dfi_cas_n[0][0]),
    .dfi0_we_n_p0       (dfi_we_n[0][0]),
    .dfi0_cs_n_p0       (dfi_cs_n[0][0]),
    .dfi0_cke_p0        (dfi_cke[0][0]),
    .dfi0_odt_p0        (dfi_odt[0][0]),
    .dfi0_address_p1    (dfi_address[0][1]),
    .dfi0_bank_p1       (dfi_bank[0][1]),
    .dfi0_ras_n_p1      (dfi_ras_n[0][1]),
    .dfi0_cas_n_p1      (dfi_cas_n[0][1]),
    .dfi0_we_n_p1       (dfi_we_n[0][1]),
    .dfi0_cs_n_p1       (dfi_cs_n[0][1]),
    .dfi0_cke_p1        (dfi_cke[0][1]),
    .dfi0_odt_p1        (dfi_odt[0][1]),
    .dfi0_init_start    (dfi_init_start[0]),
    .dfi0_init_complete (dfi_init_complete[0]),
    .dfi1_address_p0    (dfi_address[1][0]),
    .dfi1_bank_p0       (dfi_bank[1][0]),
    .dfi1_ras_n_p0      (dfi_ras_n[1][0]),
    .dfi1_cas_n_p0      (dfi_cas_n[1][0]),
    .dfi1_we_n_p0       (dfi_we_n[1][0]),
    .dfi1_cs_n_p0       (dfi_cs_n[1][0]),
    .dfi1_cke_p0        (dfi_cke[1][0]),
    .dfi1_odt_p0        (dfi_odt[1][0]),
    .dfi1_address_p1    (dfi_address[1][1]),
    .dfi1_bank_p1       (dfi_bank[1][1]),
    .dfi1_ras_n_p1      (dfi_ras_n[1][1]),
    .dfi1_cas_n_p1      (dfi_cas_n[1][1]),
    .dfi1_we_n_p1       (dfi_we_n[1][1]),
    .dfi1_cs_n_p1       (dfi_cs_n[1][1]),
    .dfi1_cke_p1        (dfi_cke[1][1]),
    .dfi1_odt_p1        (dfi_odt[1][1]),
    .dfi1_init_start    (dfi_init_start[1]),
    .dfi1_init_complete (dfi_init_complete[1]),
    .dfi2_address_p0    (dfi_address[2][0]),
    .dfi2_bank_p0       (dfi_bank[2][0]),
    .dfi2_ras_n_p0      (dfi_ras_n[2][0]),
    .dfi2_cas_n_p0      (dfi_cas_n[2][0]),
    .dfi2_we_n_p0       (dfi_we_n[2][0]),
    .dfi2_cs_n_p0       (dfi_cs_n[2][0]),
    .dfi2_cke_p0        (dfi_cke[2][0]),
    .dfi2_odt_p0        (dfi_odt[2][0]),
    .dfi2_address_p1    (dfi_address[2][1]),
    .dfi2_bank_p1       (dfi_bank[2][1]),
    .dfi2_ras_n_p1      (dfi_ras_n[2][1]),
    .dfi2_cas_n_p1      (dfi_cas_n[2][1]),
    .dfi2_we_n_p1       (dfi_we_n[2][1]),
    .dfi2_cs_n_p1       (dfi_cs_n[2][1]),
    .dfi2_cke_p1        (dfi_cke[2][1]),
    .dfi2_odt_p1        (dfi_odt[2][1]),
    .dfi2_init_start    (dfi_init_start[2]),
    .dfi2_init_complete (dfi_init_complete[2]),
    .dfi3_address_p0    (dfi_address[3][0]),
    .dfi3_bank_p0       (dfi_bank[3][0]),
    .dfi3_ras_n_p0      (dfi_ras_n[3][0]),
    .dfi3_cas_n_p0      (dfi_cas_n[3][0]),
    .dfi3_we_n_p0       (dfi_we_n[3][0]),
    .dfi3_cs_n_p0       (dfi_cs_n[3][0]),
    .dfi3_cke_p0        (dfi_cke[3][0]),
    .dfi3_odt_p0        (dfi_odt[3][0]),
    .dfi3_address_p1    (dfi_address[3][1]),
    .dfi3_bank_p1       (dfi_bank[3][1]),
    .dfi3_ras_n_p1      (dfi_ras_n[3][1]),
    .dfi3_cas_n_p1      (dfi_cas_n[3][1]),
    .dfi3_we_n_p1       (dfi_we_n[3][1]),
    .dfi3_cs_n_p1       (dfi_cs_n[3][1]),
    .dfi3_cke_p1        (dfi_cke[3][1]),
    .dfi3_odt_p1        (dfi_odt[3][1]),
    .dfi3_init_start    (dfi_init_start[3]),
    .dfi3_init_complete (dfi_init_complete[3])
  );

  // =========================================================================
  // Drivers, models and checkers
  // =========================================================================

  mcs_tb_req_driver u_driver (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_ready  (req_ready),
    .req_valid  (req_valid),
    .req_desc   (req_desc),
    .nack_valid (req_nack_valid),
    .nack_tag   (req_nack_tag),
    .nack_cause (req_nack_cause)
  );

  mcs_tb_budget_check u_budget (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_desc   (req_desc),
    .nack_valid (req_nack_valid),
    .nack_tag   (req_nack_tag)
  );

  mcs_tb_ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_first   (ring_in_first),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_first  (ring_out_first),
    .out_data   (ring_out_data)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    mcs_tb_dram_check #(.CHANNEL(c)) u_dram (
      .clk        (clk),
      .rst_n      (rst_n),
      .address    (dfi_address[c]),
      .bank       (dfi_bank[c]),
      .ras_n      (dfi_ras_n[c]),
      .cas_n      (dfi_cas_n[c]),
      .we_n       (dfi_we_n[c]),
      .cs_n       (dfi_cs_n[c]),
      .cke        (dfi_cke[c]),
      .odt        (dfi_odt[c]),
      .init_start (dfi_init_start[c])
    );

    mcs_tb_window_check #(.CHANNEL(c)) u_window (
      .clk       (clk),
      .rst_n     (rst_n),
      .address   (dfi_address[c]),
      .bank      (dfi_bank[c]),
      .ras_n     (dfi_ras_n[c]),
      .cas_n     (dfi_cas_n[c]),
      .we_n      (dfi_we_n[c]),
      .cs_n      (dfi_cs_n[c]),
      .ntc_valid (ntc_valid[c]),
      .ntc_data  (ntc_data[16 * c +: 16])
    );

    mcs_tb_notice_check #(.CHANNEL(c)) u_notice (
      .clk       (clk),
      .rst_n     (rst_n),
      .address   (dfi_address[c]),
      .bank      (dfi_bank[c]),
      .ras_n     (dfi_ras_n[c]),
      .cas_n     (dfi_cas_n[c]),
      .we_n      (dfi_we_n[c]),
      .cs_n      (dfi_cs_n[c]),
      .ntc_valid (ntc_valid[c]),
      .ntc_data  (ntc_data[16 * c +: 16])
    );

    mcs_tb_issue_check #(.CHANNEL(c)) u_issue (
      .clk       (clk),
      .rst_n     (rst_n),
      .address   (dfi_address[c]),
      .bank      (dfi_bank[c]),
      .ras_n     (dfi_ras_n[c]),
      .cas_n     (dfi_cas_n[c]),
      .we_n      (dfi_we_n[c]),
      .cs_n      (dfi_cs_n[c]),
      .ntc_valid (ntc_valid[c]),
      .ntc_data  (ntc_data[16 * c +: 16])
    );

    mcs_tb_refresh_rule #(.CHANNEL(c)) u_refresh (
      .clk     (clk),
      .rst_n   (rst_n),
      .address (dfi_address[c]),
      .bank    (dfi_bank[c]),
      .ras_n   (dfi_ras_n[c]),
      .cas_n   (dfi_cas_n[c]),
      .we_n    (dfi_we_n[c]),
      .cs_n    (dfi_cs_n[c])
    );

    mcs_tb_phy #(.CHANNEL(c)) u_phy (
      .clk           (clk),
      .rst_n         (rst_n),
      .init_start    (dfi_init_start[c]),
      .init_complete (dfi_init_complete[c]),
      .ntc_valid     (ntc_valid[c]),
      .ntc_data      (ntc_data[16 * c +: 16])
    );
  end

  // =========================================================================
  // Clocks and cycle count
  // =========================================================================

  // Clocks stop at the end of a test, so that the simulation ends by itself
  bit done = 1'b0;

  initial begin
    period_ns = 7.2727;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    while (!done)
      #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock has no relation to clk, so its first edge is offset
  initial begin
    ring_clk = 1'b0;
    #3.1;
    while (!done)
      #10.0 ring_clk = ~ring_clk;
  end

  always @(negedge clk) begin
    sb.raw++;
    if (rst_n && !sb.core_up && req_ready === 1'b1) begin
      sb.core_up = 1;
      sb.base    = sb.raw;
    end
    sb.process();
  end

  always @(negedge rst_n)
    if (sb.checking)
      sb.core_reset();

  // =========================================================================
  // Run control
  // =========================================================================

  localparam bit [8:0] WINDOW_VALUE = 9'h0B5;

  string  test;
  int     seed;
  bit     booted = 1'b0;
  real    watchdog_us;
  int     expected_completed;
  longint expected_order_checks;

  initial begin
    watchdog_us = 600.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    while (!done && $realtime < watchdog_us * 1000.0)
      #1000.0;
    if (!done) begin
      $display("BENCH FAIL %s: watchdog after %0.0f us, %0d requests outstanding", test, watchdog_us,
               sb.outstanding());
      $finish;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_cycle(longint cycle);
    while (sb.now() < cycle)
      @(posedge clk);
  endtask

  task automatic wait_core_up();
    int waited = 0;
    while (!sb.core_up) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        sb.fail("bench", "req_ready never rose after reset");
        return;
      end
    end
  endtask

  function automatic bit quiet();
    return u_driver.idle_now() && sb.outstanding() == 0 && sb.raw - sb.last_accept_raw > 12;
  endfunction

  task automatic drain(int limit);
    int waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet())
      sb.fail("bench", $sformatf("traffic did not drain in %0d cycles: %0d outstanding, driver idle %0d", limit,
                                 sb.outstanding(), u_driver.idle_now()));
  endtask

  task automatic finish_test();
    drain(30000);
    cycles(40);
    sb.final_checks();
    if (u_ring.stray() > 0)
      sb.fail("ring", $sformatf("%0d stray flits at the end", u_ring.stray()));
    if (sb.completed_total < expected_completed)
      sb.fail("bench", $sformatf("only %0d requests completed, %0d expected", sb.completed_total,
                                 expected_completed));
    if (sb.order.pairs < expected_order_checks)
      sb.fail("bench", $sformatf("only %0d same-address pairs checked, %0d expected", sb.order.pairs,
                                 expected_order_checks));
    run_directed_cases();
    run_top_cases();
    u_budget.report();
    sb.summary();
    $display("FIGURE %s_cycles %0d", test, sb.raw);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, sb.errors);
    done = 1;
  endtask

  // =========================================================================
  // Register access
  // =========================================================================

  bit manual_ignored [4];

  function automatic mcs_cmd_e manual_code(bit [31:0] value);
    return decode_command(1'b0, value[2], value[1], value[0]);
  endfunction

  function automatic void before_write(int target, int number, bit [31:0] value, longint start);
    if (target >= 1 && target <= 4) begin
      int c = target - 1;
      if (number == CH_CTRL)
        sb.ctrl_begin(c, value[3:0], start);
      if (number == CH_MANUAL) begin
        mcs_cmd_e cmd = manual_code(value);
        manual_ignored[c] = sb.manual[c].size() > 0 || sb.manual_nop[c];
        if (manual_ignored[c])
          return;
        if (cmd inside {CMD_PRE, CMD_REF, CMD_MRS}) begin
          mcs_manual_command m = new();
          m.cmd     = cmd;
          m.bank    = value[5:3];
          m.address = value[20:6];
          sb.manual[c].push_back(m);
        end
        if (cmd == CMD_NOP)
          sb.manual_nop[c] = 1;
      end
    end
    if (target == 0 && number == TOP_TABLE_CTRL && value[1])
      sb.schedule.arm(sb.rel(start), FOREVER);
    if (target == 0 && number >= TOP_BUDGET && number < TOP_BUDGET + 8)
      u_budget.budget_write(number - TOP_BUDGET, value[15:0], sb.rel(start));
  endfunction

  function automatic void after_write(int target, int number, bit [31:0] value, longint lo, longint hi);
    if (target == 0) begin
      case (number)
        TOP_DRAM_WINDOW: sb.intake.dram_window = value[8:0];
        TOP_TABLE_DATA:  sb.schedule.write_shadow(sb.regs.table_addr, value);
        TOP_CRIT:        sb.schedule.crit = value[23:0];
        TOP_TABLE_CTRL: begin
          if (value[1])
            sb.schedule.arm_settled(sb.rel(hi));
          if (value[0] && !sb.regs.run && !sb.schedule.start(sb.rel(lo), sb.rel(hi)))
            sb.fail("bench", $sformatf("RUN landed between %0d and %0d, too near an epoch", sb.rel(lo), sb.rel(hi)));
        end
        default:
          if (number >= TOP_BUDGET && number < TOP_BUDGET + 8) begin
            sb.intake.budget[number - TOP_BUDGET] = value[15:0];
            u_budget.budget_landed(number - TOP_BUDGET, sb.rel(lo), sb.rel(hi));
          end
      endcase
    end else if (target <= 4) begin
      int c = target - 1;
      case (number)
        CH_CTRL:
          sb.ctrl_end(c, value[3:0], lo, hi);
        CH_TIMING0, CH_TIMING1:
          sb.timing[c].write_register(number, value);
        CH_TIMING2, CH_TIMING3: begin
          if (number == CH_TIMING3)
            sb.refi_written(c, value[23:8], 2 * hi);
          sb.timing[c].write_register(number, value & 32'h00FF_FFFF);
        end
        CH_MANUAL: begin
          if (!manual_ignored[c])
            sb.manual_write_hi[c] = hi;
          if (manual_ignored[c] || !(manual_code(value) inside {CMD_PRE, CMD_REF, CMD_MRS, CMD_NOP}))
            sb.manual_refused[c] = 1;
        end
        CH_STATUS: begin
          if (value[2]) begin
            sb.debt8_maybe[c] = NEVER;
            sb.debt8_sure[c]  = NEVER;
          end
          if (value[3])
            sb.ecc_status[c] = 0;
          if (value[4])
            sb.manual_refused[c] = 0;
        end
        CH_ECC_INJECT:
          if (value[1:0] != 0) begin
            sb.ecc_armed[c]  = 1;
            sb.ecc_double[c] = value[1];
            sb.ecc_bit[c]    = value[7:2];
          end
        default: ;
      endcase
    end
    sb.regs.write(target, number, value);
  endfunction

  // Live fields are checked against what the models allow over the access
  task automatic check_register(int target, int number, bit [31:0] data, longint lo, longint hi);
    bit [31:0] value;
    bit [31:0] mask;
    string     what = $sformatf("target %0d register %02h", target, number);
    if (target > 4)
      return;
    sb.regs.expect_value(target, number, value, mask);
    if ((data & mask) != (value & mask))
      sb.fail("registers", $sformatf("%s reads %08h, expected %08h under mask %08h", what, data, value, mask));
    if (target == 0) begin
      case (number)
        TOP_TABLE_CTRL: begin
          int tables;
          cycles(10);
          tables = sb.schedule.tables_between(sb.rel(lo) - 8, sb.rel(hi) + 8);
          if (((tables >> data[2]) & 1) == 0)
            sb.fail("registers", $sformatf("TABLE_CTRL.ACTIVE %0d, table mask %0b", data[2], tables));
          if (!sb.schedule.swap_near(sb.rel(lo), sb.rel(hi)) && data[1] != sb.schedule.armed_at(sb.rel(hi)))
            sb.fail("registers", $sformatf("TABLE_CTRL.ARM %0d, armed %0d", data[1], sb.schedule.armed_at(sb.rel(hi))));
        end
        TOP_TABLE_DATA:
          if (sb.schedule.shadow_known(sb.regs.table_addr) && !sb.schedule.swap_near(sb.rel(lo), sb.rel(hi)) &&
              data != sb.schedule.shadow(sb.regs.table_addr))
            sb.fail("registers", $sformatf("TABLE_DATA at %0d reads %08h, shadow holds %08h", sb.regs.table_addr,
                                           data, sb.schedule.shadow(sb.regs.table_addr)));
        TOP_WINDOW: begin
          cycles(10);
          if (!sb.schedule.window_value_ok(sb.rel(lo) - 8, sb.rel(hi) + 8, data))
            sb.fail("registers", $sformatf("WINDOW reads %08h between cycles %0d and %0d", data, sb.rel(lo),
                                           sb.rel(hi)));
        end
        default:
          if (number >= TOP_BUDGET_LEFT && number < TOP_BUDGET_LEFT + 8 && quiet()) begin
            int q = number - TOP_BUDGET_LEFT;
            int lo_a, hi_a, lo_b, hi_b;
            sb.schedule.extend(sb.rel(hi) + RELOAD_EARLY + 1, sb.now());
            sb.intake.budget_bounds(q, sb.rel(lo), sb.schedule, lo_a, hi_a);
            sb.intake.budget_bounds(q, sb.rel(hi), sb.schedule, lo_b, hi_b);
            if (lo_b < lo_a)
              lo_a = lo_b;
            if (hi_b > hi_a)
              hi_a = hi_b;
            if (data[15:0] < lo_a || data[15:0] > hi_a)
              sb.fail("registers", $sformatf("BUDGET_LEFT of P%0d reads %0d, expected %0d to %0d", q, data[15:0],
                                             lo_a, hi_a));
          end
      endcase
    end else begin
      int c = target - 1;
      case (number)
        CH_STATUS: begin
          bit pending_drop = sb.ecc_armed[c] && ecc_outcome(sb.ecc_double[c], sb.ecc_bit[c]) == ECC_DROPPED;
          int low, high;
          cycles(10);
          for (int i = 0; i < sb.open_requests[c].size(); i++)
            if (sb.open_requests[c][i].ecc_expect == ECC_DROPPED)
              pending_drop = 1;
          if (sb.phy_complete[c] && sb.phy_change_raw[c] + 4 <= lo && data[0] !== 1'b1)
            sb.fail("registers", $sformatf("STATUS%0d init complete reads 0", c));
          if ((!sb.phy_complete[c] || sb.phy_change_raw[c] > hi) && data[0] !== 1'b0)
            sb.fail("registers", $sformatf("STATUS%0d init complete reads 1 before the PHY", c));
          if (!sb.manual_nop[c]) begin
            if (sb.manual_write_hi[c] <= lo && (sb.manual[c].size() > 0 || sb.manual_done_raw[c] > hi + 2) &&
                sb.manual_write_hi[c] != NEVER && data[1] !== 1'b1)
              sb.fail("registers", $sformatf("STATUS%0d manual pending reads 0 before the command", c));
            if (sb.manual[c].size() == 0 && sb.manual_done_raw[c] + 4 < lo && data[1] !== 1'b0)
              sb.fail("registers", $sformatf("STATUS%0d manual pending reads 1 after the command", c));
          end
          if (sb.debt8_sure[c] != NEVER && sb.debt8_sure[c] + 4 < lo && data[2] !== 1'b1)
            sb.fail("registers", $sformatf("STATUS%0d forced refresh reads 0 after the debt reached 8", c));
          if ((sb.debt8_maybe[c] == NEVER || sb.debt8_maybe[c] > hi) && data[2] !== 1'b0)
            sb.fail("registers", $sformatf("STATUS%0d forced refresh reads 1, debt never reached 8", c));
          if (sb.ecc_status[c] && sb.ecc_drop_raw[c] < lo && data[3] !== 1'b1)
            sb.fail("registers", $sformatf("STATUS%0d ECC error reads 0 after a drop", c));
          if (!sb.ecc_status[c] && !pending_drop && data[3] !== 1'b0)
            sb.fail("registers", $sformatf("STATUS%0d ECC error reads 1 without a drop", c));
          if (data[4] !== sb.manual_refused[c])
            sb.fail("registers", $sformatf("STATUS%0d manual refused reads %b, expected %b", c, data[4],
                                           sb.manual_refused[c]));
          sb.debt_range(c, lo, hi, low, high);
          if (data[11:8] < low || data[11:8] > high)
            sb.fail("registers", $sformatf("STATUS%0d refresh debt %0d, expected %0d to %0d", c, data[11:8], low,
                                           high));
        end
        CH_ECC_COUNT:
          if (sb.outstanding_channel(c) == 0 && sb.verdict_queue.size() == 0 && data[15:0] != sb.ecc_count[c])
            sb.fail("registers", $sformatf("ECC_COUNT%0d reads %0d, expected %0d", c, data[15:0], sb.ecc_count[c]));
        CH_ECC_INJECT:
          if (quiet() && data[1:0] != sb.regs.inject_arm[c])
            sb.fail("registers", $sformatf("ECC_INJECT%0d arm bits %b, expected %b", c, data[1:0],
                                           sb.regs.inject_arm[c]));
        CH_CMD_COUNT: begin
          int low, high;
          cycles(6);
          low  = sb.count_columns(c, lo - 4);
          high = sb.count_columns(c, hi + 2);
          if (data < low || data > high)
            sb.fail("registers", $sformatf("CMD_COUNT%0d reads %0d, expected %0d to %0d", c, data, low, high));
        end
        default: ;
      endcase
    end
  endtask

  // One process makes every access, so that its checks are elaborated once
  class register_job;
    bit        write;
    int        target;
    int        number;
    bit [31:0] value;
    bit [31:0] data;
    bit        done;
  endclass

  register_job jobs [$];

  initial begin
    register_job job;
    forever begin
      while (jobs.size() == 0)
        @(posedge clk);
      job = jobs.pop_front();
      serve_access(job);
      job.done = 1;
    end
  end

  task automatic serve_access(register_job job);
    int        op;
    longint    lo;
    longint    hi;
    bit        write  = job.write;
    int        target = job.target;
    int        number = job.number;
    bit [31:0] value  = job.value;
    bit [31:0] data;
    longint    start;
    int        resets;

    // The ring node sees the end of a core reset a few ring cycles late
    while (sb.core_up && sb.now() < 12)
      @(posedge clk);
    start  = sb.raw;
    resets = sb.core_resets;
    if (write)
      before_write(target, number, value, start);
    u_ring.access(write ? 1 : 0, target, number, value, op, data, lo, hi);
    job.data = data;
    if (sb.core_resets != resets || !sb.core_up || !rst_n)
      return;
    if (target > 4) begin
      if (op != 3)
        sb.fail("registers", $sformatf("target %0d answered with operation %0d, error expected", target, op));
      return;
    end
    if (op != 2) begin
      sb.fail("registers", $sformatf("%s of target %0d register %02h answered with operation %0d",
                                     write ? "write" : "read", target, number, op));
      return;
    end
    if (write)
      after_write(target, number, value, lo, hi);
    check_register(target, number, data, lo, hi);
  endtask

  task automatic reg_access(bit write, int target, int number, bit [31:0] value, output bit [31:0] data);
    register_job job = new();
    job.write  = write;
    job.target = target;
    job.number = number;
    job.value  = value;
    jobs.push_back(job);
    while (!job.done)
      @(posedge clk);
    data = job.data;
  endtask

  task automatic reg_write(int target, int number, bit [31:0] value);
    bit [31:0] data;
    reg_access(1, target, number, value, data);
  endtask

  task automatic reg_read(int target, int number, output bit [31:0] data);
    reg_access(0, target, number, 0, data);
  endtask

  task automatic reg_check(int target, int number);
    bit [31:0] data;
    reg_access(0, target, number, 0, data);
  endtask

  // =========================================================================
  // Channel bring-up
  // =========================================================================

  function automatic bit [31:0] manual_value(mcs_cmd_e cmd, bit [2:0] bank, bit [14:0] address);
    bit [2:0] code;
    case (cmd)
      CMD_PRE: code = 3'b010;
      CMD_REF: code = 3'b001;
      CMD_MRS: code = 3'b000;
      CMD_NOP: code = 3'b111;
      CMD_ACT: code = 3'b011;
      CMD_RD:  code = 3'b101;
      CMD_WR:  code = 3'b100;
      default: code = 3'b110;
    endcase
    return {11'b0, address, bank, code};
  endfunction

  task automatic manual(int c, mcs_cmd_e cmd, bit [2:0] bank, bit [14:0] address);
    reg_write(c + 1, CH_MANUAL, manual_value(cmd, bank, address));
    if (cmd inside {CMD_PRE, CMD_REF, CMD_MRS, CMD_NOP})
      wait_manual(c);
  endtask

  task automatic wait_manual(int c);
    bit [31:0] status;
    int        polls = 0;
    do begin
      reg_read(c + 1, CH_STATUS, status);
      polls++;
    end while (status[1] && polls < 200 && sb.core_up);
    if (status[1])
      sb.fail("bench", $sformatf("channel %0d manual command still pending", c));
    sb.manual_nop[c] = 0;
    if (sb.manual[c].size() > 0)
      sb.fail("window", $sformatf("channel %0d manual %s done by STATUS but never seen on DFI", c,
                                  command_name(sb.manual[c][0].cmd)));
  endtask

  task automatic init_dram(int c, bit full);
    bit [31:0] status;
    int        polls = 0;
    reg_write(c + 1, CH_CTRL, 32'h2);
    if (full) begin
      reg_write(c + 1, CH_CTRL, 32'hA);
      do begin
        reg_read(c + 1, CH_STATUS, status);
        polls++;
      end while (!status[0] && polls < 50);
      if (!status[0])
        sb.fail("bench", $sformatf("channel %0d never reported init complete", c));
      reg_write(c + 1, CH_CTRL, 32'h2);
      manual(c, CMD_NOP, 0, 0);
      manual(c, CMD_PRE, 0, 15'h0400);
      manual(c, CMD_MRS, 2, 15'h0000);
      manual(c, CMD_MRS, 3, 15'h0000);
      manual(c, CMD_MRS, 1, 15'h0004);
      manual(c, CMD_MRS, 0, 15'h0953);
      manual(c, CMD_PRE, 0, 15'h0400);
      manual(c, CMD_REF, 0, 15'h0000);
      manual(c, CMD_REF, 0, 15'h0000);
      manual(c, CMD_MRS, 0, 15'h0853);
      manual(c, CMD_MRS, 1, 15'h0384);
      manual(c, CMD_MRS, 1, 15'h0004);
      manual(c, CMD_MRS, 3, 15'h4000 | (15'h1 << c));
      manual(c, CMD_PRE, 6, 15'h7BFF);
    end else begin
      manual(c, CMD_PRE, 0, 15'h0400);
      manual(c, CMD_REF, 0, 15'h0000);
      manual(c, CMD_MRS, 0, 15'h0853);
    end
  endtask

  task automatic enable(int c);
    reg_write(c + 1, CH_CTRL, 32'h3);
  endtask

  task automatic setup(bit [3:0] channels, bit full);
    reg_write(0, TOP_DRAM_WINDOW, WINDOW_VALUE);
    for (int c = 0; c < 4; c++)
      if (channels[c]) begin
        init_dram(c, full);
        enable(c);
      end
  endtask

  // =========================================================================
  // Slot table
  // =========================================================================

  function automatic bit [23:0] crit_value(int levels [8]);
    bit [23:0] value = 0;
    for (int q = 0; q < 8; q++)
      value[3 * q +: 3] = levels[q];
    return value;
  endfunction

  task automatic load_table(bit [31:0] entries [$], bit arm);
    bit [31:0] data;
    reg_write(0, TOP_TABLE_ADDR, 0);
    foreach (entries[i])
      reg_write(0, TOP_TABLE_DATA, entries[i]);
    reg_check(0, TOP_TABLE_ADDR);
    reg_write(0, TOP_TABLE_ADDR, 0);
    reg_check(0, TOP_TABLE_DATA);
    if (arm)
      reg_write(0, TOP_TABLE_CTRL, {30'b0, 1'b1, sb.regs.run});
  endtask

  // RUN must land well clear of an epoch so that its epoch is known
  task automatic start_table();
    while (sb.now() % 4096 > 4096 - 300 || sb.now() % 4096 < 8)
      @(posedge clk);
    reg_write(0, TOP_TABLE_CTRL, 32'h1);
    wait_cycle(sb.schedule.epoch + 4);
  endtask

  function automatic mcs_window window_now();
    return sb.schedule.find(sb.now(), sb.now());
  endfunction

  // Waits for a window of the given owner and kind with room left
  task automatic wait_window(int kind, int owner, int room, int skip = 0);
    int waited = 0;
    forever begin
      mcs_window w = window_now();
      if (w != null && !w.endless && w.kind == kind && (kind != KIND_PARTITION || w.owner == owner) &&
          w.finish() - sb.now() >= room && sb.now() - w.start >= skip)
        return;
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        sb.fail("bench", $sformatf("no window of kind %0d owner %0d came", kind, owner));
        return;
      end
    end
  endtask

  // =========================================================================
  // Requests
  // =========================================================================

  function automatic bit [39:0] address_of(int channel, int bank, int row, int column);
    return mcs_request::make_address(WINDOW_VALUE, row[14:0], bank[2:0], channel[1:0], column[9:0]);
  endfunction

  function automatic mcs_request request(int part, bit write, int channel, int bank, int row, int column);
    return u_driver.new_request(part, write, address_of(channel, bank, row, column));
  endfunction

  function automatic mcs_request send(int part, bit write, int channel, int bank, int row, int column);
    mcs_request r = request(part, write, channel, bank, row, column);
    u_driver.push(r);
    return r;
  endfunction

  task automatic wait_done(mcs_request r, int limit);
    int waited = 0;
    while (!(r.complete || r.dropped || r.final_cause == CAUSE_ADDRESS) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(r.complete || r.dropped || r.final_cause == CAUSE_ADDRESS))
      sb.fail("bench", $sformatf("%s not done after %0d cycles", r.describe(), limit));
  endtask

  task automatic wait_verdicts();
    int waited = 0;
    while ((!u_driver.idle_now() || sb.verdict_queue.size() > 0) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // =========================================================================
  // Workload: row-hit throughput and sustained rate
  // =========================================================================

  task automatic test_workload();
    bit [31:0] entries [$];
    int        pass_length;
    longint    pass0;
    int        column [8][4];
    real       worst_rate;
    real       worst_sustained;
    real       bound;
    int        slots;
    int        count [3];

    setup(4'hF, 0);
    reg_write(0, TOP_CRIT, crit_value('{6, 5, 1, 0, 0, 0, 0, 0}));
    entries = '{make_entry(0, KIND_PARTITION, 240, 0), make_entry(1, KIND_PARTITION, 240, 0),
                make_entry(5, KIND_MAINTENANCE, 96, 0), make_entry(7, KIND_IDLE, 96, 1)};
    pass_length = 672;
    load_table(entries, 1);
    u_driver.queue_backoff = 6;
    u_driver.credit_aware  = 1;
    start_table();
    pass0 = sb.schedule.epoch + 4;

    // Owners keep four banks each on one row, backfill reads the same rows
    while (sb.now() < pass0 + 6 * pass_length) begin
      for (int part = 0; part < 3; part++)
        while (u_driver.waiting(part) < 160) begin
          int c = count[part] % 4;
          int bank;
          int row;
          if (part == 2)
            bank = $urandom_range(0, 7);
          else
            bank = (part == 0 ? 0 : 4) + (count[part] / 4) % 4;
          row = (bank < 4) ? 16'h0100 + c : 16'h0200 + c;
          void'(send(part, 0, c, bank, row, (column[part][c] * 16 + (part == 2 ? 8 : 0)) % 1024));
          column[part][c]++;
          count[part]++;
        end
      @(posedge clk);
    end
    drain(20000);

    // Row-hit rate inside owner windows of passes 1 to 4
    worst_rate      = 1.0e9;
    worst_sustained = 1.0e9;
    for (int c = 0; c < 4; c++) begin
      longint span  = 0;
      longint count = 0;
      int     total = 0;
      real    rate;
      real    sustained;
      for (int i = 0; i < sb.closed_windows[c].size(); i++) begin
        mcs_window w = sb.closed_windows[c][i];
        if (w.start < pass0 + pass_length || w.start >= pass0 + 5 * pass_length || w.kind != KIND_PARTITION)
          continue;
        $display("channel %0d window at %0d: %0d columns from DRAM clock %0d to %0d, %0d after the last row command from %0d",
                 c, w.start, sb.closed_columns[c][i], sb.closed_first[c][i] - 2 * w.start,
                 sb.closed_last[c][i] - 2 * w.start, sb.closed_steady[c][i],
                 sb.closed_steady_first[c][i] - 2 * w.start);
        if (sb.closed_steady[c][i] < 2)
          continue;
        count += sb.closed_steady[c][i] - 1;
        span  += sb.closed_last[c][i] - sb.closed_steady_first[c][i];
      end
      rate = (span > 0) ? count * 16.0 * 1000.0 / (span * period_ns / 2.0) : 0.0;
      for (int i = 0; i < sb.column_raws[c].size(); i++) begin
        longint at = sb.rel(sb.column_raws[c][i]);
        if (at >= pass0 + pass_length && at < pass0 + 5 * pass_length)
          total++;
      end
      sustained = total * 16.0 * 1000.0 / (4.0 * pass_length * period_ns);
      $display("channel %0d: %0d column intervals over %0d DRAM clocks in owner windows, %0.1f MB/s; %0d columns in 4 passes, %0.1f MB/s",
               c, count, span, rate, total, sustained);
      if (rate < worst_rate)
        worst_rate = rate;
      if (sustained < worst_sustained)
        worst_sustained = sustained;
    end

    // What the table allows: every column whose data ends inside a non-maintenance window
    slots = 0;
    foreach (entries[i])
      if (entry_kind(entries[i]) != KIND_MAINTENANCE)
        slots += (2 * entry_length(entries[i]) - sb.timing[0].cl - 4) / 4 + 1;
    bound = slots * 16.0 * 1000.0 / (pass_length * period_ns);
    $display("FIGURE row_hit_mbps %0.1f", worst_rate);
    $display("FIGURE sustained_mbps %0.1f", worst_sustained);
    $display("FIGURE sustained_bound_mbps %0.1f", bound);
    if (worst_rate < 1100.0)
      sb.fail("workload", $sformatf("row-hit rate %0.1f MB/s below 1100", worst_rate));
    if (worst_sustained > bound + 0.5)
      sb.fail("workload", $sformatf("sustained %0.1f MB/s above the bound %0.1f", worst_sustained, bound));
    if (worst_sustained < 0.8 * bound)
      sb.fail("workload", $sformatf("sustained %0.1f MB/s below 80%% of the bound %0.1f", worst_sustained, bound));
    expected_completed = 2000;
    finish_test();
  endtask

  // =========================================================================
  // Latency of an uncontended owner row hit
  // =========================================================================

  task automatic measure_hit(int part, bit write, int c, int bank, int row, int column, ref int worst);
    mcs_request r;
    mcs_window  w = window_now();
    int         latency;
    if (w == null || w.finish() - sb.now() < 80)
      wait_cycle(w.finish() + 12);
    r = send(part, write, c, bank, row, column);
    wait_done(r, 400);
    if (!r.complete)
      return;
    latency = r.burst0_raw - r.accept_raw;
    if (latency > worst)
      worst = latency;
    if (latency < 8 || latency > 10)
      sb.fail("latency", $sformatf("owner row hit %s took %0d cycles, 8 to 10 expected", r.describe(), latency));
    cycles(24);
  endtask

  // Rewrites the timing of every channel, which must be disabled meanwhile
  task automatic retime(bit [31:0] timing0, bit [31:0] timing1, bit [31:0] timing2);
    drain(3000);
    for (int c = 0; c < 4; c++) begin
      reg_write(c + 1, CH_CTRL, 32'h2);
      reg_write(c + 1, CH_TIMING0, timing0);
      reg_write(c + 1, CH_TIMING1, timing1);
      reg_write(c + 1, CH_TIMING2, timing2);
      enable(c);
    end
  endtask

  // One bank at a time on every channel: a conflict read, a conflict write,
  // a read hit behind the write and a write back to the first row
  task automatic exact_sweep(int row);
    for (int b = 0; b < 8; b++) begin
      mcs_request sent [$];
      mcs_window  w = window_now();
      if (w == null || w.finish() - sb.now() < 400)
        wait_cycle(w.finish() + 12);
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < 4; c++)
          sent.push_back(send(3, k % 2, c, b, row + 16 * (k % 3 != 0) + b, 10'h015 * k));
      foreach (sent[i])
        wait_done(sent[i], 800);
      cycles(4);
    end
  endtask

  function automatic void exact_mode(bit [1:0] kinds);
    for (int c = 0; c < 4; c++)
      sb.exact[c] = kinds;
  endfunction

  // Conflict threshold, tRP' + 2 + tRCD + 2 + CL or WL + 8 + U
  function automatic int conflict_threshold(int c, bit write);
    mcs_timing t    = sb.timing[c];
    int        trp  = (t.trc - t.tras > t.trp) ? t.trc - t.tras : t.trp;
    int        turn = (t.cl + 2 - t.wl > t.wl + t.twtr) ? t.cl + 2 - t.wl : t.wl + t.twtr;
    return trp + 2 + t.trcd + 2 + (write ? t.wl : t.cl) + 8 + turn;
  endfunction

  // Lone conflicts sent across the fit threshold on every channel at once.
  // The opening PRE leaves in cycle a+8, so the request belongs to this
  // window exactly when 2(a+8)+1+T <= 2(S+L); otherwise it waits for the next.
  task automatic conflict_at_threshold(int round, bit write);
    mcs_window  w;
    mcs_request opener [4];
    mcs_request sent [4];
    int         b = round % 8;
    wait_window(KIND_PARTITION, 3, 120);
    w = window_now();
    for (int c = 0; c < 4; c++)
      opener[c] = send(3, 0, c, b, 16'h0240 + round, 0);
    foreach (opener[c])
      wait_done(opener[c], 400);
    wait_cycle(w.finish() - 30 + round % 6);
    for (int c = 0; c < 4; c++)
      sent[c] = send(3, write, c, b, 16'h0260 + round, 16 * c);
    foreach (sent[c]) begin
      longint accept;
      bit     in_window;
      bit     fits;
      wait_done(sent[c], 600);
      accept    = sb.rel(sent[c].accept_raw);
      in_window = sb.rel(sent[c].burst0_raw) < w.finish();
      fits      = 2 * (accept + 8) + 1 + conflict_threshold(c, write) <= 2 * w.finish();
      if (in_window != fits)
        sb.fail("latency", $sformatf("%s accepted %0d cycles before the window end: %s, threshold %0d",
                                     sent[c].describe(), w.finish() - accept,
                                     in_window ? "started although it did not fit" : "waited although it fitted",
                                     conflict_threshold(c, write)));
    end
  endtask

  // Eight closed banks, a request every cycle from the owner and three
  // backfill partitions in turn, because one queue is read at most every
  // third cycle. The first ACT goes on phase 0 and, with a tRRD of 2, the
  // next three follow back to back. A tFAW of 9 then holds the fifth to
  // phase 1 of the cycle right after the fourth, and one of 11 to phase 1
  // of the cycle after an idle one.
  task automatic faw_after_act(int c);
    int     parts [4] = '{3, 0, 1, 2};
    int     first = sb.act_clocks[c].size();
    longint planned [$];
    wait_window(KIND_PARTITION, 3, 150);
    for (int b = 0; b < 8; b++)
      void'(send(parts[b % 4], 0, c, b, 16'h0760 + b, 16 * b));
    drain(2000);
    for (int k = 0; k < 8 && first + k < sb.act_clocks[c].size(); k++) begin
      longint at = (k == 0) ? 2 * (sb.act_clocks[c][first] / 2) : planned[k - 1] + sb.timing[c].trrd;
      if (k >= 4 && planned[k - 4] + sb.timing[c].tfaw > at)
        at = planned[k - 4] + sb.timing[c].tfaw;
      planned.push_back(at);
      if (sb.act_clocks[c][first + k] != at)
        sb.fail("latency", $sformatf("channel %0d: ACT %0d of the tFAW burst at DRAM clock %0d, expected %0d", c, k,
                                     sb.act_clocks[c][first + k] - 2 * sb.base, at - 2 * sb.base));
    end
  endtask

  task automatic test_latency();
    int worst = 0;

    // Refresh stays out of the way. Each channel takes a request every four
    // cycles, so a tRRD of 9 and a tFAW of 40 set the ACT times, and a long
    // tRCD keeps the reads clear of them.
    for (int c = 0; c < 4; c++) begin
      reg_write(c + 1, CH_TIMING3, {8'h00, 16'hFFFF, 8'd91});
      reg_write(c + 1, CH_TIMING0, 32'h5A0D_0550);
      reg_write(c + 1, CH_TIMING1, 32'h0305_2809);
    end
    setup(4'hF, 0);
    reg_write(0, TOP_CRIT, crit_value('{1, 1, 1, 2, 0, 0, 0, 0}));
    load_table('{make_entry(3, KIND_PARTITION, 3000, 1)}, 1);
    start_table();

    // Eight closed banks a channel: ACTs at exactly tRRD and tFAW
    exact_mode(2'b01);
    for (int b = 0; b < 8; b++)
      for (int c = 0; c < 4; c++)
        void'(send(3, 0, c, b, 16'h0040 + b, 0));
    drain(3000);
    exact_mode(2'b00);
    for (int c = 0; c < 4; c++) begin
      longint planned [$];
      for (int k = 0; k < 8 && k < sb.act_clocks[c].size(); k++) begin
        longint at = (k == 0) ? sb.act_clocks[c][0] : planned[k - 1] + sb.timing[c].trrd;
        if (k >= 4 && planned[k - 4] + sb.timing[c].tfaw > at)
          at = planned[k - 4] + sb.timing[c].tfaw;
        planned.push_back(at);
        if (sb.act_clocks[c][k] != at)
          sb.fail("latency", $sformatf("channel %0d: ACT %0d of the burst at DRAM clock %0d, expected %0d", c, k,
                                       sb.act_clocks[c][k] - 2 * sb.base, at - 2 * sb.base));
      end
    end
    retime(32'h120D_0505, 32'h0305_0E03, 32'h0004_0503);

    for (int rep = 0; rep < 2; rep++)
      for (int c = 0; c < 4; c++)
        for (int b = 0; b < 8; b++)
          measure_hit(3, (b + rep) % 2, c, b, 16'h0040 + b, 16 * (rep * 8 + b) + rep * 5, worst);
    $display("FIGURE owner_hit_latency %0d", worst);

    // Misses and conflicts for reference only
    for (int c = 0; c < 4; c++) begin
      mcs_request r = send(3, c % 2, c, c, 16'h0300, 0);
      wait_done(r, 400);
      $display("conflict on channel %0d: first column %0d cycles after acceptance", c, r.burst0_raw - r.accept_raw);
      cycles(30);
    end

    // Commands that wait only for DRAM timing leave at exactly their minimum
    // distance, over three sets of timing values
    exact_mode(2'b11);
    exact_sweep(16'h0180);
    retime(32'h1A0F_0706, 32'h0406_1304, 32'h0005_0604);
    exact_mode(2'b11);
    exact_sweep(16'h01C0);
    retime(32'h2D1C_0B0D, 32'h0709_1E06, 32'h0005_0606);
    exact_mode(2'b11);
    exact_sweep(16'h0200);
    exact_mode(2'b00);
    for (int c = 0; c < 4; c++)
      $display("channel %0d: %0d commands at their exact minimum distance", c, sb.exact_checked[c]);

    // Conflicting reads and writes at their fit threshold, reset timing
    retime(32'h120D_0505, 32'h0305_0E03, 32'h0004_0503);
    load_table('{make_entry(3, KIND_PARTITION, 200, 1)}, 1);
    wait_swapped();
    for (int round = 0; round < 12; round++)
      conflict_at_threshold(round, round < 6);

    // Fifth ACT held by tFAW to an odd clock, with every bank closed by a
    // manual PRE all in a maintenance window
    load_table('{make_entry(0, KIND_MAINTENANCE, 100, 0), make_entry(3, KIND_PARTITION, 300, 1)}, 1);
    wait_swapped();
    for (int faw = 9; faw <= 11; faw += 2) begin
      retime(32'h5A0D_0550, {16'h0305, faw[7:0], 8'h02}, 32'h0004_0503);
      for (int c = 0; c < 4; c++)
        manual(c, CMD_PRE, 0, 15'h0400);
      for (int c = 0; c < 4; c++)
        faw_after_act(c);
    end
    expected_completed = 300;
    finish_test();
  endtask

  // =========================================================================
  // R1: same-address order
  // =========================================================================

  task automatic same_address_pair(int part, int c, bit first_write, int bank, int row, int column, int turn_bank,
                                   int turn_row, bit turn_write);
    void'(send(part, turn_write, c, turn_bank, turn_row, column));
    void'(send(part, first_write, c, bank, row, column));
    void'(send(part, !first_write, c, bank, row, column ^ 10'h005));
  endtask

  task automatic test_order();
    bit [31:0] entries [$];
    setup(4'hF, 0);
    reg_write(0, TOP_CRIT, crit_value('{0, 0, 3, 0, 0, 3, 1, 0}));
    entries = '{make_entry(2, KIND_PARTITION, 400, 0), make_entry(5, KIND_PARTITION, 160, 0),
                make_entry(0, KIND_MAINTENANCE, 80, 1)};
    load_table(entries, 1);
    start_table();

    // Rows open in banks 0 and 5
    wait_window(KIND_PARTITION, 2, 200);
    for (int c = 0; c < 4; c++) begin
      void'(send(2, 0, c, 0, 16'h0010, 0));
      void'(send(2, 0, c, 5, 16'h0011, 0));
    end
    drain(2000);

    // Pairs behind each turnaround, in the open window
    wait_window(KIND_PARTITION, 2, 300);
    for (int i = 0; i < 8; i++) begin
      same_address_pair(2, i % 4, 1, 0, 16'h0010, 32 * i, 5, 16'h0011, 0);
      same_address_pair(2, i % 4, 0, 0, 16'h0010, 32 * i + 16, 5, 16'h0011, 1);
      cycles(6);
    end
    drain(3000);

    // Pairs sent at each point near the window end
    for (int off = 44; off >= 2; off -= 3) begin
      mcs_window w;
      wait_window(KIND_PARTITION, 2, off + 1);
      w = window_now();
      wait_cycle(w.finish() - off);
      same_address_pair(2, off % 4, off % 2, 0, 16'h0010, (16 * off) % 1024, 5, 16'h0011, !(off % 2));
    end
    drain(4000);

    // Three requests to one address, once plain and once behind a full queue
    wait_window(KIND_PARTITION, 2, 300);
    for (int c = 0; c < 4; c++) begin
      void'(send(2, 1, c, 0, 16'h0010, 10'h100));
      void'(send(2, 0, c, 0, 16'h0010, 10'h101));
      void'(send(2, 1, c, 0, 16'h0010, 10'h10F));
    end
    drain(3000);
    for (int round = 0; round < 2; round++) begin
      wait_window(KIND_PARTITION, 5, 100);
      for (int i = 0; i < 32; i++)
        void'(send(2, i % 2, 1, 1, 16'h0020 + i, 0));
      void'(send(2, 1, 1, 0, 16'h0010, 10'h200 + 16 * round));
      void'(send(2, 0, 1, 0, 16'h0010, 10'h203 + 16 * round));
      void'(send(2, 1, 1, 0, 16'h0010, 10'h20C + 16 * round));
      void'(send(6, 0, 1, 0, 16'h0010, 10'h200 + 16 * round));
      drain(4000);
    end

    // Same block from two partitions, and neighbouring blocks, have no order
    wait_window(KIND_PARTITION, 2, 300);
    for (int i = 0; i < 16; i++) begin
      int c = i % 4;
      void'(send(2, i % 2, c, 0, 16'h0010, 10'h300 + 16 * (i % 3)));
      void'(send(6, !(i % 2), c, 0, 16'h0010, 10'h300 + 16 * (i % 3)));
    end
    drain(3000);

    // The owner evicts from a bank held by the next owner's same-address pair;
    // the pair still issues in order when it comes back
    for (int round = 0; round < 4; round++) begin
      mcs_request owner [4];
      wait_window(KIND_PARTITION, 2, 200);
      for (int c = 0; c < 4; c++) begin
        void'(send(5, round % 2, c, 3, 16'h0040 + round, 10'h100));
        void'(send(5, !(round % 2), c, 3, 16'h0040 + round, 10'h108));
      end
      cycles(24);
      for (int c = 0; c < 4; c++)
        owner[c] = send(2, 0, c, 3, 16'h0050 + round, 10'h000);
      for (int c = 0; c < 4; c++)
        wait_done(owner[c], 300);
    end
    drain(4000);

    // Random pairs and triples on two banks
    for (int i = 0; i < 120; i++) begin
      int c = $urandom_range(0, 3);
      int b = ($urandom_range(0, 1) == 0) ? 0 : 5;
      void'(send(2, $urandom_range(0, 1), c, b, (b == 0) ? 16'h0010 : 16'h0011, 16 * $urandom_range(0, 3) + $urandom_range(0, 15)));
      if (i % 10 == 9)
        cycles($urandom_range(0, 40));
    end
    expected_completed    = 300;
    expected_order_checks = 200;
    finish_test();
  endtask

  // =========================================================================
  // R2: slot fit over a sweep of window lengths
  // =========================================================================

  task automatic random_traffic(int count, int parts [$], int rows, int write_percent, int bad_percent = 0);
    for (int i = 0; i < count; i++) begin
      int         part = parts[$urandom_range(0, parts.size() - 1)];
      int         c    = $urandom_range(0, 3);
      int         b    = $urandom_range(0, 7);
      int         row  = 16'h0400 + b * 16 + $urandom_range(0, rows - 1);
      bit         write = $urandom_range(0, 99) < write_percent;
      mcs_request r;
      r = request(part, write, c, b, row, 16 * $urandom_range(0, 7) + $urandom_range(0, 15));
      if ($urandom_range(0, 99) < bad_percent) begin
        if ($urandom_range(0, 1))
          r.addr[0] = 1'b1;
        else
          r.addr[39:31] = r.addr[39:31] ^ (9'h1 << $urandom_range(0, 8));
      end
      u_driver.push(r);
      while (u_driver.todo.size() > 24)
        @(posedge clk);
    end
  endtask

  task automatic test_fit();
    bit [31:0] entries [$];

    // Refresh comes due at any point of maintenance windows near one tRFC long
    reg_write(1, CH_TIMING3, {8'h00, 16'd300, 8'd54});
    reg_write(2, CH_TIMING3, {8'h00, 16'd300, 8'd54});
    reg_write(3, CH_TIMING3, {8'h00, 16'd140, 8'd46});
    reg_write(4, CH_TIMING3, {8'h00, 16'd150, 8'd50});
    setup(4'hF, 0);
    reg_write(0, TOP_CRIT, crit_value('{0, 4, 1, 4, 0, 0, 0, 0}));
    for (int i = 0; i < 16; i++) begin
      entries.push_back(make_entry((i % 2) ? 3 : 1, KIND_PARTITION, 16 + 3 * i, 0));
      entries.push_back(make_entry(i, KIND_MAINTENANCE, 25 + 3 * i, 0));
    end

    // Lengths below 16 count as 16
    entries.push_back(make_entry(1, KIND_PARTITION, 0, 0));
    entries.push_back(make_entry(3, KIND_PARTITION, 7, 0));
    entries.push_back(make_entry(1, KIND_PARTITION, 15, 0));
    entries.push_back(make_entry(0, KIND_MAINTENANCE, 60, 1));
    load_table(entries, 1);
    start_table();
    random_traffic(1200, '{1, 3, 2, 4}, 2, 40);

    // Owner hits in banks 0 to 3 with a few cycles left, then reads and writes mixed
    for (int round = 0; round < 12; round++) begin
      mcs_window w;
      wait_window(KIND_PARTITION, 1, 8);
      w = window_now();
      wait_cycle(w.finish() - 20 + round);
      for (int b = 0; b < 4; b++)
        void'(send(1, round % 2, round % 4, b, 16'h0400 + b * 16, 16 * b));
      void'(send(2, !(round % 2), round % 4, 5, 16'h0400 + 5 * 16, 0));
    end

    // Refresh comes due while write recovery still runs in one bank: the
    // last writes of the owner window end just before the maintenance window
    drain(6000);
    load_table('{make_entry(1, KIND_PARTITION, 100, 0), make_entry(0, KIND_MAINTENANCE, 120, 1)}, 1);
    wait_swapped();
    for (int round = 0; round < 16; round++) begin
      int         b = round % 8;
      mcs_window  w;
      wait_window(KIND_MAINTENANCE, 0, 8);
      wait_window(KIND_PARTITION, 1, 60);
      w = window_now();
      for (int c = 0; c < 4; c++)
        void'(send(1, 1, c, b, 16'h0480 + b, 0));
      wait_cycle(w.finish() - 28 + round / 8);
      for (int k = 1; k < 5; k++)
        for (int c = 0; c < 4; c++)
          void'(send(1, 1, c, b, 16'h0480 + b, 16 * k + c));
    end
    expected_completed = 1000;
    finish_test();
  endtask

  // =========================================================================
  // R3: a bank full of entries that cannot issue
  // =========================================================================

  task automatic owner_hit_behind(int c, string label);
    mcs_request opener;
    mcs_request hit;
    int         latency;
    opener = send(1, 0, c, 0, 16'h0700, 0);
    wait_done(opener, 600);
    cycles(10);
    for (int i = 0; i < 8; i++)
      void'(send(2, 0, c, 0, 16'h0710 + i, 0));
    cycles(20);
    hit = send(1, 1, c, 0, 16'h0700, 10'h040);
    wait_done(hit, 600);
    latency = hit.burst0_raw - hit.accept_raw;
    $display("%s: owner row hit %0d cycles behind next-owner prefetches", label, latency);
    if (latency > 10)
      sb.fail("owner", $sformatf("%s: owner row hit took %0d cycles, at most 10", label, latency));
  endtask

  task automatic test_owner();
    bit [31:0] entries [$];
    setup(4'hF, 0);
    reg_write(0, TOP_CRIT, crit_value('{2, 2, 2, 2, 0, 0, 0, 0}));
    entries = '{make_entry(0, KIND_PARTITION, 200, 0), make_entry(1, KIND_PARTITION, 200, 0),
                make_entry(2, KIND_PARTITION, 200, 0), make_entry(3, KIND_PARTITION, 120, 0),
                make_entry(0, KIND_MAINTENANCE, 64, 1)};
    load_table(entries, 1);
    start_table();

    // Next owner's prefetches fill bank 0 in the owner's window
    for (int c = 0; c < 4; c++) begin
      wait_window(KIND_PARTITION, 1, 150);
      owner_hit_behind(c, $sformatf("channel %0d prefetch", c));
    end

    // Previous owner's leftovers and a later owner's requests fill bank 0
    for (int c = 0; c < 4; c++) begin
      mcs_window  w;
      mcs_request hit;
      int         latency;
      wait_window(KIND_PARTITION, 0, 20);
      w = window_now();
      wait_cycle(w.finish() - 8);
      for (int i = 0; i < 6; i++)
        void'(send(0, i % 2, c, 0, 16'h0720 + i, 0));
      for (int i = 0; i < 4; i++)
        void'(send(3, 0, c, 0, 16'h0730 + i, 0));
      wait_window(KIND_PARTITION, 1, 100);
      hit = send(1, 0, c, 1, 16'h0700, 0);
      wait_done(hit, 600);
      hit = send(1, 1, c, 1, 16'h0700, 10'h010);
      wait_done(hit, 600);
      latency = hit.burst0_raw - hit.accept_raw;
      if (latency > 10)
        sb.fail("owner", $sformatf("channel %0d: owner row hit took %0d cycles beside leftovers", c, latency));
      hit = send(1, 0, c, 0, 16'h0700, 10'h080);
      wait_done(hit, 600);
      hit = send(1, 0, c, 0, 16'h0700, 10'h090);
      wait_done(hit, 600);
      latency = hit.burst0_raw - hit.accept_raw;
      $display("channel %0d: owner row hit in the full bank %0d cycles", c, latency);
      if (latency > 10)
        sb.fail("owner", $sformatf("channel %0d: owner row hit in a bank of leftovers took %0d cycles", c, latency));
    end

    // Random load with every owner's requests waiting across window changes
    random_traffic(600, '{0, 1, 2, 3}, 3, 30);
    issue_order_cases();
    expected_completed = 500;
    finish_test();
  endtask

  // =========================================================================
  // Issue order and loader turns
  // =========================================================================

  // With nothing else of the channel waiting for the loader, a forwarded
  // request is inserted in cycle a+7, in time for the command that leaves in
  // cycle a+8
  task automatic place(mcs_request r);
    int waited = 0;
    while (!r.forwarded && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (!r.forwarded)
      sb.fail("bench", $sformatf("%s never forwarded", r.describe()));
    else
      r.present_raw = r.accept_raw + 8;
  endtask

  // Two row hits of the next owner fill a bank window in the owner's window,
  // and both go as backfill columns at once, in every entry of every bank
  task automatic backfill_hits_each_entry(int c);
    for (int b = 0; b < 8; b++) begin
      mcs_request opener;
      mcs_request hits [2];
      wait_window(KIND_PARTITION, 0, 120);
      opener = send(1, 0, c, b, 16'h0800 + 8 * c + b, 0);
      wait_done(opener, 400);
      for (int k = 0; k < 2; k++)
        hits[k] = send(1, k, c, b, 16'h0800 + 8 * c + b, 16 * (k + 1));
      foreach (hits[k])
        place(hits[k]);
      foreach (hits[k])
        wait_done(hits[k], 400);
    end
  endtask

  // Backfill hits of P2 run in bank 5 when the owner's conflict arrives; once
  // the owner's entry is in the bank window no P2 request starts there
  task automatic owner_row_holds_backfill(int k);
    int         c = k % 4;
    mcs_request opener;
    mcs_request fills [3];
    mcs_request owner;
    wait_window(KIND_PARTITION, 0, 150);
    opener = send(2, 0, c, 5, 16'h0820 + k, 0);
    wait_done(opener, 400);
    for (int i = 0; i < 3; i++)
      fills[i] = send(2, i != 1, c, 5, 16'h0820 + k, 16 * (i + 1));
    cycles(k);
    owner = send(0, 0, c, 5, 16'h0830 + k, 0);
    place(owner);
    wait_done(owner, 600);
    foreach (fills[i])
      wait_done(fills[i], 600);
  endtask

  // An owner request whose queue word has a double error is dropped and
  // evicts nothing, although its bank window is full of the next owner's
  // entries: the blocked one goes as soon as the started one has finished.
  // A tRP of 200 holds the started conflict's ACT while the error is armed.
  task automatic drop_beside_backfill(int c);
    mcs_request opener;
    mcs_request started;
    mcs_request held;
    mcs_request dropped;
    reg_write(c + 1, CH_CTRL, 32'h2);
    reg_write(c + 1, CH_TIMING0, 32'h120D_C805);
    enable(c);
    wait_window(KIND_PARTITION, 0, 400);
    opener = send(1, 0, c, 6, 16'h0840, 0);
    wait_done(opener, 400);
    started = send(1, 1, c, 6, 16'h0850, 0);
    held    = send(1, 0, c, 6, 16'h0850, 10'h004);
    place(held);
    reg_write(c + 1, CH_ECC_INJECT, {24'b0, 6'd2, 1'b1, 1'b0});
    dropped = send(0, 0, c, 6, 16'h0860, 0);
    wait_done(dropped, 600);
    wait_done(started, 600);
    wait_done(held, 600);
    if (!dropped.dropped)
      sb.fail("owner", $sformatf("channel %0d: %s with a double error was not dropped", c, dropped.describe()));
    drain(2000);
    reg_write(c + 1, CH_CTRL, 32'h2);
    reg_write(c + 1, CH_TIMING0, 32'h120D_0505);
    enable(c);
  endtask

  // In an idle window no partition owns, so a bank window takes one request
  // at a time and the loader's turns show in the issue order. P2 and P3 each
  // queue four row hits to one bank, and their first bursts alternate.
  task automatic loader_turns(int c);
    mcs_request opener;
    mcs_request sent [$];
    mcs_request issued [$];
    wait_window(KIND_IDLE, 0, 400);
    opener = send(2, 0, c, 4, 16'h0880 + c, 0);
    wait_done(opener, 400);
    for (int i = 0; i < 8; i++)
      sent.push_back(send(2 + i % 2, 0, c, 4, 16'h0880 + c, 16 * (i + 1)));
    foreach (sent[i])
      wait_done(sent[i], 800);
    issued = sent;
    issued.sort(r) with (r.burst0_raw);
    for (int i = 1; i < issued.size(); i++)
      if (issued[i].part == issued[i - 1].part)
        sb.fail("owner", $sformatf("channel %0d: loader served P%0d twice in turn, %s after %s", c,
                                   issued[i].part, issued[i].describe(), issued[i - 1].describe()));
  endtask

  // After a PRE all, an owner read to a closed bank that has room for a row
  // hit but not for its ACT waits for the owner's next window. A cycle more
  // of room lets it start at once.
  task automatic closed_at_threshold(int c);
    mcs_timing t    = sb.timing[c];
    int        turn = (t.cl + 2 - t.wl > t.wl + t.twtr) ? t.cl + 2 - t.wl : t.wl + t.twtr;
    int        hit  = t.cl + 8 + turn;
    int        act  = t.trcd + 2 + hit;
    manual(c, CMD_PRE, 0, 15'h0400);
    for (int k = 0; k < 4; k++) begin
      mcs_window  w;
      mcs_request r;
      longint     room;
      bit         fits;
      wait_window(KIND_PARTITION, 0, 60);
      w = window_now();
      wait_cycle(w.finish() - 20 - k);
      r = send(0, 0, c, k, 16'h08A0 + k, 0);
      wait_done(r, 3000);
      room = 2 * w.finish() - (2 * (sb.rel(r.accept_raw) + 8) + 1);
      fits = room >= act;
      if (k < 3 && room < hit)
        sb.fail("owner", $sformatf("channel %0d: closed-bank case %0d has %0d DRAM clocks, below a row hit's %0d", c, k,
                                   room, hit));
      if ((sb.rel(r.burst0_raw) < w.finish()) != fits)
        sb.fail("owner", $sformatf("channel %0d: %s to a closed bank with %0d DRAM clocks of room, threshold %0d: %s", c,
                                   r.describe(), room, act, fits ? "waited although it fitted" :
                                   "started although only a row hit fitted"));
    end
  endtask

  // A backfill conflict's PRE and an owner row hit's first burst leave in
  // adjacent cycles, two queues apart, and a tRP of 6 makes the conflict's
  // ACT legal on the clock of the hit's second burst: the burst goes first
  task automatic started_column_before_act(int c);
    for (int trp = 5; trp <= 7; trp++) begin
      mcs_request opener [2];
      mcs_request conflict;
      mcs_request hit;
      reg_write(c + 1, CH_CTRL, 32'h2);
      reg_write(c + 1, CH_TIMING0, {24'h120D_00, 8'd5} | (trp << 8));
      enable(c);
      wait_window(KIND_PARTITION, 0, 200);
      opener[0] = send(0, 0, c, 3, 16'h08C0 + trp, 0);
      opener[1] = send(0, 0, c, 1, 16'h08D0 + trp, 0);
      foreach (opener[i])
        wait_done(opener[i], 400);
      cycles(20);
      conflict = send(2, 0, c, 3, 16'h08E0 + trp, 0);
      hit      = send(0, 0, c, 1, 16'h08D0 + trp, 10'h040);
      wait_done(conflict, 400);
      wait_done(hit, 400);
    end
    drain(2000);
    reg_write(c + 1, CH_CTRL, 32'h2);
    reg_write(c + 1, CH_TIMING0, 32'h120D_0505);
    enable(c);
  endtask

  task automatic issue_order_cases();
    drain(3000);
    reg_write(0, TOP_CRIT, crit_value('{3, 1, 1, 0, 0, 0, 0, 0}));
    load_table('{make_entry(0, KIND_PARTITION, 800, 0), make_entry(1, KIND_PARTITION, 100, 0),
                 make_entry(0, KIND_MAINTENANCE, 64, 1)}, 1);
    wait_swapped();
    for (int c = 0; c < 4; c++)
      backfill_hits_each_entry(c);
    for (int k = 0; k < 12; k++)
      owner_row_holds_backfill(k);
    closed_at_threshold(1);
    load_table('{make_entry(0, KIND_PARTITION, 800, 0), make_entry(1, KIND_PARTITION, 100, 1)}, 1);
    wait_swapped();
    drop_beside_backfill(2);
    for (int c = 0; c < 4; c++)
      started_column_before_act(c);
    load_table('{make_entry(0, KIND_IDLE, 4000, 1)}, 1);
    wait_swapped();
    for (int c = 0; c < 4; c++)
      loader_turns(c);
  endtask

  // =========================================================================
  // R4 and R6: window changes and table swaps
  // =========================================================================

  // Keeps a few requests of each partition waiting on every channel
  bit keep_busy = 1'b0;
  int busy_parts [$];

  initial begin
    keep_busy = 0;
    forever begin
      @(posedge clk);
      if (keep_busy && u_driver.todo.size() < 8) begin
        int part;
        int c;
        int b;
        part = busy_parts[$urandom_range(0, busy_parts.size() - 1)];
        c    = $urandom_range(0, 3);
        b    = $urandom_range(0, 7);
        if (u_driver.waiting(part) < 12 && sb.outstanding_channel(c) < 40) begin
          void'(send(part, $urandom_range(0, 1), c, b, 16'h0500 + 4 * b + $urandom_range(0, 1),
                     16 * $urandom_range(0, 63)));
        end
      end
    end
  end

  // An arm that landed near its sampling point is settled from ACTIVE
  task automatic settle_swap(output bit settled);
    bit [31:0] answer;
    int        op;
    longint    lo;
    longint    hi;
    settled = 0;
    if (!sb.schedule.waiting || sb.now() < sb.schedule.decision_window.finish() + 16)
      return;
    u_ring.access(0, 0, TOP_TABLE_CTRL, 0, op, answer, lo, hi);
    sb.schedule.resolve(answer[2] != sb.schedule.active);
    settled = 1;
  endtask

  task automatic wait_swapped();
    int waited = 0;
    forever begin
      mcs_window w = window_now();
      bit        settled;
      settle_swap(settled);
      if (w != null && !sb.schedule.armed && w.table_index == sb.schedule.active)
        return;
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        sb.fail("windows", "armed swap never took place");
        return;
      end
    end
  endtask

  // The next owner's row hit takes the last free entry of its bank during the
  // window before its own, beside an entry that no window here lets issue.
  // At the change its column is the first command, ahead of a backfill row
  // hit that waited in another bank.
  task automatic next_owner_first(int c);
    mcs_request held;
    mcs_request owner;
    mcs_request fill;
    wait_window(KIND_PARTITION, 4, 60);
    held  = send(4, 0, c, 1, 16'h0680 + c, 0);
    fill  = send(4, 0, c, 2, 16'h0690 + c, 0);
    wait_done(held, 400);
    wait_done(fill, 400);

    wait_window(KIND_PARTITION, 0, 50);
    held = send(4, 1, c, 1, 16'h06A0 + c, 0);
    cycles(12);
    owner = send(1, 0, c, 1, 16'h0680 + c, 10'h040);
    fill  = send(2, 0, c, 2, 16'h0690 + c, 10'h040);
    wait_done(owner, 400);
    wait_done(fill, 400);
    wait_done(held, 600);
    if (!owner.complete || !fill.complete)
      return;
    if (owner.burst0_raw > fill.burst0_raw)
      sb.fail("windows", $sformatf("channel %0d: backfill column in cycle %0d before the next owner's row hit in %0d",
                                   c, sb.rel(fill.burst0_raw), sb.rel(owner.burst0_raw)));
  endtask

  // P7 fills bank 3 late in its own window, then the next owner P5 sends a
  // row hit to that bank around the change. Once the hit reaches its bank
  // window in P5's window it replaces a P7 entry at once, since P7 may not
  // backfill there, and keeps the owner row-hit limit of 10 cycles.
  task automatic victim_at_change(int k);
    int         c = k % 4;
    mcs_request opener;
    mcs_request hit;
    mcs_window  w;
    int         latency;
    wait_window(KIND_PARTITION, 5, 40);
    opener = send(5, 0, c, 3, 16'h06C0 + k, 0);
    wait_done(opener, 400);

    wait_window(KIND_PARTITION, 7, 30);
    w = window_now();
    wait_cycle(w.finish() - 14);
    void'(send(7, 0, c, 3, 16'h06D0 + k, 0));
    void'(send(7, 1, c, 3, 16'h06E0 + k, 0));
    wait_cycle(w.finish() - 11 + k);
    hit = send(5, 0, c, 3, 16'h06C0 + k, 10'h040);
    wait_done(hit, 800);
    if (!hit.complete)
      return;
    latency = hit.burst0_raw - hit.accept_raw;
    $display("windows: P5 row hit accepted %0d cycles before its window, %0d cycles", w.finish() - sb.rel(hit.accept_raw),
             latency);
    if (sb.rel(hit.accept_raw) + 7 >= w.finish() && latency > 10)
      sb.fail("windows", $sformatf("channel %0d: P5 row hit beside P7 entries took %0d cycles", c, latency));
  endtask

  task automatic test_windows();
    bit [31:0] table_a [$];
    bit [31:0] table_b [$];
    bit [31:0] data;
    int        ambiguous = 0;
    int        swaps = 0;
    setup(4'hF, 0);
    reg_write(0, TOP_CRIT, crit_value('{3, 3, 0, 3, 0, 0, 0, 0}));

    // R4: the old owner's entries stay behind at a window change
    table_a = '{make_entry(0, KIND_PARTITION, 60, 0), make_entry(1, KIND_PARTITION, 60, 0),
                make_entry(3, KIND_PARTITION, 40, 1)};
    load_table(table_a, 1);
    start_table();
    for (int round = 0; round < 16; round++) begin
      mcs_window w;
      int        c = round % 4;
      wait_window(KIND_PARTITION, 0, 40);
      w = window_now();
      wait_cycle(w.finish() - 4 - 2 * round);
      void'(send(0, round % 2, c, 3, 16'h0600 + round, 0));
      void'(send(1, 0, c, 3, 16'h0610 + round, 0));
      void'(send(1, 1, c, 2, 16'h0620, 16 * round));
      void'(send(1, 0, c, 1, 16'h0630, 16 * round));
      void'(send(0, 0, c, 3, 16'h0600 + round, 10'h100));
    end
    drain(3000);

    // R6: arm the swap at every point of the last window
    table_a = '{make_entry(0, KIND_PARTITION, 120, 0), make_entry(1, KIND_PARTITION, 64, 1)};
    table_b = '{make_entry(3, KIND_PARTITION, 120, 0), make_entry(1, KIND_PARTITION, 64, 1)};
    load_table(table_a, 1);
    busy_parts = '{0, 1, 3};
    keep_busy  = 1;
    wait_swapped();
    load_table(table_b, 0);
    for (int offset = -36; offset <= 60; offset += 6) begin
      mcs_window w;
      longint    last_start;
      forever begin
        w = window_now();
        if (w != null && !w.endless) begin
          last_start = w.last ? w.start : w.finish();
          if (sb.now() < last_start + offset && !sb.schedule.armed)
            break;
        end
        @(posedge clk);
      end
      wait_cycle(last_start + offset);
      reg_write(0, TOP_TABLE_CTRL, 32'h3);

      // Settle the swap from ACTIVE if the arm landed near its sampling point
      wait_cycle(last_start + 64 + 16);
      begin
        bit settled;
        settle_swap(settled);
        ambiguous += settled;
      end
      reg_check(0, TOP_TABLE_CTRL);
      wait_swapped();
      swaps++;
    end

    // Back to a table that serves every partition, so that all drains
    load_table('{make_entry(0, KIND_PARTITION, 60, 0), make_entry(1, KIND_PARTITION, 60, 0),
                 make_entry(3, KIND_PARTITION, 60, 1)}, 1);
    keep_busy = 0;
    $display("windows: %0d arms, %0d landed near the sampling point, %0d swaps", swaps, ambiguous,
             sb.schedule.swaps);
    wait_swapped();
    if (sb.schedule.swaps < swaps)
      sb.fail("windows", $sformatf("only %0d swaps for %0d arms", sb.schedule.swaps, swaps));
    drain(6000);

    // Requests too late for an idle window must wait through a window where
    // no one may backfill, and go in the idle window after it
    reg_write(0, TOP_CRIT, 0);
    load_table('{make_entry(0, KIND_IDLE, 40, 0), make_entry(0, KIND_PARTITION, 80, 0),
                 make_entry(3, KIND_PARTITION, 60, 1)}, 1);
    wait_swapped();
    for (int round = 0; round < 8; round++) begin
      mcs_window w;
      wait_window(KIND_IDLE, 0, 16);
      w = window_now();
      wait_cycle(w.finish() - 14 + round % 3);
      for (int q = 1; q < 8; q++)
        void'(send(q, (q + round) % 2, (q + round) % 4, q, 16'h0650 + round, 16 * round));
    end
    drain(3000);

    // Next owner's prefetch into the last free entry, then first at the change
    reg_write(0, TOP_CRIT, crit_value('{0, 2, 1, 3, 3, 0, 0, 0}));
    load_table('{make_entry(0, KIND_PARTITION, 80, 0), make_entry(1, KIND_PARTITION, 80, 0),
                 make_entry(4, KIND_PARTITION, 80, 0), make_entry(7, KIND_PARTITION, 60, 0),
                 make_entry(5, KIND_PARTITION, 80, 1)}, 1);
    wait_swapped();
    for (int c = 0; c < 4; c++)
      next_owner_first(c);

    // Owner row hit that replaces an entry of P7 in the first cycle of its window
    for (int k = 0; k < 8; k++)
      victim_at_change(k);
    expected_completed = 300;
    finish_test();
  endtask

  // =========================================================================
  // R5 and R11: notices, data timing and ECC injection
  // =========================================================================

  task automatic ecc_case(int c, bit double_error, int bit_index, int write = -1);
    mcs_request r;
    bit [31:0]  data;
    int         outcome = ecc_outcome(double_error, bit_index);
    reg_write(c + 1, CH_ECC_INJECT, {24'b0, bit_index[5:0], double_error, !double_error});
    reg_check(c + 1, CH_ECC_INJECT);
    wait_window(KIND_PARTITION, 5, 80);
    r = send(5, (write < 0) ? bit_index % 2 : write, c, bit_index % 8, 16'h0800 + bit_index, 16 * (bit_index % 64));
    wait_done(r, 3000);
    cycles(4);
    if (outcome == ECC_DROPPED && !r.dropped)
      sb.fail("ecc", $sformatf("double error at bit %0d was not dropped", bit_index));
    if (outcome != ECC_DROPPED && !r.complete)
      sb.fail("ecc", $sformatf("%s error at bit %0d did not complete", double_error ? "double" : "single", bit_index));
    reg_check(c + 1, CH_ECC_COUNT);
    reg_check(c + 1, CH_ECC_INJECT);
    reg_check(c + 1, CH_STATUS);
    if (outcome == ECC_DROPPED) begin
      reg_write(c + 1, CH_STATUS, 32'h8);
      reg_check(c + 1, CH_STATUS);
    end
  endtask

  task automatic test_notice();
    bit [31:0] entries [$];
    int        singles [$] = '{0, 13, 28, 39, 43, 44, 50, 51, 63};
    int        doubles [$] = '{0, 27, 42, 49, 50, 51, 62, 63};
    setup(4'hF, 0);
    reg_write(2, CH_CTRL, 32'h7);
    reg_write(0, TOP_CRIT, crit_value('{0, 0, 0, 0, 0, 2, 0, 0}));
    entries = '{make_entry(5, KIND_PARTITION, 200, 0), make_entry(0, KIND_MAINTENANCE, 200, 1)};
    load_table(entries, 1);
    start_table();

    // Writes to closed banks put ACT and WR on both phases
    for (int round = 0; round < 6; round++) begin
      wait_window(KIND_PARTITION, 5, 120);
      for (int i = 0; i < 16; i++)
        void'(send(5, 1, i % 4, (i + round) % 8, 16'h0900 + 16 * round + i, 16 * i));
      cycles(3 * round);
      for (int i = 0; i < 8; i++)
        void'(send(5, i % 2, i % 4, (i + round) % 8, 16'h0900 + 16 * round + i, 16 * i + 8));
      drain(3000);
    end
    if (sb.phase1_writes_after_act == 0)
      sb.fail("notice", "no write followed its ACT on phase 1");
    $display("notice: %0d writes on phase 1, %0d of them tRCD after an ACT; %0d reads on phase 1",
             sb.phase1_writes, sb.phase1_writes_after_act, sb.phase1_reads);

    // Single and double errors across the queue word
    foreach (singles[i])
      ecc_case(i % 4, 0, singles[i]);
    foreach (doubles[i])
      ecc_case((i + 1) % 4, 1, doubles[i]);

    // Dropped reads and writes in turn on every channel
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 4; k++)
        ecc_case(c, 1, 4 + 11 * k + c, (k + c) % 2);

    // Dropped entries gave their credits back: 32 fit, the 33rd is refused
    wait_window(KIND_MAINTENANCE, 0, 150);
    for (int i = 0; i < 33; i++)
      void'(send(5, 0, 1, i % 8, 16'h0A00 + i, 0));
    wait_verdicts();
    drain(6000);
    for (int c = 0; c < 4; c++)
      reg_check(c + 1, CH_CMD_COUNT);
    expected_completed = 190;
    finish_test();
  endtask

  // =========================================================================
  // R12, registers, refresh and manual commands
  // =========================================================================

  task automatic register_sweep();
    int unknown_top [$] = '{6'h07, 6'h18, 6'h20, 6'h3F};
    int unknown_ch  [$] = '{6'h0A, 6'h10, 6'h3F};

    // Reset values
    foreach (unknown_top[i])
      reg_check(0, unknown_top[i]);
    for (int n = 0; n <= 6; n++)
      reg_check(0, n);
    for (int q = 0; q < 8; q++) begin
      reg_check(0, TOP_BUDGET + q);
      reg_check(0, TOP_BUDGET_LEFT + q);
    end
    for (int c = 0; c < 4; c++) begin
      foreach (unknown_ch[i])
        reg_check(c + 1, unknown_ch[i]);
      for (int n = 0; n <= 9; n++)
        if (n != CH_MANUAL)
          reg_check(c + 1, n);
    end
    for (int t = 5; t < 16; t += 3)
      reg_check(t, 0);

    // Writable fields and reserved bits
    reg_write(0, TOP_ID, 32'hFFFF_FFFF);
    reg_write(0, TOP_DRAM_WINDOW, 32'hFFFF_FFFF);
    reg_write(0, TOP_DRAM_WINDOW, 32'h0000_0155);
    reg_write(0, TOP_CRIT, 32'hFFFF_FFFF);
    reg_write(0, TOP_CRIT, 32'h00A5_C3E1);
    reg_write(0, TOP_WINDOW, 32'hFFFF_FFFF);
    reg_write(0, TOP_TABLE_ADDR, 32'hFFFF_FF7E);
    reg_write(0, TOP_TABLE_DATA, 32'h1234_5678);
    reg_write(0, TOP_TABLE_DATA, 32'hFEDC_BA98);
    reg_write(0, TOP_TABLE_ADDR, 32'h0000_007E);
    reg_check(0, TOP_TABLE_DATA);
    reg_write(0, TOP_TABLE_ADDR, 32'h0000_007F);
    reg_check(0, TOP_TABLE_DATA);
    reg_write(0, TOP_TABLE_ADDR, 32'h0000_00FF);
    reg_write(0, TOP_TABLE_DATA, 32'h0000_0001);
    reg_check(0, TOP_TABLE_ADDR);
    unknown_top = '{6'h07, 6'h18};
    foreach (unknown_top[i])
      reg_write(0, unknown_top[i], 32'hFFFF_FFFF);
    for (int q = 0; q < 8; q++) begin
      reg_write(0, TOP_BUDGET + q, 32'hABCD_0000 | (q * 16'h1111));
      reg_write(0, TOP_BUDGET_LEFT + q, 32'h0);
    end
    for (int q = 0; q < 8; q++)
      reg_write(0, TOP_BUDGET + q, 32'h0000_FFFF);
    for (int c = 0; c < 4; c++) begin
      reg_write(c + 1, CH_TIMING0, 32'h1A0E_0605 + c);
      reg_write(c + 1, CH_TIMING1, 32'h0406_1003 + (c << 8));
      reg_write(c + 1, CH_TIMING2, 32'hFF04_0503);
      reg_write(c + 1, CH_TIMING3, 32'hFF08_6136 + c);
      reg_write(c + 1, CH_ECC_INJECT, 32'hFFFF_FF00 | (c << 2));
      reg_write(c + 1, CH_STATUS, 32'h0000_001C);
      reg_write(c + 1, 6'h0A, 32'hFFFF_FFFF);
      reg_write(c + 1, CH_CMD_COUNT, 32'hFFFF_FFFF);
      reg_write(c + 1, CH_ECC_COUNT, 32'hFFFF_FFFF);
    end
    for (int c = 0; c < 4; c++) begin
      reg_write(c + 1, CH_TIMING0, 32'h120D_0505);
      reg_write(c + 1, CH_TIMING1, 32'h0305_0E03);
      reg_write(c + 1, CH_TIMING2, 32'h0004_0503);
      reg_write(c + 1, CH_TIMING3, 32'h0008_615B);
    end
    reg_write(0, TOP_CRIT, 0);

    // Frames for other nodes, and responses, pass on unchanged
    u_ring.pass_through({2'd0, 4'd0, 4'd0, 6'h01}, 16'h1111, 16'h2222);
    u_ring.pass_through({2'd1, 4'd2, 4'd1, 6'h00}, 16'h3333, 16'h4444);
    u_ring.pass_through({2'd2, 4'd1, 4'd0, 6'h00}, 16'h5555, 16'h6666);
    u_ring.pass_through({2'd3, 4'd1, 4'd2, 6'h06}, 16'h0000, 16'h0000);
    u_ring.pass_through({2'd1, 4'd15, 4'd3, 6'h3F}, 16'hFFFF, 16'h0001);
    u_ring.gap_mode = 1;
    for (int i = 0; i < 6; i++)
      reg_check(0, TOP_ID);
    u_ring.pass_through({2'd0, 4'd9, 4'd0, 6'h00}, 16'hA5A5, 16'h5A5A);
    u_ring.gap_mode = 0;
  endtask

  task automatic test_init();
    bit [31:0] entries [$];
    bit [31:0] status;
    register_sweep();

    // R12: no refresh debt before the channel is enabled
    reg_write(0, TOP_DRAM_WINDOW, WINDOW_VALUE);
    reg_write(1, CH_TIMING3, {8'h00, 16'd100, 8'd40});
    reg_write(2, CH_TIMING3, {8'h00, 16'd150, 8'd54});
    cycles(1200);
    reg_check(1, CH_STATUS);

    // Initialization over the ring, then refused codes
    init_dram(0, 1);
    init_dram(1, 1);
    init_dram(2, 0);
    init_dram(3, 0);
    manual(1, CMD_ACT, 1, 15'h0123);
    reg_check(2, CH_STATUS);
    manual(1, CMD_RD, 2, 0);
    manual(1, CMD_WR, 3, 0);
    manual(1, CMD_ILLEGAL, 0, 0);
    reg_write(2, CH_STATUS, 32'h10);
    reg_check(2, CH_STATUS);
    manual(1, CMD_NOP, 0, 0);

    // Refresh with no table: every tREFI a refresh follows at once
    enable(0);
    cycles(1000);
    reg_check(1, CH_STATUS);
    if (sb.refreshes[0] < 15)
      sb.fail("refresh", $sformatf("only %0d refreshes in 2000 DRAM clocks at tREFI 100", sb.refreshes[0]));

    // A table whose short maintenance windows never fit a refresh forces some
    enable(2);
    enable(3);
    reg_write(0, TOP_CRIT, crit_value('{2, 2, 0, 0, 0, 0, 0, 0}));
    entries = '{make_entry(0, KIND_PARTITION, 150, 0), make_entry(0, KIND_MAINTENANCE, 16, 0),
                make_entry(1, KIND_PARTITION, 150, 0), make_entry(6, KIND_MAINTENANCE, 64, 0),
                make_entry(2, KIND_IDLE, 20, 1)};
    load_table(entries, 1);
    start_table();
    random_traffic(300, '{0, 1, 2}, 2, 40);

    // Manual commands on a disabled channel wait for a maintenance window that fits tRFC
    for (int i = 0; i < 4; i++) begin
      manual(1, CMD_MRS, 2, 15'h0000 + i);
      manual(1, CMD_PRE, 5, 15'h0000);
      manual(1, CMD_PRE, 0, 15'h0400);
    end
    // A MANUAL write while a command waits is ignored and flagged
    wait_window(KIND_PARTITION, 0, 120);
    reg_write(2, CH_MANUAL, manual_value(CMD_MRS, 3, 15'h0011));
    reg_write(2, CH_MANUAL, manual_value(CMD_PRE, 0, 15'h0400));
    reg_check(2, CH_STATUS);
    wait_manual(1);
    reg_write(2, CH_STATUS, 32'h10);
    reg_check(2, CH_STATUS);

    enable(1);
    random_traffic(200, '{0, 1, 2}, 2, 40);
    for (int c = 0; c < 4; c++)
      reg_check(c + 1, CH_STATUS);
    drain(5000);
    reg_check(1, CH_STATUS);
    if (sb.forced_refreshes[0] == 0)
      sb.fail("refresh", "no forced refresh on channel 0");
    reg_write(1, CH_STATUS, 32'h4);
    reg_check(1, CH_STATUS);
    for (int c = 0; c < 4; c++) begin
      reg_check(c + 1, CH_CMD_COUNT);
      reg_check(0, TOP_WINDOW);
    end
    expected_completed = 400;
    finish_test();
  endtask

  // =========================================================================
  // Refusals: budgets, credits, causes and the refusal state
  // =========================================================================

  // Remaining budgets, exactly, once the verdicts of the sent requests are in
  task automatic budget_read_back(mcs_request sent [8][$], bit [15:0] start [8]);
    bit [31:0] data;
    wait_verdicts();
    cycles(12);
    for (int q = 0; q < 8; q++) begin
      int taken = 0;
      foreach (sent[q][i])
        taken += sent[q][i].forwarded;
      reg_read(0, TOP_BUDGET_LEFT + q, data);
      if (data[15:0] != start[q] - taken)
        sb.fail("refusals", $sformatf("BUDGET_LEFT of P%0d reads %04h after %0d requests from %04h, expected %04h", q,
                                      data[15:0], taken, start[q], start[q] - taken));
    end
  endtask

  task automatic test_refusals();
    bit [31:0]  entries [$];
    mcs_request r;
    reg_write(0, TOP_BUDGET + 4, 5);
    reg_check(0, TOP_BUDGET_LEFT + 4);
    setup(4'h7, 0);
    reg_write(0, TOP_CRIT, crit_value('{4, 0, 0, 0, 2, 0, 2, 1}));
    entries = '{make_entry(0, KIND_PARTITION, 200, 0), make_entry(4, KIND_PARTITION, 100, 0),
                make_entry(6, KIND_PARTITION, 100, 0), make_entry(0, KIND_MAINTENANCE, 600, 1)};
    load_table(entries, 1);
    u_driver.budget_backoff = 150;

    // Before the table runs every budget counts down from 0xFFFF
    begin
      mcs_request sent [8][$];
      for (int i = 0; i < 40; i++)
        for (int q = 0; q < 8; q++)
          if (i < 20 + 3 * q)
            sent[q].push_back(send(q, i % 2, (i + q) % 3, (i + q) % 8, 16'h0E80 + q, 16 * (i % 40)));
      budget_read_back(sent, '{default: 16'hFFFF});
    end
    start_table();

    // Budgets of every bit pattern, read back within one pass
    begin
      bit [15:0]  budgets [8] = '{16'h8000, 16'h7FF0, 16'h0F0F, 16'h00F3, 16'h5A5A, 16'h3C3C, 16'h2AAA, 16'h8081};
      mcs_request sent [8][$];
      for (int q = 0; q < 8; q++)
        reg_write(0, TOP_BUDGET + q, budgets[q]);
      wait_window(KIND_PARTITION, 0, 150);
      wait_window(KIND_MAINTENANCE, 0, 100);
      wait_window(KIND_PARTITION, 0, 160, 24);
      for (int i = 0; i < 18; i++)
        for (int q = 0; q < 8; q++)
          sent[q].push_back(send(q, i % 2, (i + q) % 3, (i + 2 * q) % 8, 16'h0E90 + q, 16 * i));
      budget_read_back(sent, budgets);
      drain(6000);
      for (int q = 0; q < 8; q++)
        reg_write(0, TOP_BUDGET + q, (q == 4) ? 5 : 16'hFFFF);
    end

    // Budget of 5 a pass: the sixth is refused for budget, the seventh for order
    wait_window(KIND_PARTITION, 0, 100, 40);
    for (int i = 0; i < 7; i++)
      void'(send(4, i % 2, i % 3, i, 16'h0B00, 16 * i));
    cycles(30);
    reg_check(0, TOP_BUDGET_LEFT + 4);
    wait_verdicts();
    drain(5000);
    reg_check(0, TOP_BUDGET_LEFT + 4);

    // Requests for a disabled channel are forwarded and wait
    for (int i = 0; i < 4; i++)
      void'(send(0, i % 2, 3, i, 16'h0C00, 0));
    wait_verdicts();
    cycles(200);
    if (sb.outstanding_channel(3) != 4)
      sb.fail("refusals", "requests for the disabled channel did not wait in its queue");

    // 32 credits of P6 on channel 2; then queue, order and address refusals
    wait_window(KIND_MAINTENANCE, 0, 400, 20);
    for (int i = 0; i < 32; i++)
      void'(send(6, i % 2, 2, i % 8, 16'h0D00 + i / 8, 16 * (i / 8)));
    void'(send(6, 1, 2, 0, 16'h0D10, 0));
    void'(send(6, 0, 1, 0, 16'h0D11, 0));
    r = request(6, 0, 1, 1, 16'h0D12, 0);
    r.addr[0] = 1'b1;
    u_driver.push(r);
    r = request(6, 0, 1, 1, 16'h0D12, 0);
    r.addr[39:31] = WINDOW_VALUE ^ 9'h100;
    u_driver.push(r);
    void'(send(7, 0, 2, 7, 16'h0D20, 0));
    void'(send(5, 0, 2, 6, 16'h0D21, 0));
    wait_verdicts();

    // Enable the waiting channel; its requests issue
    init_dram(3, 0);
    enable(3);
    drain(4000);

    // Heavy load on small budgets and few credits
    for (int q = 0; q < 4; q++)
      reg_write(0, TOP_BUDGET + q, 60 + 10 * q);
    u_driver.budget_backoff = 60;
    u_driver.queue_backoff  = 4;
    random_traffic(500, '{0, 4, 6, 7, 1}, 3, 50, 3);
    for (int q = 0; q < 8; q++)
      reg_check(0, TOP_BUDGET_LEFT + q);
    expected_completed = 450;
    finish_test();
  endtask

  // =========================================================================
  // Random traffic with every check on
  // =========================================================================

  task automatic test_random();
    bit [31:0] entries [$];
    int        levels [8];
    int        count = $urandom_range(3, 6);
    bit        has_idle = 0;
    setup(4'hF, 0);
    for (int q = 0; q < 8; q++)
      levels[q] = $urandom_range(0, 7);
    reg_write(0, TOP_CRIT, crit_value(levels));
    for (int i = 0; i < count; i++) begin
      int kind  = $urandom_range(0, 9);
      int k     = (kind < 6) ? KIND_PARTITION : (kind < 8) ? KIND_MAINTENANCE : (kind == 8) ? KIND_IDLE : 3;
      int owner = $urandom_range(0, 7);
      if (i == count - 1 && !has_idle)
        k = KIND_IDLE;
      if (k >= KIND_IDLE)
        has_idle = 1;
      entries.push_back(make_entry(owner, k, $urandom_range(8, 200), i == count - 1));
    end
    foreach (entries[i])
      $display("entry %0d: %08h", i, entries[i]);
    for (int q = 0; q < 8; q++)
      if ($urandom_range(0, 3) == 0)
        reg_write(0, TOP_BUDGET + q, $urandom_range(20, 200));
    load_table(entries, 1);
    start_table();
    u_driver.idle_percent = 10;
    fork
      random_traffic(1500, '{0, 1, 2, 3, 4, 5, 6, 7}, 3, 50, 2);
      begin
        for (int i = 0; i < 12; i++) begin
          int c = $urandom_range(0, 3);
          cycles($urandom_range(50, 300));
          case ($urandom_range(0, 4))
            0: reg_check(c + 1, CH_STATUS);
            1: reg_check(c + 1, CH_CMD_COUNT);
            2: reg_check(0, TOP_WINDOW);
            3: reg_check(0, TOP_TABLE_CTRL);
            default: reg_check(0, TOP_BUDGET_LEFT + $urandom_range(0, 7));
          endcase
        end
      end
    join
    u_driver.idle_percent = 0;
    refresh_across_disable();
    expected_completed = 1000;
    finish_test();
  endtask

  // =========================================================================
  // Refresh count across a disable
  // =========================================================================

  // One channel is disabled late in its refresh interval while the others
  // take requests, and enabled again with requests waiting. The count holds
  // over the disable, so the next refresh is owed once the rest of the
  // interval has been counted, well before a whole tREFI from the enable,
  // and STATUS is read then. ODT is set with the disable and cleared with
  // the enable, so that both cycles show at the DFI port.
  task automatic refresh_across_disable();
    int         c      = seed % 4;
    int         trefi  = sb.count_refi[c];
    int         waited = 0;
    int         owed_then;
    int         owed_now;
    int         unused;
    longint     count_lo;
    longint     count_hi;
    mcs_request sent [$];

    drain(20000);
    while (!(sb.count_bounds(c, 2 * sb.raw, count_lo, count_hi) && count_lo >= trefi / 2 &&
             count_hi <= trefi - 300)) begin
      @(posedge clk);
      waited++;
      if (waited > trefi) begin
        sb.fail("refresh", $sformatf("channel %0d: count not known late in its interval", c));
        return;
      end
    end
    reg_write(c + 1, CH_CTRL, 32'h6);
    void'(sb.count_bounds(c, 2 * sb.raw, count_lo, count_hi));

    // Requests for every channel; those of the disabled one wait
    for (int i = 0; i < 16; i++)
      sent.push_back(send(i % 8, i % 2, (c + i) % 4, i % 8, 16'h0F00 + i, 16 * i));
    cycles(100);
    reg_check(c + 1, CH_STATUS);
    cycles(60);
    sb.increments(c, 2 * sb.raw, owed_then, unused);
    reg_write(c + 1, CH_CTRL, 32'h3);

    waited = 0;
    do begin
      @(posedge clk);
      sb.increments(c, 2 * sb.raw, owed_now, unused);
      waited++;
    end while (owed_now == owed_then && waited < trefi);
    if (owed_now == owed_then)
      sb.fail("refresh", $sformatf("channel %0d: no refresh owed within tREFI of the enable", c));
    $display("refresh: channel %0d disabled with %0d to %0d of tREFI %0d counted, next refresh owed in cycle %0d after the enable",
             c, count_lo, count_hi, trefi, sb.now() - sb.rel(sb.enable_lo[c] / 2));
    reg_check(c + 1, CH_STATUS);
    foreach (sent[i])
      wait_done(sent[i], 4000);
    owed_while_disabled(c);
  endtask

  // With debt owed, the channel is disabled over a maintenance window that
  // fits a refresh, which must still be served
  task automatic owed_while_disabled(int c);
    int        needed  = cycles_needed(refresh_threshold(sb.timing[c], 1)) + 8;
    int        fitting = 0;
    int        waited  = 0;
    int        paid;
    int        lo, hi;
    bit        ready;
    longint    landed;
    mcs_window w;
    mcs_window served;

    for (int i = 0; i < 256; i++) begin
      bit [31:0] entry = sb.schedule.image[sb.schedule.active][i];
      if (entry_kind(entry) == KIND_MAINTENANCE && entry_length(entry) >= needed)
        fitting++;
      if (entry[17])
        break;
    end
    if (fitting == 0) begin
      $display("refresh: channel %0d: no maintenance window of %0d cycles in the table, no refresh while disabled", c,
               needed);
      return;
    end

    // Debt owed outside a maintenance window, with room for the write to land
    do begin
      @(posedge clk);
      waited++;
      w = window_now();
      sb.debt_bounds(c, 2 * sb.raw, lo, hi);
      ready = lo >= 1 && w != null && !w.endless && w.kind != KIND_MAINTENANCE && w.finish() - sb.now() > 40;
    end while (!ready && waited < 4 * sb.count_refi[c]);
    if (!ready) begin
      $display("refresh: channel %0d: no debt outside maintenance windows in %0d cycles, no refresh while disabled",
               c, waited);
      return;
    end
    paid = sb.refreshes[c];
    reg_write(c + 1, CH_CTRL, 32'h6);
    landed = sb.now();

    // Disabled until a maintenance window that fits a refresh has passed
    served = null;
    waited = 0;
    while (waited < 4000) begin
      w = window_now();
      if (served != null && w != served)
        break;
      if (served == null && w != null && !w.endless && w.kind == KIND_MAINTENANCE && w.start > landed &&
          w.length >= needed)
        served = w;
      @(posedge clk);
      waited++;
    end
    reg_check(c + 1, CH_STATUS);
    reg_write(c + 1, CH_CTRL, 32'h3);
    $display("refresh: channel %0d disabled with debt %0d to %0d over %s, %0d refreshes", c, lo, hi,
             (served == null) ? "no maintenance window" : served.describe(), sb.refreshes[c] - paid);
    if (served == null)
      sb.fail("refresh", $sformatf("channel %0d: no maintenance window while disabled", c));
  endtask

  // =========================================================================
  // R7: resets alone, together, at minimum length and during transfers
  // =========================================================================

  localparam real RESET_NS = 200.0;

  task automatic ring_idle(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // A repeated TABLE_DATA write would move TABLE_ADDR twice
  task automatic ring_reset_during_write(int k);
    bit [7:0]  start = 8'h40 + k;
    bit [31:0] value = 32'hC0DE_0000 + k;
    bit [31:0] data;
    longint    edges [3];
    longint    sent;
    int        op;
    longint    lo;
    longint    hi;
    reg_write(0, TOP_TABLE_ADDR, start);
    u_ring.busy = 1;
    fork
      u_ring.send_frame({2'd1, 4'd1, 4'd0, TOP_TABLE_DATA[5:0]}, value[31:16], value[15:0], edges, sent);
      begin
        ring_idle(k);
        #5.0;
        ring_rst_n = 1'b0;
        #(RESET_NS);
        ring_rst_n = 1'b1;
      end
    join
    while (ring_rst_n !== 1'b1)
      ring_idle(1);
    ring_idle(3);
    u_ring.clear_seen();
    ring_idle(60);
    if (u_ring.stray() > 0)
      sb.fail("ring", $sformatf("%0d flits after a ring reset at ring cycle %0d of a write", u_ring.stray(), k));
    u_ring.clear_seen();
    u_ring.busy = 0;
    u_ring.access(0, 0, TOP_TABLE_ADDR, 0, op, data, lo, hi);
    if (op != 2)
      sb.fail("ring", $sformatf("TABLE_ADDR read after a ring reset answered with operation %0d", op));
    if (data[7:0] != start && data[7:0] != start + 1)
      sb.fail("ring", $sformatf("TABLE_ADDR moved from %02h to %02h across a ring reset", start, data[7:0]));
    sb.regs.table_addr = data[7:0];
    if (data[7:0] == start + 1) begin
      sb.schedule.write_shadow(start, value);
      reg_write(0, TOP_TABLE_ADDR, start);
      reg_check(0, TOP_TABLE_DATA);
    end
  endtask

  // The access ends with one response: its value, or an error
  task automatic core_reset_during_access(int k);
    bit [31:0] value = 32'h0012_3000 + k;
    bit [31:0] data;
    int        op;
    longint    lo;
    longint    hi;
    fork
      u_ring.access(1, 0, TOP_CRIT, value, op, data, lo, hi);
      begin
        cycles(k);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    if (op == 2 && data != value)
      sb.fail("ring", $sformatf("write answered with %08h, wrote %08h", data, value));
    if (op != 2 && op != 3)
      sb.fail("ring", $sformatf("no valid response to a write with a core reset %0d cycles in", k));
    wait_core_up();
    ring_idle(4);
    if (u_ring.stray() > 0)
      sb.fail("ring", $sformatf("%0d extra flits after a core reset %0d cycles into an access", u_ring.stray(), k));
    u_ring.clear_seen();
    reg_check(0, TOP_CRIT);
  endtask

  task automatic both_resets(real core_delay, real ring_delay);
    fork
      begin
        #(core_delay);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
      begin
        #(ring_delay);
        #5.0;
        ring_rst_n = 1'b0;
        #(RESET_NS);
        ring_rst_n = 1'b1;
      end
    join
    wait_core_up();
    ring_idle(3);
    reg_check(0, TOP_ID);
    reg_check(0, TOP_WINDOW);
  endtask

  // A frame whose header arrives in ring cycle k after rst_n rises, counting
  // the first rising edge of ring_clk after the release as cycle 1. The
  // release lands 2 ns after an edge, clear of the first synchronizer stage.
  task automatic frame_after_core_reset(int k);
    bit [15:0] header;
    bit [31:0] data;
    longint    edges [3];
    longint    sent;
    longint    response;
    bit        got;
    @(posedge ring_clk);
    #2.0;
    rst_n = 1'b0;
    #(RESET_NS);
    @(posedge ring_clk);
    #2.0;
    rst_n       = 1'b1;
    u_ring.busy = 1;
    repeat (k - 1)
      @(posedge ring_clk);
    u_ring.send_frame({2'd0, 4'd1, 4'd0, TOP_ID[5:0]}, 16'h0000, 16'h0000, edges, sent);
    u_ring.take_response(got, header, data, response);
    u_ring.busy = 0;
    if (!got)
      sb.fail("ring", $sformatf("no response to a frame in ring cycle %0d after the core reset", k));
    else if (k <= 3 && header[15:14] != 2'd3)
      sb.fail("ring", $sformatf("frame in ring cycle %0d after the core reset answered with operation %0d, error expected",
                                k, header[15:14]));
    else if (k >= 5 && (header[15:14] != 2'd2 || data != ID_VALUE))
      sb.fail("ring", $sformatf("frame in ring cycle %0d after the core reset answered with operation %0d and %08h",
                                k, header[15:14], data));
    wait_core_up();
  endtask

  task automatic test_resets();
    bit [31:0]  entries [$];
    bit [31:0]  entries_b [$];
    bit [31:0]  data;
    mcs_request first;
    int         op;
    longint     lo;
    longint     hi;

    // Ring reset at each ring cycle of a write, core reset at each cycle of an access
    for (int k = 0; k < 14; k++)
      ring_reset_during_write(k);
    for (int k = 0; k < 44; k++)
      core_reset_during_access(k);

    // Core reset in each cycle after a refresh, with the sequencer stopped
    for (int k = 0; k < 24; k += 2) begin
      int count;
      int waited = 0;
      reg_write(1, CH_TIMING3, {8'h00, 16'd60, 8'd40});
      init_dram(0, 0);
      enable(0);
      count = sb.refreshes[0];
      while (sb.refreshes[0] == count && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (sb.refreshes[0] == count)
        sb.fail("refresh", "no refresh on the enabled channel with the sequencer stopped");
      cycles(k);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      wait_core_up();
    end

    // Both resets at minimum length, together and in either order
    both_resets(0.0, 0.0);
    both_resets(0.0, 150.0);
    both_resets(150.0, 0.0);
    both_resets(13.7, 211.0);

    // Frames for this node during a core reset get an error at once
    #(period_ns / 4.0);
    rst_n = 1'b0;
    ring_idle(4);
    for (int i = 0; i < 2; i++) begin
      u_ring.access(0, 0, TOP_ID, 0, op, data, lo, hi);
      if (op != 3)
        sb.fail("ring", $sformatf("read during a core reset answered with operation %0d", op));
    end
    u_ring.pass_through({2'd0, 4'd3, 4'd0, 6'h00}, 16'h1234, 16'h5678);
    #(RESET_NS);
    rst_n = 1'b1;
    wait_core_up();

    // The ring node's core-reset flag: refused up to ring cycle 3, served from 5
    for (int k = 1; k <= 6; k++)
      frame_after_core_reset(k);

    // Traffic, then the ring reset alone in the middle of it
    setup(4'hF, 0);
    reg_write(0, TOP_CRIT, crit_value('{3, 2, 1, 0, 3, 2, 1, 0}));
    entries = '{make_entry(0, KIND_PARTITION, 100, 0), make_entry(1, KIND_PARTITION, 100, 0),
                make_entry(4, KIND_PARTITION, 100, 0), make_entry(0, KIND_MAINTENANCE, 60, 0),
                make_entry(0, KIND_IDLE, 60, 1)};
    load_table(entries, 1);
    start_table();
    fork
      random_traffic(400, '{0, 1, 2, 3, 4, 5, 6, 7}, 2, 50);
      begin
        cycles(300);
        u_ring.busy = 1;
        fork
          begin
            longint edges [3];
            longint sent;
            u_ring.send_frame({2'd0, 4'd1, 4'd1, CH_STATUS[5:0]}, 0, 0, edges, sent);
          end
          begin
            ring_idle(2);
            #5.0;
            ring_rst_n = 1'b0;
            #(RESET_NS);
            ring_rst_n = 1'b1;
          end
        join
        ring_idle(40);
        u_ring.clear_seen();
        u_ring.busy = 0;
        reg_check(1, CH_STATUS);
        reg_check(0, TOP_CRIT);
      end
    join

    // The other table waits in the shadow; after the reset RUN alone starts it
    entries_b = '{make_entry(1, KIND_PARTITION, 90, 0), make_entry(0, KIND_PARTITION, 110, 0),
                  make_entry(4, KIND_PARTITION, 100, 0), make_entry(0, KIND_MAINTENANCE, 60, 0),
                  make_entry(0, KIND_IDLE, 60, 1)};
    load_table(entries_b, 0);

    // Core reset alone mid-traffic; a request and a ring read wait for its end
    cycles(150);
    u_driver.drop_all();
    first = request(5, 1, 2, 3, 16'h0E00, 10'h010);
    first.addr[39:31] = 9'h000;
    fork
      begin
        #(period_ns / 4.0);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
      begin
        #(RESET_NS / 2.0);
        u_driver.push(first);
      end
    join
    fork
      begin
        wait_core_up();
        u_ring.access(0, 0, TOP_ID, 0, op, data, lo, hi);
        if (op == 2 && data != ID_VALUE)
          sb.fail("ring", $sformatf("ID read in the first cycles after reset gave %08h", data));
      end
    join
    if (first.accept_raw != sb.base)
      sb.fail("link", $sformatf("request presented through the reset accepted in cycle %0d, not 0",
                                sb.rel(first.accept_raw)));
    cycles(4);
    if (!first.forwarded)
      sb.fail("link", "request accepted in cycle 0 was not forwarded");
    reg_check(0, TOP_ID);
    reg_check(0, TOP_WINDOW);
    reg_check(3, CH_STATUS);

    // The DRAM kept its open rows: software starts again from PRE all
    setup(4'hF, 0);
    reg_write(0, TOP_CRIT, crit_value('{3, 2, 1, 0, 3, 2, 1, 0}));
    start_table();
    reg_check(0, TOP_WINDOW);
    reg_check(0, TOP_TABLE_CTRL);
    random_traffic(200, '{0, 1, 2, 3, 4, 5, 6, 7}, 2, 50);
    expected_completed = 300;
    finish_test();
  endtask

`include "mcs_tb_directed.svh"
`include "mcs_tb_top_cases.svh"

  // =========================================================================
  // Test selection
  // =========================================================================

  initial begin
    open_scoreboard();
    test                  = "random";
    seed                  = 1;
    expected_completed    = 0;
    expected_order_checks = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    sb.test_name = test;
    sb.verbose   = $test$plusargs("verbose");
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    rst_n        = 1'b1;
    ring_rst_n   = 1'b1;

    // Both resets at their minimum length from whatever state the design starts in
    #2.0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2)
      @(posedge clk);
    sb.checking = 1;
    power_up_release();
    wait_core_up();
    ring_idle(3);
    reg_check(0, TOP_ID);

    booted = 1;
    if (!(test inside {"workload", "latency", "order", "fit", "owner", "windows", "notice", "init", "refusals",
                       "random", "resets"})) begin
      $display("BENCH FAIL unknown test %s", test);
      $finish;
    end
  end

  // Each test runs in its own process
  initial begin
    wait (booted);
    if (test == "workload")
      test_workload();
  end

  initial begin
    wait (booted);
    if (test == "latency")
      test_latency();
  end

  initial begin
    wait (booted);
    if (test == "order")
      test_order();
  end

  initial begin
    wait (booted);
    if (test == "fit")
      test_fit();
  end

  initial begin
    wait (booted);
    if (test == "owner")
      test_owner();
  end

  initial begin
    wait (booted);
    if (test == "windows")
      test_windows();
  end

  initial begin
    wait (booted);
    if (test == "notice")
      test_notice();
  end

  initial begin
    wait (booted);
    if (test == "init")
      test_init();
  end

  initial begin
    wait (booted);
    if (test == "refusals")
      test_refusals();
  end

  initial begin
    wait (booted);
    if (test == "random")
      test_random();
  end

  initial begin
    wait (booted);
    if (test == "resets")
      test_resets();
  end

endmodule
