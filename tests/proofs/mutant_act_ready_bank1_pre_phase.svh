  // -------------------------------------------------------------------------
  // Mutant 102: bank 1's ACT ready flag for phase 1
  // -------------------------------------------------------------------------
  // The flag may differ only in the cycle after a PRE on phase 1 to the
  // bank, in which settle[1] keeps the selector off the bank and the
  // maintenance unit is idle or waits in S_DRAIN for a started request.
  wire [7:0] flag_gold  = \gold_u_selector.bank_act_ready_p1 ;
  wire [7:0] flag_gate  = \gate_u_selector.bank_act_ready_p1 ;
  wire [7:0] settle     = \gold_u_selector.settle ;
  wire [1:0] state      = \gold_u_maintenance.state ;  // S_IDLE 0, S_DRAIN 1, S_WAIT_RP 2
  wire       no_started = ~|(\gold_u_window.entry_valid  & \gold_u_window.entry_started );
  // The maintenance unit waits for tRP in S_WAIT_RP only after its PRE all,
  // which needs every request unstarted, and opens none meanwhile.
  always @* begin
    assert (state != 2'd2 || no_started);
    assert (((flag_gold ^ flag_gate) & ~8'd2) == 8'd0);
    if (flag_gold[1] != flag_gate[1])
      assert (settle[1] && (state == 2'd0 || (state == 2'd1 && !no_started)));
  end
