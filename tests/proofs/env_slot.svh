  // -------------------------------------------------------------------------
  // Environment: the slot broadcast as the top's sequencer drives it
  // -------------------------------------------------------------------------
  // When two consecutive cycles both fall in partition windows, the owner
  // of the second is the one the first announced: its own owner, or in a
  // window's last cycle (slot_left 1) the next owner. The owner changes
  // otherwise only into a maintenance window (the table stopped) or out of
  // one (the first window of a run), as in rtl/mcs_top_sequencer.sv.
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
