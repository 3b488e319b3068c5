// ===========================================================================
// queue_fill_check.v
// Every queue word read was written since the reset
// ===========================================================================

// One word, chosen freely and held, stands for every word. Inputs of the
// queue left open here are free in every step.
module queue_fill_check (
  input clk,
  input rst_n
);

  wire       a_write;
  wire [7:0] a_address;
  wire       b_read;
  wire       b_write;
  wire [7:0] b_address;
  wire [47:0] heads;
  wire [47:0] tails;
  wire       read_valid;
  wire [2:0] read_part;
  wire       capture_valid;
  wire [2:0] capture_part;

  queue_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .a_write       (a_write),
    .a_address     (a_address),
    .b_read        (b_read),
    .b_write       (b_write),
    .b_address     (b_address),
    .heads         (heads),
    .tails         (tails),
    .read_valid    (read_valid),
    .read_part     (read_part),
    .capture_valid (capture_valid),
    .capture_part  (capture_part)
  );

  wire started;

  core_reset_rules u_rules (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started)
  );

  (* anyconst *) reg [7:0] watched;

  // Written since the reset, a register like those of the queue
  reg written;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      written <= 1'b0;
    else if ((a_write && a_address == watched) || (b_write && b_address == watched))
      written <= 1'b1;

  // Words from the head to the tail of their queue are live, all 32 in a
  // full queue. A read in flight keeps its queue nonempty,
  // and a queue has one read in flight at most.
  wire [2:0] part   = watched[7:5];
  wire [4:0] slot   = watched[4:0];
  wire [5:0] head   = heads[6 * part +: 6];
  wire [5:0] used   = tails[6 * part +: 6] - head;
  wire [4:0] offset = slot - head[4:0];
  wire       live   = used == 6'd32 || offset < used[4:0];

  function [5:0] used_of(input [2:0] index);
    used_of = tails[6 * index +: 6] - heads[6 * index +: 6];
  endfunction

  // The top forwards a request only on one of the partition's 32 credits,
  // and an entry is returned only to the queue it was read from, so no
  // queue ever holds more than 32 requests
  function within_credits(input dummy);
    integer index;
    begin
      within_credits = 1'b1;
      for (index = 0; index < 8; index = index + 1)
        if (tails[6 * index +: 6] - heads[6 * index +: 6] > 6'd32)
          within_credits = 1'b0;
    end
  endfunction

  always @($global_clock) begin
    assume (within_credits(1'b0));
    if (started && rst_n) begin
      if (b_read && b_address == watched)
        assert (written);
      assert (!live || written);
      assert (!read_valid || used_of(read_part) != 6'd0);
      assert (!capture_valid || used_of(capture_part) != 6'd0);
      assert (!read_valid || !capture_valid || read_part != capture_part);
    end
  end

endmodule
