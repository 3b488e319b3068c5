// ===========================================================================
// mcs_ring_port.sv
// Core half of the ring-to-core handshake
// ===========================================================================

module mcs_ring_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [2:0]  ring_target,
  input  logic [5:0]  ring_register,
  input  logic [31:0] ring_data,
  output logic        ring_acknowledge,
  output logic        core_busy,

  output logic        access_start,
  output logic        access_write,
  output logic [2:0]  access_target,
  output logic [5:0]  access_register,
  output logic [31:0] access_write_data,
  input  logic        access_done
);

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic capture;

  mcs_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request_seen)
  );

  assign capture = request_seen & ~core_busy;

  // ---------------------------------------------------------------------------
  // Access fields
  // ---------------------------------------------------------------------------

  // The ring node holds these while its request is up. The gate is open
  // during reset for the same reason as the register banks.
  logic access_clk;
  logic resetting;

  assign resetting = ~rst_n;

  mcs_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (capture | resetting),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write      <= 1'b0;
      access_target     <= 3'd0;
      access_register   <= 6'd0;
      access_write_data <= 32'd0;
    end else begin
      access_write      <= ring_write;
      access_target     <= ring_target;
      access_register   <= ring_register;
      access_write_data <= ring_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------

  // Busy runs from the capture until the acknowledge falls, which waits for
  // the request to fall. An access whose ring half was reset still completes,
  // and the ring node holds its next request until busy has fallen, so a late
  // acknowledge is never taken for a new access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_start     <= 1'b0;
      core_busy        <= 1'b0;
      ring_acknowledge <= 1'b0;
    end else begin
      access_start <= capture;
      if (capture) begin
        core_busy <= 1'b1;
      end else if (ring_acknowledge & ~request_seen) begin
        core_busy <= 1'b0;
      end
      if (access_done) begin
        ring_acknowledge <= 1'b1;
      end else if (!request_seen) begin
        ring_acknowledge <= 1'b0;
      end
    end
  end

endmodule
