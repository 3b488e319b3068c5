// ===========================================================================
// mcs_tb_issue_check.sv
// Issue-order checker of one channel
// ===========================================================================

`timescale 1ns/1ps

module mcs_tb_issue_check #(
  parameter int CHANNEL = 0
) (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0][14:0] address,
  input logic [1:0][2:0]  bank,
  input logic [1:0]       ras_n,
  input logic [1:0]       cas_n,
  input logic [1:0]       we_n,
  input logic [1:0]       cs_n,
  input logic             ntc_valid,
  input logic [15:0]      ntc_data
);
  import mcs_model_pkg::*;
  import mcs_tb_scoreboard_pkg::*;

  string name;

  initial begin
    open_scoreboard();
    name = $sformatf("issue%0d", CHANNEL);
  end

  // =========================================================================
  // Every DFI cycle against the eligible set
  // =========================================================================

  function automatic void check_cycle();
    mcs_issue_model model  = sb.issue[CHANNEL];
    mcs_cmd_e       cmd    = CMD_NONE;
    int             phase  = 0;
    mcs_request     column = null;
    bit             burst  = 0;
    mcs_window      w;
    string          errors;

    for (int p = 0; p < 2; p++) begin
      mcs_cmd_e decoded = decode_command(cs_n[p], ras_n[p], cas_n[p], we_n[p]);
      if (is_command(decoded) && decoded != CMD_ILLEGAL) begin
        cmd   = decoded;
        phase = p;
      end
    end

    // The notice of the same cycle names the column's request
    if (cmd inside {CMD_RD, CMD_WR} && ntc_valid === 1'b1 && ntc_data[15] === 1'b0 &&
        sb.by_tag.exists(ntc_data[11:0])) begin
      column = sb.by_tag[ntc_data[11:0]];
      burst  = ntc_data[13];
    end

    w      = sb.schedule.find(sb.now(), sb.now());
    errors = model.step(sb.raw, cmd, phase, bank[phase], address[phase], column, burst, w, sb.schedule,
                        sb.open_requests[CHANNEL]);
    if (errors != "")
      sb.fail(name, $sformatf("%s at DRAM clock %0d:%s", (cmd == CMD_NONE) ? "idle cycle" : command_name(cmd),
                              2 * sb.now() + phase, errors));
  endfunction

  always @(posedge clk) begin
    if (sb.checking) begin
      if (!rst_n || !sb.core_up)
        sb.issue[CHANNEL].reset();
      else
        check_cycle();
    end
  end

endmodule
