// ===========================================================================
// sg13g2_slgcp_1.v
// Behavioural model of the kit clock-gate cell
// ===========================================================================

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  // Transparent while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
