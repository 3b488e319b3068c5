// ===========================================================================
// mcs_chan_ecc_encode.sv
// SEC-DED check bits of a queue entry
// ===========================================================================

module mcs_chan_ecc_encode
  import mcs_chan_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] entry,
  output logic [CODE_BITS-1:0]  code
);

  always_comb begin
    for (int row = 0; row < CODE_BITS; row++) begin
      code[row] = 1'b0;
      for (int bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin
        if (ECC_COLUMNS[CODE_BITS*bit_index + row]) begin
          code[row] = code[row] ^ entry[bit_index];
        end
      end
    end
  end

endmodule
