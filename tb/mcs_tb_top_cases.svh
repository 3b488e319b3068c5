// ===========================================================================
// mcs_tb_top_cases.svh
// Directed cases of the top-level testbench runs
// ===========================================================================

  // =========================================================================
  // Refusal state of partitions q and q + 4
  // =========================================================================

  // Partitions q and q + 4 differ only in bit 2 of the partition number. In
  // each round the refused side has a budget of 0 and the other side sends
  // between its two requests, so the refused side's second request, accepted
  // before the nack, must be refused for order and the other side's requests
  // must be forwarded.
  task automatic refusal_round(int refused);
    int         partner = refused ^ 4;
    mcs_request sent [4];
    int         cause [4];
    longint     accept [4];
    longint     first;
    int         waited = 0;
    for (int i = 0; i < 4; i++) begin
      sent[i]  = send((i % 2) ? partner : refused, 0, refused % 4, i, 16'h0E40 + refused, 16 * i);
      cause[i] = -1;
    end

    // First verdicts, before any resend
    while (waited < 40 && (cause[0] < 0 || cause[1] < 0 || cause[2] < 0 || cause[3] < 0)) begin
      @(posedge clk);
      waited++;
      foreach (sent[i])
        if (cause[i] < 0 && sent[i].seen_verdict >= 0) begin
          cause[i]  = sent[i].seen_verdict;
          accept[i] = sb.rel(sent[i].accept_raw);
        end
    end
    if (cause[0] < 0 || cause[1] < 0 || cause[2] < 0 || cause[3] < 0) begin
      sb.fail("bench", $sformatf("refusal round of P%0d and P%0d: verdicts missing", refused, partner));
      return;
    end

    // The sides must alternate in four cycles, or the round shows nothing
    first = accept[0];
    if (accept[2] != accept[0] + 2 || accept[3] != accept[1] + 2 || accept[1] - accept[0] != 1 &&
        accept[0] - accept[1] != 1)
      sb.fail("bench", $sformatf("refusal round of P%0d and P%0d: accepted in cycles %0d %0d %0d %0d, alternating expected",
                                 refused, partner, accept[0], accept[1], accept[2], accept[3]));

    foreach (sent[i]) begin
      int expected = FORWARD;
      if (sent[i].part == refused)
        expected = (accept[i] == first) ? CAUSE_BUDGET : CAUSE_ORDER;
      if (cause[i] != expected)
        sb.fail("refusals", $sformatf("P%0d refused for budget in cycle %0d beside P%0d: %s accepted in cycle %0d %s, %s expected",
                                      refused, first + 1, partner, sent[i].describe(), accept[i],
                                      cause_name(cause[i]), cause_name(expected)));
    end
  endtask

  // Waits for the first pass that starts after now, and a few cycles into it
  task automatic next_pass();
    mcs_window w = window_now();
    int        pass;
    int        waited = 0;
    if (w == null || w.endless) begin
      sb.fail("bench", "no pass is running");
      return;
    end
    pass = w.pass;
    do begin
      @(posedge clk);
      waited++;
      w = window_now();
    end while (waited < 5000 && (w == null || w.pass == pass || sb.now() - w.start < 8));
    if (waited >= 5000)
      sb.fail("bench", "no new pass within 5000 cycles");
  endtask

  // An idle window lets every partition issue
  task automatic refusal_partners();
    swap_table('{make_entry(0, KIND_IDLE, 100, 0), make_entry(0, KIND_MAINTENANCE, 40, 1)});
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < 4; k++)
        write_register(0, TOP_BUDGET + 4 * side + k, 0);
      next_pass();
      for (int k = 0; k < 4; k++)
        refusal_round(4 * side + k);
      for (int k = 0; k < 4; k++)
        write_register(0, TOP_BUDGET + 4 * side + k, 16'hFFFF);
      next_pass();
      settle(3000);
    end
  endtask

  // =========================================================================
  // Loader: the owner waiting for room takes no turn
  // =========================================================================

  // TIMING0 is written only while the channel is disabled. ENABLE holds the
  // refresh count, which the bench's refresh model takes as restarted, so
  // this is done only where refresh is far off.
  task automatic retime_channels(bit [31:0] timing0);
    settle(3000);
    for (int c = 0; c < 4; c++) begin
      if (sb.timing[c].trefi < 16'hFFFF)
        sb.fail("bench", $sformatf("channel %0d retimed at a tREFI of %0d", c, sb.timing[c].trefi));
      write_register(c + 1, CH_CTRL, 32'h2);
      write_register(c + 1, CH_TIMING0, timing0);
      write_register(c + 1, CH_CTRL, 32'h3);
    end
  endtask

  // A tRCD of 100 DRAM clocks keeps P1's two conflicts in bank 4 for some 50
  // cycles after their ACT, and P1's third request to bank 4 waits for room
  // while P1 owns the window. A request takes four cycles of the data bus, so
  // the row hits of P2, P3 and P4 are accepted four cycles apart on each
  // channel. Their reads then fall in all three phases of the owner queue's
  // three-cycle read cadence.
  task automatic owner_waits_no_turn();
    mcs_request opener [4][3];
    mcs_request held   [4][3];
    mcs_request hit    [4][3];
    longint     start;
    write_register(0, TOP_CRIT, crit_value('{0, 4, 1, 1, 1, 4, 0, 0}));
    swap_table('{make_entry(1, KIND_PARTITION, 400, 0), make_entry(5, KIND_PARTITION, 100, 0),
                 make_entry(0, KIND_MAINTENANCE, 60, 1)});
    retime_channels(32'h120D_0564);

    await_window(KIND_PARTITION, 1, 330);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 3; k++)
        opener[c][k] = send(2 + k, 0, c, 1 + k, 16'h0F70, 0);
    foreach (opener[c, k])
      finish_request(opener[c][k], 300);
    for (int i = 0; i < 3; i++)
      for (int c = 0; c < 4; c++)
        held[c][i] = send(1, 0, c, 4, 16'h0F71, 16 * i);
    cycles(30);

    // Hit k of channel c in cycle s + c + 4k
    start = sb.now() + 4;
    for (int slot = 0; slot < 12; slot++) begin
      int c = slot % 4;
      int k = slot / 4;
      hit[c][k] = request(2 + k, 0, c, 1 + k, 16'h0F70, 16);
      send_at(start + slot, hit[c][k]);
    end

    foreach (hit[c, k]) begin
      int latency;
      finish_request(hit[c][k], 300);
      latency = hit[c][k].burst0_raw - hit[c][k].accept_raw;
      if (sb.rel(hit[c][k].accept_raw) != start + c + 4 * k)
        sb.fail("bench", $sformatf("channel %0d: %s accepted in cycle %0d, %0d planned", c, hit[c][k].describe(),
                                   sb.rel(hit[c][k].accept_raw), start + c + 4 * k));
      if (latency != 8)
        sb.fail("loader", $sformatf("channel %0d: %s first burst in cycle a+%0d while the owner P1 waits for room in bank 4, a+8 expected",
                                    c, hit[c][k].describe(), latency));
    end
    foreach (held[c, i])
      finish_request(held[c][i], 600);
    for (int c = 0; c < 4; c++)
      if (held[c][0].burst0_raw <= hit[c][2].accept_raw + 5)
        sb.fail("bench", $sformatf("channel %0d: P1's first burst in bank 4 in cycle %0d, before the last hit was read",
                                   c, sb.rel(held[c][0].burst0_raw)));
    retime_channels(32'h120D_0505);
  endtask

  // =========================================================================
  // Fit: a request that fits no window holds no backfill back
  // =========================================================================

  // P7 may issue only in the 16-cycle idle window, where its conflict never
  // fits while the owner keeps the row open. Its reads take the entries of
  // the bank window that backfill may use, D - 1 of them at the channel's
  // depth D of 2. P1's row hits to the open row may backfill in P0's windows
  // and must issue there. Every channel runs the case at the same time.
  localparam int BANK_DEPTH = 2;

  task automatic backfill_beside_stuck_request();
    int         bank        = 5;
    int         pass_length = 1000 + 16 + 1000 + 120;
    int         reopened    = 0;
    longint     last_accept = 0;
    longint     deadline;
    mcs_request opener [4];
    mcs_request stuck [4][$];
    mcs_request hits [4][4];
    mcs_window  drained;
    fresh_start();
    bring_up(4'hF);
    write_register(0, TOP_CRIT, crit_value('{6, 5, 0, 0, 0, 0, 0, 7}));
    run_table('{make_entry(0, KIND_PARTITION, 1000, 0), make_entry(0, KIND_IDLE, 16, 0),
                make_entry(0, KIND_PARTITION, 1000, 0), make_entry(0, KIND_MAINTENANCE, 120, 1)});

    // Row opened by the owner, then P7's conflicts and P1's row hits
    for (int c = 0; c < 4; c++)
      opener[c] = send(0, 0, c, bank, 16'h0F10, 0);
    foreach (opener[c])
      finish_request(opener[c], 300);
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < BANK_DEPTH - 1; i++)
        stuck[c].push_back(send(7, 0, c, bank, 16'h0F20 + i, 0));
    cycles(20);
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 4; c++)
        hits[c][k] = send(1, 0, c, bank, 16'h0F10, 16 * (k + 1));
    foreach (hits[c, k]) begin
      while (hits[c][k].accept_raw == 0)
        @(posedge clk);
      if (sb.rel(hits[c][k].accept_raw) > last_accept)
        last_accept = sb.rel(hits[c][k].accept_raw);
    end

    // Row hits within a pass of their acceptance. The owner reopens the row
    // early in each pass, because the refresh closes it and a closed bank
    // would let P7's read fit the idle window.
    deadline = last_accept + pass_length;
    forever begin
      mcs_window w = window_now();
      int        waiting = 0;
      foreach (hits[c, k])
        waiting += !hits[c][k].complete;
      if (sb.now() >= deadline || waiting == 0)
        break;
      if (w != null && w.index == 0 && w.pass > reopened && sb.now() == w.start + 1) begin
        for (int c = 0; c < 4; c++)
          void'(send(0, 0, c, bank, 16'h0F10, 16 * (8 + w.pass)));
        reopened = w.pass;
      end
      @(posedge clk);
    end
    foreach (hits[c, k]) begin
      mcs_window issued;
      if (!hits[c][k].complete) begin
        sb.fail("fit", $sformatf("channel %0d: %s accepted in cycle %0d not issued in %0d cycles, a pass, beside %0d stuck P7 conflicts",
                                 c, hits[c][k].describe(), sb.rel(hits[c][k].accept_raw), pass_length, stuck[c].size()));
        continue;
      end
      issued = sb.schedule.find(sb.rel(hits[c][k].burst0_raw), sb.now());
      if (issued == null || issued.kind != KIND_PARTITION || issued.owner != 0)
        sb.fail("fit", $sformatf("channel %0d: %s first burst in cycle %0d, outside P0's windows", c,
                                 hits[c][k].describe(), sb.rel(hits[c][k].burst0_raw)));
    end
    for (int c = 0; c < 4; c++)
      $display("fit: channel %0d: P1 row hits beside %0d stuck P7 conflicts, first bursts a+%0d a+%0d a+%0d a+%0d", c,
               stuck[c].size(),
               hits[c][0].complete ? hits[c][0].burst0_raw - hits[c][0].accept_raw : -1,
               hits[c][1].complete ? hits[c][1].burst0_raw - hits[c][1].accept_raw : -1,
               hits[c][2].complete ? hits[c][2].burst0_raw - hits[c][2].accept_raw : -1,
               hits[c][3].complete ? hits[c][3].burst0_raw - hits[c][3].accept_raw : -1);

    // An idle window that fits the conflicts lets them drain
    swap_table('{make_entry(0, KIND_IDLE, 200, 0), make_entry(0, KIND_MAINTENANCE, 120, 1)});
    drained = window_now();
    for (int c = 0; c < 4; c++)
      foreach (stuck[c][i])
        if (stuck[c][i].burst0_done && sb.rel(stuck[c][i].burst0_raw) < drained.start)
          sb.fail("fit", $sformatf("channel %0d: %s first burst in cycle %0d, before a window where it fits",
                                   c, stuck[c][i].describe(), sb.rel(stuck[c][i].burst0_raw)));
    for (int c = 0; c < 4; c++)
      foreach (stuck[c][i])
        finish_request(stuck[c][i], 600);
    foreach (hits[c, k])
      finish_request(hits[c][k], 600);
    settle(3000);
    write_register(0, TOP_CRIT, 0);
  endtask

  // P7 owns the 16-cycle window between P0's two, where its conflict never
  // fits while the owner keeps the row open. Its D reads load as the next
  // owner and take every entry of the bank. Not fitting, they hold neither
  // their place nor the bank in P7's window, and in P0's second window both
  // are parked. P1 may backfill in the windows of both owners, and its row
  // hits to the open row must issue in one of them.
  task automatic backfill_beside_parked_bank();
    int         bank        = 2;
    int         pass_length = 1000 + 16 + 1000 + 120;
    int         reopened;
    longint     last_accept = 0;
    longint     deadline;
    mcs_request opener [4];
    mcs_request parked [4][$];
    mcs_request hits [4][4];
    mcs_window  first;
    mcs_window  drained;
    fresh_start();
    bring_up(4'hF);
    write_register(0, TOP_CRIT, crit_value('{6, 5, 0, 0, 0, 0, 0, 7}));
    run_table('{make_entry(0, KIND_PARTITION, 1000, 0), make_entry(7, KIND_PARTITION, 16, 0),
                make_entry(0, KIND_PARTITION, 1000, 0), make_entry(0, KIND_MAINTENANCE, 120, 1)});

    // Row opened by the owner two cycles into the pass
    first    = window_now();
    reopened = first.pass;
    wait_cycle(first.start + 1);
    for (int c = 0; c < 4; c++)
      opener[c] = send(0, 0, c, bank, 16'h0F50, 0);
    foreach (opener[c])
      finish_request(opener[c], 300);

    // P7's conflicts fill the bank, then P1's row hits
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < BANK_DEPTH; i++)
        parked[c].push_back(send(7, 0, c, bank, 16'h0F60, 16 * i));
    cycles(20);
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 4; c++)
        hits[c][k] = send(1, 0, c, bank, 16'h0F50, 16 * (k + 1));
    foreach (hits[c, k]) begin
      while (hits[c][k].accept_raw == 0)
        @(posedge clk);
      if (sb.rel(hits[c][k].accept_raw) > last_accept)
        last_accept = sb.rel(hits[c][k].accept_raw);
    end

    // The hits are accepted early in P0's first window, and P0's second
    // window, where both P7 entries are parked, ends inside the same pass. The
    // owner reopens the row in every later pass, because the refresh closes
    // it and a closed bank would let P7's read fit its own window.
    deadline = last_accept + pass_length;
    forever begin
      mcs_window w = window_now();
      int        waiting = 0;
      foreach (hits[c, k])
        waiting += !hits[c][k].complete;
      if (sb.now() >= deadline || waiting == 0)
        break;
      if (w != null && w.index == 0 && w.pass > reopened && sb.now() == w.start + 1) begin
        for (int c = 0; c < 4; c++)
          void'(send(0, 0, c, bank, 16'h0F50, 16 * (8 + w.pass)));
        reopened = w.pass;
      end
      @(posedge clk);
    end
    foreach (hits[c, k]) begin
      mcs_window issued;
      if (!hits[c][k].complete) begin
        sb.fail("fit", $sformatf("channel %0d: %s accepted in cycle %0d not issued in %0d cycles, a pass, beside %0d parked P7 conflicts",
                                 c, hits[c][k].describe(), sb.rel(hits[c][k].accept_raw), pass_length, parked[c].size()));
        continue;
      end
      issued = sb.schedule.find(sb.rel(hits[c][k].burst0_raw), sb.now());
      if (issued == null || issued.kind != KIND_PARTITION || !(issued.owner inside {0, 7}))
        sb.fail("fit", $sformatf("channel %0d: %s first burst in cycle %0d, outside the windows of P0 and P7", c,
                                 hits[c][k].describe(), sb.rel(hits[c][k].burst0_raw)));
    end
    for (int c = 0; c < 4; c++)
      $display("fit: channel %0d: P1 row hits beside %0d parked P7 conflicts, first bursts a+%0d a+%0d a+%0d a+%0d", c,
               parked[c].size(),
               hits[c][0].complete ? hits[c][0].burst0_raw - hits[c][0].accept_raw : -1,
               hits[c][1].complete ? hits[c][1].burst0_raw - hits[c][1].accept_raw : -1,
               hits[c][2].complete ? hits[c][2].burst0_raw - hits[c][2].accept_raw : -1,
               hits[c][3].complete ? hits[c][3].burst0_raw - hits[c][3].accept_raw : -1);

    // An idle window that fits the conflicts lets them drain
    swap_table('{make_entry(0, KIND_IDLE, 200, 0), make_entry(0, KIND_MAINTENANCE, 120, 1)});
    drained = window_now();
    for (int c = 0; c < 4; c++)
      foreach (parked[c][i])
        if (parked[c][i].burst0_done && sb.rel(parked[c][i].burst0_raw) < drained.start)
          sb.fail("fit", $sformatf("channel %0d: %s first burst in cycle %0d, before a window where it fits",
                                   c, parked[c][i].describe(), sb.rel(parked[c][i].burst0_raw)));
    for (int c = 0; c < 4; c++)
      foreach (parked[c][i])
        finish_request(parked[c][i], 600);
    foreach (hits[c, k])
      finish_request(hits[c][k], 600);
    settle(3000);
    write_register(0, TOP_CRIT, 0);
  endtask

  // P7 owns the window after P0's and may not backfill in P0's, while P1 to
  // P4 may backfill in both. P7's reads load early in P0's window as the next
  // owner's entries, so none is parked and the bank window is not held. A
  // row hit of a backfill partition to the open row then waits for room until
  // P7's reads issue in P7's window, and issues there. P7 fills both entries
  // of the bank, or only slot 0 or slot 1, which leaves the hit the last free
  // entry that it may not take. A pass serves four banks in every channel,
  // each bank with its own backfill partition, whose queue the waiting hit
  // blocks.
  localparam int NEXT_SLOT0 = 0;
  localparam int NEXT_SLOT1 = 1;
  localparam int NEXT_FULL  = 2;

  task automatic next_owner_round(int layout, int low_bank);
    longint     start;
    mcs_request opener [4][4];
    mcs_request next_reads [4][4][$];
    mcs_request hit [4][4];
    mcs_window  first;
    mcs_window  following;

    // Rows opened by the owner two cycles into the pass
    first = window_now();
    if (first == null || first.kind != KIND_PARTITION || first.owner != 0)
      sb.fail("bench", "the table does not start with P0's window");
    wait_cycle(first.start + 1);
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        opener[c][k] = send(0, 0, c, low_bank + k, 16'h0F80, 0);
        if (layout != NEXT_SLOT1)
          continue;

        // The link takes partitions in turn, so P7's read is sent only
        // after the opener is accepted, or it could take slot 0
        while (opener[c][k].accept_raw == 0)
          @(posedge clk);
        next_reads[c][k].push_back(send(7, 0, c, low_bank + k, 16'h0F90, 0));
        while (next_reads[c][k][0].accept_raw == 0)
          @(posedge clk);
      end
      for (int c = 0; c < 4; c++)
        finish_request(opener[c][k], 300);
    end

    // P7's read takes slot 1 only if it loads before the opener's last burst
    if (layout == NEXT_SLOT1)
      foreach (opener[c, k])
        if (next_reads[c][k][0].accept_raw <= opener[c][k].accept_raw ||
            sb.rel(next_reads[c][k][0].accept_raw) + 7 >= sb.rel(opener[c][k].burst0_raw))
          sb.fail("bench", $sformatf("channel %0d: %s accepted in cycle %0d, not in slot 1 behind %s accepted in cycle %0d with its first burst in cycle %0d",
                                     c, next_reads[c][k][0].describe(), sb.rel(next_reads[c][k][0].accept_raw),
                                     opener[c][k].describe(), sb.rel(opener[c][k].accept_raw),
                                     sb.rel(opener[c][k].burst0_raw)));

    // P7's conflicts in the bank before the row hits are read
    if (layout != NEXT_SLOT1)
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < 4; c++)
          for (int i = 0; i < ((layout == NEXT_FULL) ? BANK_DEPTH : 1); i++)
            next_reads[c][k].push_back(send(7, 0, c, low_bank + k, 16'h0F90, 16 * i));
    foreach (next_reads[c, k])
      foreach (next_reads[c][k][i])
        while (next_reads[c][k][i].accept_raw == 0)
          @(posedge clk);
    cycles(20);
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 4; c++)
        hit[c][k] = send(1 + k, 0, c, low_bank + k, 16'h0F80, 16);

    foreach (hit[c, k])
      finish_request(hit[c][k], 2500);
    foreach (next_reads[c, k])
      foreach (next_reads[c][k][i])
        finish_request(next_reads[c][k][i], 600);
    following = sb.schedule.find(first.finish(), sb.now());
    start     = following.start;

    // P7's reads and then the hit, all in P7's window of the same pass
    foreach (hit[c, k]) begin
      mcs_window issued;
      foreach (next_reads[c][k][i]) begin
        if (!next_reads[c][k][i].complete)
          continue;
        issued = sb.schedule.find(sb.rel(next_reads[c][k][i].burst0_raw), sb.now());
        if (issued == null || issued.start != start)
          sb.fail("loader", $sformatf("channel %0d: %s of the next owner first burst in cycle %0d, outside %s",
                                      c, next_reads[c][k][i].describe(), sb.rel(next_reads[c][k][i].burst0_raw),
                                      following.describe()));
      end
      if (!hit[c][k].complete) begin
        sb.fail("loader", $sformatf("channel %0d: %s not issued by the end of %s", c, hit[c][k].describe(),
                                    following.describe()));
        continue;
      end
      issued = sb.schedule.find(sb.rel(hit[c][k].burst0_raw), sb.now());
      if (sb.rel(hit[c][k].burst0_raw) < start)
        sb.fail("loader", $sformatf("channel %0d: %s first burst in cycle %0d, before P7's window from cycle %0d, beside %0d unstarted reads of the next owner P7",
                                    c, hit[c][k].describe(), sb.rel(hit[c][k].burst0_raw), start,
                                    next_reads[c][k].size()));
      else if (issued == null || issued.start != start)
        sb.fail("loader", $sformatf("channel %0d: %s first burst in cycle %0d, outside %s", c, hit[c][k].describe(),
                                    sb.rel(hit[c][k].burst0_raw), following.describe()));
    end
    for (int c = 0; c < 4; c++)
      $display("loader: channel %0d: row hits of banks %0d to %0d beside %s of the next owner P7, P7's window from cycle %0d, first bursts in cycles %0d %0d %0d %0d",
               c, low_bank, low_bank + 3, (layout == NEXT_FULL) ? "both reads" : $sformatf("a read in slot %0d", layout),
               start,
               hit[c][0].complete ? sb.rel(hit[c][0].burst0_raw) : -1,
               hit[c][1].complete ? sb.rel(hit[c][1].burst0_raw) : -1,
               hit[c][2].complete ? sb.rel(hit[c][2].burst0_raw) : -1,
               hit[c][3].complete ? sb.rel(hit[c][3].burst0_raw) : -1);
  endtask

  task automatic backfill_behind_next_owner();
    fresh_start();
    bring_up(4'hF);
    write_register(0, TOP_CRIT, crit_value('{6, 5, 0, 0, 0, 0, 0, 7}));
    run_table('{make_entry(0, KIND_PARTITION, 1000, 0), make_entry(7, KIND_PARTITION, 1000, 0),
                make_entry(0, KIND_MAINTENANCE, 120, 1)});

    // Every layout in banks 0 to 3, then in banks 4 to 7
    for (int layout = NEXT_SLOT0; layout <= NEXT_FULL; layout++)
      for (int low_bank = 0; low_bank < 8; low_bank += 4) begin
        if (layout != NEXT_SLOT0 || low_bank != 0)
          next_pass();
        next_owner_round(layout, low_bank);
      end
    settle(3000);
    write_register(0, TOP_CRIT, 0);
  endtask

  // =========================================================================
  // Fit: requests that fit none of their partition's windows
  // =========================================================================

  // The owner's read two cycles into a later pass opens the row again after
  // the refresh, so a conflict to another row keeps its full threshold
  task automatic reopen_row(mcs_window first, int later, int bank, int row);
    mcs_window w;
    do begin
      @(posedge clk);
      w = window_now();
    end while (w == null || w.pass < first.pass + later);
    wait_cycle(w.start + 1);
    for (int c = 0; c < 4; c++)
      void'(send(0, 0, c, bank, row, 16 * (8 + later)));
  endtask

  function automatic string first_bursts(mcs_request hits [$]);
    string text = "";
    foreach (hits[k])
      text = {text, hits[k].burst0_done ? $sformatf(" a+%0d", hits[k].burst0_raw - hits[k].accept_raw) : " none"};
    return text;
  endfunction

  // P7 owns the 16-cycle window after P0's and may backfill nowhere. Its D
  // conflicts load as the next owner's and take every entry of the bank,
  // though they never fit P7's window while P0 keeps the row open. Once
  // P7's window has shown that, they are no longer kept for it, and P1's row
  // hits to the open row must issue by the end of the pass after their own.
  // Their own pass may be lost, because P7 has owned no window since the
  // reset. P1 may backfill in the windows of P0 and of P7.
  task automatic backfill_beside_unfit_next_owner();
    int         bank        = 4;
    int         pass_length = 1000 + 16 + 120;
    longint     last_accept = 0;
    mcs_request opener [4];
    mcs_request next_reads [4][$];
    mcs_request hits [4][$];
    mcs_window  first;
    mcs_window  drained;
    fresh_start();
    bring_up(4'hF);
    write_register(0, TOP_CRIT, crit_value('{6, 5, 0, 0, 0, 0, 0, 7}));
    run_table('{make_entry(0, KIND_PARTITION, 1000, 0), make_entry(7, KIND_PARTITION, 16, 0),
                make_entry(0, KIND_MAINTENANCE, 120, 1)});

    // Row opened by the owner two cycles into the pass
    first = window_now();
    wait_cycle(first.start + 1);
    for (int c = 0; c < 4; c++)
      opener[c] = send(0, 0, c, bank, 16'h0FA0, 0);
    foreach (opener[c])
      finish_request(opener[c], 300);

    // P7's conflicts fill the bank, then P1's row hits
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < BANK_DEPTH; i++)
        next_reads[c].push_back(send(7, 0, c, bank, 16'h0FB0, 16 * i));
    cycles(20);
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 4; c++)
        hits[c].push_back(send(1, 0, c, bank, 16'h0FA0, 16 * (k + 1)));
    foreach (hits[c, k]) begin
      while (hits[c][k].accept_raw == 0)
        @(posedge clk);
      if (sb.rel(hits[c][k].accept_raw) > last_accept)
        last_accept = sb.rel(hits[c][k].accept_raw);
    end
    if (last_accept >= first.finish())
      sb.fail("bench", $sformatf("P1's row hits accepted by cycle %0d, after %s", last_accept, first.describe()));

    // The drain table is armed early in the next pass, so it takes over at
    // the end of that pass
    reopen_row(first, 1, bank, 16'h0FA0);
    swap_table('{make_entry(0, KIND_IDLE, 200, 0), make_entry(0, KIND_MAINTENANCE, 120, 1)});
    drained = window_now();
    if (drained.start - last_accept > 2 * pass_length)
      sb.fail("bench", $sformatf("drain table from cycle %0d, over two passes after cycle %0d", drained.start,
                                 last_accept));

    // Row hits in P0's or P7's windows before the drain
    for (int c = 0; c < 4; c++) begin
      int waiting = 0;
      foreach (hits[c][k]) begin
        mcs_window issued;
        if (!hits[c][k].burst0_done || sb.rel(hits[c][k].burst0_raw) >= drained.start) begin
          waiting++;
          continue;
        end
        issued = sb.schedule.find(sb.rel(hits[c][k].burst0_raw), sb.now());
        if (issued == null || issued.kind != KIND_PARTITION || !(issued.owner inside {0, 7}))
          sb.fail("fit", $sformatf("channel %0d: %s first burst in cycle %0d, outside the windows of P0 and P7", c,
                                   hits[c][k].describe(), sb.rel(hits[c][k].burst0_raw)));
      end
      if (waiting > 0)
        sb.fail("fit", $sformatf("channel %0d: %0d of P1's row hits accepted by cycle %0d not issued by cycle %0d, the end of the next pass, beside %0d conflicts of the next owner P7 that fit none of its windows",
                                 c, waiting, last_accept, drained.start, next_reads[c].size()));
    end
    for (int c = 0; c < 4; c++)
      $display("fit: channel %0d: P1 row hits beside %0d P7 conflicts that fit no P7 window, first bursts%s", c,
               next_reads[c].size(), first_bursts(hits[c]));

    // The idle window fits P7's conflicts
    for (int c = 0; c < 4; c++)
      foreach (next_reads[c][i])
        if (next_reads[c][i].burst0_done && sb.rel(next_reads[c][i].burst0_raw) < drained.start)
          sb.fail("fit", $sformatf("channel %0d: %s first burst in cycle %0d, before a window where it fits",
                                   c, next_reads[c][i].describe(), sb.rel(next_reads[c][i].burst0_raw)));
    for (int c = 0; c < 4; c++)
      foreach (next_reads[c][i])
        finish_request(next_reads[c][i], 600);
    foreach (hits[c, k])
      finish_request(hits[c][k], 600);
    settle(3000);
    write_register(0, TOP_CRIT, 0);
  endtask

  // Banks named in a mask
  function automatic string bank_list(bit [7:0] banks);
    string text = "";
    for (int b = 0; b < 8; b++)
      if (banks[b])
        text = {text, $sformatf(" %0d", b)};
    return text;
  endfunction

  function automatic bit [7:0] pending_banks(mcs_request sent [$]);
    bit [7:0] banks = 0;
    foreach (sent[i])
      if (!sent[i].complete)
        banks[sent[i].bank()] = 1;
    return banks;
  endfunction

  task automatic await_requests(mcs_request sent [$], longint stop);
    foreach (sent[i])
      while (!sent[i].complete && sb.now() < stop)
        @(posedge clk);
  endtask

  // Pass of each first burst, counted from 1 at the given pass
  function automatic string burst_passes(mcs_request sent [$], int pass);
    string text = "";
    foreach (sent[i]) begin
      mcs_window issued = sent[i].burst0_done ? sb.schedule.find(sb.rel(sent[i].burst0_raw), sb.now()) : null;
      text = {text, (issued == null) ? " none" : $sformatf(" %0d", issued.pass - pass + 1)};
    end
    return text;
  endfunction

  // The owner P0 reopens the rows of every bank two cycles into each later
  // pass, because the refresh closes them and a closed bank would let the
  // unfit conflicts fit the 16-cycle window. The task returns early in P0's
  // window, after the rows are reopened, once the hits are done or the
  // deadline has passed, so that a swap takes effect at the end of the same
  // pass.
  task automatic keep_rows_open(mcs_request hits [4][$], int row, longint deadline, int reopened);
    forever begin
      mcs_window w = window_now();
      int        waiting = 0;
      foreach (hits[c, k])
        waiting += !hits[c][k].complete;
      if ((sb.now() >= deadline || waiting == 0) && w != null && w.index == 0 && w.pass == reopened &&
          w.finish() - sb.now() >= 500)
        break;
      if (w != null && w.index == 0 && w.pass > reopened && sb.now() == w.start + 1) begin
        for (int b = 0; b < 8; b++)
          for (int c = 0; c < 4; c++)
            void'(send(0, 0, c, b, row, 16 * (8 + w.pass)));
        reopened = w.pass;
      end
      @(posedge clk);
    end
  endtask

  // P3 may backfill only in P4's 16-cycle window, where its conflicts never
  // fit while P0 keeps the rows open, and no partition may backfill in P0's
  // window. P1 may backfill in P4's window alone. A bank that holds one
  // parked conflict leaves one free entry, which P1's row hit to the open
  // row may take only beside that conflict, and the hit must issue in P4's
  // window. Every bank of every channel runs at once, one hit each.
  //
  // The loader fills the lowest free entry, and P3 can load only into an
  // empty bank, so its conflicts take slot 0. The second round parks a
  // conflict in slot 1 instead. During P0's window P4 is the next owner, so
  // its row hit loads into the empty bank and its conflict takes the last
  // entry. The hit leaves in P4's window, and the conflict, which never fits
  // there, stays parked beside a free slot 0. The two rounds give every
  // entry of the queue a parked conflict.
  //
  // Each of P4's windows issues one hit of a channel, so the eight hits of a
  // round, accepted in P0's first window, take eight passes. In the second
  // round P4's own hits use P4's windows of the first four passes, and no
  // hit of P1 issues beside them. The hits must issue by the end of P4's
  // window in pass 10 of the first round and pass 14 of the second, two
  // passes to spare.
  task automatic backfill_beside_unfit_backfill();
    int        pass_length = 600 + 16 + 120;
    int        row         = 16'h0FC0;
    bit [31:0] entries [$];
    fresh_start();
    bring_up(4'hF);
    write_register(0, TOP_CRIT, crit_value('{0, 3, 0, 4, 7, 0, 0, 0}));
    entries = '{make_entry(0, KIND_PARTITION, 600, 0), make_entry(4, KIND_PARTITION, 16, 0),
                make_entry(0, KIND_MAINTENANCE, 120, 1)};
    for (int slot = 0; slot < BANK_DEPTH; slot++) begin
      string      beside      = (slot == 0) ? "P3's conflict that fits none of P3's windows"
                                            : "the owner P4's conflict that fits none of its windows";
      string      conflict    = (slot == 0) ? "P3's" : "P4's";
      int         passes      = (slot == 0) ? 10 : 14;
      longint     last_accept = 0;
      longint     deadline;
      longint     stop;
      bit         missing     = 0;
      mcs_request opener [4][$];
      mcs_request parked [4][$];
      mcs_request hits [4][$];
      mcs_window  first;
      mcs_window  drained;
      if (slot == 0)
        run_table(entries);
      else
        swap_table(entries);

      // Rows opened by the owner two cycles into the pass
      first    = window_now();
      deadline = first.start + (passes - 1) * pass_length + 600 + 16;
      wait_cycle(first.start + 1);
      for (int b = 0; b < 8; b++)
        for (int c = 0; c < 4; c++)
          opener[c].push_back(send(0, 0, c, b, row, 0));
      stop = sb.now() + 300;
      for (int c = 0; c < 4; c++)
        await_requests(opener[c], stop);
      for (int c = 0; c < 4; c++)
        if (pending_banks(opener[c]) != 0) begin
          sb.fail("bench", $sformatf("channel %0d: P0's reads to banks%s not done in 300 cycles", c,
                                     bank_list(pending_banks(opener[c]))));
          missing = 1;
        end
      if (missing)
        return;

      // Conflicts into the empty banks, P4's behind its own row hits
      for (int b = 0; b < 8; b++)
        for (int c = 0; c < 4; c++) begin
          if (slot == 1)
            void'(send(4, 0, c, b, row, 16));
          parked[c].push_back(send((slot == 0) ? 3 : 4, 0, c, b, 16'h0FD0, 0));
        end

      // The loader reads a partition's queue at most once in three cycles,
      // and the row hits are sent only after time for every read, because a
      // P1 request may take a bank whose two entries are both free
      foreach (parked[c, i])
        while (parked[c][i].accept_raw == 0)
          @(posedge clk);
      cycles(3 * 8 * BANK_DEPTH);
      for (int b = 0; b < 8; b++)
        for (int c = 0; c < 4; c++)
          hits[c].push_back(send(1, 0, c, b, row, 16));
      foreach (hits[c, k]) begin
        while (hits[c][k].accept_raw == 0)
          @(posedge clk);
        if (sb.rel(hits[c][k].accept_raw) > last_accept)
          last_accept = sb.rel(hits[c][k].accept_raw);
      end
      if (last_accept >= first.finish())
        sb.fail("bench", $sformatf("P1's row hits accepted by cycle %0d, after %s", last_accept, first.describe()));

      keep_rows_open(hits, row, deadline, first.pass);

      // Row hits in P4's windows by the deadline. A hit that waits holds up
      // the hits behind it in P1's queue, so the oldest names the bank.
      for (int c = 0; c < 4; c++) begin
        bit [7:0] late    = 0;
        bit [7:0] outside = 0;
        int       oldest  = -1;
        foreach (hits[c][k]) begin
          mcs_window issued;
          if (!hits[c][k].burst0_done || sb.rel(hits[c][k].burst0_raw) >= deadline) begin
            late[hits[c][k].bank()] = 1;
            if (oldest < 0)
              oldest = hits[c][k].bank();
            continue;
          end
          issued = sb.schedule.find(sb.rel(hits[c][k].burst0_raw), sb.now());
          if (issued == null || issued.kind != KIND_PARTITION || issued.owner != 4)
            outside[hits[c][k].bank()] = 1;
        end
        if (late != 0)
          sb.fail("fit", $sformatf("channel %0d: P1's row hits to banks%s accepted by cycle %0d not issued by cycle %0d, the end of P4's window in pass %0d, the oldest to bank %0d beside %s in slot %0d",
                                   c, bank_list(late), last_accept, deadline, passes, oldest, beside, slot));
        if (outside != 0)
          sb.fail("fit", $sformatf("channel %0d: P1's row hits to banks%s issued outside P4's windows", c,
                                   bank_list(outside)));
      end
      for (int c = 0; c < 4; c++)
        $display("fit: channel %0d: P1 row hits to banks 0 to 7 beside %s in slot %0d, passes%s", c, beside, slot,
                 burst_passes(hits[c], first.pass));

      // An idle window that fits the conflicts lets them drain
      swap_table('{make_entry(0, KIND_IDLE, 200, 0), make_entry(0, KIND_MAINTENANCE, 120, 1)});
      drained = window_now();
      for (int c = 0; c < 4; c++) begin
        bit [7:0] early = 0;
        foreach (parked[c][i])
          if (parked[c][i].burst0_done && sb.rel(parked[c][i].burst0_raw) < drained.start)
            early[parked[c][i].bank()] = 1;
        if (early != 0)
          sb.fail("fit", $sformatf("channel %0d: %s conflicts to banks%s issued before cycle %0d, the start of the first window that fits them",
                                   c, conflict, bank_list(early), drained.start));
      end
      stop = sb.now() + 2000;
      for (int c = 0; c < 4; c++) begin
        await_requests(parked[c], stop);
        await_requests(hits[c], stop);
      end
      for (int c = 0; c < 4; c++)
        if (pending_banks(parked[c]) != 0 || pending_banks(hits[c]) != 0)
          sb.fail("fit", $sformatf("channel %0d: not done 2000 cycles into the drain: %s conflicts to banks%s, P1's row hits to banks%s",
                                   c, conflict, bank_list(pending_banks(parked[c])), bank_list(pending_banks(hits[c]))));
    end
    settle(3000);
    write_register(0, TOP_CRIT, 0);
  endtask

  // P7 owns only the 16-cycle window after P0's, where its conflicts never
  // fit while P0 keeps the rows open, and P7 may backfill nowhere. Its D
  // reads to each bank load as the next owner during P0's window and take
  // every entry of the bank. P1 may backfill in P7's window alone, so its
  // row hit to the open row of each bank must take the place of an unstarted
  // conflict of the owner there. Every bank of every channel runs at once,
  // so each entry of the queue holds such a conflict when its bank's hit
  // comes.
  //
  // A row hit must end inside P7's 16-cycle window, and no entry is replaced
  // in the window's first cycle. Each of P7's windows issues one hit of a
  // channel, so the eight hits, accepted in P0's first window, take eight
  // passes. They must issue by the end of P7's window in pass 10, two passes
  // to spare.
  task automatic backfill_beside_unfit_owner();
    int         pass_length = 1000 + 16 + 120;
    int         passes      = 10;
    longint     last_accept = 0;
    longint     deadline;
    longint     stop;
    bit         missing     = 0;
    mcs_request opener [4][$];
    mcs_request unfit [4][$];
    mcs_request hits [4][$];
    mcs_window  first;
    mcs_window  drained;
    fresh_start();
    bring_up(4'hF);
    write_register(0, TOP_CRIT, crit_value('{0, 5, 0, 0, 0, 0, 0, 7}));
    run_table('{make_entry(0, KIND_PARTITION, 1000, 0), make_entry(7, KIND_PARTITION, 16, 0),
                make_entry(0, KIND_MAINTENANCE, 120, 1)});

    // Rows opened by the owner two cycles into the pass
    first    = window_now();
    deadline = first.start + (passes - 1) * pass_length + 1000 + 16;
    wait_cycle(first.start + 1);
    for (int b = 0; b < 8; b++)
      for (int c = 0; c < 4; c++)
        opener[c].push_back(send(0, 0, c, b, 16'h0FA0, 0));
    stop = sb.now() + 300;
    for (int c = 0; c < 4; c++)
      await_requests(opener[c], stop);
    for (int c = 0; c < 4; c++)
      if (pending_banks(opener[c]) != 0) begin
        sb.fail("bench", $sformatf("channel %0d: P0's reads to banks%s not done in 300 cycles", c,
                                   bank_list(pending_banks(opener[c]))));
        missing = 1;
      end
    if (missing)
      return;

    // P7's conflicts take slot 0 of every bank first. The loader reads P7's
    // queue at most once in three cycles, and the row hits are sent only
    // after time for every read, because a P1 request may take a bank whose
    // two entries are both free.
    for (int i = 0; i < BANK_DEPTH; i++)
      for (int b = 0; b < 8; b++)
        for (int c = 0; c < 4; c++)
          unfit[c].push_back(send(7, 0, c, b, 16'h0FB0, 16 * i));
    foreach (unfit[c, i])
      while (unfit[c][i].accept_raw == 0)
        @(posedge clk);
    cycles(3 * 8 * BANK_DEPTH);
    for (int b = 0; b < 8; b++)
      for (int c = 0; c < 4; c++)
        hits[c].push_back(send(1, 0, c, b, 16'h0FA0, 16));
    foreach (hits[c, k]) begin
      while (hits[c][k].accept_raw == 0)
        @(posedge clk);
      if (sb.rel(hits[c][k].accept_raw) > last_accept)
        last_accept = sb.rel(hits[c][k].accept_raw);
    end
    if (last_accept >= first.finish())
      sb.fail("bench", $sformatf("P1's row hits accepted by cycle %0d, after %s", last_accept, first.describe()));

    keep_rows_open(hits, 16'h0FA0, deadline, first.pass);

    // Row hits in P7's windows by the deadline. A hit that waits holds up
    // the hits behind it in P1's queue, so the oldest names the bank.
    for (int c = 0; c < 4; c++) begin
      bit [7:0] late    = 0;
      bit [7:0] outside = 0;
      int       oldest  = -1;
      foreach (hits[c][k]) begin
        mcs_window issued;
        if (!hits[c][k].burst0_done || sb.rel(hits[c][k].burst0_raw) >= deadline) begin
          late[hits[c][k].bank()] = 1;
          if (oldest < 0)
            oldest = hits[c][k].bank();
          continue;
        end
        issued = sb.schedule.find(sb.rel(hits[c][k].burst0_raw), sb.now());
        if (issued == null || issued.kind != KIND_PARTITION || issued.owner != 7)
          outside[hits[c][k].bank()] = 1;
      end
      if (late != 0)
        sb.fail("fit", $sformatf("channel %0d: P1's row hits to banks%s accepted by cycle %0d not issued by cycle %0d, the end of P7's window in pass %0d, the oldest to bank %0d beside unstarted conflicts of the owner P7",
                                 c, bank_list(late), last_accept, deadline, passes, oldest));
      if (outside != 0)
        sb.fail("fit", $sformatf("channel %0d: P1's row hits to banks%s issued outside P7's windows", c,
                                 bank_list(outside)));
    end
    for (int c = 0; c < 4; c++)
      $display("fit: channel %0d: P1 row hits to banks 0 to 7 beside the owner P7's conflicts, passes%s", c,
               burst_passes(hits[c], first.pass));

    // An idle window that fits the conflicts lets them drain
    swap_table('{make_entry(0, KIND_IDLE, 200, 0), make_entry(0, KIND_MAINTENANCE, 120, 1)});
    drained = window_now();
    for (int c = 0; c < 4; c++) begin
      bit [7:0] early = 0;
      foreach (unfit[c][i])
        if (unfit[c][i].burst0_done && sb.rel(unfit[c][i].burst0_raw) < drained.start)
          early[unfit[c][i].bank()] = 1;
      if (early != 0)
        sb.fail("fit", $sformatf("channel %0d: P7's conflicts to banks%s issued before cycle %0d, the start of the first window that fits them",
                                 c, bank_list(early), drained.start));
    end
    stop = sb.now() + 2000;
    for (int c = 0; c < 4; c++) begin
      await_requests(unfit[c], stop);
      await_requests(hits[c], stop);
    end
    for (int c = 0; c < 4; c++)
      if (pending_banks(unfit[c]) != 0 || pending_banks(hits[c]) != 0)
        sb.fail("fit", $sformatf("channel %0d: not done 2000 cycles into the drain: P7's conflicts to banks%s, P1's row hits to banks%s",
                                 c, bank_list(pending_banks(unfit[c])), bank_list(pending_banks(hits[c]))));
    settle(3000);
    write_register(0, TOP_CRIT, 0);
  endtask

  // =========================================================================
  // Owner: a read sent before its window keeps the entry kept for it
  // =========================================================================

  // P3 owns a 200-cycle window from cycle S and P0 the 36-cycle window after
  // it, twice P0's read conflict threshold. P1 and P2 may backfill in both
  // windows, and P0 may not backfill in P3's. P3 opens row r of bank b, and
  // P1 and P2 send conflicts to bank b that come too late to fit P3's
  // window. The owner's conflict, sent 14 cycles before its window, must
  // take the last free entry of bank b as the next owner's and open the bank
  // first in its own window, as it does alone: PRE in S + 201 and column
  // commands in S + 206 and S + 208. Closed-bank reads of P1 and P2 to four
  // other banks may be added, which start early in P0's window and owe
  // column slots while the owner's read waits for its PRE.
  localparam int LATE_OWNER_LEAD = 14;

  function automatic string from_start(mcs_request r, bit second, longint start);
    if (!r.burst0_done || second && !r.complete)
      return "none";
    return $sformatf("S + %0d", sb.rel(second ? r.burst1_raw : r.burst0_raw) - start);
  endfunction

  task automatic late_backfill_round(int c, int bank, int row, bit other_banks);
    mcs_window  owned = window_now();
    mcs_window  following;
    longint     start;
    longint     planned [$];
    mcs_request sent [$];
    mcs_request owner;
    mcs_request conflicts [2];
    string      label;
    string      ahead  = "";
    string      others = "";
    int         pre;
    if (owned == null || owned.index != 0 || owned.owner != 3) begin
      sb.fail("bench", "late backfill round: not at the start of P3's window");
      return;
    end
    start = owned.start;
    label = $sformatf("channel %0d bank %0d", c, bank);
    if (other_banks)
      label = {label, " beside reads to four other banks"};

    // Opener, conflicts of P1 and P2, the owner's read, then the other banks
    conflicts[0] = request(1, 0, c, bank, row + 1, 0);
    conflicts[1] = request(2, 0, c, bank, row + 2, 0);
    owner        = request(0, 0, c, bank, row + 3, 0);
    sent         = '{request(3, 0, c, bank, row, 0), conflicts[0], conflicts[1], owner};
    planned      = '{start + 10, start + 176, start + 179, start + owned.length - LATE_OWNER_LEAD};
    if (other_banks)
      for (int k = 1; k <= 4; k++) begin
        sent.push_back(request(2 - k % 2, 0, c, (bank + k) % 8, row + 1, 0));
        planned.push_back(planned[3] + k);
      end
    foreach (sent[i])
      send_at(planned[i], sent[i]);
    foreach (sent[i])
      finish_request(sent[i], 1200);
    foreach (sent[i])
      if (sb.rel(sent[i].accept_raw) != planned[i]) begin
        sb.fail("bench", $sformatf("%s: %s accepted in cycle S + %0d, S + %0d planned", label, sent[i].describe(),
                                   sb.rel(sent[i].accept_raw) - start, planned[i] - start));
        return;
      end
    following = sb.schedule.find(owned.finish(), sb.now());

    // Both column commands of the owner's read inside its window
    if (!owner.complete || sb.rel(owner.burst0_raw) < following.start ||
        sb.rel(owner.burst1_raw) >= following.finish())
      sb.fail("owner", $sformatf("%s: owner P0's read accepted %0d cycles before its window [S + %0d, S + %0d) has its column commands in %s and %s",
                                 label, LATE_OWNER_LEAD, following.start - start, following.finish() - start,
                                 from_start(owner, 0, start), from_start(owner, 1, start)));
    else begin
      pre = find_command(c, CMD_PRE, bank, following.start, following.finish());
      if (pre < 0 || command_log[c][pre].cycle != start + 201 || sb.rel(owner.burst0_raw) != start + 206 ||
          sb.rel(owner.burst1_raw) != start + 208)
        sb.fail("owner", $sformatf("%s: owner P0's read in its window with PRE in %s and column commands in %s and %s, S + 201, S + 206 and S + 208 expected",
                                   label, (pre < 0) ? "none" : $sformatf("S + %0d", command_log[c][pre].cycle - start),
                                   from_start(owner, 0, start), from_start(owner, 1, start)));
    end

    // No backfill conflict in bank b ahead of it
    foreach (conflicts[k])
      if (conflicts[k].burst0_done && (!owner.burst0_done || conflicts[k].burst0_raw < owner.burst0_raw))
        ahead = {ahead, $sformatf(" P%0d in %s", conflicts[k].part, from_start(conflicts[k], 0, start))};
    if (ahead != "")
      sb.fail("owner", $sformatf("%s: backfill conflicts take bank %0d ahead of the owner P0's read (%s):%s", label,
                                 bank, from_start(owner, 0, start), ahead));

    for (int i = 4; i < sent.size(); i++) begin
      if (i == 4)
        others = ", other banks";
      others = {others, " ", from_start(sent[i], 0, start)};
    end
    $display("owner: %s: P0 read %s %s, P1 conflict %s, P2 conflict %s%s", label, from_start(owner, 0, start),
             from_start(owner, 1, start), from_start(conflicts[0], 0, start), from_start(conflicts[1], 0, start),
             others);
  endtask

  // The link accepts one request a cycle and the case needs exact cycles,
  // so the channels take turns, each in a pass of its own with its own bank
  task automatic owner_read_beside_late_backfill(bit other_banks);
    fresh_start();
    bring_up(4'hF);
    write_register(0, TOP_CRIT, crit_value('{5, 1, 2, 4, 0, 0, 0, 0}));
    run_table('{make_entry(3, KIND_PARTITION, 200, 0), make_entry(0, KIND_PARTITION, 36, 0),
                make_entry(0, KIND_MAINTENANCE, 108, 1)});
    for (int c = 0; c < 4; c++) begin
      if (2 * cycles_needed(request_threshold(sb.timing[c], OPEN_CONFLICT, 0)) != 36)
        sb.fail("bench", $sformatf("channel %0d: P0's 36-cycle window is not twice its read conflict threshold", c));
      next_pass();
      late_backfill_round(c, 2 * c + 1, 16'h0C40 + 8 * c, other_banks);
    end
    settle(3000);
    write_register(0, TOP_CRIT, 0);
  endtask

  // =========================================================================
  // Refresh: the REF waits for tRC and still ends in its window
  // =========================================================================

  // A tRC of 69 DRAM clocks with a tRAS of 10 and a tRP of 4 holds the REF
  // 59 clocks after a PRE all that closes a freshly opened bank, against 5
  // where tRP binds. A read of P3 to a closed bank opens with the last ACT
  // that fits its window, in cycle S - 14 of the 50-cycle maintenance window
  // starting in cycle S. The REF could then come no earlier than DRAM clock
  // 2S + 41, and its tRFC of 91 would end 32 clocks after that window, so the
  // refresh owed must wait for the 90-cycle window that follows.
  task automatic refresh_after_late_act();
    int         channel = 1;
    int         bank    = 6;
    int         act;
    int         first;
    int         refresh;
    int         owed;
    longint     act_clock;
    longint     start;
    mcs_timing  t;
    mcs_window  owned;
    mcs_window  short_window;
    mcs_window  long_window;
    mcs_request late;
    fresh_start();
    write_register(channel + 1, CH_TIMING0, {8'd69, 8'd10, 8'd4, 8'd5});
    write_register(channel + 1, CH_TIMING3, {8'h00, 16'd400, 8'd91});
    bring_up(4'(1 << channel));
    run_table('{make_entry(3, KIND_PARTITION, 200, 0), make_entry(0, KIND_MAINTENANCE, 50, 0),
                make_entry(3, KIND_PARTITION, 200, 0), make_entry(0, KIND_MAINTENANCE, 90, 1)});
    t = sb.timing[channel];

    // First window of a pass that surely owes a refresh by its end
    forever begin
      int low;
      int high;
      await_window(KIND_PARTITION, 3, 100);
      owned = window_now();
      start = owned.finish();
      sb.debt_bounds(channel, 2 * (start + sb.base), low, high);
      if (owned.index == 0 && low >= 1)
        break;
      cycles(100);
    end

    // Last closed-bank read that fits before the short maintenance window
    late  = request(3, 0, channel, bank, 16'h0F30, 0);
    send_at(start - 8 - cycles_needed(request_threshold(t, OPEN_CLOSED, 0)), late);
    finish_request(late, 300);
    short_window = sb.schedule.find(start, sb.now());
    wait_cycle(short_window.finish());
    await_window(KIND_MAINTENANCE, 0, 1);
    long_window = window_now();
    wait_cycle(long_window.finish());

    act = find_command(channel, CMD_ACT, bank, sb.rel(late.accept_raw) + 1);
    if (act < 0 || command_log[channel][act].cycle != start - 14) begin
      sb.fail("bench", $sformatf("channel %0d: ACT of %s %0d cycles before S, 14 planned", channel, late.describe(),
                                 (act < 0) ? 0 : start - command_log[channel][act].cycle));
      return;
    end
    act_clock = clock_of(command_log[channel][act]);
    owed      = sb.sure_debt_at(channel, start + sb.base);
    if (owed < 1)
      sb.fail("bench", $sformatf("channel %0d: no refresh owed at the start of %s", channel, short_window.describe()));

    // Every REF of a maintenance window ends its tRFC inside it
    foreach (command_log[channel][i]) begin
      logged_command_t e = command_log[channel][i];
      mcs_window       w;
      if (e.cmd != CMD_REF || e.cycle < start)
        continue;
      w = sb.schedule.find(e.cycle, sb.now());
      if (w.kind == KIND_MAINTENANCE && clock_of(e) + t.trfc > 2 * w.finish())
        sb.fail("refresh", $sformatf("channel %0d: REF at DRAM clock 2S + %0d, %0d after the ACT: tRFC ends %0d clocks after %s",
                                     channel, clock_of(e) - 2 * start, clock_of(e) - act_clock,
                                     clock_of(e) + t.trfc - 2 * w.finish(), w.describe()));
    end

    // Held by tRC in the short window, or served in the long one
    first   = find_refresh(channel, start, FOREVER);
    refresh = find_command(channel, CMD_REF, -1, start);
    if (first < 0 || command_log[channel][first].cycle >= long_window.finish() ||
        command_log[channel][first].cycle >= short_window.finish() && command_log[channel][first].cycle < long_window.start)
      sb.fail("refresh", $sformatf("channel %0d: refresh owed since cycle S served in neither %s nor %s", channel,
                                   short_window.describe(), long_window.describe()));
    else if (!is_pre_all(command_log[channel][first]))
      sb.fail("bench", $sformatf("channel %0d: refresh from cycle S + %0d starts with a REF, no bank open", channel,
                                 command_log[channel][first].cycle - start));
    else if (command_log[channel][first].cycle < short_window.finish() &&
             act_clock + t.trc <= clock_of(command_log[channel][first]) + t.trp + 1)
      sb.fail("bench", $sformatf("channel %0d: PRE all at DRAM clock 2S + %0d, tRC does not hold its REF", channel,
                                 clock_of(command_log[channel][first]) - 2 * start));
    $display("refresh: channel %0d ACT at DRAM clock 2S - %0d, tRC %0d, %0d owed at S, PRE all at 2S + %0d, REF at 2S + %0d",
             channel, 2 * start - act_clock, t.trc, owed,
             (first < 0) ? -1 : clock_of(command_log[channel][first]) - 2 * start,
             (refresh < 0) ? -1 : clock_of(command_log[channel][refresh]) - 2 * start);

    restore_timing(channel);
  endtask

  // Timing back to the reset values
  task automatic restore_timing(int channel);
    settle(3000);
    write_register(channel + 1, CH_CTRL, 32'h2);
    write_register(channel + 1, CH_TIMING0, 32'h120D_0505);
    write_register(channel + 1, CH_TIMING3, {8'h00, 16'd2145, 8'd91});
    write_register(channel + 1, CH_CTRL, 32'h3);
  endtask

  // =========================================================================
  // Refresh: tRC after the last ACT sets the room a refresh needs
  // =========================================================================

  // DRAM clock against the end 2(S + M) of a window
  function automatic string window_clock(longint offset);
    return $sformatf("2(S + M) %s %0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  function automatic string refresh_name(logged_command_t e);
    return is_pre_all(e) ? "PRE all" : command_name(e.cmd);
  endfunction

  // Each maintenance window, starting in cycle S, follows a P3 window that
  // ends with the last closed-bank read that fits it, so the last ACT comes
  // n cycles before S, n being the cycles of that read's threshold. The REF
  // then waits for tRC after that ACT, and a window of M cycles fits the
  // refresh exactly when ACT + tRC + tRFC <= 2(S + M) - 1. The windows are
  // two cycles short, one cycle short and with zero cycles to spare, so the
  // refresh owed in the first is served in the third.
  task automatic refresh_rc_windows(int channel, bit load);
    int         lead;
    int         needed;
    int         lengths [3];
    longint     starts [3];
    longint     act_clocks [3];
    longint     ref_clock = -1;
    mcs_timing  t = sb.timing[channel];
    mcs_window  served;
    mcs_request late [3];
    bit [31:0]  entries [$];

    // Window lengths from the ACT's lead on S
    lead    = 2 * cycles_needed(request_threshold(t, OPEN_CLOSED, 0));
    needed  = cycles_needed(t.trc + t.trfc - lead);
    lengths = '{needed - 2, needed - 1, needed};
    if (lengths[0] <= 1 + cycles_needed(refresh_threshold(t, 1)))
      sb.fail("bench", $sformatf("channel %0d: tRC %0d does not hold the REF in a window of %0d cycles", channel,
                                 t.trc, lengths[0]));

    // A tREFI of 400 DRAM clocks owes a refresh by the end of the 250-cycle
    // window, and the 300-cycle window clears the debt
    entries = '{make_entry(3, KIND_PARTITION, 250, 0), make_entry(0, KIND_MAINTENANCE, lengths[0], 0),
                make_entry(3, KIND_PARTITION, 100, 0), make_entry(0, KIND_MAINTENANCE, lengths[1], 0),
                make_entry(3, KIND_PARTITION, 100, 0), make_entry(0, KIND_MAINTENANCE, lengths[2], 0),
                make_entry(0, KIND_MAINTENANCE, 300, 1)};
    if (load)
      run_table(entries);

    // Last closed-bank read before each maintenance window
    await_window(KIND_PARTITION, 3, 200);
    for (int k = 0; k < 3; k++) begin
      mcs_window owned = window_now();
      int        low;
      int        high;
      int        unused;
      starts[k] = owned.finish();
      sb.debt_bounds(channel, 2 * (starts[k] + sb.base), low, unused);
      sb.debt_bounds(channel, 2 * (starts[k] + lengths[k] + sb.base), unused, high);
      if (low < 1 || high > 7)
        sb.fail("bench", $sformatf("channel %0d: refresh debt of %0d to %0d in the window from cycle %0d, 1 to 7 needed",
                                   channel, low, high, starts[k]));
      late[k] = request(3, 0, channel, 5 + k, 16'h0F40 + k, 0);
      send_at(starts[k] - 8 - lead / 2, late[k]);
      finish_request(late[k], 300);
      wait_cycle(starts[k]);
      if (k < 2)
        await_window(KIND_PARTITION, 3, 90);
    end
    wait_cycle(starts[2] + lengths[2]);
    served = sb.schedule.find(starts[2], sb.now());

    for (int k = 0; k < 3; k++) begin
      mcs_window w             = sb.schedule.find(starts[k], sb.now());
      string     shortfall [3] = '{"two cycles", "one cycle", "no cycle"};
      int        act           = -1;
      int        first;
      int        refresh;
      longint    overrun;
      foreach (command_log[channel][i])
        if (command_log[channel][i].cmd == CMD_ACT && command_log[channel][i].cycle < w.start)
          act = i;
      if (w.length != lengths[k]) begin
        sb.fail("bench", $sformatf("channel %0d: %s for tRC %0d, %0d cycles planned", channel, w.describe(), t.trc,
                                   lengths[k]));
        continue;
      end
      if (act < 0 || command_log[channel][act].bank != 5 + k ||
          clock_of(command_log[channel][act]) != 2 * w.start - lead) begin
        sb.fail("bench", $sformatf("channel %0d: last ACT before %s at DRAM clock 2S - %0d, 2S - %0d to bank %0d planned",
                                   channel, w.describe(), (act < 0) ? 0 : 2 * w.start - clock_of(command_log[channel][act]),
                                   lead, 5 + k));
        continue;
      end
      act_clocks[k] = clock_of(command_log[channel][act]);
      overrun       = act_clocks[k] + t.trc + t.trfc - 2 * w.finish();
      first         = find_refresh(channel, w.start, FOREVER);

      // Short windows: the refresh waits for the zero-spare window
      if (k < 2) begin
        if (first >= 0 && command_log[channel][first].cycle < w.finish())
          sb.fail("refresh", $sformatf("channel %0d, tRC %0d: %s in cycle S + %0d of %s, %s short: ACT at DRAM clock 2S - %0d, tRFC after ACT + tRC ends at %s",
                                       channel, t.trc, refresh_name(command_log[channel][first]),
                                       command_log[channel][first].cycle - w.start, w.describe(),
                                       shortfall[k], 2 * w.start - act_clocks[k], window_clock(overrun)));
        else if (first < 0 || command_log[channel][first].cycle >= served.finish())
          sb.fail("refresh", $sformatf("channel %0d, tRC %0d: refresh owed in %s not served by the end of %s",
                                       channel, t.trc, w.describe(), served.describe()));
        continue;
      end

      // Zero cycles to spare: PRE all in S + 1, REF at ACT + tRC
      refresh = (first < 0) ? -1 : find_command(channel, CMD_REF, -1, command_log[channel][first].cycle, w.finish());
      if (refresh >= 0)
        ref_clock = clock_of(command_log[channel][refresh]);
      if (first < 0 || command_log[channel][first].cycle >= w.finish())
        sb.fail("refresh", $sformatf("channel %0d, tRC %0d: no refresh in %s with zero cycles to spare: ACT at DRAM clock 2S - %0d, tRFC after ACT + tRC ends at %s",
                                     channel, t.trc, w.describe(), 2 * w.start - act_clocks[k], window_clock(overrun)));
      else if (!is_pre_all(command_log[channel][first]) || command_log[channel][first].cycle != w.start + 1)
        sb.fail("refresh", $sformatf("channel %0d, tRC %0d: refresh of %s starts with %s in cycle S + %0d, PRE all in S + 1 expected",
                                     channel, t.trc, w.describe(), refresh_name(command_log[channel][first]),
                                     command_log[channel][first].cycle - w.start));
      else if (refresh < 0 || ref_clock != act_clocks[k] + t.trc)
        sb.fail("refresh", $sformatf("channel %0d, tRC %0d: REF of %s at DRAM clock ACT + %0d, ACT + %0d expected",
                                     channel, t.trc, w.describe(), (refresh < 0) ? -1 : ref_clock - act_clocks[k], t.trc));
      else if (ref_clock + t.trfc >= 2 * w.finish())
        sb.fail("refresh", $sformatf("channel %0d, tRC %0d: REF at DRAM clock 2S + %0d, tRFC ends at %s, not inside %s",
                                     channel, t.trc, ref_clock - 2 * w.start,
                                     window_clock(ref_clock + t.trfc - 2 * w.finish()), w.describe()));
    end
    $display("refresh: channel %0d tRC %0d, ACT at DRAM clock 2S - %0d, windows of %0d %0d %0d cycles, REF at ACT + %0d",
             channel, t.trc, lead, lengths[0], lengths[1], lengths[2], (ref_clock < 0) ? -1 : ref_clock - act_clocks[2]);
  endtask

  // The ACT is on phase 0, so a tRC of 69 ends the tRFC of the one-short
  // window exactly at its end, and a tRC of 70 ends that of the zero-spare
  // window one clock before its end. Both need windows of 65, 66 and 67
  // cycles, so the table runs on through the retiming.
  task automatic refresh_rc_fit();
    int channel = 1;
    fresh_start();
    write_register(channel + 1, CH_TIMING0, {8'd69, 8'd10, 8'd4, 8'd5});
    write_register(channel + 1, CH_TIMING3, {8'h00, 16'd400, 8'd91});
    bring_up(4'(1 << channel));
    refresh_rc_windows(channel, 1);

    // Retimed while the last window clears the debt
    write_register(channel + 1, CH_CTRL, 32'h2);
    write_register(channel + 1, CH_TIMING0, {8'd70, 8'd10, 8'd4, 8'd5});
    write_register(channel + 1, CH_CTRL, 32'h3);
    refresh_rc_windows(channel, 0);
    restore_timing(channel);
  endtask

  // =========================================================================
  // Probe: owner reads beside random backfill conflicts
  // =========================================================================

  // Runs after the cases of any run given +backfill_probe, and needs a
  // longer watchdog (+watchdog_us=3000), so it is not in the run list. In
  // each pass P1 and P2 send conflicts to random banks of one channel every
  // 1 to 3 cycles, from cycle S + 100 until P0's window at S + 200, and P0
  // sends one read 12 to 60 cycles before that window. Each owner read not
  // issued in its window is listed, and any such read fails the run.
  task automatic backfill_probe();
    int         channel = 1;
    int         passes  = 240;
    int         missed  = 0;
    mcs_request owner [$];
    longint     windows [$];
    fresh_start();
    bring_up(4'hF);
    write_register(0, TOP_CRIT, crit_value('{5, 1, 2, 4, 0, 0, 0, 0}));
    run_table('{make_entry(3, KIND_PARTITION, 200, 0), make_entry(0, KIND_PARTITION, 36, 0),
                make_entry(0, KIND_MAINTENANCE, 108, 1)});
    for (int p = 0; p < passes; p++) begin
      longint start;
      longint owner_push;
      longint next_push;
      next_pass();
      start      = window_now().start;
      owner_push = start + 200 - $urandom_range(12, 60) - PUSH_LEAD;
      next_push  = start + 100;
      while (sb.now() < start + 200) begin
        if (sb.now() == owner_push) begin
          owner.push_back(send(0, 0, channel, $urandom_range(0, 7), 16'h0C80 + $urandom_range(0, 15), 0));
          windows.push_back(start + 200);
        end
        if (sb.now() >= next_push) begin
          int part   = $urandom_range(1, 2);
          int bank   = $urandom_range(0, 7);
          int row    = 16'h0C80 + $urandom_range(0, 15);
          int column = 16 * $urandom_range(0, 63);
          if (u_driver.waiting(part) < 4)
            void'(send(part, 0, channel, bank, row, column));
          next_push = sb.now() + $urandom_range(1, 3);
        end
        @(posedge clk);
      end
    end
    settle(20000);

    // Both column commands in P0's window of the same pass
    foreach (owner[i]) begin
      if (owner[i].complete && sb.rel(owner[i].burst0_raw) >= windows[i] && sb.rel(owner[i].burst1_raw) < windows[i] + 36)
        continue;
      missed++;
      $display("probe: %s accepted in cycle W - %0d, first burst in %s, W = %0d", owner[i].describe(),
               windows[i] - sb.rel(owner[i].accept_raw),
               owner[i].burst0_done ? $sformatf("cycle W + %0d", sb.rel(owner[i].burst0_raw) - windows[i]) : "none",
               windows[i]);
    end
    $display("probe: channel %0d: %0d of %0d owner reads not issued in their window", channel, missed, owner.size());
    $display("FIGURE backfill_probe_missed %0d", missed);
    if (missed != 0)
      sb.fail("owner", $sformatf("probe: %0d of %0d owner reads sent 12 to 60 cycles before their window not issued in it",
                                 missed, owner.size()));
    write_register(0, TOP_CRIT, 0);
    finish_cases("probe");
  endtask

  // =========================================================================
  // Dispatch
  // =========================================================================

  task automatic run_top_cases();
    case (test)
      "refusals": begin
        owner_waits_no_turn();
        refusal_partners();
        backfill_beside_stuck_request();
        backfill_beside_parked_bank();
        backfill_behind_next_owner();
        finish_cases("refusals");
      end
      "fit": begin
        backfill_beside_unfit_next_owner();
        backfill_beside_unfit_backfill();
        backfill_beside_unfit_owner();
        finish_cases("fit");
      end
      "owner": begin
        owner_read_beside_late_backfill(1);
        owner_read_beside_late_backfill(0);
        finish_cases("owner");
      end
      "windows": begin
        refresh_after_late_act();
        refresh_rc_fit();
        finish_cases("windows");
      end
      default: ;
    endcase
    if ($test$plusargs("backfill_probe"))
      backfill_probe();
  endtask
