// ===========================================================================
// reset_x_tb.sv
// Control outputs known after reset from an unknown start
// ===========================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CorePeriod  = 7.2727;
  localparam real RingPeriod  = 20.0;
  localparam real ResetLength = 200.0;
  localparam int  IdleCycles  = 400;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'bx;
  logic ring_rst_n = 1'bx;

  always #(CorePeriod / 2) clk = ~clk;
  always #(RingPeriod / 2) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Design with idle inputs
  // ---------------------------------------------------------------------------
  logic        req_ready;
  logic        req_nack_valid;
  logic [3:0]  ntc_valid;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [3:0]  dfi_cs_n_p0, dfi_cs_n_p1, dfi_ras_n_p0, dfi_ras_n_p1;
  logic [3:0]  dfi_cas_n_p0, dfi_cas_n_p1, dfi_we_n_p0, dfi_we_n_p1;
  logic [3:0]  dfi_cke_p0, dfi_cke_p1, dfi_odt_p0, dfi_odt_p1;
  logic [3:0]  dfi_init_start;

  mcs_top u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (),
    .req_valid          (1'b0),
    .req_desc           ('0),
    .req_ready          (req_ready),
    .req_nack_valid     (req_nack_valid),
    .req_nack_tag       (),
    .req_nack_cause     (),
    .ntc_valid          (ntc_valid),
    .ntc_data           (),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (1'b0),
    .ring_in_first      (1'b0),
    .ring_in_data       ('0),
    .ring_out_valid     (ring_out_valid),
    .ring_out_first     (ring_out_first),
    .ring_out_data      (),
    .dfi0_address_p0    (), .dfi0_address_p1 (), .dfi0_bank_p0 (), .dfi0_bank_p1 (),
    .dfi0_ras_n_p0      (dfi_ras_n_p0[0]), .dfi0_ras_n_p1 (dfi_ras_n_p1[0]),
    .dfi0_cas_n_p0      (dfi_cas_n_p0[0]), .dfi0_cas_n_p1 (dfi_cas_n_p1[0]),
    .dfi0_we_n_p0       (dfi_we_n_p0[0]),  .dfi0_we_n_p1  (dfi_we_n_p1[0]),
    .dfi0_cs_n_p0       (dfi_cs_n_p0[0]),  .dfi0_cs_n_p1  (dfi_cs_n_p1[0]),
    .dfi0_cke_p0        (dfi_cke_p0[0]),   .dfi0_cke_p1   (dfi_cke_p1[0]),
    .dfi0_odt_p0        (dfi_odt_p0[0]),   .dfi0_odt_p1   (dfi_odt_p1[0]),
    .dfi0_init_start    (dfi_init_start[0]),
    .dfi0_init_complete (1'b0),
    .dfi1_address_p0    (), .dfi1_address_p1 (), .dfi1_bank_p0 (), .dfi1_bank_p1 (),
    .dfi1_ras_n_p0      (dfi_ras_n_p0[1]), .dfi1_ras_n_p1 (dfi_ras_n_p1[1]),
    .dfi1_cas_n_p0      (dfi_cas_n_p0[1]), .dfi1_cas_n_p1 (dfi_cas_n_p1[1]),
    .dfi1_we_n_p0       (dfi_we_n_p0[1]),  .dfi1_we_n_p1  (dfi_we_n_p1[1]),
    .dfi1_cs_n_p0       (dfi_cs_n_p0[1]),  .dfi1_cs_n_p1  (dfi_cs_n_p1[1]),
    .dfi1_cke_p0        (dfi_cke_p0[1]),   .dfi1_cke_p1   (dfi_cke_p1[1]),
    .dfi1_odt_p0        (dfi_odt_p0[1]),   .dfi1_odt_p1   (dfi_odt_p1[1]),
    .dfi1_init_start    (dfi_init_start[1]),
    .dfi1_init_complete (1'b0),
    .dfi2_address_p0    (), .dfi2_address_p1 (), .dfi2_bank_p0 (), .dfi2_bank_p1 (),
    .dfi2_ras_n_p0      (dfi_ras_n_p0[2]), .dfi2_ras_n_p1 (dfi_ras_n_p1[2]),
    .dfi2_cas_n_p0      (dfi_cas_n_p0[2]), .dfi2_cas_n_p1 (dfi_cas_n_p1[2]),
    .dfi2_we_n_p0       (dfi_we_n_p0[2]),  .dfi2_we_n_p1  (dfi_we_n_p1[2]),
    .dfi2_cs_n_p0       (dfi_cs_n_p0[2]),  .dfi2_cs_n_p1  (dfi_cs_n_p1[2]),
    .dfi2_cke_p0        (dfi_cke_p0[2]),   .dfi2_cke_p1   (dfi_cke_p1[2]),
    .dfi2_odt_p0        (dfi_odt_p0[2]),   .dfi2_odt_p1   (dfi_odt_p1[2]),
    .dfi2_init_start    (dfi_init_start[2]),
    .dfi2_init_complete (1'b0),
    .dfi3_address_p0    (), .dfi3_address_p1 (), .dfi3_bank_p0 (), .dfi3_bank_p1 (),
    .dfi3_ras_n_p0      (dfi_ras_n_p0[3]), .dfi3_ras_n_p1 (dfi_ras_n_p1[3]),
    .dfi3_cas_n_p0      (dfi_cas_n_p0[3]), .dfi3_cas_n_p1 (dfi_cas_n_p1[3]),
    .dfi3_we_n_p0       (dfi_we_n_p0[3]),  .dfi3_we_n_p1  (dfi_we_n_p1[3]),
    .dfi3_cs_n_p0       (dfi_cs_n_p0[3]),  .dfi3_cs_n_p1  (dfi_cs_n_p1[3]),
    .dfi3_cke_p0        (dfi_cke_p0[3]),   .dfi3_cke_p1   (dfi_cke_p1[3]),
    .dfi3_odt_p0        (dfi_odt_p0[3]),   .dfi3_odt_p1   (dfi_odt_p1[3]),
    .dfi3_init_start    (dfi_init_start[3]),
    .dfi3_init_complete (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Control outputs by name
  // ---------------------------------------------------------------------------
  localparam int Outputs = 18;

  logic [3:0] controls [Outputs];
  string      names    [Outputs] = '{
    "req_ready", "req_nack_valid", "ntc_valid", "ring_out_valid", "ring_out_first",
    "dfi*_cs_n_p0", "dfi*_cs_n_p1", "dfi*_ras_n_p0", "dfi*_ras_n_p1", "dfi*_cas_n_p0", "dfi*_cas_n_p1",
    "dfi*_we_n_p0", "dfi*_we_n_p1", "dfi*_cke_p0", "dfi*_cke_p1", "dfi*_odt_p0", "dfi*_odt_p1",
    "dfi*_init_start"
  };

  always_comb begin
    controls[0]  = {3'b000, req_ready};
    controls[1]  = {3'b000, req_nack_valid};
    controls[2]  = ntc_valid;
    controls[3]  = {3'b000, ring_out_valid};
    controls[4]  = {3'b000, ring_out_first};
    controls[5]  = dfi_cs_n_p0;
    controls[6]  = dfi_cs_n_p1;
    controls[7]  = dfi_ras_n_p0;
    controls[8]  = dfi_ras_n_p1;
    controls[9]  = dfi_cas_n_p0;
    controls[10] = dfi_cas_n_p1;
    controls[11] = dfi_we_n_p0;
    controls[12] = dfi_we_n_p1;
    controls[13] = dfi_cke_p0;
    controls[14] = dfi_cke_p1;
    controls[15] = dfi_odt_p0;
    controls[16] = dfi_odt_p1;
    controls[17] = dfi_init_start;
  end

  // ---------------------------------------------------------------------------
  // Reset, then idle cycles
  // ---------------------------------------------------------------------------
  // Every register and both resets start unknown. Both resets are then held
  // low for the specified minimum and released together.
  int unknown = 0;

  initial begin
    #(CorePeriod);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(ResetLength);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    for (int cycle = 0; cycle < IdleCycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < Outputs; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown < 10) begin
            $display("reset: FAIL  %s is %b in cycle %0d after the release", names[index], controls[index], cycle);
          end
          unknown++;
        end
      end
    end

    if (unknown != 0) begin
      $error("BENCH FAIL %0d unknown control output samples in %0d cycles after reset", unknown, IdleCycles);
    end else begin
      $display("reset: pass  %0d control outputs known in each of %0d cycles after a %0.0f ns reset", Outputs,
               IdleCycles, ResetLength);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
