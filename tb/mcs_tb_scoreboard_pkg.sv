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

  // Enabled cycles of a channel, in DRAM clocks of the absolute count: from
  // a clock in [on_lo, on_hi] to one in [off_lo, off_hi]
  class mcs_enabled_stretch;
    longint on_lo;
    longint on_hi;
    longint off_lo;
    longint off_hi;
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
    // Refresh count mirrors
    // =======================================================================

    mcs_enabled_stretch stretches [4][$];
    longint    folded_lo      [4];
    longint    folded_hi      [4];
    longint    carried_lo     [4];
    longint    carried_hi     [4];
    int        owed_lo        [4];
    int        owed_hi        [4];
    int        count_refi     [4];
    longint    refi_changed   [4];
    bit [3:0]  ctrl_from      [4];
    bit [3:0]  ctrl_to        [4];
    bit        ctrl_shown     [4];
    longint    manual_refresh_raws [4][$];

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
        refreshes[c]       = 0;
        refresh_raws[c].delete();
        stretches[c].delete();
        folded_lo[c]       = 0;
        folded_hi[c]       = 0;
        carried_lo[c]      = 0;
        carried_hi[c]      = 0;
        owed_lo[c]         = 0;
        owed_hi[c]         = 0;
        count_refi[c]      = timing[c].trefi;
        refi_changed[c]    = NEVER;
        ctrl_shown[c]      = 0;
        manual_refresh_raws[c].delete();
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
    // Refresh count and debt, in DRAM clocks of the absolute count
    // =======================================================================

    // A CTRL write that changes ENABLE opens or closes a stretch
    function void ctrl_begin(int c, bit [3:0] value, longint start);
      mcs_enabled_stretch s;
      ctrl_settled[c] = 0;
      ctrl_from[c]    = regs.ctrl[c];
      ctrl_to[c]      = value;
      ctrl_shown[c]   = 0;
      if (value[0] && !ctrl_from[c][0]) begin
        s        = new();
        s.on_lo  = 2 * start;
        s.on_hi  = FOREVER;
        s.off_lo = FOREVER;
        s.off_hi = FOREVER;
        stretches[c].push_back(s);
        enable_lo[c] = 2 * start;
        enable_hi[c] = FOREVER;
      end
      if (!value[0] && ctrl_from[c][0] && stretches[c].size() > 0)
        stretches[c][$].off_lo = 2 * start;
    endfunction

    // CKE, ODT and INIT_START reach DFI in the cycle after the write takes
    // effect, so a write that changes one of them shows its cycle
    function void ctrl_seen(int c, bit [3:1] shown, longint cycle);
      mcs_enabled_stretch s;
      if (ctrl_settled[c] || ctrl_shown[c] || ctrl_to[c][3:1] == ctrl_from[c][3:1] || shown != ctrl_to[c][3:1])
        return;
      ctrl_shown[c] = 1;
      if (ctrl_to[c][0] == ctrl_from[c][0] || stretches[c].size() == 0)
        return;
      s = stretches[c][$];
      if (ctrl_to[c][0]) begin
        s.on_lo      = 2 * cycle;
        s.on_hi      = 2 * cycle;
        enable_lo[c] = 2 * cycle;
        enable_hi[c] = 2 * cycle;
      end else begin
        s.off_lo = 2 * cycle;
        s.off_hi = 2 * cycle;
      end
    endfunction

    // The write took effect after cycle lo and before cycle hi
    function void ctrl_end(int c, bit [3:0] value, longint lo, longint hi);
      mcs_enabled_stretch s;
      ctrl_settled[c] = 1;
      if (value[0] == ctrl_from[c][0] || stretches[c].size() == 0) begin
        if (!value[0]) begin
          enable_lo[c] = NEVER;
          enable_hi[c] = NEVER;
        end
        return;
      end
      s = stretches[c][$];
      if (value[0]) begin
        if (s.on_lo < 2 * lo)
          s.on_lo = 2 * lo;
        if (s.on_hi > 2 * hi)
          s.on_hi = 2 * hi;
        enable_lo[c] = s.on_lo;
        enable_hi[c] = s.on_hi;
      end else begin
        if (s.off_lo < 2 * lo)
          s.off_lo = 2 * lo;
        if (s.off_hi > 2 * hi)
          s.off_hi = 2 * hi;
        enable_lo[c] = NEVER;
        enable_hi[c] = NEVER;
      end
    endfunction

    // Refreshes owed after a count of carried has gone on for the given
    // clocks. A count past tREFI is owed at one refresh a cycle.
    function int owed(longint clocks, longint carried, int trefi);
      longint count;
      if (clocks <= 0)
        return 0;
      count = (trefi > 0) ? (clocks + carried) / trefi : clocks / 2;
      if (count > clocks / 2)
        count = clocks / 2;
      return int'(count);
    endfunction

    // Stretches that no check looks back into are summed
    function void fold(int c);
      while (stretches[c].size() > 0 && stretches[c][0].off_hi < 2 * raw - 60000) begin
        mcs_enabled_stretch s = stretches[c].pop_front();
        if (s.off_lo > s.on_hi)
          folded_lo[c] += s.off_lo - s.on_hi;
        folded_hi[c] += s.off_hi - s.on_lo;
      end
    endfunction

    // Clocks counted since the last tREFI change, by DRAM clock t
    function void clocks_counted(int c, longint t, output longint lo, output longint hi);
      fold(c);
      lo = folded_lo[c];
      hi = folded_hi[c];
      foreach (stretches[c][i]) begin
        mcs_enabled_stretch s = stretches[c][i];
        longint upper = (t + 4 < s.off_hi) ? t + 4 : s.off_hi;
        longint lower = (t - 4 < s.off_lo) ? t - 4 : s.off_lo;
        if (upper > s.on_lo)
          hi += upper - s.on_lo;
        if (lower > s.on_hi)
          lo += lower - s.on_hi;
      end
    endfunction

    // Refreshes added to the debt by DRAM clock t since the core reset
    function void increments(int c, longint t, output int lo, output int hi);
      longint clocks_lo, clocks_hi;
      clocks_counted(c, t, clocks_lo, clocks_hi);
      lo = owed_lo[c] + owed(clocks_lo, carried_lo[c], count_refi[c]);
      hi = owed_hi[c] + owed(clocks_hi, carried_hi[c], count_refi[c]);
    endfunction

    // Count towards the next refresh at DRAM clock t; 0 where the refreshes
    // owed by then are not known exactly
    function bit count_bounds(int c, longint t, output longint lo, output longint hi);
      longint clocks_lo, clocks_hi;
      int     trefi = count_refi[c];
      int     owed_low, owed_high;
      clocks_counted(c, t, clocks_lo, clocks_hi);
      owed_low  = owed(clocks_lo, carried_lo[c], trefi);
      owed_high = owed(clocks_hi, carried_hi[c], trefi);
      lo = carried_lo[c] + clocks_lo - longint'(owed_low) * trefi;
      hi = carried_hi[c] + clocks_hi - longint'(owed_high) * trefi;
      return owed_low == owed_high && owed_lo[c] == owed_hi[c];
    endfunction

    // tREFI is written while the channel is disabled. The count keeps its
    // value and runs on under the new tREFI.
    function void refi_written(int c, int trefi, longint landed);
      int     old = count_refi[c];
      longint clocks_lo = folded_lo[c];
      longint clocks_hi = folded_hi[c];
      int     owed_low, owed_high;
      if (trefi == old)
        return;
      if (enable_lo[c] != NEVER)
        fail("bench", $sformatf("channel %0d: TIMING3 written while the channel is enabled", c));
      foreach (stretches[c][i]) begin
        mcs_enabled_stretch s = stretches[c][i];
        if (s.off_lo > s.on_hi)
          clocks_lo += s.off_lo - s.on_hi;
        if (s.off_hi > s.on_lo)
          clocks_hi += s.off_hi - s.on_lo;
      end
      owed_low  = owed(clocks_lo, carried_lo[c], old);
      owed_high = owed(clocks_hi, carried_hi[c], old);
      if (owed_low == owed_high) begin
        carried_lo[c] = carried_lo[c] + clocks_lo - longint'(owed_low) * old;
        carried_hi[c] = carried_hi[c] + clocks_hi - longint'(owed_high) * old;
      end else begin
        carried_lo[c] = 0;
        if (carried_hi[c] < old - 1)
          carried_hi[c] = old - 1;
      end
      owed_lo[c] += owed_low;
      owed_hi[c] += owed_high;
      folded_lo[c] = 0;
      folded_hi[c] = 0;
      stretches[c].delete();
      count_refi[c]   = trefi;
      refi_changed[c] = landed;
    endfunction

    // Whether a manual REF pays a refresh of the debt is left open, so one
    // that may find debt lowers only the lower bound
    function void manual_refresh(int c, longint t);
      int lo, hi;
      debt_bounds(c, t, lo, hi);
      if (hi > 0)
        manual_refresh_raws[c].push_back(raw);
    endfunction

    function void debt_bounds(int c, longint t, output int lo, output int hi);
      int added_lo, added_hi;
      increments(c, t, added_lo, added_hi);
      hi = added_hi - refreshes[c];
      lo = added_lo - refreshes[c] - manual_refresh_raws[c].size();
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

    function int manual_refreshes_before(int c, longint cycle);
      int count = manual_refresh_raws[c].size();
      while (count > 0 && manual_refresh_raws[c][count - 1] > cycle)
        count--;
      return count;
    endfunction

    // Debt sure at the start of a cycle, from the REFs before it
    function int sure_debt_at(int c, longint cycle);
      int added_lo, added_hi;
      int debt;
      increments(c, 2 * cycle, added_lo, added_hi);
      debt = added_lo - refreshes_before(c, cycle) - manual_refreshes_before(c, cycle);
      return (debt < 0) ? 0 : debt;
    endfunction

    // Debt that a register read between lo and hi (cycles) may return
    function void debt_range(int c, longint lo, longint hi, output int low, output int high);
      int added_lo, added_hi, unused;
      increments(c, 2 * hi + 4, unused, added_hi);
      increments(c, 2 * lo - 4, added_lo, unused);
      high = added_hi - refreshes_before(c, lo - 4);
      low  = added_lo - refreshes_before(c, hi + 4) - manual_refreshes_before(c, hi + 4);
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
