// ===========================================================================
// mcs_tb_scoreboard_pkg.sv
// Scoreboard and shared state of the top-level testbench
// ===========================================================================

package mcs_tb_scoreboard_pkg;
  import mcs_model_pkg::*;

  class mcs_column_event;
    int        channel;
    longint    raw;
    int        phase;
    bit [11:0] tag;
    bit        write;
    bit        burst;
    bit        dropped;
  endclass

  class mcs_manual_command;
    mcs_cmd_e  cmd;
    bit [2:0]  bank;
    bit [14:0] address;
    bit        refused;
  endclass

  class mcs_scoreboard;

    // =======================================================================
    // Time and reset view
    // =======================================================================

    longint raw;
    longint base;
    bit     core_up;
    bit     checking;
    longint reset_fall_raw;
    int     core_resets;

    // =======================================================================
    // Models
    // =======================================================================

    mcs_timing         timing [4];
    mcs_slot_schedule  schedule;
    mcs_intake_model   intake;
    mcs_register_model regs;
    mcs_order_model    order;
    mcs_issue_model    issue [4];

    // =======================================================================
    // Channel state mirrors
    // =======================================================================

    bit        ctrl_settled   [4];
    longint    enable_lo      [4];
    longint    enable_hi      [4];
    longint    carried        [4];
    int        refreshes      [4];
    longint    refresh_raws   [4][$];
    longint    debt8_maybe    [4];
    longint    debt8_sure     [4];
    int        forced_refreshes [4];
    bit        ecc_status     [4];
    int        ecc_count      [4];
    bit        ecc_armed      [4];
    bit        ecc_double     [4];
    int        ecc_bit        [4];
    mcs_manual_command manual [4][$];
    bit        manual_refused [4];
    bit        manual_nop     [4];
    longint    manual_write_hi [4];
    longint    ecc_drop_raw   [4];
    mcs_window closed_windows [4][$];
    int        closed_columns [4][$];
    longint    closed_first   [4][$];
    longint    closed_last    [4][$];
    int        closed_steady  [4][$];
    longint    closed_steady_first [4][$];
    longint    last_accept_raw;
    int        latency_min;
    int        latency_max;
    longint    manual_done_raw [4];
    bit        phy_complete   [4];
    longint    phy_change_raw [4];
    longint    column_raws    [4][$];
    int        phase1_writes_after_act;
    int        phase1_writes;
    int        phase1_reads;
    bit [1:0]  exact          [4];
    int        exact_checked  [4];
    longint    act_clocks     [4][$];

    // =======================================================================
    // Requests
    // =======================================================================

    mcs_request      by_tag [int];
    mcs_request      verdict_queue [$];
    mcs_request      open_requests [4][$];
    mcs_column_event events [$];
    longint          forward_count;
    int              next_id;

    int              accepted_total;
    int              forwarded_total;
    int              completed_total;
    int              dropped_total;
    int              lost_total;
    int              nack_total [4];
    int              ambiguous_total;
    int              finished [8][4];

    // =======================================================================
    // Results
    // =======================================================================

    int     errors;
    int     max_errors;
    string  test_name;
    bit     verbose;

    function new();
      for (int c = 0; c < 4; c++) begin
        timing[c] = new();
        issue[c]  = new(timing[c]);
      end
      schedule   = new();
      intake     = new();
      regs       = new();
      order      = new();
      max_errors = 20;
      raw        = 0;
      base       = 0;
      core_up    = 0;
      checking   = 0;
      for (int c = 0; c < 4; c++)
        phy_complete[c] = 0;
      clear_core_state();
    endfunction

    function longint rel(longint cycle);
      return cycle - base;
    endfunction

    function longint now();
      return raw - base;
    endfunction

    function void fail(string who, string message);
      errors++;
      $display("ERROR [%s] cycle %0d (raw %0d): %s", who, raw - base, raw, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    function void note(string message);
      if (verbose)
        $display("[%0d] %s", raw - base, message);
    endfunction

    // =======================================================================
    // Core reset
    // =======================================================================

    function void clear_core_state();
      schedule.reset();
      intake.reset();
      regs.reset();
      for (int c = 0; c < 4; c++) begin
        timing[c].reset();
        ctrl_settled[c]    = 1;
        enable_lo[c]       = NEVER;
        enable_hi[c]       = NEVER;
        carried[c]         = 0;
        refreshes[c]       = 0;
        refresh_raws[c].delete();
        debt8_maybe[c]     = NEVER;
        debt8_sure[c]      = NEVER;
        forced_refreshes[c] = 0;
        manual_nop[c]      = 0;
        manual_write_hi[c] = NEVER;
        ecc_drop_raw[c]    = NEVER;
        closed_windows[c].delete();
        closed_columns[c].delete();
        closed_first[c].delete();
        closed_last[c].delete();
        closed_steady[c].delete();
        closed_steady_first[c].delete();
        ecc_status[c]      = 0;
        ecc_count[c]       = 0;
        ecc_armed[c]       = 0;
        manual[c].delete();
        manual_refused[c]  = 0;
        manual_done_raw[c] = NEVER;
        column_raws[c].delete();
        act_clocks[c].delete();
      end
    endfunction

    // The block forgets every queued request; the DRAM keeps its state
    function void core_reset();
      foreach (by_tag[t]) begin
        mcs_request r = by_tag[t];
        if (!r.complete && !r.dropped) begin
          r.lost = 1;
          lost_total++;
        end
      end
      by_tag.delete();
      verdict_queue.delete();
      for (int c = 0; c < 4; c++) begin
        open_requests[c].delete();
        issue[c].reset();
      end
      events.delete();
      order.reset();
      clear_core_state();
      for (int p = 0; p < 8; p++)
        for (int c = 0; c < 4; c++)
          finished[p][c] = 0;
      core_up = 0;
      core_resets++;
    endfunction

    // True once for each core reset that the named checker has not yet taken
    int reset_marks [string];

    function bit reset_taken(string name);
      bit fresh = (reset_marks.exists(name) ? reset_marks[name] : 0) != core_resets;
      reset_marks[name] = core_resets;
      return fresh;
    endfunction

    // =======================================================================
    // Request intake
    // =======================================================================

    function mcs_request make_request(bit [2:0] part, bit write, bit [11:0] tag, bit [39:0] addr);
      mcs_request r = new(part, write, tag, addr);
      r.id = next_id++;
      return r;
    endfunction

    function void accepted(mcs_request r, longint cycle);
      if (by_tag.exists(r.tag) && by_tag[r.tag] != r && !by_tag[r.tag].complete &&
          !by_tag[r.tag].dropped && !by_tag[r.tag].lost)
        fail("scoreboard", $sformatf("bench reused tag %03h while outstanding", r.tag));
      by_tag[r.tag] = r;
      r.accept_raw   = cycle;
      r.seen_verdict = -1;
      accepted_total++;
      last_accept_raw = cycle;
      verdict_queue.push_back(r);
    endfunction

    function void observed(mcs_request r, int verdict);
      r.seen_verdict = verdict;
    endfunction

    local function void settle_verdict(mcs_request r);
      int     verdict = r.seen_verdict;
      longint check   = rel(r.accept_raw + 1);
      int     mask;
      if (verdict < 0) begin
        fail("intake", $sformatf("no verdict recorded for %s", r.describe()));
        return;
      end
      r.seen_verdict = -1;
      schedule.extend(check + RELOAD_EARLY + 1, now());
      mask = intake.outcomes(r, check, schedule);
      if (((mask >> verdict) & 1) == 0) begin
        string allowed = "";
        for (int v = 0; v <= FORWARD; v++)
          if ((mask >> v) & 1)
            allowed = {allowed, " ", cause_name(v)};
        fail("intake", $sformatf("%s accepted in cycle %0d: seen %s, expected%s", r.describe(),
                                 rel(r.accept_raw), cause_name(verdict), allowed));
      end
      if (mask != (1 << verdict) && mask != 0)
        ambiguous_total++;
      intake.commit(r, verdict);
      if (verdict == FORWARD) begin
        int c = r.channel();
        r.forwarded   = 1;
        r.forward_seq = forward_count++;
        forwarded_total++;
        open_requests[c].push_back(r);
        order.forwarded(r);
        if (ecc_armed[c]) begin
          r.ecc_expect = ecc_outcome(ecc_double[c], ecc_bit[c]);
          r.ecc_bits.delete();
          r.ecc_bits.push_back(ecc_bit[c]);
          if (ecc_double[c])
            r.ecc_bits.push_back((ecc_bit[c] + 1) % 64);
          if (r.ecc_expect == ECC_CORRECTED)
            ecc_count[c]++;
          ecc_armed[c]           = 0;
          regs.inject_arm[c]     = 0;
          note($sformatf("ECC victim %s outcome %0d", r.describe(), r.ecc_expect));
        end
      end else begin
        nack_total[verdict]++;
        r.final_cause = verdict;
      end
    endfunction

    // =======================================================================
    // Column commands and drops
    // =======================================================================

    function void column_seen(int channel, longint cycle, int phase, bit [11:0] tag, bit write,
                              bit burst, bit dropped);
      mcs_column_event e = new();
      e.channel = channel;
      e.raw     = cycle;
      e.phase   = phase;
      e.tag     = tag;
      e.write   = write;
      e.burst   = burst;
      e.dropped = dropped;
      events.push_back(e);
    endfunction

    local function void remove_open(mcs_request r);
      int c = r.channel();
      for (int i = 0; i < open_requests[c].size(); i++)
        if (open_requests[c][i] == r) begin
          open_requests[c].delete(i);
          return;
        end
    endfunction

    local function void handle_event(mcs_column_event e);
      mcs_request r;
      if (e.dropped) begin
        for (int i = 0; i < open_requests[e.channel].size(); i++) begin
          mcs_request q = open_requests[e.channel][i];
          if (q.ecc_expect == ECC_DROPPED && !q.burst0_done) begin
            r = q;
            break;
          end
        end
        if (r == null) begin
          fail("scoreboard", $sformatf("channel %0d dropped notice with no double error armed", e.channel));
          return;
        end
        begin
          bit touched = 0;
          foreach (r.ecc_bits[k])
            if (r.ecc_bits[k] >= 28 && r.ecc_bits[k] <= 39)
              touched = 1;
          if (!touched && e.tag != r.tag)
            fail("scoreboard", $sformatf("dropped notice carries tag %03h, stored tag %03h", e.tag, r.tag));
          if (!(40 inside {r.ecc_bits}) && e.write != r.write)
            fail("scoreboard", $sformatf("dropped notice of %s carries write bit %b", r.describe(), e.write));
        end
        r.dropped = 1;
        dropped_total++;
        finished[r.part][e.channel]++;
        ecc_status[e.channel]   = 1;
        ecc_drop_raw[e.channel] = e.raw;
        intake.credit_return(r.part, e.channel, rel(e.raw));
        remove_open(r);
        return;
      end
      if (!by_tag.exists(e.tag)) begin
        fail("scoreboard", $sformatf("channel %0d column command for unknown tag %03h", e.channel, e.tag));
        return;
      end
      r = by_tag[e.tag];
      if (!r.forwarded) begin
        fail("scoreboard", $sformatf("%s issued before it was forwarded", r.describe()));
        return;
      end
      if (r.ecc_expect == ECC_DROPPED)
        fail("scoreboard", $sformatf("%s issued although its queue word had a double error", r.describe()));
      if (!e.burst) begin
        if (r.burst0_done) begin
          fail("scoreboard", $sformatf("%s first burst issued twice", r.describe()));
          return;
        end
        begin
          string problem = order.first_burst(r);
          if (problem != "")
            fail("order", problem);
        end
        if (e.raw - r.accept_raw < 8)
          fail("latency", $sformatf("%s first column %0d cycles after acceptance, 8 at the earliest",
                                    r.describe(), e.raw - r.accept_raw));
        r.burst0_done  = 1;
        r.burst0_raw   = e.raw;
      end else begin
        if (!r.burst0_done) begin
          fail("scoreboard", $sformatf("%s second burst before the first", r.describe()));
          return;
        end
        r.burst1_raw   = e.raw;
        r.complete     = 1;
        completed_total++;
        finished[r.part][e.channel]++;
        intake.credit_return(r.part, e.channel, rel(e.raw));
        remove_open(r);
      end
    endfunction

    // Called once a cycle, after every sampler has run
    function void process();
      longint last = raw - 1;
      while (events.size() > 0)
        handle_event(events.pop_front());
      while (verdict_queue.size() > 0 && verdict_queue[0].accept_raw + 5 <= last)
        settle_verdict(verdict_queue.pop_front());
      if (core_up)
        schedule.forget_before(now() - 20000);
      if (schedule.error != "") begin
        fail("schedule", schedule.error);
        schedule.error = "";
      end
    endfunction

    function int outstanding();
      int count = verdict_queue.size();
      for (int c = 0; c < 4; c++)
        count += open_requests[c].size();
      return count;
    endfunction

    function int outstanding_channel(int c);
      return open_requests[c].size();
    endfunction

    // =======================================================================
    // Refresh debt, in DRAM clocks of the absolute count
    // =======================================================================

    // Refreshes owed at least, from DRAM clocks since the enable. Time carried
    // from before the enable is owed at one refresh a cycle.
    function int owed_at_least(int c, longint clocks);
      int owed;
      if (clocks < 0)
        return 0;
      owed = int'((clocks + carried[c]) / timing[c].trefi);
      if (carried[c] > 0 && owed > clocks / 2)
        owed = int'(clocks / 2);
      return owed;
    endfunction

    function void debt_bounds(int c, longint t, output int lo, output int hi);
      int trefi = timing[c].trefi;
      if (enable_lo[c] == NEVER || trefi <= 0) begin
        lo = 0;
        hi = 0;
        return;
      end
      hi = int'((t - enable_lo[c] + 4 + carried[c]) / trefi) - refreshes[c];
      lo = owed_at_least(c, t - enable_hi[c] - 4) - refreshes[c];
      if (lo < 0)
        lo = 0;
      if (hi < 0)
        hi = 0;
    endfunction

    function int refreshes_before(int c, longint cycle);
      int count = refresh_raws[c].size();
      while (count > 0 && refresh_raws[c][count - 1] > cycle)
        count--;
      return count;
    endfunction

    // Debt that a register read between lo and hi (cycles) may return
    function void debt_range(int c, longint lo, longint hi, output int low, output int high);
      int trefi = timing[c].trefi;
      low  = 0;
      high = 0;
      if (enable_lo[c] == NEVER || trefi <= 0)
        return;
      high = int'((2 * hi - enable_lo[c] + 8 + carried[c]) / trefi) - refreshes_before(c, lo - 4);
      if (2 * lo - enable_hi[c] - 8 > 0)
        low = owed_at_least(c, 2 * lo - enable_hi[c] - 8) - refreshes_before(c, hi + 4);
      if (low < 0)
        low = 0;
      if (high > 15)
        high = 15;
    endfunction

    function int count_columns(int c, longint cycle);
      int count = column_raws[c].size();
      while (count > 0 && column_raws[c][count - 1] > cycle)
        count--;
      return count;
    endfunction

    // =======================================================================
    // End of test
    // =======================================================================

    function void final_checks();
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < open_requests[c].size(); i++)
          fail("scoreboard", $sformatf("%s accepted in cycle %0d never issued", open_requests[c][i].describe(),
                                        rel(open_requests[c][i].accept_raw)));
      if (verdict_queue.size() > 0)
        fail("scoreboard", $sformatf("%0d verdicts left unchecked", verdict_queue.size()));
      for (int c = 0; c < 4; c++)
        if (manual[c].size() > 0)
          fail("scoreboard", $sformatf("channel %0d: %0d manual commands never issued", c, manual[c].size()));
    endfunction

    function void summary();
      $display("SUMMARY accepted %0d forwarded %0d completed %0d dropped %0d lost %0d nacks budget %0d queue %0d address %0d order %0d ambiguous %0d same-address pairs %0d",
               accepted_total, forwarded_total, completed_total, dropped_total, lost_total,
               nack_total[0], nack_total[1], nack_total[2], nack_total[3], ambiguous_total, order.pairs);
    endfunction
  endclass

  mcs_scoreboard sb;

  // Every process that runs at time 0 creates the scoreboard if it is first
  function automatic void open_scoreboard();
    if (sb == null)
      sb = new();
  endfunction

endpackage
