// ===========================================================================
// m0.sv
// Invariants and equality check for mutant m0
// ===========================================================================

// The mutant drops eligible[1][7] from the age compare of entry 6 in the
// started-ACT class. That changes oldest[1][6] only while both entries of
// bank 3 wait for their ACT and entry 7 is the older, which the lemma rules
// out. The three invariants make the lemma inductive.
module proof (
  input logic clk
);

  logic        rst_n;
  logic        first = 1'b1;
  logic        trigger;
  logic [95:0] eligible;
  logic [31:0] older;
  logic [15:0] valid;
  logic [15:0] started;
  logic [15:0] need_act;
  logic [15:0] waiting;
  logic        lemma;
  logic        one_waiting;
  logic        waiting_started;
  logic        ordered;

  miter u_miter (
    .in_clk                         (clk),
    .in_rst_n                       (rst_n),
    .trigger                        (trigger),
    .\gold_u_selector.eligible      (eligible),
    .\gold_u_window.entry_older     (older),
    .\gold_u_window.entry_valid     (valid),
    .\gold_u_window.entry_started   (started),
    .\gold_u_window.entry_need_act  (need_act)
  );

  always @(posedge clk) first <= 1'b0;

  // eligible is [class][entry], entry_older [entry][other slot]
  assign lemma = !(eligible[16*1 + 6] && eligible[16*1 + 7] && older[2*6 + 1]);

  // At most one request waits for its ACT, only a started one waits, and of
  // two valid entries of a bank exactly one is the older
  assign waiting         = valid & need_act;
  assign one_waiting     = (waiting & (waiting - 16'd1)) == 16'd0;
  assign waiting_started = (need_act & ~started) == 16'd0;

  always @* begin
    ordered = 1'b1;
    for (int bank = 0; bank < 8; bank++)
      if (valid[2*bank] && valid[2*bank + 1] && (older[4*bank + 1] == older[4*bank + 2]))
        ordered = 1'b0;
  end

  // The mutated netlist's registers start apart, so its first cycle is not
  // compared. From the second on they hold what its logic made of the
  // original's state.
  always @* begin
    if (first) assume (!rst_n);
    assert (one_waiting && waiting_started && ordered && lemma);
    if (!first) assert (!trigger);
  end

  // Both inputs of the mutated AND set, so the lemma is not empty
  always @* begin
    cover (eligible[16*1 + 7] && older[2*6 + 1] && valid[6]);
  end

endmodule
