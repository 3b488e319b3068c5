// ===========================================================================
// mcs_tb_budget_check.sv
// Forwarded requests of every partition against its budget
// ===========================================================================

`timescale 1ns/1ps

module mcs_tb_budget_check (
  input logic        clk,
  input logic        rst_n,
  input logic        req_valid,
  input logic        req_ready,
  input logic [55:0] req_desc,
  input logic        nack_valid,
  input logic [11:0] nack_tag
);
  import mcs_model_pkg::*;
  import mcs_tb_scoreboard_pkg::*;

  // A ring write lands in the core somewhere in [lo, hi]; the reload samples
  // BUDGET in the pass's first cycle, so a write this close may count on
  // either side of it
  localparam int LANDING_SLACK = 2;

  typedef struct {
    int        part;
    bit [11:0] tag;
    longint    accept;
  } link_request_t;

  typedef struct {
    int     value;
    longint lo;
    longint hi;
  } budget_write_t;

  link_request_t awaiting  [$];
  link_request_t forwarded [$];
  budget_write_t writes    [8][$];
  longint        pass_of   [8];
  int            count     [8];
  int            bound     [8];
  int            passes;
  int            full_passes;

  initial begin
    open_scoreboard();
    restart();
  end

  function automatic void restart();
    awaiting.delete();
    forwarded.delete();
    for (int q = 0; q < 8; q++) begin
      writes[q].delete();
      pass_of[q] = FOREVER;
      count[q]   = 0;
      bound[q]   = BUDGET_RESET;
    end
  endfunction

  // =========================================================================
  // BUDGET writes
  // =========================================================================

  function automatic void budget_write(int part, int value, longint start);
    budget_write_t w;
    w.value = value;
    w.lo    = start;
    w.hi    = FOREVER;
    writes[part].push_back(w);
  endfunction

  function automatic void budget_landed(int part, longint lo, longint hi);
    for (int i = writes[part].size() - 1; i >= 0; i--)
      if (writes[part][i].hi == FOREVER) begin
        writes[part][i].lo = lo;
        writes[part][i].hi = hi;
        return;
      end
  endfunction

  // Largest value that BUDGET may hold in cycle start
  function automatic int budget_at(int part, longint start);
    int held = BUDGET_RESET;
    int most = 0;
    foreach (writes[part][i]) begin
      budget_write_t w = writes[part][i];
      if (w.hi != FOREVER && w.hi + LANDING_SLACK < start)
        held = w.value;
      else if (w.lo - LANDING_SLACK <= start && w.value > most)
        most = w.value;
    end
    return (held > most) ? held : most;
  endfunction

  // =========================================================================
  // Passes
  // =========================================================================

  // First cycle of the pass that holds cycle, NEVER before the first reload
  function automatic longint pass_start_of(longint cycle);
    longint start = NEVER;
    foreach (sb.schedule.pass_starts[i])
      if (sb.schedule.pass_starts[i] <= cycle)
        start = sb.schedule.pass_starts[i];
    return start;
  endfunction

  function automatic bit passes_known(longint cycle);
    sb.schedule.extend(cycle, sb.now());
    return !sb.schedule.run || sb.schedule.gen_start > cycle;
  endfunction

  // A request accepted in cycle a is checked in a + 1, so pass k counts the
  // requests accepted in cycles S_k to S_(k+1) - 1
  function automatic void count_forwarded(link_request_t r);
    longint start = pass_start_of(r.accept);
    int     q     = r.part;
    if (start != pass_of[q]) begin
      pass_of[q] = start;
      count[q]   = 0;
      bound[q]   = (start == NEVER) ? BUDGET_RESET : budget_at(q, start);
      passes++;
    end
    count[q]++;
    if (count[q] == bound[q])
      full_passes++;
    if (count[q] > bound[q])
      sb.fail("budget", $sformatf("P%0d: %0d requests forwarded, checked in cycles %0d to %0d, over a BUDGET of %0d; the last tag %03h accepted in cycle %0d",
                                  q, count[q], (start == NEVER) ? 1 : start + 1, r.accept + 1, bound[q], r.tag,
                                  r.accept));
  endfunction

  // =========================================================================
  // Link
  // =========================================================================

  always @(posedge clk) begin
    if (sb.reset_taken("budget") || !rst_n) begin
      restart();
    end else if (sb.checking && sb.core_up) begin
      longint cycle;
      cycle = sb.now();

      // Verdict in a + 2
      if (awaiting.size() > 0 && awaiting[0].accept == cycle - 2) begin
        link_request_t r;
        r = awaiting.pop_front();
        if (!(nack_valid === 1'b1 && nack_tag === r.tag))
          forwarded.push_back(r);
      end

      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        link_request_t r;
        r.part   = req_desc[55:53];
        r.tag    = req_desc[51:40];
        r.accept = cycle;
        awaiting.push_back(r);
      end

      while (forwarded.size() > 0 && passes_known(forwarded[0].accept))
        count_forwarded(forwarded.pop_front());
    end
  end

  function automatic void report();
    $display("budget check: %0d passes with forwarded requests, %0d filled to their budget", passes, full_passes);
  endfunction

endmodule
