// ===========================================================================
// mcs_tb_refresh_rule.sv
// Refresh debt rule in every maintenance window
// ===========================================================================

`timescale 1ns/1ps

module mcs_tb_refresh_rule #(
  parameter int CHANNEL = 0
) (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0][14:0] address,
  input logic [1:0][2:0]  bank,
  input logic [1:0]       ras_n,
  input logic [1:0]       cas_n,
  input logic [1:0]       we_n,
  input logic [1:0]       cs_n
);
  import mcs_model_pkg::*;
  import mcs_tb_scoreboard_pkg::*;

  // A due refresh starts at most two cycles after its debt is sure or its
  // first command is legal: one cycle for the maintenance unit to leave
  // idle and one for the DFI output register.
  localparam int LATENCY = 2;

  string         name;
  mcs_timing     timing;
  mcs_dram_model dram;
  bit            waiting_ref;
  longint        deadline;
  longint        due_from;
  int            judged;

  initial begin
    open_scoreboard();
    name     = $sformatf("refresh%0d", CHANNEL);
    timing   = new();
    dram     = new(timing);
    deadline = NEVER;
    due_from = NEVER;
  end

  function automatic void restart();
    timing      = new();
    dram        = new(timing);
    waiting_ref = 0;
    deadline    = NEVER;
    due_from    = NEVER;
  endfunction

  // Debt that is sure at DRAM clock t of the absolute count
  function automatic int sure_debt(longint t);
    int lo, hi;
    sb.debt_bounds(CHANNEL, t, lo, hi);
    return lo;
  endfunction

  function automatic void judge(longint cycle);
    mcs_window w = sb.schedule.find(cycle, cycle);
    bit        open;
    int        threshold;
    longint    legal;
    longint    start;
    bit        owing = 0;
    foreach (sb.open_requests[CHANNEL][i])
      if (sb.open_requests[CHANNEL][i].burst0_done)
        owing = 1;
    if (w == null || w.kind != KIND_MAINTENANCE || sb.manual[CHANNEL].size() > 0 || sb.manual_nop[CHANNEL] ||
        waiting_ref || owing || sure_debt(2 * (cycle + sb.base)) < 1) begin
      due_from = NEVER;
      return;
    end
    if (due_from == NEVER)
      due_from = cycle;
    open      = !dram.all_closed();
    // The REF waits for tRC after the last ACT as well as tRP + 1 after the
    // PRE all, which comes at least tRAS after that ACT
    threshold = open ? ((timing.trc - timing.tras > timing.trp + 1) ? timing.trc - timing.tras : timing.trp + 1)
                       + timing.trfc + 1
                     : timing.trfc + 1;
    legal     = dram.earliest(open ? CMD_PRE : CMD_REF, 0, open ? 15'h0400 : 15'h0000) - 2 * sb.base;
    start     = due_from + LATENCY;
    if ((legal + 1) / 2 > start)
      start = (legal + 1) / 2;
    if (w.endless || 2 * start + 1 + threshold <= 2 * w.finish()) begin
      deadline = start;
      judged++;
    end
  endfunction

  always @(posedge clk) begin
    if (sb.reset_taken(name) || !rst_n) begin
      restart();
    end else if (sb.checking && sb.core_up) begin
      longint cycle;
      bit     refresh_command;
      cycle           = sb.now();
      refresh_command = 0;
      timing.trcd = sb.timing[CHANNEL].trcd;
      timing.trp  = sb.timing[CHANNEL].trp;
      timing.tras = sb.timing[CHANNEL].tras;
      timing.trc  = sb.timing[CHANNEL].trc;
      timing.trrd = sb.timing[CHANNEL].trrd;
      timing.tfaw = sb.timing[CHANNEL].tfaw;
      timing.twr  = sb.timing[CHANNEL].twr;
      timing.twtr = sb.timing[CHANNEL].twtr;
      timing.trtp = sb.timing[CHANNEL].trtp;
      timing.cl   = sb.timing[CHANNEL].cl;
      timing.wl   = sb.timing[CHANNEL].wl;
      timing.trfc = sb.timing[CHANNEL].trfc;
      for (int p = 0; p < 2; p++) begin
        mcs_cmd_e cmd;
        cmd = decode_command(cs_n[p], ras_n[p], cas_n[p], we_n[p]);
        if (!is_command(cmd) || cmd == CMD_ILLEGAL)
          continue;
        void'(dram.apply(cmd, bank[p], address[p], 2 * sb.raw + p));
        if (cmd == CMD_REF) begin
          waiting_ref     = 0;
          refresh_command = 1;
        end
        if (cmd == CMD_PRE && address[p][10]) begin
          waiting_ref     = 1;
          refresh_command = 1;
        end
        if (cmd == CMD_MRS)
          waiting_ref = 0;
      end
      if (refresh_command) begin
        deadline = NEVER;
        due_from = NEVER;
      end else if (deadline != NEVER && cycle >= deadline) begin
        sb.fail(name, $sformatf("refresh due since cycle %0d and fitting the window, none started by cycle %0d",
                                due_from, deadline));
        deadline = NEVER;
        due_from = NEVER;
      end else if (deadline == NEVER) begin
        judge(cycle);
      end
    end
  end

  final
    if (sb != null && sb.verbose)
      $display("%s: %0d refresh deadlines judged", name, judged);

endmodule
