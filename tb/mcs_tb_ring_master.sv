// ===========================================================================
// mcs_tb_ring_master.sv
// Register ring master and ring output monitor
// ===========================================================================

`timescale 1ns/1ps

module mcs_tb_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        in_valid,
  output logic        in_first,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic        out_first,
  input  logic [15:0] out_data
);
  import mcs_model_pkg::*;
  import mcs_tb_scoreboard_pkg::*;

  localparam int NODE    = 1;
  localparam int TIMEOUT = 400;

  typedef struct {
    bit        first;
    bit [15:0] data;
    longint    edge_count;
    longint    core_raw;
  } flit_t;

  flit_t  seen [$];
  longint edge_count;
  bit     busy;
  int     gap_mode;
  bit     settled_after_power_up = 1'b0;

  initial begin
    open_scoreboard();
    in_valid   = 1'b0;
    in_first   = 1'b0;
    in_data    = '0;
    edge_count = 0;
    busy       = 0;
    gap_mode   = 0;
  end

  // =========================================================================
  // Output monitor
  // =========================================================================

  // The first ring edge after power-up resets the node; its outputs count after it
  always @(posedge ring_clk) begin
    if (sb.checking && !settled_after_power_up)
      settled_after_power_up = 1;
    else if (sb.checking) begin
      if (!ring_rst_n) begin
        if (out_valid !== 1'b0)
          sb.fail("ring", "ring_out_valid high during ring reset");
      end else if (out_valid === 1'b1) begin
        flit_t f;
        f.first      = out_first;
        f.data       = out_data;
        f.edge_count = edge_count;
        f.core_raw   = sb.raw;
        seen.push_back(f);
        sb.note($sformatf("ring out %b %04h", out_first, out_data));
      end else if (out_valid !== 1'b0) begin
        sb.fail("ring", "ring_out_valid unknown");
      end
    end
    edge_count++;
  end

  // =========================================================================
  // Flits in
  // =========================================================================

  // Inputs change on the falling edge, half a cycle clear of the sampling edge

  task automatic drive_flit(bit first, bit [15:0] data, output longint drive_edge);
    @(negedge ring_clk);
    sb.note($sformatf("ring in %b %04h", first, data));
    in_valid   = 1'b1;
    in_first   = first;
    in_data    = data;
    drive_edge = edge_count;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      in_valid = 1'b0;
      in_first = 1'b0;
      in_data  = $urandom();
    end
  endtask

  // Sends one frame; gaps between flits follow gap_mode (0 none, 1 random)
  task automatic send_frame(bit [15:0] header, bit [15:0] high, bit [15:0] low,
                            output longint edges [3], output longint sent_raw);
    bit [15:0] flits [3];
    flits = '{header, high, low};
    for (int i = 0; i < 3; i++) begin
      if (i > 0 && gap_mode == 1 && $urandom_range(0, 3) == 0)
        idle($urandom_range(1, 3));
      drive_flit(i == 0, flits[i], edges[i]);
    end
    sent_raw = sb.raw;
    idle(1);
  endtask

  // Waits for a response frame of three consecutive flits
  task automatic take_response(output bit got, output bit [15:0] header, output bit [31:0] data,
                               output longint response_raw, input int timeout = TIMEOUT);
    int waited = 0;
    got = 0;
    while (seen.size() < 3 && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    if (seen.size() < 3) begin
      if (seen.size() > 0)
        sb.fail("ring", $sformatf("response cut short after %0d flits", seen.size()));
      seen.delete();
      return;
    end
    if (!seen[0].first || seen[1].first || seen[2].first)
      sb.fail("ring", $sformatf("response frame marks %b%b%b, expected 100", seen[0].first, seen[1].first,
                                seen[2].first));
    if (seen[1].edge_count != seen[0].edge_count + 1 || seen[2].edge_count != seen[1].edge_count + 1)
      sb.fail("ring", "response flits not on consecutive ring cycles");
    got          = 1;
    header       = seen[0].data;
    data         = {seen[1].data, seen[2].data};
    response_raw = seen[0].core_raw;
    repeat (3)
      void'(seen.pop_front());
  endtask

  // =========================================================================
  // Register access
  // =========================================================================

  // The access lands in the core between sent_raw and response_raw
  task automatic access(input int op, input int target, input int number, input bit [31:0] wdata,
                        output int response_op, output bit [31:0] rdata,
                        output longint sent_raw, output longint response_raw);
    bit [15:0] header;
    bit [15:0] answer;
    longint    edges [3];
    bit        got;
    while (busy)
      @(negedge ring_clk);
    busy = 1;
    if (seen.size() > 0) begin
      sb.fail("ring", $sformatf("%0d stray flits before an access", seen.size()));
      seen.delete();
    end
    header = {op[1:0], NODE[3:0], target[3:0], number[5:0]};
    send_frame(header, wdata[31:16], wdata[15:0], edges, sent_raw);
    take_response(got, answer, rdata, response_raw);
    response_op = -1;
    if (!got) begin
      sb.fail("ring", $sformatf("no response to %s of target %0d register %02h", op == 1 ? "write" : "read",
                                target, number));
    end else begin
      response_op = answer[15:14];
      if (answer[13:0] != header[13:0])
        sb.fail("ring", $sformatf("response header %04h for request %04h", answer, header));
      if (response_op != 2 && response_op != 3)
        sb.fail("ring", $sformatf("response operation %0d", response_op));
      if (response_op == 3 && rdata != 0)
        sb.fail("ring", $sformatf("error response with data %08h", rdata));
    end
    busy = 0;
  endtask

  // A frame that is not for this node comes back unchanged, a ring cycle per flit later
  task automatic pass_through(bit [15:0] header, bit [15:0] high, bit [15:0] low);
    longint    edges [3];
    longint    sent_raw;
    bit [15:0] flits [3];
    int        waited = 0;
    while (busy)
      @(negedge ring_clk);
    busy  = 1;
    flits = '{header, high, low};
    send_frame(header, high, low, edges, sent_raw);
    while (seen.size() < 3 && waited < 20) begin
      @(negedge ring_clk);
      waited++;
    end
    if (seen.size() < 3) begin
      sb.fail("ring", $sformatf("frame %04h not passed on: %0d flits seen", header, seen.size()));
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (seen[i].data != flits[i] || seen[i].first != (i == 0))
          sb.fail("ring", $sformatf("passed flit %0d is %04h first %b, sent %04h", i, seen[i].data,
                                    seen[i].first, flits[i]));
        if (seen[i].edge_count != edges[i] + 1)
          sb.fail("ring", $sformatf("passed flit %0d after %0d ring cycles, expected 1", i,
                                    seen[i].edge_count - edges[i]));
      end
    end
    seen.delete();
    busy = 0;
  endtask

  function automatic int stray();
    return seen.size();
  endfunction

  function automatic void clear_seen();
    seen.delete();
  endfunction

endmodule
