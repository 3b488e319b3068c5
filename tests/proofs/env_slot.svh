  // -------------------------------------------------------------------------
  // Environment: the slot broadcast as the top's sequencer drives it
  // -------------------------------------------------------------------------
  // Where the fields of a cycle name a partition window and the cycle after
  // is in a partition window, its owner is the one named: the current
  // owner, or in a window's last cycle (slot_left 1) the next owner. The
  // owner rule of slot_rule.sv proves this on the top's sequencer.
  reg [2:0]  slot_owner_last      = 3'd0;
  reg [1:0]  slot_kind_last       = 2'd1;
  reg [11:0] slot_left_last       = 12'd0;
  reg [2:0]  slot_next_owner_last = 3'd0;
  reg [1:0]  slot_next_kind_last  = 2'd1;
  always @(posedge in_clk) begin
    slot_owner_last      <= in_slot_owner;
    slot_kind_last       <= in_slot_kind;
    slot_left_last       <= in_slot_left;
    slot_next_owner_last <= in_slot_next_owner;
    slot_next_kind_last  <= in_slot_next_kind;
  end
  wire [2:0] owner_announced = (slot_left_last == 12'd1) ? slot_next_owner_last : slot_owner_last;
  wire [1:0] kind_announced  = (slot_left_last == 12'd1) ? slot_next_kind_last : slot_kind_last;
  always @* begin
    if (!step0 && in_slot_kind == 2'd0 && kind_announced == 2'd0)
      assume (in_slot_owner == owner_announced);
  end
