  // -------------------------------------------------------------------------
  // Mutant 94: bank 2's PRE ready flag for phase 1
  // -------------------------------------------------------------------------
  // The flag may differ only in the cycle after an ACT on phase 0 to the
  // bank, in which settle[2] keeps the selector off the bank and the
  // maintenance unit is idle or waits in S_DRAIN for a started request.
  wire [7:0] flag_gold  = \gold_u_selector.bank_pre_ready_p1 ;
  wire [7:0] flag_gate  = \gate_u_selector.bank_pre_ready_p1 ;
  wire [7:0] settle     = \gold_u_selector.settle ;
  wire [1:0] state      = \gold_u_maintenance.state ;  // S_IDLE 0, S_DRAIN 1, S_WAIT_RP 2
  wire       no_started = ~|(\gold_u_window.entry_valid  & \gold_u_window.entry_started );
  // The maintenance unit waits for tRP in S_WAIT_RP only after its PRE all,
  // which needs every request unstarted, and opens none meanwhile.
  always @* begin
    assert (state != 2'd2 || no_started);
    assert (((flag_gold ^ flag_gate) & ~8'd4) == 8'd0);
    if (flag_gold[2] != flag_gate[2])
      assert (settle[2] && (state == 2'd0 || (state == 2'd1 && !no_started)));
  end
