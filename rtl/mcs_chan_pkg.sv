// ===========================================================================
// mcs_chan_pkg.sv
// Shared constants of the channel partition
// ===========================================================================

package mcs_chan_pkg;

  // Queue word layout
  localparam int ENTRY_BITS = 44;
  localparam int CODE_BITS  = 7;
  localparam int WORD_BITS  = 64;

  // Hsiao code: column i (bits 7i+6..7i) is the check pattern of entry bit i.
  // Every column has odd weight, so an even syndrome marks a double error.
  localparam logic [ENTRY_BITS*CODE_BITS-1:0] ECC_COLUMNS =
    308'haebfe739efbce73fc34587192a3498b0e62a4ca52a35193161d868b192a4cc54a546c3464c587;

  // DRAM command codes {ras_n, cas_n, we_n}
  localparam logic [2:0] CODE_MRS = 3'b000;
  localparam logic [2:0] CODE_REF = 3'b001;
  localparam logic [2:0] CODE_PRE = 3'b010;
  localparam logic [2:0] CODE_ACT = 3'b011;
  localparam logic [2:0] CODE_WR  = 3'b100;
  localparam logic [2:0] CODE_RD  = 3'b101;
  localparam logic [2:0] CODE_NOP = 3'b111;

  // Window kinds
  localparam logic [1:0] KIND_PARTITION   = 2'd0;
  localparam logic [1:0] KIND_MAINTENANCE = 2'd1;

  // Fit threshold index {state, write}
  localparam int FIT_HIT_READ       = 0;
  localparam int FIT_HIT_WRITE      = 1;
  localparam int FIT_CLOSED_READ    = 2;
  localparam int FIT_CLOSED_WRITE   = 3;
  localparam int FIT_CONFLICT_READ  = 4;
  localparam int FIT_CONFLICT_WRITE = 5;

endpackage
