// ===========================================================================
// mcs_tb_dram_check.sv
// DDR2 protocol and bank legality checker of one channel
// ===========================================================================

`timescale 1ns/1ps

module mcs_tb_dram_check #(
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
  input logic [1:0]       cke,
  input logic [1:0]       odt,
  input logic             init_start
);
  import mcs_model_pkg::*;
  import mcs_tb_scoreboard_pkg::*;

  localparam bit [1:0] EXACT_ROWS    = 2'b01;
  localparam bit [1:0] EXACT_COLUMNS = 2'b10;

  string         name;
  mcs_dram_model dram;
  longint        last_command_raw = NEVER;

  initial begin
    open_scoreboard();
    name = $sformatf("dram%0d", CHANNEL);
    dram = new(sb.timing[CHANNEL]);
  end

  // =========================================================================
  // Power-up state while the core is in reset
  // =========================================================================

  function automatic void check_power_up();
    for (int p = 0; p < 2; p++) begin
      if (cke[p] !== 1'b0 || cs_n[p] !== 1'b1 || ras_n[p] !== 1'b1 || cas_n[p] !== 1'b1 ||
          we_n[p] !== 1'b1 || odt[p] !== 1'b0 || address[p] !== '0 || bank[p] !== '0)
        sb.fail(name, $sformatf("phase %0d not in the power-up state during reset: cke %b cs_n %b ras_n %b cas_n %b we_n %b odt %b bank %0h address %0h",
                                p, cke[p], cs_n[p], ras_n[p], cas_n[p], we_n[p], odt[p], bank[p], address[p]));
    end
    if (init_start !== 1'b0)
      sb.fail(name, "init_start not 0 during reset");
  endfunction

  // =========================================================================
  // Request that a command serves
  // =========================================================================

  function automatic mcs_request served_request(mcs_cmd_e cmd, int b, bit [14:0] address);
    foreach (sb.open_requests[CHANNEL][i]) begin
      mcs_request r = sb.open_requests[CHANNEL][i];
      if (r.bank() != b)
        continue;
      case (cmd)
        CMD_RD, CMD_WR:
          if (r.write == (cmd == CMD_WR) && dram.open[b] && r.row() == dram.open_row[b] &&
              address[9:0] == (r.burst0_done ? (r.column() ^ 10'h008) : r.column()))
            return r;
        CMD_ACT:
          if (!r.burst0_done && r.row() == address)
            return r;
        CMD_PRE:
          if (!address[10] && !r.burst0_done && dram.open[b] && r.row() != dram.open_row[b])
            return r;
        default: ;
      endcase
    end
    return null;
  endfunction

  // Where a directed test asks for it, a command that only waited for DRAM
  // timing issues at exactly its first legal clock. A command that lost its
  // cycle to another, or came from a request still in the pipeline, is left out.
  function automatic void check_exact(mcs_cmd_e cmd, int b, bit [14:0] address, longint t, longint legal);
    mcs_request r;
    longint     floor;
    bit [1:0]   kind = (cmd inside {CMD_RD, CMD_WR}) ? EXACT_COLUMNS : EXACT_ROWS;
    if ((sb.exact[CHANNEL] & kind) == 0 || !(cmd inside {CMD_RD, CMD_WR, CMD_ACT, CMD_PRE}))
      return;
    r = served_request(cmd, b, address);
    if (r == null)
      return;
    floor = 2 * (last_command_raw + 1);
    if (2 * (r.accept_raw + 10) > floor)
      floor = 2 * (r.accept_raw + 10);
    if (legal < floor)
      return;
    sb.exact_checked[CHANNEL]++;
    if (t != legal)
      sb.fail(name, $sformatf("%s bank %0d for %s at DRAM clock %0d, legal from %0d", command_name(cmd), b,
                              r.describe(), t - 2 * sb.base, legal - 2 * sb.base));
  endfunction

  // =========================================================================
  // Commands after reset
  // =========================================================================

  function automatic void check_commands();
    mcs_cmd_e cmd [2];
    int       count = 0;
    bit [3:0] ctrl  = sb.regs.ctrl[CHANNEL];

    for (int p = 0; p < 2; p++) begin
      cmd[p] = decode_command(cs_n[p], ras_n[p], cas_n[p], we_n[p]);
      if (cke[p] !== cke[0] || odt[p] !== odt[0])
        sb.fail(name, "cke or odt differs between the phases");
      if (cmd[p] == CMD_ILLEGAL)
        sb.fail(name, $sformatf("phase %0d carries an illegal command code cs_n %b ras_n %b cas_n %b we_n %b",
                                p, cs_n[p], ras_n[p], cas_n[p], we_n[p]));
      if (cmd[p] == CMD_NONE && cke[p] === 1'b1)
        sb.fail(name, $sformatf("phase %0d deselected while CKE is high, NOP expected", p));
      if (cmd[p] == CMD_NOP && cke[p] !== 1'b1)
        sb.fail(name, $sformatf("phase %0d carries a NOP while CKE is low, deselect expected", p));
      if (is_command(cmd[p])) begin
        count++;
        if (cke[p] !== 1'b1)
          sb.fail(name, $sformatf("%s on phase %0d while CKE is low", command_name(cmd[p]), p));
      end
    end
    if (count > 1)
      sb.fail(name, $sformatf("two commands in one cycle: %s and %s", command_name(cmd[0]),
                              command_name(cmd[1])));

    // A CTRL write that changes CKE, ODT or INIT_START shows when it took effect
    if (!sb.ctrl_settled[CHANNEL])
      sb.ctrl_seen(CHANNEL, {init_start, odt[0], cke[0]}, sb.raw - 1);

    // Static outputs follow CTRL once its write has settled
    if (sb.ctrl_settled[CHANNEL]) begin
      if (cke[0] !== ctrl[1])
        sb.fail(name, $sformatf("cke %b but CTRL.CKE is %b", cke[0], ctrl[1]));
      if (odt[0] !== ctrl[2])
        sb.fail(name, $sformatf("odt %b but CTRL.ODT is %b", odt[0], ctrl[2]));
      if (init_start !== ctrl[3])
        sb.fail(name, $sformatf("init_start %b but CTRL.INIT_START is %b", init_start, ctrl[3]));
    end

    // Bank state and timing
    for (int p = 0; p < 2; p++) begin
      longint t;
      string  errors;
      if (!is_command(cmd[p]) || cmd[p] == CMD_ILLEGAL)
        continue;
      t = 2 * sb.raw + p;

      // Phase 1 carries only what became legal on that odd clock
      begin
        longint legal = dram.earliest(cmd[p], bank[p], address[p]);
        if (p == 1 && legal < t)
          sb.fail(name, $sformatf("%s bank %0d on phase 1 at DRAM clock %0d, legal from %0d", command_name(cmd[p]),
                                  bank[p], t - 2 * sb.base, legal - 2 * sb.base));
        check_exact(cmd[p], bank[p], address[p], t, legal);
      end
      if (cmd[p] == CMD_ACT)
        sb.act_clocks[CHANNEL].push_back(t);
      last_command_raw = sb.raw;

      errors = dram.apply(cmd[p], bank[p], address[p], t);
      if (errors != "")
        sb.fail(name, $sformatf("%s bank %0d address %0h at DRAM clock %0d:%s", command_name(cmd[p]),
                                bank[p], address[p], t - 2 * sb.base, errors));
      if (cmd[p] inside {CMD_RD, CMD_WR} && address[p][10] !== 1'b0)
        sb.fail(name, $sformatf("%s with A10 set", command_name(cmd[p])));
    end
  endfunction

  always @(posedge clk) begin
    if (sb.checking) begin
      if (!rst_n || !sb.core_up)
        check_power_up();
      else
        check_commands();
    end
  end

endmodule
