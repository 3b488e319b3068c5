// ===========================================================================
// mcs_tb_notice_check.sv
// Issue notice checker of one channel
// ===========================================================================

`timescale 1ns/1ps

module mcs_tb_notice_check #(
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

  string         name;
  mcs_timing     timing;
  mcs_dram_model rows;
  bit            first_done [int];
  longint        last_act_clock;

  initial begin
    open_scoreboard();
    name           = $sformatf("notice%0d", CHANNEL);
    timing         = new();
    rows           = new(timing);
    last_act_clock = NEVER;
  end

  function automatic void check_column(mcs_cmd_e cmd, int p);
    bit [15:0]  notice = ntc_data;
    bit [11:0]  tag    = notice[11:0];
    bit         write  = (cmd == CMD_WR);
    bit         burst  = notice[13];
    mcs_request r;
    bit [9:0]   column;

    if (notice[15])
      sb.fail(name, "dropped flag set on the notice of a column command");
    if (notice[12] != write)
      sb.fail(name, $sformatf("notice write bit %b on a %s", notice[12], command_name(cmd)));
    if (notice[14] != p)
      sb.fail(name, $sformatf("notice phase %b, command on phase %0d", notice[14], p));
    if (!sb.by_tag.exists(tag)) begin
      sb.fail(name, $sformatf("notice tag %03h matches no accepted request", tag));
      return;
    end
    r = sb.by_tag[tag];
    if (r.channel() != CHANNEL)
      sb.fail(name, $sformatf("%s issued on channel %0d", r.describe(), CHANNEL));
    if (r.write != write)
      sb.fail(name, $sformatf("%s issued as %s", r.describe(), command_name(cmd)));
    if (bank[p] != r.bank())
      sb.fail(name, $sformatf("%s issued to bank %0d", r.describe(), bank[p]));
    if (rows.open[bank[p]] && rows.open_row[bank[p]] != r.row())
      sb.fail(name, $sformatf("%s issued while row %0h is open", r.describe(), rows.open_row[bank[p]]));
    if (burst && !first_done.exists(tag))
      sb.fail(name, $sformatf("%s second burst notice before the first", r.describe()));
    if (!burst && first_done.exists(tag))
      sb.fail(name, $sformatf("%s first burst notice twice", r.describe()));
    column = burst ? (r.column() ^ 10'h008) : r.column();
    if (address[p][9:0] != column)
      sb.fail(name, $sformatf("%s burst %0d on column %03h, expected %03h", r.describe(), burst,
                              address[p][9:0], column));
    if (burst)
      first_done.delete(tag);
    else
      first_done[tag] = 1;
    if (write && p == 1) begin
      sb.phase1_writes++;
      if (last_act_clock == 2 * sb.raw + 1 - timing.trcd)
        sb.phase1_writes_after_act++;
    end
    if (!write && p == 1)
      sb.phase1_reads++;
    sb.column_seen(CHANNEL, sb.raw, p, tag, write, burst, 0);
    sb.column_raws[CHANNEL].push_back(sb.raw);
  endfunction

  always @(posedge clk) begin
    if (sb.checking) begin
      if (!rst_n || !sb.core_up) begin
        if (ntc_valid !== 1'b0)
          sb.fail(name, "notice valid during reset");
        first_done.delete();
      end else begin
        int       column_phase;
        mcs_cmd_e column_cmd;
        column_phase = -1;
        column_cmd   = CMD_NONE;
        timing.trcd  = sb.timing[CHANNEL].trcd;
        for (int p = 0; p < 2; p++) begin
          mcs_cmd_e cmd;
          cmd = decode_command(cs_n[p], ras_n[p], cas_n[p], we_n[p]);
          if (cmd == CMD_ACT)
            last_act_clock = 2 * sb.raw + p;
          if (is_command(cmd) && cmd != CMD_ILLEGAL)
            void'(rows.apply(cmd, bank[p], address[p], 2 * sb.raw + p));
          if (cmd inside {CMD_RD, CMD_WR}) begin
            column_phase = p;
            column_cmd   = cmd;
          end
        end
        if (ntc_valid !== 1'b0 && ntc_valid !== 1'b1)
          sb.fail(name, "notice valid unknown");
        if (column_phase >= 0) begin
          if (ntc_valid !== 1'b1)
            sb.fail(name, $sformatf("%s on phase %0d without a notice", command_name(column_cmd), column_phase));
          else
            check_column(column_cmd, column_phase);
        end else if (ntc_valid === 1'b1) begin
          if (ntc_data[15] !== 1'b1) begin
            sb.fail(name, $sformatf("notice %04h without a column command", ntc_data));
          end else begin
            sb.column_seen(CHANNEL, sb.raw, 0, ntc_data[11:0], ntc_data[12], 0, 1);
          end
        end
      end
    end
  end

endmodule
