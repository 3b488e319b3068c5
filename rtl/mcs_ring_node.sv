// ===========================================================================
// mcs_ring_node.sv
// Register ring node in the ring clock domain
// ===========================================================================

module mcs_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,

  output logic        request,
  output logic        write,
  output logic [2:0]  target,
  output logic [5:0]  register_number,
  output logic [31:0] data,
  input  logic        acknowledge,
  input  logic        core_busy,
  input  logic [31:0] read_data
);

  localparam logic [3:0] NODE        = 4'd1;
  localparam logic [3:0] TARGET_LAST = 4'd4;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_ERROR    = 2'd3;

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] RECEIVE = 3'd1;
  localparam logic [2:0] ACCESS  = 3'd2;
  localparam logic [2:0] VERIFY  = 3'd3;
  localparam logic [2:0] SEND    = 3'd4;

  // ---------------------------------------------------------------------------
  // Core state
  // ---------------------------------------------------------------------------

  logic acknowledge_seen;
  logic busy_seen;
  logic core_released;
  logic core_seen;

  mcs_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  mcs_sync u_busy_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  // Core reset flag, set at once by the core reset pin and released on this
  // clock. The flag falls asynchronously, so one more flip-flop settles it
  // before the frame logic reads it. That flip-flop resets to 1, so a header
  // in the first cycle after a ring reset is not refused on a stale value.
  // The flag is read again before the request is raised.
  mcs_reset_sync u_core_reset_flag (
    .clk        (ring_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_released)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_seen <= 1'b1;
    end else begin
      core_seen <= core_released;
    end
  end

  // ---------------------------------------------------------------------------
  // Flit decode
  // ---------------------------------------------------------------------------

  logic [2:0] state;
  logic [1:0] flit_count;
  logic [3:0] header_target;
  logic       refused;
  logic       error;

  logic header;
  logic for_node;
  logic take_header;
  logic take_data;
  logic pass;
  logic frame_end;
  logic send_flit;

  // Read and write frames for this node are consumed, all else passes. An
  // unknown target, or a core in reset when the header arrives, is refused.
  // While the synchronized ring reset is low every flit is ignored, so no
  // header loads the access fields.
  assign header      = ring_in_valid & ring_in_first;
  assign for_node    = ~ring_in_data[15] & (ring_in_data[13:10] == NODE);
  assign take_header = header & for_node & rst_n & ((state == IDLE) | (state == RECEIVE));
  assign take_data   = ring_in_valid & ~ring_in_first & (state == RECEIVE);
  assign pass        = ring_in_valid & ~take_header & ~take_data;
  assign frame_end   = take_data & (flit_count == 2'd2);
  assign send_flit   = (state == SEND) & ~pass;

  // ---------------------------------------------------------------------------
  // Frame sequence
  // ---------------------------------------------------------------------------

  // A core reset clears the read data at once but reaches the acknowledge
  // synchronizer late, so the data taken on the acknowledge is checked against
  // the core reset flag one cycle later.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      flit_count <= 2'd0;
      refused    <= 1'b0;
      error      <= 1'b0;
      request    <= 1'b0;
    end else if (take_header) begin
      state      <= RECEIVE;
      flit_count <= 2'd1;
      refused    <= (ring_in_data[9:6] > TARGET_LAST) | ~core_seen;
    end else begin
      case (state)
        RECEIVE: begin
          if (header) begin
            state <= IDLE;
          end else if (take_data & !frame_end) begin
            flit_count <= 2'd2;
          end else if (frame_end & refused) begin
            state      <= SEND;
            flit_count <= 2'd0;
            error      <= 1'b1;
          end else if (frame_end) begin
            state      <= ACCESS;
            flit_count <= 2'd0;
            error      <= 1'b0;
          end
        end
        ACCESS: begin
          if (!core_seen) begin
            state   <= SEND;
            request <= 1'b0;
            error   <= 1'b1;
          end else if (request & acknowledge_seen) begin
            state   <= VERIFY;
            request <= 1'b0;
          end else if (!request & !acknowledge_seen & !busy_seen) begin
            request <= 1'b1;
          end
        end
        VERIFY: begin
          state <= SEND;
          if (!core_seen) begin
            error <= 1'b1;
          end
        end
        SEND: begin
          if (send_flit) begin
            flit_count <= flit_count + 2'd1;
            if (flit_count == 2'd2) begin
              state <= IDLE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Access fields, loaded only from flits that the node takes, before the
  // request rises. They have no ring reset and no flit loads them while the
  // reset is low, so a ring reset never changes them under a request that
  // the core has already synchronized.
  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      write           <= ring_in_data[14];
      header_target   <= ring_in_data[9:6];
      register_number <= ring_in_data[5:0];
    end else if ((state == RECEIVE) & take_data & !frame_end) begin
      data[31:16] <= ring_in_data;
    end else if ((state == RECEIVE) & frame_end & refused) begin
      data <= 32'd0;
    end else if ((state == RECEIVE) & frame_end) begin
      data[15:0] <= ring_in_data;
    end else if ((state == ACCESS) & core_seen & request & acknowledge_seen) begin
      data <= read_data;
    end else if (((state == ACCESS) | (state == VERIFY)) & !core_seen) begin
      data <= 32'd0;
    end
  end

  assign target = header_target[2:0];

  // ---------------------------------------------------------------------------
  // Ring output
  // ---------------------------------------------------------------------------

  // A passing flit takes the output first and the response waits a cycle
  logic [15:0] flit;

  always_comb begin
    case (flit_count)
      2'd0:    flit = {error ? OP_ERROR : OP_RESPONSE, NODE, header_target, register_number};
      2'd1:    flit = data[31:16];
      default: flit = data[15:0];
    endcase
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data  <= 16'd0;
    end else if (pass) begin
      ring_out_valid <= 1'b1;
      ring_out_first <= ring_in_first;
      ring_out_data  <= ring_in_data;
    end else if (send_flit) begin
      ring_out_valid <= 1'b1;
      ring_out_first <= (flit_count == 2'd0);
      ring_out_data  <= flit;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
