// ===========================================================================
// mcs_tb_directed.svh
// Directed cases that close the runs of the testbench
// ===========================================================================

  // =========================================================================
  // DFI command log
  // =========================================================================

  typedef struct {
    longint   cycle;
    int       phase;
    mcs_cmd_e cmd;
    int       bank;
    int       address;
  } logged_command_t;

  logged_command_t command_log [4][$];
  longint          odt_rise    [4][$];
  longint          odt_fall    [4][$];
  bit              odt_last    [4];

  always @(posedge clk) begin
    if (rst_n && sb.core_up) begin
      for (int c = 0; c < 4; c++) begin
        for (int p = 0; p < 2; p++) begin
          mcs_cmd_e        cmd;
          logged_command_t e;
          cmd = decode_command(dfi_cs_n[c][p], dfi_ras_n[c][p], dfi_cas_n[c][p], dfi_we_n[c][p]);
          if (is_command(cmd) && cmd != CMD_ILLEGAL) begin
            e.cycle   = sb.now();
            e.phase   = p;
            e.cmd     = cmd;
            e.bank    = dfi_bank[c][p];
            e.address = dfi_address[c][p];
            command_log[c].push_back(e);
          end
        end
        if (dfi_odt[c][0] === 1'b1 && !odt_last[c])
          odt_rise[c].push_back(sb.now());
        if (dfi_odt[c][0] === 1'b0 && odt_last[c])
          odt_fall[c].push_back(sb.now());
        odt_last[c] = (dfi_odt[c][0] === 1'b1);
      end
    end else begin
      for (int c = 0; c < 4; c++)
        odt_last[c] = 0;
    end
  end

  function automatic void clear_log();
    for (int c = 0; c < 4; c++) begin
      command_log[c].delete();
      odt_rise[c].delete();
      odt_fall[c].delete();
    end
  endfunction

  function automatic longint clock_of(logged_command_t e);
    return 2 * e.cycle + e.phase;
  endfunction

  function automatic bit is_pre_all(logged_command_t e);
    return e.cmd == CMD_PRE && e.address[10];
  endfunction

  // Index of the first logged command of a kind in [from, stop), bank -1 for any
  function automatic int find_command(int c, mcs_cmd_e cmd, int bank, longint from, longint stop = FOREVER);
    foreach (command_log[c][i]) begin
      logged_command_t e = command_log[c][i];
      if (e.cycle < from || e.cycle >= stop)
        continue;
      if (cmd != CMD_NONE && e.cmd != cmd)
        continue;
      if (bank >= 0 && e.bank != bank)
        continue;
      return i;
    end
    return -1;
  endfunction

  function automatic int find_refresh(int c, longint from, longint stop);
    foreach (command_log[c][i]) begin
      logged_command_t e = command_log[c][i];
      if (e.cycle >= from && e.cycle < stop && (e.cmd == CMD_REF || is_pre_all(e)))
        return i;
    end
    return -1;
  endfunction

  // Whether a bank is open at the start of a cycle, from the commands logged
  function automatic bit any_open_at(int c, longint cycle);
    bit open [8];
    foreach (command_log[c][i]) begin
      logged_command_t e = command_log[c][i];
      if (e.cycle >= cycle)
        break;
      if (e.cmd == CMD_ACT)
        open[e.bank] = 1;
      if (e.cmd == CMD_PRE)
        for (int b = 0; b < 8; b++)
          if (e.address[10] || b == e.bank)
            open[b] = 0;
    end
    foreach (open[b])
      if (open[b])
        return 1;
    return 0;
  endfunction

  // =========================================================================
  // Steps run by one process
  // =========================================================================

  // The simulator copies a task into every place that calls it, and register
  // access, bring-up and table loads are large. The cases hand these steps
  // to one process, so that each is elaborated once.
  localparam int STEP_WRITE  = 0;
  localparam int STEP_READ   = 1;
  localparam int STEP_CHECK  = 2;
  localparam int STEP_SETUP  = 3;
  localparam int STEP_DRAM   = 4;
  localparam int STEP_START  = 5;
  localparam int STEP_SWAP   = 6;
  localparam int STEP_DONE   = 7;
  localparam int STEP_WINDOW = 8;
  localparam int STEP_DRAIN  = 9;

  class case_step;
    int         kind;
    int         target;
    int         number;
    int         owner;
    int         limit;
    bit [31:0]  value;
    bit [31:0]  data;
    bit [31:0]  entries [$];
    mcs_request r;
    bit         done;
  endclass

  case_step steps [$];

  initial begin
    case_step step;
    forever begin
      while (steps.size() == 0)
        @(posedge clk);
      step = steps.pop_front();
      case (step.kind)
        STEP_WRITE:  reg_write(step.target, step.number, step.value);
        STEP_READ:   reg_read(step.target, step.number, step.data);
        STEP_CHECK:  reg_check(step.target, step.number);
        STEP_SETUP:  setup(step.value[3:0], 0);
        STEP_DRAM:   init_dram(step.target, 0);
        STEP_START: begin
          load_table(step.entries, 1);
          start_table();
        end
        STEP_SWAP: begin
          load_table(step.entries, 1);
          wait_swapped();
        end
        STEP_DONE:   wait_done(step.r, step.limit);
        STEP_WINDOW: wait_window(step.target, step.owner, step.limit);
        default:     drain(step.limit);
      endcase
      step.done = 1;
    end
  end

  task automatic run_step(case_step step);
    steps.push_back(step);
    while (!step.done)
      @(posedge clk);
  endtask

  task automatic register_step(int kind, int target, int number, bit [31:0] value, output bit [31:0] data);
    case_step step = new();
    step.kind   = kind;
    step.target = target;
    step.number = number;
    step.value  = value;
    run_step(step);
    data = step.data;
  endtask

  task automatic write_register(int target, int number, bit [31:0] value);
    bit [31:0] data;
    register_step(STEP_WRITE, target, number, value, data);
  endtask

  task automatic read_register(int target, int number, output bit [31:0] data);
    register_step(STEP_READ, target, number, 0, data);
  endtask

  task automatic recheck(int target, int number);
    bit [31:0] data;
    register_step(STEP_CHECK, target, number, 0, data);
  endtask

  task automatic bring_up(bit [3:0] channels);
    bit [31:0] data;
    register_step(STEP_SETUP, 0, 0, channels, data);
  endtask

  task automatic prepare_dram(int c);
    bit [31:0] data;
    register_step(STEP_DRAM, c, 0, 0, data);
  endtask

  task automatic table_step(int kind, bit [31:0] entries [$]);
    case_step step = new();
    step.kind    = kind;
    step.entries = entries;
    run_step(step);
  endtask

  task automatic run_table(bit [31:0] entries [$]);
    table_step(STEP_START, entries);
  endtask

  task automatic swap_table(bit [31:0] entries [$]);
    table_step(STEP_SWAP, entries);
  endtask

  task automatic finish_request(mcs_request r, int limit);
    case_step step = new();
    step.kind  = STEP_DONE;
    step.r     = r;
    step.limit = limit;
    run_step(step);
  endtask

  task automatic await_window(int kind, int owner, int room);
    case_step step = new();
    step.kind   = STEP_WINDOW;
    step.target = kind;
    step.owner  = owner;
    step.limit  = room;
    run_step(step);
  endtask

  task automatic settle(int limit);
    case_step step = new();
    step.kind  = STEP_DRAIN;
    step.limit = limit;
    run_step(step);
  endtask

  // =========================================================================
  // Common steps
  // =========================================================================

  // +max_errors lets a run go on past the scoreboard's limit
  initial begin
    int limit;
    open_scoreboard();
    if ($value$plusargs("max_errors=%d", limit))
      sb.max_errors = limit;
  end

  // Acceptance follows a push by this many cycles on an idle link
  localparam int PUSH_LEAD = 1;

  task automatic core_reset_pulse();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // Every case starts from a core reset at minimum length, so no state of the
  // run before it is carried over. The DRAM keeps its rows across it.
  task automatic fresh_start();
    settle(20000);
    u_driver.drop_all();
    keep_busy = 0;
    cycles(2);
    core_reset_pulse();
    wait_core_up();
    clear_log();
  endtask

  task automatic send_at(longint accept, mcs_request r);
    wait_cycle(accept - PUSH_LEAD);
    u_driver.push(r);
  endtask

  task automatic finish_cases(string name);
    settle(20000);
    cycles(40);
    sb.final_checks();
    if (u_ring.stray() > 0)
      sb.fail(name, $sformatf("%0d stray flits at the end", u_ring.stray()));
  endtask

  // =========================================================================
  // Fit thresholds, derived from the DRAM timing
  // =========================================================================

  localparam int OPEN_HIT      = 0;
  localparam int OPEN_CLOSED   = 1;
  localparam int OPEN_CONFLICT = 2;

  function automatic string request_name(int kind, bit write);
    string names [3] = '{"hit", "closed", "conflict"};
    return $sformatf("%s %s", write ? "write" : "read", names[kind]);
  endfunction

  // Extra time of a read-to-write or write-to-read turnaround over a column slot
  function automatic int turnaround(mcs_timing t);
    int read_turn  = t.cl + 2 - t.wl;
    int write_turn = t.wl + t.twtr;
    return (read_turn > write_turn) ? read_turn : write_turn;
  endfunction

  // DRAM clocks from the opening command to the end of the second burst's data
  function automatic int request_threshold(mcs_timing t, int kind, bit write);
    int recovery = (t.trc - t.tras > t.trp) ? t.trc - t.tras : t.trp;
    int hit      = 4 + (write ? t.wl : t.cl) + 4 + turnaround(t);
    case (kind)
      OPEN_HIT:    return hit;
      OPEN_CLOSED: return t.trcd + 2 + hit;
      default:     return recovery + 2 + t.trcd + 2 + hit;
    endcase
  endfunction

  function automatic int refresh_threshold(mcs_timing t, bit bank_open);
    return bank_open ? (t.trp + 1) + t.trfc + 1 : t.trfc + 1;
  endfunction

  // Cycles left in the window, counting the opening command's, for a threshold
  function automatic int cycles_needed(int threshold);
    return (threshold + 2) / 2;
  endfunction

  // Timing of the four channels: reset values, tRP' set by tRC - tRAS, the
  // read-to-write turnaround larger than write-to-read, and short values.
  // tRP and tRFC are shared, so that one table serves the refresh windows.
  bit [31:0] fit_timing [4][3] = '{
    '{32'h120D_0505, 32'h0305_0E03, 32'h0004_0503},
    '{32'h160A_0504, 32'h0104_0E03, 32'h0002_0603},
    '{32'h1610_0506, 32'h0405_1004, 32'h0005_0604},
    '{32'h0C09_0503, 32'h0202_0C02, 32'h0002_0302}
  };

  // A lone owner request opens at a+8, so it belongs to its window exactly
  // when the window still has the threshold's cycles left then.
  task automatic fit_requests();
    bit         seen [4][3][2][2];
    int         plan [4][$];
    mcs_request opener [4];
    int         rows [4];

    // Combinations rotate over the channels so that the send cycles differ
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 12; i++)
        plan[c].push_back((i + 3 * c) % 12);

    while (plan[0].size() + plan[1].size() + plan[2].size() + plan[3].size() > 0) begin
      mcs_window  w;
      int         combo [4];
      longint     target [4];
      mcs_request sent [4];
      int         order [$];
      await_window(KIND_PARTITION, 3, 90);
      w = window_now();

      // Openers: the row of the request for a hit, another row for a conflict
      for (int c = 0; c < 4; c++) begin
        combo[c]  = -1;
        opener[c] = null;
        if (plan[c].size() == 0)
          continue;
        combo[c] = plan[c][0];
        begin
          int kind  = combo[c] / 4;
          int bank  = (kind == OPEN_CLOSED) ? 4 + combo[c] % 4 : combo[c] % 4;
          rows[c]   = 16'h0A00 + 16 * c + combo[c];
          if (kind == OPEN_HIT)
            opener[c] = send(3, 0, c, bank, rows[c], 10'h3F0);
          if (kind == OPEN_CONFLICT)
            opener[c] = send(3, 0, c, bank, rows[c] + 16'h0100, 10'h3F0);
        end
      end
      foreach (opener[c])
        if (opener[c] != null)
          finish_request(opener[c], 200);

      // Requests at zero cycles to spare or one cycle short
      for (int c = 0; c < 4; c++) begin
        int kind, short_by, needed;
        bit write;
        target[c] = -1;
        if (combo[c] < 0)
          continue;
        kind     = combo[c] / 4;
        write    = combo[c] % 2;
        short_by = (combo[c] / 2) % 2;
        needed   = cycles_needed(request_threshold(sb.timing[c], kind, write));
        target[c] = w.finish() - 8 - needed + short_by;
        foreach (target[d])
          if (d < c && target[d] == target[c])
            target[c] = -1;
        if (target[c] >= 0)
          void'(plan[c].pop_front());
      end
      for (int pass = 0; pass < 4; pass++) begin
        int     best = -1;
        longint at   = FOREVER;
        for (int c = 0; c < 4; c++)
          if (target[c] >= 0 && target[c] < at && !(c inside {order})) begin
            best = c;
            at   = target[c];
          end
        if (best >= 0)
          order.push_back(best);
      end
      foreach (order[i]) begin
        int c     = order[i];
        int kind  = combo[c] / 4;
        int bank  = (kind == OPEN_CLOSED) ? 4 + combo[c] % 4 : combo[c] % 4;
        sent[c] = request(3, combo[c] % 2, c, bank, rows[c], 16 * (combo[c] % 8));
        send_at(target[c], sent[c]);
      end

      // Started in this window exactly when it fits, and then at a+8
      foreach (order[i]) begin
        int     c         = order[i];
        int     kind      = combo[c] / 4;
        bit     write     = combo[c] % 2;
        int     bank      = (kind == OPEN_CLOSED) ? 4 + combo[c] % 4 : combo[c] % 4;
        int     threshold = request_threshold(sb.timing[c], kind, write);
        longint accept;
        longint left;
        int     first;
        bit     started;
        finish_request(sent[c], 600);
        accept  = sb.rel(sent[c].accept_raw);
        left    = w.finish() - (accept + 8);
        started = sb.rel(sent[c].burst0_raw) < w.finish();
        first   = find_command(c, CMD_NONE, bank, accept + 1);
        if (started != (left >= cycles_needed(threshold)))
          sb.fail("fit", $sformatf("channel %0d %s, threshold %0d: %0d cycles left at a+8, %s", c,
                                   request_name(kind, write), threshold, left,
                                   started ? "started although one cycle short" : "held with no cycle to spare"));
        if (started && (first < 0 || command_log[c][first].cycle != accept + 8))
          sb.fail("fit", $sformatf("channel %0d %s accepted in cycle %0d: opening command in cycle %0d, not a+8", c,
                                   request_name(kind, write), accept, (first < 0) ? -1 : command_log[c][first].cycle));
        if (left - cycles_needed(threshold) inside {-1, 0})
          seen[c][kind][write][left - cycles_needed(threshold) + 1] = 1;
      end
    end

    for (int c = 0; c < 4; c++)
      for (int kind = 0; kind < 3; kind++)
        for (int write = 0; write < 2; write++) begin
          int threshold = request_threshold(sb.timing[c], kind, write);
          $display("fit: channel %0d %-14s threshold %2d DRAM clocks, %2d cycles", c, request_name(kind, write),
                   threshold, cycles_needed(threshold));
          if (!seen[c][kind][write][0] || !seen[c][kind][write][1])
            sb.fail("fit", $sformatf("channel %0d %s: the threshold was not met at zero and one cycle short", c,
                                     request_name(kind, write)));
        end
  endtask

  // Refresh windows of exactly the length a refresh needs, and one cycle
  // shorter, with banks open and with every bank closed. A due refresh
  // starts in the cycle after the window starts.
  task automatic fit_refresh();
    int        open_needed   = 1 + cycles_needed(refresh_threshold(sb.timing[0], 1));
    int        closed_needed = 1 + cycles_needed(refresh_threshold(sb.timing[0], 0));
    int        seen [4][4];
    bit [31:0] entries [$];
    longint    from;
    entries = '{make_entry(3, KIND_PARTITION, 100, 0), make_entry(0, KIND_MAINTENANCE, open_needed - 1, 0),
                make_entry(3, KIND_PARTITION, 60, 0), make_entry(0, KIND_MAINTENANCE, open_needed, 0),
                make_entry(3, KIND_PARTITION, 60, 0), make_entry(0, KIND_MAINTENANCE, closed_needed - 1, 0),
                make_entry(3, KIND_PARTITION, 60, 0), make_entry(0, KIND_MAINTENANCE, closed_needed, 0),
                make_entry(0, KIND_MAINTENANCE, 300, 1)};
    swap_table(entries);
    from = sb.now();

    // Rows open early in the first window of each pass
    for (int pass = 0; pass < 3; pass++) begin
      mcs_request openers [$];
      await_window(KIND_PARTITION, 3, 90);
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 4; c++)
          openers.push_back(send(3, b % 2, c, b, 16'h0B00 + b, 16 * pass));
      foreach (openers[i])
        finish_request(openers[i], 300);
      await_window(KIND_MAINTENANCE, 0, 40);
      await_window(KIND_PARTITION, 3, 50);
    end
    await_window(KIND_PARTITION, 3, 50);

    foreach (sb.schedule.windows[i]) begin
      mcs_window w = sb.schedule.windows[i];
      if (w.start < from || w.kind != KIND_MAINTENANCE || w.finish() > sb.now())
        continue;
      for (int c = 0; c < 4; c++) begin
        int lo;
        int found;
        bit open   = any_open_at(c, w.start);
        int needed = open ? open_needed : closed_needed;
        bit fits   = w.length >= needed;
        lo = sb.sure_debt_at(c, w.start - 1 + sb.base);
        if (lo < 1)
          continue;
        found = find_refresh(c, w.start, w.finish());
        if (w.length - needed inside {-1, 0})
          seen[c][2 * open + fits]++;
        if (!fits && found >= 0)
          sb.fail("fit", $sformatf("channel %0d: refresh in cycle %0d of %s, %0d cycles short with banks %s", c,
                                   command_log[c][found].cycle, w.describe(), needed - w.length,
                                   open ? "open" : "closed"));
        if (fits && found < 0)
          sb.fail("fit", $sformatf("channel %0d: refresh due but none in %s, which has room with banks %s", c,
                                   w.describe(), open ? "open" : "closed"));
        if (fits && found >= 0 && (command_log[c][found].cycle != w.start + 1 || open != is_pre_all(command_log[c][found])))
          sb.fail("fit", $sformatf("channel %0d: refresh of %s starts with %s in cycle %0d, expected %s in cycle %0d",
                                   c, w.describe(), command_name(command_log[c][found].cmd),
                                   command_log[c][found].cycle, open ? "PRE all" : "REF", w.start + 1));
      end
    end
    $display("fit: refresh thresholds %0d and %0d DRAM clocks, windows of %0d and %0d cycles",
             refresh_threshold(sb.timing[0], 1), refresh_threshold(sb.timing[0], 0), open_needed, closed_needed);
    for (int c = 0; c < 4; c++)
      for (int slot = 0; slot < 4; slot++)
        if (seen[c][slot] == 0)
          sb.fail("fit", $sformatf("channel %0d: no due refresh with banks %s %s", c, slot / 2 ? "open" : "closed",
                                   slot % 2 ? "and zero cycles to spare" : "one cycle short"));
  endtask

  task automatic fit_cases();
    fresh_start();
    for (int c = 0; c < 4; c++) begin
      write_register(c + 1, CH_TIMING0, fit_timing[c][0]);
      write_register(c + 1, CH_TIMING1, fit_timing[c][1]);
      write_register(c + 1, CH_TIMING2, fit_timing[c][2]);
      write_register(c + 1, CH_TIMING3, {8'h00, 16'd200, 8'd91});
    end
    bring_up(4'hF);
    write_register(0, TOP_CRIT, 0);
    run_table('{make_entry(3, KIND_PARTITION, 200, 0), make_entry(0, KIND_MAINTENANCE, 120, 1)});
    fit_refresh();
    swap_table('{make_entry(0, KIND_MAINTENANCE, 200, 0), make_entry(3, KIND_PARTITION, 100, 1)});
    fit_requests();
    finish_cases("fit");
  endtask

  // =========================================================================
  // M1: earliest ACT after a PRE all
  // =========================================================================

  // A manual PRE all waits in its register through an owner window and
  // leaves at the start of a 16-cycle maintenance window. A tRP of 33 to 36
  // puts the next owner's ACT past the window change, so that only tRP + 1
  // holds it.
  task automatic earliest_act_after_pre_all();
    mcs_request closed [4];
    retime_all(0);
    write_register(0, TOP_CRIT, 0);
    swap_table('{make_entry(3, KIND_PARTITION, 200, 0), make_entry(0, KIND_MAINTENANCE, 16, 0),
                 make_entry(2, KIND_PARTITION, 100, 1)});
    for (int round = 0; round < 2; round++) begin
      mcs_window w;
      await_window(KIND_PARTITION, 3, 190);
      for (int c = 0; c < 4; c++)
        write_register(c + 1, CH_MANUAL, manual_value(CMD_PRE, 0, 15'h0400));
      for (int c = 0; c < 4; c++)
        closed[c] = send(2, round, c, 4 + round, 16'h0C00 + c, 0);
      await_window(KIND_PARTITION, 2, 90);
      w = window_now();
      foreach (closed[c])
        finish_request(closed[c], 400);
      for (int c = 0; c < 4; c++) begin
        int pre = -1;
        int act;
        foreach (command_log[c][i])
          if (is_pre_all(command_log[c][i]) && command_log[c][i].cycle < w.start)
            pre = i;
        act = (pre < 0) ? -1 : find_command(c, CMD_ACT, -1, command_log[c][pre].cycle + 1);
        if (pre < 0 || act < 0) begin
          sb.fail("dram", $sformatf("channel %0d: no PRE all and ACT pair logged", c));
          continue;
        end
        if (clock_of(command_log[c][act]) != clock_of(command_log[c][pre]) + sb.timing[c].trp + 1)
          sb.fail("dram", $sformatf("channel %0d: ACT %0d DRAM clocks after the PRE all, tRP + 1 is %0d", c,
                                    clock_of(command_log[c][act]) - clock_of(command_log[c][pre]),
                                    sb.timing[c].trp + 1));
        if (clock_of(command_log[c][act]) <= 2 * w.start + 1)
          sb.fail("dram", $sformatf("channel %0d: ACT after the PRE all held by the window change", c));
      end
    end
  endtask

  // tRP of 33 to 36 for the PRE all case, 0 puts back the reset values
  task automatic retime_all(bit restore);
    settle(3000);
    for (int c = 0; c < 4; c++) begin
      int trp = restore ? 5 : 33 + c;
      write_register(c + 1, CH_CTRL, 32'h2);
      write_register(c + 1, CH_TIMING0, {8'd18, 8'd13, trp[7:0], 8'd5});
      write_register(c + 1, CH_TIMING3, {8'h00, 16'hFFFF, restore ? 8'd91 : 8'd4});
      enable(c);
    end
  endtask

  task automatic latency_cases();
    fresh_start();
    for (int c = 0; c < 4; c++)
      write_register(c + 1, CH_TIMING3, {8'h00, 16'hFFFF, 8'd91});
    bring_up(4'hF);
    run_table('{make_entry(3, KIND_PARTITION, 200, 1)});
    earliest_act_after_pre_all();
    finish_cases("latency");
  endtask

  // =========================================================================
  // M2: backfill hits do not push out the owner's PRE
  // =========================================================================

  // With a depth of 2 the owner's conflict shares its bank window with at
  // most one backfill entry, so the owner's acceptance moves by a cycle in
  // each round to meet that entry in each phase of the stream.
  task automatic owner_pre_not_pushed();
    for (int round = 0; round < 4; round++) begin
      mcs_request stream [4][$];
      mcs_request owner [4];
      mcs_request opener [4];
      longint     base;
      await_window(KIND_PARTITION, 1, 350);
      for (int c = 0; c < 4; c++)
        opener[c] = send(2, 0, c, 0, 16'h0D00 + round, 0);
      foreach (opener[c])
        finish_request(opener[c], 200);

      // A backfill row hit to bank 0 every fourth cycle on each channel
      for (int i = 0; i < 24; i++)
        for (int c = 0; c < 4; c++)
          stream[c].push_back(send(2, 0, c, 0, 16'h0D00 + round, 16 * (i % 60) + 8));
      base = sb.now() + 40 + round;
      for (int c = 0; c < 4; c++) begin
        owner[c] = request(1, 0, c, 0, 16'h0D10 + round, 0);
        send_at(base + 5 * c, owner[c]);
      end
      foreach (owner[c])
        finish_request(owner[c], 600);
      foreach (stream[c, i])
        finish_request(stream[c][i], 600);

      for (int c = 0; c < 4; c++) begin
        longint accept = sb.rel(owner[c].accept_raw);
        int     pre    = find_command(c, CMD_PRE, 0, accept + 1);
        longint stop   = (pre < 0) ? FOREVER : command_log[c][pre].cycle;
        int     late   = 0;
        foreach (stream[c][i])
          if (stream[c][i].complete && sb.rel(stream[c][i].burst0_raw) >= accept + 9 &&
              sb.rel(stream[c][i].burst0_raw) < stop)
            late++;
        if (pre < 0)
          sb.fail("owner", $sformatf("channel %0d: no PRE for the owner's conflict", c));
        if (late > 0)
          sb.fail("owner", $sformatf("channel %0d: %0d backfill hits started in bank 0 while the owner's conflict waited for its PRE",
                                     c, late));
      end
    end
  endtask

  // =========================================================================
  // M4: an eviction victim started in the same cycle stays
  // =========================================================================

  // A backfill write hit B starts two cycles after the second burst of
  // another backfill write W. Reads wait out W's turnaround, so the owner's
  // read hit A shares the bank window with B. The owner's read hit N is
  // decoded in B's decision cycle, finds the window full and picks B.
  task automatic victim_started_in_cycle();
    int hits = 0;
    for (int round = 0; round < 16; round++) begin
      int         c      = round % 4;
      int         offset = round / 4 - 1;
      mcs_request opener [2];
      mcs_request w, a, b, n;
      longint     base;
      await_window(KIND_PARTITION, 1, 120);
      opener[0] = send(1, 0, c, 0, 16'h0E00 + c, 10'h3F0);
      opener[1] = send(1, 0, c, 1, 16'h0E10 + c, 10'h3F0);
      foreach (opener[i])
        finish_request(opener[i], 200);
      cycles(8);
      base = sb.now() + 4;
      w = request(3, 1, c, 1, 16'h0E10 + c, 16 * round);
      b = request(2, 1, c, 0, 16'h0E00 + c, 16 * round);
      a = request(1, 0, c, 0, 16'h0E00 + c, 16 * round + 10'h200);
      n = request(1, 0, c, 0, 16'h0E00 + c, 16 * round + 10'h100);
      send_at(base, w);
      send_at(base + 1, b);
      send_at(base + 2, a);
      send_at(base + 5 + offset, n);
      finish_request(w, 300);
      finish_request(a, 300);
      finish_request(b, 300);
      finish_request(n, 300);
      if (!b.complete || !n.complete)
        continue;
      if (sb.rel(b.burst0_raw) == sb.rel(n.accept_raw) + 7)
        hits++;
      if (b.burst1_raw != b.burst0_raw + 2)
        sb.fail("owner", $sformatf("channel %0d: backfill write second burst %0d cycles after its first", c,
                                   b.burst1_raw - b.burst0_raw));
      $display("owner: victim round %0d channel %0d: W %0d B %0d A %0d N accepted %0d, first bursts W %0d B %0d A %0d N %0d",
               round, c, sb.rel(w.accept_raw), sb.rel(b.accept_raw), sb.rel(a.accept_raw), sb.rel(n.accept_raw),
               sb.rel(w.burst0_raw), sb.rel(b.burst0_raw), sb.rel(a.burst0_raw), sb.rel(n.burst0_raw));
    end
    if (hits == 0)
      sb.fail("owner", "no owner entry was decoded in the cycle in which the eviction victim started");
  endtask

  // =========================================================================
  // M5: owner windows of twice the conflict threshold, and shorter ones
  // =========================================================================

  // Backfill from four partitions keeps the banks busy, and a backfill hit
  // to the owner's bank comes late in the window before, where the owner
  // may not issue.
  // An owner conflict that waits in its bank window at the start of a window
  // of 2 x 18 cycles starts in that window. In 20-cycle windows it may not.
  task automatic owner_window_length();
    int long_length = 2 * cycles_needed(request_threshold(sb.timing[0], OPEN_CONFLICT, 0));
    int carried [2];
    int served [2];
    bit left_over [4];
    write_register(0, TOP_CRIT, crit_value('{2, 4, 1, 1, 1, 1, 0, 0}));
    swap_table('{make_entry(0, KIND_PARTITION, 40, 0), make_entry(1, KIND_PARTITION, long_length, 0),
                  make_entry(0, KIND_PARTITION, 40, 0), make_entry(1, KIND_PARTITION, 20, 1)});
    busy_parts = '{2, 3, 4, 5};
    keep_busy  = 1;
    for (int round = 0; round < 12; round++) begin
      mcs_window  previous;
      mcs_window  owned;
      mcs_request owner [4];
      bit         short_window;
      await_window(KIND_PARTITION, 0, 30);
      while (window_now().index != 2 * (round % 2)) begin
        cycles(30);
        await_window(KIND_PARTITION, 0, 30);
      end
      previous     = window_now();
      short_window = (previous.index == 2);

      // In the long window the owner waits from the window before; in the
      // short one it arrives just after the start, behind new backfill
      if (!short_window)
        for (int c = 0; c < 4; c++)
          owner[c] = send(1, round % 2, c, 0, 16'h0F00 + (round % 2), 16 * round);
      wait_cycle(previous.finish() - 22);
      for (int c = 0; c < 4; c++)
        void'(send(2 + c, 0, c, 0, 16'h0F00 + ((round + 1) % 2), 10'h3F8));
      wait_cycle(previous.finish() - 9);
      for (int c = 0; c < 4; c++)
        void'(send(2 + (c + 1) % 4, c % 2, c, 1 + round % 3, 16'h0F40 + round, 0));
      if (short_window)
        for (int c = 0; c < 4; c++)
          owner[c] = send(1, round % 2, c, 0, 16'h0F00 + (round % 2), 16 * round);
      wait_cycle(previous.finish() + 1);
      owned = window_now();
      foreach (owner[c]) begin
        bit in_window;
        finish_request(owner[c], 800);
        if (!owner[c].complete)
          continue;
        in_window = sb.rel(owner[c].burst0_raw) < owned.finish();
        if (in_window)
          served[short_window]++;
        else
          carried[short_window]++;
        if (!short_window && !left_over[c] && !in_window)
          sb.fail("owner", $sformatf("channel %0d: owner conflict waiting at the start of %s not served in it", c,
                                     owned.describe()));
        left_over[c] = short_window && !in_window;
      end
    end
    keep_busy = 0;
    $display("owner: %0d-cycle windows served %0d owner conflicts and carried %0d; 20-cycle windows served %0d and carried %0d",
             long_length, served[0], carried[0], served[1], carried[1]);
    $display("FIGURE owner_short_window_carried %0d", carried[1]);
    if (served[0] == 0)
      sb.fail("owner", "no owner conflict in a long window");
  endtask

  // =========================================================================
  // Loader: a partition waiting for room takes no turn
  // =========================================================================

  // P5 owns the next window and may not backfill in P1's. Its two requests
  // fill the bank window of bank 4 and a third waits for room. P2's row hits
  // to the open bank 1 are spaced so that their reads meet the three-cycle
  // read cadence of a queue in every phase. While P5 waits its queue is not
  // read, so every hit is read in cycle a+5 and leaves in a+8.
  task automatic waiting_partition_no_turn();
    int worst [4];
    write_register(0, TOP_CRIT, crit_value('{0, 4, 1, 1, 1, 4, 0, 0}));
    swap_table('{make_entry(1, KIND_PARTITION, 400, 0), make_entry(5, KIND_PARTITION, 100, 0),
                 make_entry(0, KIND_MAINTENANCE, 60, 1)});
    for (int round = 0; round < 2; round++) begin
      mcs_request opener [4];
      await_window(KIND_PARTITION, 1, 330);
      for (int c = 0; c < 4; c++)
        opener[c] = send(2, 0, c, 1, 16'h0F80 + round, 0);
      foreach (opener[c])
        finish_request(opener[c], 200);
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 3; i++)
          void'(send(5, i % 2, c, 4, 16'h0F90 + 4 * round + i, 0));
      cycles(30);
      for (int k = 0; k < 6; k++) begin
        mcs_request hit [4];
        for (int c = 0; c < 4; c++)
          hit[c] = send(2, (k + c) % 2, c, 1, 16'h0F80 + round, 16 * (k + 1));
        foreach (hit[c]) begin
          int latency;
          finish_request(hit[c], 200);
          latency = hit[c].burst0_raw - hit[c].accept_raw;
          if (latency > worst[c])
            worst[c] = latency;
          if (latency != 8)
            sb.fail("loader", $sformatf("channel %0d: %s first burst in cycle a+%0d while P5 waits for room in bank 4, a+8 expected",
                                        c, hit[c].describe(), latency));
        end
        cycles(1 + k % 3);
      end
      settle(3000);
    end
    $display("loader: row hits beside a waiting next owner, latest first burst a+%0d a+%0d a+%0d a+%0d", worst[0],
             worst[1], worst[2], worst[3]);
  endtask

  // =========================================================================
  // Loader: the wait for room holds only the waiting partition
  // =========================================================================

  // P5 fills bank 4 and waits for room as in the case before. Row hits of
  // P4 and P7, which may backfill, then go to the open bank 1 one at a time.
  // Neither partition waits, so each hit is read at once and leaves in a+8.
  task automatic waiting_partition_alone();
    mcs_request opener [4];
    int         late = 0;
    await_window(KIND_PARTITION, 1, 250);
    for (int c = 0; c < 4; c++)
      opener[c] = send(2, 0, c, 1, 16'h0FA0, 0);
    foreach (opener[c])
      finish_request(opener[c], 200);
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 3; i++)
        void'(send(5, i % 2, c, 4, 16'h0FB0 + i, 0));
    cycles(30);
    for (int k = 0; k < 4; k++) begin
      mcs_request hit [4];
      for (int c = 0; c < 4; c++)
        hit[c] = send((k % 2) ? 7 : 4, (k + c) % 2, c, 1, 16'h0FA0, 16 * (k + 1));
      foreach (hit[c]) begin
        finish_request(hit[c], 200);
        if (hit[c].complete && hit[c].burst0_raw - hit[c].accept_raw == 8)
          continue;
        late++;
        if (hit[c].complete)
          sb.fail("loader", $sformatf("channel %0d: %s first burst in cycle a+%0d while P5 waits for room in bank 4, a+8 expected",
                                      c, hit[c].describe(), hit[c].burst0_raw - hit[c].accept_raw));
        else
          sb.fail("loader", $sformatf("channel %0d: %s no first burst by cycle a+200 while P5 waits for room in bank 4, a+8 expected",
                                      c, hit[c].describe()));
      end
    end
    settle(3000);
    $display("loader: %0d of 16 row hits of P4 and P7 beside a waiting next owner left after a+8", late);
  endtask

  task automatic owner_cases();
    fresh_start();
    bring_up(4'hF);
    write_register(0, TOP_CRIT, crit_value('{0, 4, 1, 1, 1, 1, 0, 0}));
    run_table('{make_entry(1, KIND_PARTITION, 400, 0), make_entry(0, KIND_MAINTENANCE, 60, 1)});
    owner_pre_not_pushed();
    settle(4000);
    victim_started_in_cycle();
    settle(4000);
    owner_window_length();
    settle(4000);
    waiting_partition_no_turn();
    waiting_partition_alone();
    finish_cases("owner");
  endtask

  // =========================================================================
  // M3: a same-address entry inserted as the older one leaves
  // =========================================================================

  // X is a conflict, so its second burst comes about 15 cycles after its
  // acceptance, and Y to the same address follows d cycles behind X. For
  // one d the loader inserts Y in the cycle in which X's last burst is
  // decided, and Y must not wait for it.
  task automatic same_address_at_last_burst();
    int hits [4];
    for (int d = 3; d <= 10; d++)
      for (int c = 0; c < 4; c++) begin
        mcs_request x;
        mcs_request y;
        longint     expected;
        int         row = 16'h0C80 + 16 * c + (d % 2);
        bit         write = (d + c) % 2;
        await_window(KIND_PARTITION, 2, 80);
        x = request(2, write, c, 3, row, 16 * d);
        y = request(2, write, c, 3, row, 16 * d + 5);
        send_at(sb.now() + 4, x);
        send_at(sb.now() + 3 + d, y);
        finish_request(x, 300);
        finish_request(y, 300);
        if (!x.complete || !y.complete)
          continue;
        if (sb.rel(x.burst1_raw) == sb.rel(y.accept_raw) + 7)
          hits[c]++;
        expected = x.burst1_raw + 2;
        if (y.accept_raw + 8 > expected)
          expected = y.accept_raw + 8;
        if (y.burst0_raw != expected)
          sb.fail("order", $sformatf("channel %0d: same-address request %0d cycles behind: first burst %0d cycles after the older one's last, expected %0d",
                                     c, sb.rel(y.accept_raw) - sb.rel(x.accept_raw), y.burst0_raw - x.burst1_raw,
                                     expected - x.burst1_raw));
      end
    foreach (hits[c])
      if (hits[c] == 0)
        sb.fail("order", $sformatf("channel %0d: no same-address insertion in the cycle of the older last burst", c));
  endtask

  // =========================================================================
  // Same-address pair with the older request in a bank's first entry
  // =========================================================================

  // A write hit T to bank b + 4 turns the bus, so the read hit X to bank b
  // waits out WL + 4 + tWTR while the write hit Y to the same block could
  // already issue. tWTR is raised to 16 so that X still waits when the
  // loader has inserted Y. The bank window of b is empty when X arrives, so
  // X takes its first entry (entry 2 for bank 1 at depth 2).
  task automatic same_address_first_entry();
    int held = 0;
    for (int b = 0; b < 8; b++) begin
      int         turn   = (b + 4) % 8;
      int         row    = 16'h0D40 + b;
      int         column = 16 * b + 10'h200;
      mcs_request opener [$];
      mcs_request t [4];
      mcs_request x [4];
      mcs_request y [4];
      await_window(KIND_PARTITION, 2, 160);
      for (int c = 0; c < 4; c++) begin
        opener.push_back(send(2, 0, c, b, row, 10'h3F0));
        opener.push_back(send(2, 0, c, turn, row + 16'h0100, 10'h3F0));
      end
      foreach (opener[i])
        finish_request(opener[i], 300);
      for (int c = 0; c < 4; c++) begin
        t[c] = send(2, 1, c, turn, row + 16'h0100, column);
        x[c] = send(2, 0, c, b, row, column);
        y[c] = send(2, 1, c, b, row, column ^ 10'h005);
      end
      for (int c = 0; c < 4; c++) begin
        finish_request(t[c], 300);
        finish_request(x[c], 300);
        finish_request(y[c], 300);
        if (!t[c].complete || !x[c].complete || !y[c].complete)
          continue;
        $display("order: bank %0d channel %0d: T last burst %0d, X accepted %0d bursts %0d and %0d, Y accepted %0d first burst %0d",
                 b, c, sb.rel(t[c].burst1_raw), sb.rel(x[c].accept_raw), sb.rel(x[c].burst0_raw),
                 sb.rel(x[c].burst1_raw), sb.rel(y[c].accept_raw), sb.rel(y[c].burst0_raw));
        if (x[c].burst0_raw > y[c].accept_raw + 12)
          held++;
        if (y[c].burst0_raw <= x[c].burst1_raw)
          sb.fail("order", $sformatf("channel %0d bank %0d: write issued %0d cycles before the last burst of the older read of its block",
                                     c, b, x[c].burst1_raw - y[c].burst0_raw));
      end
    end
    if (held == 0)
      sb.fail("order", "no older read was held more than 12 cycles past the younger write's acceptance");
  endtask

  task automatic order_cases();
    fresh_start();
    bring_up(4'hF);
    run_table('{make_entry(2, KIND_PARTITION, 300, 0), make_entry(0, KIND_MAINTENANCE, 60, 1)});
    same_address_at_last_burst();
    fresh_start();
    for (int c = 0; c < 4; c++)
      write_register(c + 1, CH_TIMING1, 32'h1005_0E03);
    bring_up(4'hF);
    run_table('{make_entry(2, KIND_PARTITION, 300, 0), make_entry(0, KIND_MAINTENANCE, 60, 1)});
    same_address_first_entry();
    finish_cases("order");
  endtask

  // =========================================================================
  // Resets at power-up
  // =========================================================================

  // Both resets are low from 2 ns. The one named by +start (both by
  // default, the ring reset first for odd seeds) is released at exactly
  // 200 ns, the other 137 ns later.
  task automatic power_up_release();
    string first = (seed % 2) ? "ring" : "both";
    void'($value$plusargs("start=%s", first));
    #(2.0 + RESET_NS - $realtime);
    if (first != "ring")
      rst_n = 1'b1;
    if (first != "core")
      ring_rst_n = 1'b1;
    if (first == "both")
      frame_on_third_ring_edge("resets released together");
    else begin
      fork
        begin
          #137.0;
          rst_n      = 1'b1;
          ring_rst_n = 1'b1;
        end
        if (first == "ring")
          frame_before_core_release();
        if (first == "core")
          frame_on_third_ring_edge("core released first");
      join
    end
  endtask

  // The ring node serves a frame from ring edge 3 after its own release. With
  // the core released first or together with the ring, the core flag has
  // settled by then, so a read of DRAM_WINDOW is served with its reset value.
  // Any other register than ID shows a stale core access in the data.
  task automatic frame_on_third_ring_edge(string order);
    bit [15:0] header;
    bit [31:0] data;
    longint    edges [3];
    longint    sent;
    longint    response;
    bit        got;
    wait (ring_rst_n === 1'b1);
    repeat (2)
      @(posedge ring_clk);
    u_ring.busy = 1;
    u_ring.send_frame({2'd0, 4'd1, 4'd0, TOP_DRAM_WINDOW[5:0]}, 16'h0000, 16'h0000, edges, sent);
    u_ring.take_response(got, header, data, response);
    u_ring.busy = 0;
    $display("power-up: %s, frame on ring edge 3 answered with operation %0d, data %08h", order,
             got ? int'(header[15:14]) : -1, data);
    if (!got || header[15:14] != 2'd2 || data != 32'h0)
      sb.fail("power-up", $sformatf("%s: frame on ring edge 3 answered with operation %0d and data %08h, DRAM_WINDOW 0 expected",
                                    order, got ? int'(header[15:14]) : -1, data));
  endtask

  // With the ring released first, a frame whose header arrives on ring edge 5
  // after that release finds the core still in reset and gets an error.
  // Edge 5 is late enough that a core flag following the ring reset would
  // already read the core as up.
  task automatic frame_before_core_release();
    bit [15:0] header;
    bit [31:0] data;
    longint    edges [3];
    longint    sent;
    longint    response;
    bit        got;
    repeat (4)
      @(posedge ring_clk);
    u_ring.busy = 1;
    u_ring.send_frame({2'd0, 4'd1, 4'd0, TOP_ID[5:0]}, 16'h0000, 16'h0000, edges, sent);
    u_ring.take_response(got, header, data, response);
    u_ring.busy = 0;
    if (!got || header[15:14] != 2'd3)
      sb.fail("power-up", $sformatf("frame with the core still in reset answered with operation %0d, error expected",
                                    got ? int'(header[15:14]) : -1));
  endtask

  // =========================================================================
  // Resets swept over ring accesses
  // =========================================================================

  task automatic ring_reset_pulse();
    #5.0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  // A late acknowledge of the cut read must not answer the next one
  task automatic ring_reset_during_read(int k);
    longint edges [3];
    longint sent;
    write_register(0, TOP_CRIT, 32'h00AB_C000 + k);
    u_ring.busy = 1;
    fork
      u_ring.send_frame({2'd0, 4'd1, 4'd0, TOP_CRIT[5:0]}, 16'h0, 16'h0, edges, sent);
      begin
        ring_idle(k);
        ring_reset_pulse();
      end
    join
    while (ring_rst_n !== 1'b1)
      ring_idle(1);
    ring_idle(3);
    u_ring.clear_seen();
    ring_idle(60);
    if (u_ring.stray() > 0)
      sb.fail("ring", $sformatf("%0d flits after a ring reset at ring cycle %0d of a read", u_ring.stray(), k));
    u_ring.clear_seen();
    u_ring.busy = 0;
    recheck(0, TOP_DRAM_WINDOW);
    recheck(0, TOP_CRIT);
  endtask

  task automatic core_reset_during_read(int k);
    bit [31:0] data;
    int        op;
    longint    lo;
    longint    hi;
    fork
      u_ring.access(0, 0, TOP_ID, 0, op, data, lo, hi);
      begin
        cycles(k);
        core_reset_pulse();
      end
    join
    if (op == 2 && data != ID_VALUE)
      sb.fail("ring", $sformatf("ID read with a core reset %0d cycles in answered %08h", k, data));
    if (op != 2 && op != 3)
      sb.fail("ring", $sformatf("no valid response to a read with a core reset %0d cycles in", k));
    wait_core_up();
    ring_idle(4);
    if (u_ring.stray() > 0)
      sb.fail("ring", $sformatf("%0d extra flits after a core reset %0d cycles into a read", u_ring.stray(), k));
    u_ring.clear_seen();
    recheck(0, TOP_ID);
  endtask

  // Headers sampled on rising edges 1 to 4 after ring_rst_n rises. The first
  // two edges are ignored, so a frame that starts there is not served and
  // its flits from edge 3 on pass as flits of no frame.
  task automatic ring_release_edges();
    for (int j = 1; j <= 4; j++) begin
      longint    edges [3];
      longint    sent;
      bit        got;
      bit [15:0] header;
      bit [31:0] data;
      longint    response_raw;
      u_ring.busy = 1;
      ring_rst_n  = 1'b0;
      repeat (11)
        @(posedge ring_clk);
      #2.0;
      ring_rst_n = 1'b1;
      u_ring.idle(j - 1);
      u_ring.send_frame({2'd0, 4'd1, 4'd0, TOP_ID[5:0]}, 16'h1357, 16'h2468, edges, sent);
      if (j >= 3) begin
        u_ring.take_response(got, header, data, response_raw);
        if (!got || header[15:14] != 2 || data != ID_VALUE)
          sb.fail("ring", $sformatf("frame from edge %0d after the ring reset: response %0d, header %04h, data %08h", j,
                                    got, header, data));
      end else begin
        ring_idle(30);
        if (u_ring.seen.size() != j || u_ring.seen[0].first || u_ring.seen[j - 1].data != 16'h2468 ||
            (j == 2 && u_ring.seen[0].data != 16'h1357))
          sb.fail("ring", $sformatf("frame from edge %0d after the ring reset: %0d flits passed, %0d expected", j,
                                    u_ring.seen.size(), j));
      end
      u_ring.clear_seen();
      ring_idle(8);
      u_ring.busy = 0;
    end
  endtask

  // =========================================================================
  // Core reset swept over DRAM commands
  // =========================================================================

  // DFI from the falling edge of a core reset to cycle 8 after it. The first
  // sample is taken an eighth of a cycle after the edge, before any clock
  // edge, because the DFI registers must clear without one. The channels
  // leave reset disabled, so the power-up state holds in every sample.
  // Commands seen go into the log under the cycles that follow the reset.
  function automatic void sample_reset_dfi(longint cycle, string when, longint reset_cycle);
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 2; p++) begin
        mcs_cmd_e cmd = decode_command(dfi_cs_n[c][p], dfi_ras_n[c][p], dfi_cas_n[c][p], dfi_we_n[c][p]);
        if (is_command(cmd) && cmd != CMD_ILLEGAL) begin
          logged_command_t e;
          e.cycle   = cycle;
          e.phase   = p;
          e.cmd     = cmd;
          e.bank    = dfi_bank[c][p];
          e.address = dfi_address[c][p];
          command_log[c].push_back(e);
        end
        if (dfi_cke[c][p] !== 1'b0 || dfi_cs_n[c][p] !== 1'b1 || dfi_ras_n[c][p] !== 1'b1 ||
            dfi_cas_n[c][p] !== 1'b1 || dfi_we_n[c][p] !== 1'b1 || dfi_odt[c][p] !== 1'b0 ||
            dfi_address[c][p] !== '0 || dfi_bank[c][p] !== '0)
          sb.fail("resets", $sformatf("channel %0d phase %0d not in the power-up state %s, core reset in cycle %0d: cke %b cs_n %b ras_n %b cas_n %b we_n %b odt %b bank %0h address %0h",
                                      c, p, when, reset_cycle, dfi_cke[c][p], dfi_cs_n[c][p], dfi_ras_n[c][p],
                                      dfi_cas_n[c][p], dfi_we_n[c][p], dfi_odt[c][p], dfi_bank[c][p],
                                      dfi_address[c][p]));
      end
      if (dfi_init_start[c] !== 1'b0)
        sb.fail("resets", $sformatf("channel %0d init_start not 0 %s, core reset in cycle %0d", c, when, reset_cycle));
    end
  endfunction

  task automatic watch_reset_dfi(longint reset_cycle);
    int after = 0;
    wait (rst_n === 1'b0);
    #(period_ns / 8.0);
    sample_reset_dfi(reset_cycle + 1, "right after the falling edge", reset_cycle);
    for (int n = 1; after < 8; n++) begin
      @(posedge clk);
      if (sb.core_up)
        after++;
      sample_reset_dfi(reset_cycle + n, $sformatf("at clock edge %0d after the falling edge", n), reset_cycle);
    end
  endtask

  // Commands at their DFI cycle a+8 on four channels, one cycle apart, so
  // that the reset falls before the decision, in it, in the DFI cycle and
  // after it. The read hit replaces a next owner's prefetch, so its cycle is
  // also that of an eviction write-back. A request waits through the reset
  // and must be taken in cycle 0.
  task automatic core_reset_commands();
    string names [4] = '{"ACT", "RD and write-back", "WR", "PRE"};
    for (int round = 0; round < 4; round++) begin
      mcs_request timed [4];
      longint     accept [4];
      longint     reset_cycle;
      mcs_request first;
      bring_up(4'hF);
      write_register(0, TOP_CRIT, crit_value('{0, 3, 3, 0, 0, 0, 0, 0}));
      run_table('{make_entry(1, KIND_PARTITION, 300, 0), make_entry(2, KIND_PARTITION, 100, 1)});
      await_window(KIND_PARTITION, 1, 250);
      for (int c = 0; c < 4; c++) begin
        int         kind = (round + c) % 4;
        mcs_request opener;
        opener = null;
        if (kind == 1)
          opener = send(1, 0, c, 0, 16'h0E80, 10'h3F0);
        if (kind == 2)
          opener = send(1, 0, c, 1, 16'h0E81, 10'h3F0);
        if (kind == 3)
          opener = send(1, 0, c, 2, 16'h0E90, 10'h3F0);
        if (opener != null)
          finish_request(opener, 200);
        if (kind == 1)
          for (int i = 0; i < 4; i++)
            void'(send(2, 0, c, 0, 16'h0EA0 + i, 0));
      end
      cycles(24);
      reset_cycle = sb.now() + 16;
      for (int c = 0; c < 4; c++) begin
        int kind = (round + c) % 4;
        accept[c] = reset_cycle - 7 - (c - 1);
        case (kind)
          0:       timed[c] = request(1, 0, c, 4, 16'h0EB0, 0);
          1:       timed[c] = request(1, 0, c, 0, 16'h0E80, 10'h040);
          2:       timed[c] = request(1, 1, c, 1, 16'h0E81, 10'h040);
          default: timed[c] = request(1, 0, c, 2, 16'h0E91, 0);
        endcase
      end
      for (int c = 3; c >= 0; c--)
        send_at(accept[c], timed[c]);
      first = request(1, 1, round, 3, 16'h0EC0, 0);
      first.addr[39:31] = 9'h000;
      wait_cycle(reset_cycle);
      foreach (timed[c])
        accept[c] = sb.rel(timed[c].accept_raw);
      u_driver.drop_all();
      fork
        core_reset_pulse();
        watch_reset_dfi(reset_cycle);
        begin
          #(RESET_NS / 2.0);
          u_driver.push(first);
        end
      join
      wait_core_up();
      if (first.accept_raw != sb.base || !first.forwarded)
        sb.fail("resets", $sformatf("request waiting through the reset accepted in cycle %0d, forwarded %0d",
                                    sb.rel(first.accept_raw), first.forwarded));

      // A command reaches the DFI port only if its cycle ends before the reset
      for (int c = 0; c < 4; c++) begin
        int     kind  = (round + c) % 4;
        longint dfi   = accept[c] + 8;
        bit     shown = 0;
        foreach (command_log[c][i])
          if (command_log[c][i].cycle == dfi && command_log[c][i].bank == timed[c].bank())
            shown = 1;
        $display("resets: round %0d channel %0d %s in DFI cycle %0d, reset in cycle %0d, shown %0d", round, c,
                 names[kind], dfi, reset_cycle, shown);
        if (shown != (dfi <= reset_cycle))
          sb.fail("resets", $sformatf("channel %0d: %s of DFI cycle %0d %s with the core reset in cycle %0d", c,
                                      names[kind], dfi, shown ? "shown" : "not shown", reset_cycle));
      end
      clear_log();
    end
  endtask

  // With the sequencer stopped, a REF follows each refresh debt at a fixed
  // distance from the ENABLE write, which ODT marks.
  task automatic core_reset_refresh();
    for (int offset = -1; offset <= 2; offset++) begin
      longint enabled;
      longint second;
      write_register(0, TOP_DRAM_WINDOW, WINDOW_VALUE);
      write_register(1, CH_TIMING3, {8'h00, 16'd60, 8'd20});
      prepare_dram(0);
      clear_log();
      write_register(1, CH_CTRL, 32'h7);
      wait (odt_rise[0].size() > 0);
      enabled = odt_rise[0][0] - 1;
      second  = enabled + 2 + 60;
      wait_cycle(second + offset - 1);
      core_reset_pulse();
      wait_core_up();
      $display("resets: REF due in cycle %0d, core reset in cycle %0d, REFs logged %0d", second, second + offset - 1,
               refreshes_logged(0));
      if (refreshes_logged(0) != 1 + (offset >= 1))
        sb.fail("resets", $sformatf("%0d REF before a core reset %0d cycles from the second one's DFI cycle",
                                    refreshes_logged(0), offset - 1));
      clear_log();
    end
  endtask

  function automatic int refreshes_logged(int c);
    int count = 0;
    foreach (command_log[c][i])
      if (command_log[c][i].cmd == CMD_REF)
        count++;
    return count;
  endfunction

  task automatic reset_cases();
    fresh_start();
    bring_up(4'h1);
    for (int k = 0; k < 22; k++)
      ring_reset_during_read(k);
    for (int k = 0; k < 48; k++)
      core_reset_during_read(k);
    ring_release_edges();
    core_reset_commands();
    core_reset_pulse();
    wait_core_up();
    core_reset_refresh();
    finish_cases("resets");
  endtask

  // =========================================================================
  // Credit return and budget reload, to the cycle
  // =========================================================================

  // 32 requests of P1 fill its credits on channel 1 in a maintenance window.
  // The first, a row hit, issues when the owner window opens and frees its
  // entry with the second burst N. A 33rd request checked in cycle N + k
  // finds the credit from k = 2 on.
  task automatic credit_return_exact();
    bit covered [4];
    for (int k = 0; k < 4; k++) begin
      mcs_window  maintenance;
      mcs_request batch [$];
      mcs_request probe;
      longint     returned;
      longint     check;
      bit         forwarded;
      await_window(KIND_MAINTENANCE, 0, 50);
      maintenance = window_now();
      for (int i = 0; i < 32; i++)
        batch.push_back(send(1, 0, 1, 0, 16'h0E00, 16 * i + 2));
      probe = request(1, 0, 1, 0, 16'h0E00, 10'h3F8);
      send_at(maintenance.finish() + 2 + k - 1, probe);
      first_verdict(probe, check, forwarded);
      foreach (batch[i])
        finish_request(batch[i], 600);
      finish_request(probe, 600);
      returned = sb.rel(batch[0].burst1_raw);
      foreach (batch[i])
        if (i > 0 && batch[i].burst1_raw <= batch[0].burst1_raw)
          sb.fail("refusals", "the first request of the batch did not free its entry first");
      if (forwarded != (check - returned >= 2))
        sb.fail("refusals", $sformatf("request checked %0d cycles after the freeing burst %s", check - returned,
                                      forwarded ? "forwarded with no credit" : "refused with a credit back"));
      if (check - returned >= 0 && check - returned <= 3)
        covered[check - returned] = 1;
      $display("refusals: credit trial %0d: window from %0d, first request accepted %0d, bursts %0d and %0d, check in cycle %0d, forwarded %0d",
               k, maintenance.finish(), sb.rel(batch[0].accept_raw), sb.rel(batch[0].burst0_raw), returned, check,
               forwarded);
    end
    if (!covered[1] || !covered[2])
      sb.fail("refusals", "credit return not checked one cycle before and at the cycle it takes effect");
  endtask

  // A budget of 2 a pass. After two requests, a third checked in cycle
  // S0 + k of the next pass start S0 finds the new budget from k = 1 on.
  task automatic budget_reload_exact();
    bit covered [4];
    write_register(0, TOP_BUDGET + 1, 2);
    await_window(KIND_MAINTENANCE, 0, 10);
    await_window(KIND_PARTITION, 1, 150);
    for (int k = -1; k <= 2; k++) begin
      mcs_window  owned;
      mcs_request first [2];
      mcs_request probe;
      longint     check;
      bit         forwarded;
      await_window(KIND_PARTITION, 1, 150);
      owned = window_now();
      for (int i = 0; i < 2; i++)
        first[i] = send(1, i, 1, 1, 16'h0E20, 16 * i);
      probe = request(1, 0, 1, 1, 16'h0E20, 10'h100 + 16 * k);
      send_at(owned.finish() + k - 1, probe);
      first_verdict(probe, check, forwarded);
      check -= owned.finish();
      finish_request(probe, 2000);
      if (forwarded != (check >= 1))
        sb.fail("refusals", $sformatf("request checked in cycle %0d of the pass %s", check,
                                      forwarded ? "forwarded on a spent budget" : "refused after the reload"));
      if (check >= -1 && check <= 2)
        covered[check + 1] = 1;
      $display("refusals: budget trial %0d: check in cycle %0d of the pass, forwarded %0d", k, check, forwarded);
      settle(2000);
      await_window(KIND_MAINTENANCE, 0, 10);
    end
    if (!covered[1] || !covered[2])
      sb.fail("refusals", "budget reload not checked in the pass's first cycle and the one after");

    // With one request of the budget left, a request checked in the pass's
    // first cycle is forwarded and the new pass keeps its whole budget
    begin
      mcs_window  owned;
      mcs_request probe;
      longint     check;
      bit         forwarded;
      bit [31:0]  left;
      await_window(KIND_PARTITION, 1, 150);
      owned = window_now();
      finish_request(send(1, 0, 1, 1, 16'h0E20, 10'h180), 300);
      probe = request(1, 0, 1, 1, 16'h0E20, 10'h1C0);
      send_at(owned.finish() - 1, probe);
      first_verdict(probe, check, forwarded);
      read_register(0, TOP_BUDGET_LEFT + 1, left);
      $display("refusals: request checked in cycle %0d of the pass with one left, forwarded %0d, then %0d left",
               check - owned.finish(), forwarded, left[15:0]);
      if (check != owned.finish() || !forwarded || left[15:0] != 2)
        sb.fail("refusals", $sformatf("request checked in cycle %0d of the pass: forwarded %0d, %0d left after it",
                                      check - owned.finish(), forwarded, left[15:0]));
    end

    // With one request of the old budget left, the requests checked from
    // cycle S + 1 on count in the new pass: of three in a row the third is
    // refused, so the pass forwards exactly its budget of 2
    begin
      mcs_window  owned;
      mcs_request probe [3];
      longint     check [3];
      bit         forwarded [3];
      await_window(KIND_PARTITION, 1, 150);
      owned = window_now();
      finish_request(send(1, 0, 1, 1, 16'h0E20, 10'h200), 300);
      foreach (probe[i])
        probe[i] = request(1, 0, 1, 1, 16'h0E20, 10'h240 + 16 * i);
      send_at(owned.finish(), probe[0]);
      u_driver.push(probe[1]);
      u_driver.push(probe[2]);
      foreach (probe[i])
        first_verdict(probe[i], check[i], forwarded[i]);
      $display("refusals: requests checked in cycles %0d, %0d and %0d of the pass, forwarded %0d%0d%0d",
               check[0] - owned.finish(), check[1] - owned.finish(), check[2] - owned.finish(), forwarded[0],
               forwarded[1], forwarded[2]);
      if (check[0] != owned.finish() + 1 || check[1] != check[0] + 1 || check[2] != check[1] + 1)
        sb.fail("refusals", $sformatf("budget fill: requests checked in cycles %0d, %0d and %0d of the pass, S + 1 to S + 3 expected",
                                      check[0] - owned.finish(), check[1] - owned.finish(),
                                      check[2] - owned.finish()));
      else if (!forwarded[0] || !forwarded[1] || forwarded[2])
        sb.fail("refusals", $sformatf("budget fill: forwarded %0d%0d%0d from cycle S + 1 on a budget of 2, 110 expected",
                                      forwarded[0], forwarded[1], forwarded[2]));
      foreach (probe[i])
        finish_request(probe[i], 2000);
    end
    write_register(0, TOP_BUDGET + 1, 16'hFFFF);
  endtask

  // Check cycle and verdict of a request's first presentation, before any resend
  task automatic first_verdict(mcs_request r, output longint check, output bit forwarded);
    longint accept;
    while (r.accept_raw == 0)
      @(posedge clk);
    accept = r.accept_raw;
    while (sb.raw < accept + 3)
      @(posedge clk);
    check     = sb.rel(accept) + 1;
    forwarded = (r.seen_verdict == FORWARD) || (r.seen_verdict < 0 && r.forwarded);
  endtask

  task automatic refusal_cases();
    fresh_start();
    u_driver.queue_backoff  = 12;
    u_driver.budget_backoff = 64;
    for (int c = 0; c < 4; c++)
      write_register(c + 1, CH_TIMING3, {8'h00, 16'hFFFF, 8'd91});
    bring_up(4'hF);
    write_register(0, TOP_CRIT, 0);
    run_table('{make_entry(0, KIND_MAINTENANCE, 60, 0), make_entry(1, KIND_PARTITION, 200, 1)});
    await_window(KIND_PARTITION, 1, 100);
    finish_request(send(1, 0, 1, 0, 16'h0E00, 0), 200);
    credit_return_exact();
    budget_reload_exact();
    finish_cases("refusals");
  endtask

  // =========================================================================
  // Refresh debt, to the cycle
  // =========================================================================

  // CTRL sets ENABLE and ODT in one write, so the cycle e in which ENABLE
  // takes effect is the one before ODT rises at the DFI port. With the
  // sequencer stopped and every bank closed, the REF of the k-th debt
  // follows in cycle e + 2 + ceil(k x tREFI / 2).
  task automatic refresh_debt_exact();
    int trefi [4] = '{101, 150, 77, 64};
    fresh_start();
    write_register(0, TOP_DRAM_WINDOW, WINDOW_VALUE);
    for (int c = 0; c < 4; c++) begin
      write_register(c + 1, CH_TIMING3, {8'h00, trefi[c][15:0], 8'd20});
      prepare_dram(c);
    end
    clear_log();
    for (int c = 0; c < 4; c++)
      write_register(c + 1, CH_CTRL, 32'h7);
    cycles(500);
    for (int c = 0; c < 4; c++) begin
      longint enabled;
      int     k = 0;
      if (odt_rise[c].size() == 0) begin
        sb.fail("refresh", $sformatf("channel %0d: ODT never rose", c));
        continue;
      end
      enabled = odt_rise[c][0] - 1;
      foreach (command_log[c][i])
        if (command_log[c][i].cmd == CMD_REF && k < 6) begin
          longint expected;
          k++;
          expected = enabled + 2 + (k * trefi[c] + 1) / 2;
          if (command_log[c][i].cycle != expected)
            sb.fail("refresh", $sformatf("channel %0d: REF %0d at tREFI %0d in cycle %0d after ENABLE, expected %0d", c, k,
                                         trefi[c], command_log[c][i].cycle - enabled, expected - enabled));
        end
      if (k < 6)
        sb.fail("refresh", $sformatf("channel %0d: only %0d REF after ENABLE", c, k));
    end
    finish_cases("init");
  endtask

  // =========================================================================
  // tREFI lowered on a running channel
  // =========================================================================

  // Channel 0 counts 1,850 cycles at a tREFI of 4,000, short of its first
  // refresh, and is disabled. ODT rises and falls with ENABLE and marks both
  // cycles. A tREFI written then owes floor(counted / (tREFI - 2)) refreshes
  // at one a cycle from the next enable, and a debt of 8 forces a REF two
  // cycles later in the owner's window.
  localparam int OLD_TREFI = 4000;

  task automatic trefi_change(int trefi);
    longint    enabled;
    longint    disabled;
    longint    again;
    longint    forced_at;
    int        counted;
    int        owed;
    int        debt;
    bit        kept;
    bit [31:0] status;
    mcs_window w;
    fresh_start();
    write_register(0, TOP_DRAM_WINDOW, WINDOW_VALUE);
    write_register(1, CH_TIMING3, {8'h00, 16'(OLD_TREFI), 8'd91});
    prepare_dram(0);
    write_register(0, TOP_CRIT, 0);
    run_table('{make_entry(0, KIND_MAINTENANCE, 400, 0), make_entry(0, KIND_PARTITION, 300, 1)});
    clear_log();
    write_register(1, CH_CTRL, 32'h7);
    wait (odt_rise[0].size() > 0);
    enabled = odt_rise[0][0] - 1;
    wait_cycle(enabled + 1850);
    write_register(1, CH_CTRL, 32'h2);
    wait (odt_fall[0].size() > 0);
    disabled = odt_fall[0][0] - 1;
    counted  = 2 * (disabled - enabled);

    // Rule: debt + floor((old tREFI - 1) / (new tREFI - 2)) <= 7
    read_register(1, CH_STATUS, status);
    debt = status[11:8];
    kept = debt + (OLD_TREFI - 1) / (trefi - 2) <= 7;
    owed = debt + counted / (trefi - 2);
    write_register(1, CH_TIMING3, {8'h00, trefi[15:0], 8'd91});
    await_window(KIND_PARTITION, 0, 250);
    if (sb.carried_lo[0] != counted || sb.carried_hi[0] != counted)
      sb.fail("refresh", $sformatf("bench count %0d to %0d across the disable, the ODT edges give %0d",
                                   sb.carried_lo[0], sb.carried_hi[0], counted));
    write_register(1, CH_CTRL, 32'h7);
    wait (odt_rise[0].size() > 1);
    again     = odt_rise[0][1] - 1;
    forced_at = again + 2 + 8 - debt;
    w         = sb.schedule.find(again, sb.now());
    wait_cycle(again + 40);
    read_register(1, CH_STATUS, status);
    $display("refresh: tREFI %0d to %0d after %0d DRAM clocks counted, rule %s, debt %0d owed, STATUS %08h", OLD_TREFI,
             trefi, counted, kept ? "kept" : "broken", owed, status);
    if (kept && owed >= 8)
      sb.fail("refresh", $sformatf("tREFI %0d keeps the rule but owes %0d refreshes", trefi, owed));
    if (owed >= 8) begin
      int first = find_refresh(0, again, w.finish());
      if (first < 0 || command_log[0][first].cycle != forced_at || command_log[0][first].cmd != CMD_REF)
        sb.fail("refresh", $sformatf("tREFI %0d owing %0d from cycle %0d: no forced REF in cycle %0d of %s", trefi,
                                     owed, again, forced_at, w.describe()));
      if (!status[2])
        sb.fail("refresh", $sformatf("tREFI %0d owing %0d: STATUS bit 2 reads 0", trefi, owed));
    end else begin
      wait_cycle(w.finish());
      if (find_refresh(0, again, w.finish()) >= 0)
        sb.fail("refresh", $sformatf("tREFI %0d within the rule: REF or PRE all in %s", trefi, w.describe()));
      if (status[2] || status[11:8] != owed)
        sb.fail("refresh", $sformatf("tREFI %0d within the rule: STATUS %08h, debt %0d and no forced refresh expected",
                                     trefi, status, owed));
      recheck(1, CH_STATUS);
    end
    finish_cases("init");
  endtask

  // =========================================================================
  // Dispatch
  // =========================================================================

  task automatic run_directed_cases();
    case (test)
      "fit":      fit_cases();
      "latency":  latency_cases();
      "owner":    owner_cases();
      "order":    order_cases();
      "resets":   reset_cases();
      "refusals": refusal_cases();
      "init": begin
        refresh_debt_exact();
        trefi_change(600);
        trefi_change(440);
      end
      default: ;
    endcase
  endtask
