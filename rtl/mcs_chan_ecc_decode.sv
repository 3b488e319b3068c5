// ===========================================================================
// mcs_chan_ecc_decode.sv
// SEC-DED check and correction of a queue word
// ===========================================================================

module mcs_chan_ecc_decode
  import mcs_chan_pkg::*;
(
  input  logic [WORD_BITS-1:0]  word,
  output logic [ENTRY_BITS-1:0] entry,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [CODE_BITS-1:0]  expected;
  logic [CODE_BITS-1:0]  syndrome;
  logic [ENTRY_BITS-1:0] flip;
  logic                  check_bit_error;

  mcs_chan_ecc_encode u_encode (
    .entry (word[ENTRY_BITS-1:0]),
    .code  (expected)
  );

  assign syndrome = expected ^ word[ENTRY_BITS +: CODE_BITS];

  // Error position
  always_comb begin
    for (int bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin
      flip[bit_index] = (syndrome == ECC_COLUMNS[CODE_BITS*bit_index +: CODE_BITS]);
    end
  end

  assign check_bit_error = (syndrome != '0) && ((syndrome & (syndrome - 1'b1)) == '0);

  assign entry         = word[ENTRY_BITS-1:0] ^ flip;
  assign corrected     = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != '0) & ~corrected;

endmodule
