// ===========================================================================
// mcs_tb_req_driver.sv
// Request link driver with refusal handling and resend
// ===========================================================================

`timescale 1ns/1ps

module mcs_tb_req_driver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_ready,
  output logic        req_valid,
  output logic [55:0] req_desc,
  input  logic        nack_valid,
  input  logic [11:0] nack_tag,
  input  logic [1:0]  nack_cause
);
  import mcs_model_pkg::*;
  import mcs_tb_scoreboard_pkg::*;

  mcs_request todo     [$];
  mcs_request inflight [$];
  mcs_request resend   [8][$];
  bit         held       [8];
  longint     hold_until [8];
  int         last_cause [8];
  mcs_request presented;
  logic        next_valid = 1'b0;
  logic [55:0] next_desc;
  bit         stall;
  bit         credit_aware;
  int         turn = 0;
  int         taken [8][4] = '{default: '{default: 0}};
  int         idle_percent;
  int         queue_backoff;
  int         budget_backoff;
  int         next_tag;

  initial begin
    open_scoreboard();
    req_valid      = 1'b0;
    req_desc       = '0;
    stall          = 0;
    credit_aware   = 0;
    idle_percent   = 0;
    queue_backoff  = 12;
    budget_backoff = 64;
    next_tag       = 0;
    for (int p = 0; p < 8; p++) begin
      held[p]       = 0;
      hold_until[p] = NEVER;
    end
  end

  // =========================================================================
  // Requests
  // =========================================================================

  // Tags are unique among every request that may still be issued
  mcs_request tag_owner [int];

  function automatic bit finished(mcs_request r);
    return r.complete || r.dropped || r.lost || r.final_cause == CAUSE_ADDRESS;
  endfunction

  function automatic mcs_request new_request(int part, bit write, bit [39:0] addr);
    bit [11:0]  tag;
    mcs_request r;
    for (int tries = 0; tries < 4096; tries++) begin
      tag      = next_tag[11:0];
      next_tag = (next_tag + 1) % 4096;
      if (!tag_owner.exists(tag) || finished(tag_owner[tag]))
        break;
      if (tries == 4095)
        sb.fail("link", "bench ran out of tags");
    end
    r              = sb.make_request(part[2:0], write, tag, addr);
    tag_owner[tag] = r;
    return r;
  endfunction

  function automatic void push(mcs_request r);
    todo.push_back(r);
  endfunction

  function automatic bit idle_now();
    if (todo.size() > 0 || inflight.size() > 0 || presented != null)
      return 0;
    for (int p = 0; p < 8; p++)
      if (held[p] || resend[p].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic int waiting(int part);
    int count = resend[part].size();
    foreach (todo[i])
      if (todo[i].part == part)
        count++;
    foreach (inflight[i])
      if (inflight[i].part == part)
        count++;
    return count;
  endfunction

  function automatic void drop_all();
    foreach (todo[i])
      todo[i].lost = 1;
    if (presented != null)
      presented.lost = 1;
    todo.delete();
    inflight.delete();
    for (int p = 0; p < 8; p++) begin
      resend[p].delete();
      held[p]       = 0;
      hold_until[p] = NEVER;
    end
    presented = null;
  endfunction

  // =========================================================================
  // Verdicts
  // =========================================================================

  function automatic void verdict(mcs_request r, int cause);
    int p = r.part;
    sb.observed(r, cause);
    if (cause == FORWARD)
      return;
    taken[p][r.channel()] = taken[p][r.channel()] - 1;
    if (cause == CAUSE_ADDRESS) begin
      r.final_cause = CAUSE_ADDRESS;
      return;
    end
    resend[p].push_back(r);
    if (!held[p] || cause != CAUSE_ORDER)
      last_cause[p] = cause;
    held[p]       = 1;
    hold_until[p] = NEVER;
  endfunction

  function automatic void release_held();
    for (int p = 0; p < 8; p++) begin
      bit busy = 0;
      if (!held[p])
        continue;
      foreach (inflight[i])
        if (inflight[i].part == p)
          busy = 1;
      if (presented != null && presented.part == p)
        busy = 1;
      if (busy)
        continue;
      if (hold_until[p] == NEVER)
        hold_until[p] = sb.raw + ((last_cause[p] == CAUSE_BUDGET) ? budget_backoff : queue_backoff);
      if (sb.raw >= hold_until[p]) begin
        for (int i = resend[p].size() - 1; i >= 0; i--)
          todo.push_front(resend[p][i]);
        resend[p].delete();
        held[p]       = 0;
        hold_until[p] = NEVER;
      end
    end
  endfunction

  // =========================================================================
  // Link
  // =========================================================================

  // A credit-aware requester holds back a request whose queue is full; order
  // is kept for each partition and channel, which covers every same address.
  function automatic mcs_request pick();
    bit blocked [8];
    bit full [8][4];
    int first [8];
    int chosen = -1;
    if (stall || (idle_percent > 0 && $urandom_range(0, 99) < idle_percent))
      return null;
    for (int p = 0; p < 8; p++)
      first[p] = -1;
    foreach (todo[i]) begin
      int p = todo[i].part;
      int c = todo[i].channel();
      if (blocked[p] || held[p])
        continue;
      if (credit_aware && (full[p][c] || taken[p][c] - sb.finished[p][c] >= CREDITS)) begin
        full[p][c] = 1;
        continue;
      end
      first[p]   = i;
      blocked[p] = 1;
    end

    // Partitions take turns on the link
    for (int k = 1; k <= 8 && chosen < 0; k++)
      if (first[(turn + k) % 8] >= 0) begin
        turn   = (turn + k) % 8;
        chosen = first[turn];
      end
    if (chosen < 0)
      return null;
    begin
      mcs_request r = todo[chosen];
      todo.delete(chosen);
      return r;
    end
  endfunction

  always @(negedge rst_n) begin
    inflight.delete();
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 4; c++)
        taken[p][c] = 0;
    for (int p = 0; p < 8; p++) begin
      resend[p].delete();
      held[p]       = 0;
      hold_until[p] = NEVER;
    end
  end

  always @(posedge clk) begin
    // Acceptance
    if (sb.checking) begin
      if (!rst_n && req_ready !== 1'b0)
        sb.fail("link", "req_ready high during reset");
      if (rst_n && sb.core_up && req_ready !== 1'b1)
        sb.fail("link", "req_ready low outside reset");
      if ((!rst_n || !sb.core_up) && nack_valid !== 1'b0)
        sb.fail("link", "req_nack_valid high during reset");
    end
    if (req_valid && req_ready === 1'b1 && rst_n && presented != null) begin
      sb.accepted(presented, sb.raw);
      taken[presented.part][presented.channel()] = taken[presented.part][presented.channel()] + 1;
      inflight.push_back(presented);
      presented = null;
    end

    // Verdict of the request accepted two cycles ago
    if (rst_n && sb.core_up) begin
      mcs_request r;
      r = null;
      if (inflight.size() > 0 && inflight[0].accept_raw == sb.raw - 2)
        r = inflight.pop_front();
      else if (inflight.size() > 0 && inflight[0].accept_raw < sb.raw - 2) begin
        sb.fail("link", $sformatf("lost track of %s", inflight[0].describe()));
        void'(inflight.pop_front());
      end
      if (nack_valid === 1'b1) begin
        if (r == null)
          sb.fail("link", $sformatf("nack of tag %03h cause %0d with no request accepted two cycles before",
                                    nack_tag, nack_cause));
        else begin
          if (nack_tag !== r.tag)
            sb.fail("link", $sformatf("nack tag %03h for %s", nack_tag, r.describe()));
          verdict(r, nack_cause);
        end
      end else if (nack_valid === 1'b0) begin
        if (r != null)
          verdict(r, FORWARD);
      end else begin
        sb.fail("link", "req_nack_valid unknown");
      end
    end

    // Next descriptor
    release_held();
    if (presented == null)
      presented = pick();
    if (presented != null) begin
      next_valid = 1'b1;
      next_desc  = presented.descriptor();
    end else begin
      next_valid = 1'b0;
      next_desc  = {$urandom(), $urandom()};
    end
  end

  // Inputs change on the falling edge, half a cycle clear of the sampling edge
  always @(negedge clk) begin
    req_valid = next_valid;
    req_desc  = next_desc;
  end

endmodule
