// ===========================================================================
// mcs_tb_phy.sv
// PHY model: initialization handshake and data bus timing
// ===========================================================================

`timescale 1ns/1ps

module mcs_tb_phy #(
  parameter int CHANNEL    = 0,
  parameter int INIT_DELAY = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_start,
  output logic        init_complete,
  input  logic        ntc_valid,
  input  logic [15:0] ntc_data
);
  import mcs_model_pkg::*;
  import mcs_tb_scoreboard_pkg::*;

  string  name;
  int     start_count;
  longint busy_until;
  bit     last_write;
  int     bursts;

  initial begin
    open_scoreboard();
    name          = $sformatf("phy%0d", CHANNEL);
    init_complete = 1'b0;
    start_count   = 0;
    busy_until    = NEVER;
  end

  // =========================================================================
  // Initialization handshake
  // =========================================================================

  // Complete stays high once reached; only init_start held for INIT_DELAY cycles raises it
  always @(negedge clk) begin
    if (init_start === 1'b1 && rst_n)
      start_count = start_count + 1;
    else
      start_count = 0;
    if (start_count == INIT_DELAY && !init_complete) begin
      init_complete              = 1'b1;
      sb.phy_complete[CHANNEL]   = 1;
      sb.phy_change_raw[CHANNEL] = sb.raw;
    end
  end

  // =========================================================================
  // Data bus derived from the notices
  // =========================================================================

  // Each notice gives the DRAM clock of its burst; bursts must not overlap and a
  // read burst must leave two clocks before write data.
  always @(posedge clk) begin
    if (sb.checking && rst_n && sb.core_up && ntc_valid === 1'b1 && ntc_data[15] === 1'b0) begin
      mcs_timing timing;
      bit        write;
      longint    clock;
      longint    first;
      int        gap;
      timing = sb.timing[CHANNEL];
      write  = ntc_data[12];
      clock  = 2 * sb.raw + ntc_data[14];
      first  = clock + (write ? timing.wl : timing.cl);
      gap    = (write && !last_write) ? 2 : 0;
      bursts++;
      if (busy_until != NEVER && first < busy_until + gap)
        sb.fail(name, $sformatf("%s data from DRAM clock %0d overlaps the previous burst, bus busy until %0d",
                                write ? "write" : "read", first - 2 * sb.base, busy_until - 2 * sb.base));
      busy_until = first + 4;
      last_write = write;
    end
  end

endmodule
