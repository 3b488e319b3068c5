// ===========================================================================
// mcs_tb_window_check.sv
// Window ownership, slot fit and maintenance checker of one channel
// ===========================================================================

`timescale 1ns/1ps

module mcs_tb_window_check #(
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

  // =========================================================================
  // Events waiting for their window
  // =========================================================================

  typedef enum int {
    EV_FIRST,
    EV_LAST,
    EV_ROW,
    EV_COLUMN,
    EV_REQUEST_PRE,
    EV_REFRESH_PRE,
    EV_REFRESH,
    EV_MANUAL
  } event_kind_e;

  class window_event;
    event_kind_e kind;
    longint      cycle;
    longint      clock;
    bit [11:0]   tag;
    int          part;
    bit          write;
    longint      data_end;
    mcs_cmd_e    cmd;
    int          debt_hi;
  endclass

  class window_stats;
    mcs_window window;
    int        columns;
    longint    first_clock;
    longint    last_clock;
    longint    last_row_clock;
    longint    clocks [$];
  endclass

  string       name;
  window_event pending [$];
  mcs_window   first_window [int];
  longint      row_command [8];
  longint      watch_cycle;
  mcs_window   watched;
  window_stats stats [longint];
  longint      last_ref_clock;
  longint      debt8_since;

  initial begin
    open_scoreboard();
    name = $sformatf("window%0d", CHANNEL);
    for (int b = 0; b < 8; b++)
      row_command[b] = NEVER;
    watch_cycle    = 0;
    last_ref_clock = NEVER;
    debt8_since    = NEVER;
  end

  // =========================================================================
  // Event checks
  // =========================================================================

  function automatic window_stats stats_of(mcs_window w, longint clock);
    window_stats s;
    if (!stats.exists(w.start)) begin
      s                = new();
      s.window         = w;
      s.first_clock    = clock;
      s.last_row_clock = NEVER;
      stats[w.start]   = s;
    end
    return stats[w.start];
  endfunction

  function automatic void count_column(mcs_window w, longint clock);
    window_stats s;
    if (w.endless)
      return;
    s = stats_of(w, clock);
    s.columns++;
    s.last_clock = clock;
    s.clocks.push_back(clock);
  endfunction

  function automatic void check_event(window_event e, mcs_window w);
    mcs_timing timing = sb.timing[CHANNEL];
    longint    finish = w.endless ? FOREVER : 2 * w.finish();
    case (e.kind)
      EV_FIRST: begin
        if (!sb.schedule.may_backfill(w, e.part))
          sb.fail(name, $sformatf("request tag %03h of P%0d starts in cycle %0d of %s, where it may not issue",
                                  e.tag, e.part, e.cycle, w.describe()));
        first_window[e.tag] = w;
      end
      EV_LAST: begin
        mcs_window started;
        if (!first_window.exists(e.tag)) begin
          sb.fail(name, $sformatf("tag %03h second burst without a first", e.tag));
          return;
        end
        started = first_window[e.tag];
        first_window.delete(e.tag);
        if (!started.endless && e.data_end > 2 * started.finish())
          sb.fail(name, $sformatf("tag %03h of P%0d: data ends at DRAM clock %0d, after the end %0d of %s where it started",
                                  e.tag, e.part, e.data_end, 2 * started.finish(), started.describe()));
      end
      EV_ROW: begin
        if (w.kind == KIND_MAINTENANCE)
          sb.fail(name, $sformatf("%s in cycle %0d of %s", command_name(e.cmd), e.cycle, w.describe()));
        else if (!w.endless) begin
          window_stats s = stats_of(w, e.clock);
          s.last_row_clock = e.clock;
        end
      end
      EV_COLUMN: begin
        if (w.kind == KIND_MAINTENANCE)
          sb.fail(name, $sformatf("%s in cycle %0d of %s", command_name(e.cmd), e.cycle, w.describe()));
        if (w.kind == KIND_PARTITION)
          count_column(w, e.clock);
      end
      EV_REQUEST_PRE: begin
        if (w.kind == KIND_MAINTENANCE)
          sb.fail(name, $sformatf("bank PRE in cycle %0d of %s that is no manual command", e.cycle, w.describe()));
      end
      EV_REFRESH_PRE: begin
        if (w.kind == KIND_MAINTENANCE && e.debt_hi < 8) begin
          if (e.clock + timing.trp + timing.trfc + 1 > finish)
            sb.fail(name, $sformatf("refresh PRE at DRAM clock %0d: tRP and tRFC end after %s", e.clock, w.describe()));
        end else if (w.kind != KIND_MAINTENANCE && e.debt_hi < 8) begin
          sb.fail(name, $sformatf("PRE all in cycle %0d of %s with refresh debt at most %0d", e.cycle, w.describe(),
                                  e.debt_hi));
        end
      end
      EV_REFRESH: begin
        if (e.debt_hi < 1)
          sb.fail(name, $sformatf("REF in cycle %0d with no refresh debt", e.cycle));
        if (w.kind == KIND_MAINTENANCE && e.debt_hi < 8) begin
          if (e.clock + timing.trfc > finish)
            sb.fail(name, $sformatf("REF at DRAM clock %0d: tRFC ends after %s", e.clock, w.describe()));
        end else if (w.kind != KIND_MAINTENANCE) begin
          sb.forced_refreshes[CHANNEL]++;
        end
        if (w.kind != KIND_MAINTENANCE && e.debt_hi < 8) begin
          sb.fail(name, $sformatf("REF in cycle %0d of %s with refresh debt at most %0d", e.cycle, w.describe(),
                                  e.debt_hi));
        end
      end
      EV_MANUAL: begin
        if (w.kind != KIND_MAINTENANCE)
          sb.fail(name, $sformatf("manual %s in cycle %0d of %s", command_name(e.cmd), e.cycle, w.describe()));
        else if (e.clock + timing.trfc > finish)
          sb.fail(name, $sformatf("manual %s at DRAM clock %0d: tRFC ends after %s", command_name(e.cmd), e.clock,
                                  w.describe()));
      end
      default: ;
    endcase
  endfunction

  // A refresh that fitted and had debt must not be left out of a maintenance window
  function automatic void close_window(mcs_window w);
    mcs_timing timing = sb.timing[CHANNEL];
    if (stats.exists(w.start)) begin
      window_stats s = stats[w.start];
      int          steady = 0;
      longint      first = NEVER;
      foreach (s.clocks[i])
        if (s.clocks[i] > s.last_row_clock) begin
          if (first == NEVER)
            first = s.clocks[i];
          steady++;
        end
      sb_window_columns(w, s.columns, s.first_clock, s.last_clock, steady, first);
      stats.delete(w.start);
    end
    if (w.kind == KIND_MAINTENANCE && !w.endless && sb.refi_changed[CHANNEL] < 2 * (w.start + sb.base) &&
        sb.manual[CHANNEL].size() == 0) begin
      int     margin = timing.tras;
      longint free_at;
      longint finish = 2 * w.finish();
      int     lo, hi;
      if (timing.wr_to_pre() > margin)
        margin = timing.wr_to_pre();
      margin += 8;
      free_at = 2 * w.start + margin;
      if (last_ref_clock != NEVER && last_ref_clock + timing.trfc + 2 > free_at)
        free_at = last_ref_clock + timing.trfc + 2;
      sb.debt_bounds(CHANNEL, free_at + 2 * sb.base, lo, hi);
      // The REF also waits for tRC after the last ACT, which lies before the
      // window start
      if (lo > 0 && free_at + timing.trp + timing.trfc + 4 <= finish &&
          2 * w.start + timing.trc + timing.trfc + 4 <= finish)
        sb.fail(name, $sformatf("refresh debt of at least %0d left at DRAM clock %0d although a refresh fitted in %s",
                                lo, free_at, w.describe()));
    end
  endfunction

  // Column counts of partition windows feed the throughput figures
  function automatic void sb_window_columns(mcs_window w, int columns, longint first_clock, longint last_clock,
                                            int steady, longint steady_first);
    sb.closed_windows[CHANNEL].push_back(w);
    sb.closed_columns[CHANNEL].push_back(columns);
    sb.closed_first[CHANNEL].push_back(first_clock);
    sb.closed_last[CHANNEL].push_back(last_clock);
    sb.closed_steady[CHANNEL].push_back(steady);
    sb.closed_steady_first[CHANNEL].push_back(steady_first);
  endfunction

  // =========================================================================
  // Sampling
  // =========================================================================

  function automatic void sample();
    longint cycle = sb.now();
    bit     column_here = 0;

    for (int p = 0; p < 2; p++) begin
      mcs_cmd_e    cmd = decode_command(cs_n[p], ras_n[p], cas_n[p], we_n[p]);
      longint      clock = 2 * cycle + p;
      window_event e;
      int          b = bank[p];
      if (!is_command(cmd) || cmd == CMD_ILLEGAL)
        continue;
      e       = new();
      e.cycle = cycle;
      e.clock = clock;
      e.cmd   = cmd;
      if (cmd inside {CMD_ACT, CMD_RD, CMD_WR} && sb.enable_lo[CHANNEL] == NEVER)
        sb.fail(name, $sformatf("%s on a disabled channel", command_name(cmd)));

      // Manual commands come first in their queue
      if (cmd inside {CMD_PRE, CMD_REF, CMD_MRS} && sb.manual[CHANNEL].size() > 0) begin
        mcs_manual_command m = sb.manual[CHANNEL][0];
        bit match = m.cmd == cmd;
        if (cmd == CMD_MRS)
          match = match && m.bank == bank[p] && m.address == address[p];
        if (cmd == CMD_PRE)
          match = match && m.address[10] == address[p][10] && (address[p][10] || m.bank == bank[p]);
        if (match) begin
          void'(sb.manual[CHANNEL].pop_front());
          sb.manual_done_raw[CHANNEL] = sb.raw;
          if (cmd == CMD_REF)
            sb.manual_refresh(CHANNEL, 2 * sb.raw + p);
          e.kind = EV_MANUAL;
          pending.push_back(e);
          if (cmd == CMD_PRE) begin
            for (int k = 0; k < 8; k++)
              if (address[p][10] || k == b)
                row_command[k] = NEVER;
          end
          continue;
        end
      end

      case (cmd)
        CMD_ACT: begin
          if (row_command[b] == NEVER)
            row_command[b] = sb.raw;
          e.kind = EV_ROW;
          pending.push_back(e);
        end
        CMD_PRE: begin
          if (address[p][10]) begin
            int lo, hi;
            for (int k = 0; k < 8; k++)
              row_command[k] = NEVER;
            sb.debt_bounds(CHANNEL, 2 * sb.raw + p, lo, hi);
            if (sb.enable_lo[CHANNEL] == NEVER && hi < 1)
              sb.fail(name, "PRE all on a disabled channel with no refresh debt that is no manual command");
            e.kind    = EV_REFRESH_PRE;
            e.debt_hi = hi;
          end else begin
            row_command[b] = sb.raw;
            e.kind = EV_REQUEST_PRE;
          end
          pending.push_back(e);
        end
        CMD_REF: begin
          int lo, hi;
          sb.debt_bounds(CHANNEL, 2 * sb.raw + p, lo, hi);
          sb.refreshes[CHANNEL]++;
          sb.refresh_raws[CHANNEL].push_back(sb.raw);
          last_ref_clock = clock;
          e.kind    = EV_REFRESH;
          e.debt_hi = hi;
          pending.push_back(e);
        end
        CMD_MRS:
          sb.fail(name, $sformatf("MRS bank %0d address %0h that no manual command asked for", bank[p], address[p]));
        CMD_RD, CMD_WR: begin
          bit [11:0]  tag = ntc_data[11:0];
          mcs_request r;
          column_here = 1;
          e.kind = EV_COLUMN;
          pending.push_back(e);
          if (ntc_valid !== 1'b1 || !sb.by_tag.exists(tag)) begin
            row_command[b] = NEVER;
            continue;
          end
          r = sb.by_tag[tag];
          if (ntc_data[13] == 1'b0) begin
            window_event f = new();
            f.kind  = EV_FIRST;
            f.tag   = tag;
            f.part  = r.part;
            f.cycle = (row_command[b] != NEVER) ? sb.rel(row_command[b]) : cycle;
            pending.push_back(f);
          end else begin
            window_event f = new();
            f.kind     = EV_LAST;
            f.tag      = tag;
            f.part     = r.part;
            f.cycle    = cycle;
            f.data_end = sb.timing[CHANNEL].data_end(cmd == CMD_WR, clock);
            pending.push_back(f);
          end
          row_command[b] = NEVER;
        end
        default: ;
      endcase
    end

    // Forced refresh must come once the debt passes 8
    begin
      int lo, hi;
      sb.debt_bounds(CHANNEL, 2 * sb.raw, lo, hi);
      if (hi >= 8 && sb.debt8_maybe[CHANNEL] == NEVER)
        sb.debt8_maybe[CHANNEL] = sb.raw;
      if (lo >= 8 && sb.debt8_sure[CHANNEL] == NEVER)
        sb.debt8_sure[CHANNEL] = sb.raw;
      if (lo >= 9)
        sb.fail(name, $sformatf("refresh debt of at least %0d: no forced refresh", lo));

      // A debt of 8 forces a refresh once the banks' timing lets it
      if (lo < 8)
        debt8_since = NEVER;
      else if (debt8_since == NEVER)
        debt8_since = sb.raw;
      else if (2 * (sb.raw - debt8_since) > sb.timing[CHANNEL].trfc + sb.timing[CHANNEL].tras + 48)
        sb.fail(name, $sformatf("refresh debt of 8 since cycle %0d without a forced refresh", sb.rel(debt8_since)));
    end
  endfunction

  function automatic void settle();
    while (pending.size() > 0) begin
      mcs_window w = sb.schedule.find(pending[0].cycle, sb.now());
      if (w == null)
        break;
      check_event(pending.pop_front(), w);
    end
    while (watch_cycle <= sb.now()) begin
      mcs_window w = sb.schedule.find(watch_cycle, sb.now());
      if (w == null)
        break;
      if (pending.size() > 0 && pending[0].cycle <= watch_cycle)
        break;
      if (watched != null && w != watched)
        close_window(watched);
      watched = w;
      if (w.endless)
        watch_cycle = sb.now() + 1;
      else
        watch_cycle = w.finish();
    end
  endfunction

  always @(posedge clk) begin
    if (sb.reset_taken(name)) begin
      pending.delete();
      first_window.delete();
      stats.delete();
      watched     = null;
      watch_cycle = 0;
      for (int b = 0; b < 8; b++)
        row_command[b] = NEVER;
    end
    if (sb.checking && rst_n && sb.core_up) begin
      sample();
      settle();
    end
  end

endmodule
