// ===========================================================================
// mcs_chan_dfi.sv
// DFI command, issue notice and credit output registers
// ===========================================================================

module mcs_chan_dfi (
  input  logic        clk,
  input  logic        rst_n,

  // Command decided this cycle
  input  logic        command,
  input  logic [2:0]  command_code,
  input  logic [2:0]  command_bank,
  input  logic [14:0] command_address,
  input  logic        command_phase,

  // Column command notice
  input  logic        column,
  input  logic        column_write,
  input  logic        column_burst,
  input  logic [11:0] column_tag,

  // Freed entry
  input  logic        free,
  input  logic [2:0]  free_part,

  // Dropped entry
  input  logic        drop_valid,
  input  logic [2:0]  drop_part,
  input  logic        drop_write,
  input  logic [11:0] drop_tag,
  output logic        drop_taken,

  // Control register
  input  logic        cke,
  input  logic        odt,
  input  logic        init_start,

  // Outputs
  output logic        ntc_valid,
  output logic [15:0] ntc_data,
  output logic        cr_valid,
  output logic [2:0]  cr_part,
  output logic [14:0] dfi_address_p0,
  output logic [14:0] dfi_address_p1,
  output logic [2:0]  dfi_bank_p0,
  output logic [2:0]  dfi_bank_p1,
  output logic        dfi_ras_n_p0,
  output logic        dfi_ras_n_p1,
  output logic        dfi_cas_n_p0,
  output logic        dfi_cas_n_p1,
  output logic        dfi_we_n_p0,
  output logic        dfi_we_n_p1,
  output logic        dfi_cs_n_p0,
  output logic        dfi_cs_n_p1,
  output logic        dfi_cke_p0,
  output logic        dfi_cke_p1,
  output logic        dfi_odt_p0,
  output logic        dfi_odt_p1,
  output logic        dfi_init_start
);

  logic on_p0;
  logic on_p1;

  assign on_p0 = command & ~command_phase;
  assign on_p1 = command & command_phase;

  // A drop notice waits for a cycle without a column command
  assign drop_taken = drop_valid & ~column;

  // ==========================================================================
  // DFI, both phases
  // ==========================================================================

  // The phase without a command carries a NOP while CKE is high and a
  // deselect while it is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_address_p0 <= '0;
      dfi_address_p1 <= '0;
      dfi_bank_p0    <= '0;
      dfi_bank_p1    <= '0;
      dfi_ras_n_p0   <= 1'b1;
      dfi_ras_n_p1   <= 1'b1;
      dfi_cas_n_p0   <= 1'b1;
      dfi_cas_n_p1   <= 1'b1;
      dfi_we_n_p0    <= 1'b1;
      dfi_we_n_p1    <= 1'b1;
      dfi_cs_n_p0    <= 1'b1;
      dfi_cs_n_p1    <= 1'b1;
      dfi_cke_p0     <= 1'b0;
      dfi_cke_p1     <= 1'b0;
      dfi_odt_p0     <= 1'b0;
      dfi_odt_p1     <= 1'b0;
      dfi_init_start <= 1'b0;
    end else begin
      dfi_address_p0 <= on_p0 ? command_address : 15'd0;
      dfi_address_p1 <= on_p1 ? command_address : 15'd0;
      dfi_bank_p0    <= on_p0 ? command_bank : 3'd0;
      dfi_bank_p1    <= on_p1 ? command_bank : 3'd0;
      dfi_ras_n_p0   <= on_p0 ? command_code[2] : 1'b1;
      dfi_ras_n_p1   <= on_p1 ? command_code[2] : 1'b1;
      dfi_cas_n_p0   <= on_p0 ? command_code[1] : 1'b1;
      dfi_cas_n_p1   <= on_p1 ? command_code[1] : 1'b1;
      dfi_we_n_p0    <= on_p0 ? command_code[0] : 1'b1;
      dfi_we_n_p1    <= on_p1 ? command_code[0] : 1'b1;
      dfi_cs_n_p0    <= on_p0 ? 1'b0 : ~cke;
      dfi_cs_n_p1    <= on_p1 ? 1'b0 : ~cke;
      dfi_cke_p0     <= cke;
      dfi_cke_p1     <= cke;
      dfi_odt_p0     <= odt;
      dfi_odt_p1     <= odt;
      dfi_init_start <= init_start;
    end
  end

  // ==========================================================================
  // Notice and credit
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ntc_valid <= 1'b0;
      ntc_data  <= '0;
      cr_valid  <= 1'b0;
      cr_part   <= '0;
    end else begin
      if (column) begin
        ntc_valid <= 1'b1;
        ntc_data  <= {1'b0, command_phase, column_burst, column_write, column_tag};
      end else if (drop_valid) begin
        ntc_valid <= 1'b1;
        ntc_data  <= {1'b1, 1'b0, 1'b0, drop_write, drop_tag};
      end else begin
        ntc_valid <= 1'b0;
        ntc_data  <= '0;
      end
      if (free) begin
        cr_valid <= 1'b1;
        cr_part  <= free_part;
      end else if (drop_taken) begin
        cr_valid <= 1'b1;
        cr_part  <= drop_part;
      end else begin
        cr_valid <= 1'b0;
        cr_part  <= '0;
      end
    end
  end

endmodule
