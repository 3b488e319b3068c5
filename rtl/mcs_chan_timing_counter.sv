// ===========================================================================
// mcs_chan_timing_counter.sv
// DRAM clock down-counter with registered ready flags
// ===========================================================================

module mcs_chan_timing_counter #(
  parameter int WIDTH  = 10,
  parameter int EVENTS = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [EVENTS-1:0]            start,
  input  logic                         phase,
  input  logic [EVENTS-1:0][WIDTH-1:0] distance_p0,
  input  logic [EVENTS-1:0][WIDTH-1:0] distance_p1,

  output logic                         ready_p0,
  output logic                         ready_p1,
  output logic [WIDTH-1:0]             count
);

  // The count is the distance in DRAM clocks from the phase 0 clock of the
  // cycle being decided to the first clock at which the command is legal.
  // Comparisons run from registers, so a command only steers the final mux.

  logic [WIDTH-1:0]  base;
  logic              base_zero;
  logic              base_one;
  logic [EVENTS-1:0] keep_p0;
  logic [EVENTS-1:0] keep_p1;
  logic [EVENTS-1:0] zero_p0;
  logic [EVENTS-1:0] zero_p1;
  logic [EVENTS-1:0] one_p0;
  logic [EVENTS-1:0] one_p1;
  logic [WIDTH-1:0]  count_next;
  logic              ready_p0_next;
  logic              ready_p1_next;

  assign base      = (count > WIDTH'(2)) ? count - WIDTH'(2) : '0;
  assign base_zero = (count <= WIDTH'(2));
  assign base_one  = (count <= WIDTH'(3));

  always_comb begin
    for (int index = 0; index < EVENTS; index++) begin
      keep_p0[index] = (base >= distance_p0[index]);
      keep_p1[index] = (base >= distance_p1[index]);
      zero_p0[index] = (distance_p0[index] == '0);
      zero_p1[index] = (distance_p1[index] == '0);
      one_p0[index]  = (distance_p0[index] <= WIDTH'(1));
      one_p1[index]  = (distance_p1[index] <= WIDTH'(1));
    end
  end

  // Next count and flags
  always_comb begin
    count_next    = base;
    ready_p0_next = base_zero;
    ready_p1_next = base_one;
    for (int index = 0; index < EVENTS; index++) begin
      if (start[index]) begin
        if (phase) begin
          count_next    = keep_p1[index] ? base : distance_p1[index];
          ready_p0_next = base_zero & zero_p1[index];
          ready_p1_next = base_one & one_p1[index];
        end else begin
          count_next    = keep_p0[index] ? base : distance_p0[index];
          ready_p0_next = base_zero & zero_p0[index];
          ready_p1_next = base_one & one_p0[index];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      ready_p0 <= 1'b1;
      ready_p1 <= 1'b1;
    end else begin
      count    <= count_next;
      ready_p0 <= ready_p0_next;
      ready_p1 <= ready_p1_next;
    end
  end

endmodule
