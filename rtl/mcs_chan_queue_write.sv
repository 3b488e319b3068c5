// ===========================================================================
// mcs_chan_queue_write.sv
// Queue write port, tail pointers and error injection
// ===========================================================================

module mcs_chan_queue_write
  import mcs_chan_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Partition input register
  input  logic                  request_valid,
  input  logic [ENTRY_BITS-1:0] request_entry,

  // Error injection
  input  logic                  inject_single,
  input  logic                  inject_double,
  input  logic [5:0]            inject_bit,
  output logic                  inject_done,

  // Memory port A
  output logic                  sram_write,
  output logic [7:0]            sram_address,
  output logic [WORD_BITS-1:0]  sram_data,

  // Tail pointers with wrap bit
  output logic [7:0][5:0]       tail
);

  logic [2:0]           part;
  logic [CODE_BITS-1:0] code;
  logic [WORD_BITS-1:0] flip;
  logic [5:0]           second_bit;

  assign part = request_entry[43:41];

  mcs_chan_ecc_encode u_encode (
    .entry (request_entry),
    .code  (code)
  );

  // Injected flips
  assign second_bit = inject_bit + 6'd1;

  always_comb begin
    flip = '0;
    if (inject_single | inject_double) begin
      flip[inject_bit] = 1'b1;
    end
    if (inject_double) begin
      flip[second_bit] = 1'b1;
    end
  end

  // Port A
  assign sram_write   = request_valid;
  assign sram_address = {part, tail[part][4:0]};
  assign sram_data    = {{(WORD_BITS-ENTRY_BITS-CODE_BITS){1'b0}}, code, request_entry} ^ flip;
  assign inject_done  = request_valid & (inject_single | inject_double);

  // Tail pointers
  logic resetting;
  logic tail_clk;

  assign resetting = ~rst_n;

  mcs_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (request_valid | resetting),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (request_valid) begin
      tail[part] <= tail[part] + 6'd1;
    end
  end

endmodule
