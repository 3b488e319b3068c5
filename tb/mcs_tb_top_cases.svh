// ===========================================================================
// mcs_tb_top_cases.svh
// Directed cases on refusal partners and a waiting owner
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
  // Dispatch
  // =========================================================================

  task automatic run_top_cases();
    case (test)
      "refusals": begin
        owner_waits_no_turn();
        refusal_partners();
        finish_cases("refusals");
      end
      default: ;
    endcase
  endtask
