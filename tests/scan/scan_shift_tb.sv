// ===========================================================================
// scan_shift_tb.sv
// Shifts random bits through every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 19;
`else
  localparam int Chains = 4;
`endif
  localparam int  Cycles = 6000;
  localparam real Period = 40.0;

  logic              clk     = 1'b0;
  logic              rst_n   = 1'b1;
  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  logic [Chains-1:0] sent     [Cycles];
  logic [Chains-1:0] received [Cycles];

  // ---------------------------------------------------------------------------
  // Netlist
  // ---------------------------------------------------------------------------
  // Functional inputs stay open. With scan_en high every flip-flop takes its
  // scan input, and in test mode the resets come from their pins.
`ifdef SCAN_TOP
  mcs_top u_dut (
    .clk        (clk),
    .ring_clk   (clk),
    .rst_n      (rst_n),
    .ring_rst_n (rst_n),
    .scan_en    (scan_en),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  mcs_chan u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(Period / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Bits go in and come out at the falling edge, so a chain of n flip-flops
  // returns each bit n cycles after it was sent.
  int scan_flops;
  int seed;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "BENCH FAIL no +scan_flops given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      scan_in         = Chains'($urandom);
      sent[cycle]     = scan_in;
    end
    check_chains();
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  // A chain passes at the one delay at which every bit that came out equals a
  // bit sent earlier. The delays must add up to the flip-flops of the netlist.
  task automatic check_chains();
    int total  = 0;
    int broken = 0;

    for (int chain = 0; chain < Chains; chain++) begin
      int length = 0;
      for (int delay = 1; delay < Cycles / 2 && length == 0; delay++) begin
        bit same = 1'b1;
        for (int cycle = delay; cycle < Cycles && same; cycle++) begin
          same = received[cycle][chain] === sent[cycle - delay][chain];
        end
        if (same) begin
          length = delay;
        end
      end
      if (length == 0) begin
        $display("scan: FAIL  chain %0d returns no bit that was shifted in (last out %b)", chain,
                 received[Cycles - 1][chain]);
        broken++;
      end else begin
        $display("scan: pass  chain %0d, %0d flip-flops", chain, length);
        total += length;
      end
    end

    $display("scan: %0d flip-flops on %0d chains, %0d scan flip-flops in the netlist", total, Chains,
             scan_flops);
    if (broken != 0) begin
      $error("BENCH FAIL %0d of %0d chains broken", broken, Chains);
    end else if (total != scan_flops) begin
      $error("BENCH FAIL the chains hold %0d flip-flops, the netlist %0d", total, scan_flops);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
