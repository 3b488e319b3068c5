// ===========================================================================
// ring_reset_fields_tb.sv
// Ring reset alone around the core's capture of an access
// ===========================================================================

`timescale 1ns/1ps

module ring_reset_fields_tb;

  localparam real CorePeriod   = 7.2727;
  localparam real RingPeriod   = 20.0;
  localparam real ResetLength  = 200.0;
  localparam real Step         = 0.25;
  localparam int  StepsBefore  = 87;
  localparam int  StepsAfter   = 29;
  localparam real PlainOffset  = -1.5;
  localparam real SettleWindow = 0.5;
  localparam int  AccessCycles = 4;
  localparam int  WaitCycles   = 100;
  localparam int  ShownLines   = 5;

  localparam logic [3:0] Node        = 4'd1;
  localparam logic [1:0] OpResponse  = 2'd2;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CorePeriod / 2) clk = ~clk;

  // The ring clock's low phase is stretched once by ring_stretch, which sets
  // the phase of the following ring edges to the core clock
  realtime ring_stretch = 0.0;

  always begin
    #(RingPeriod / 2) ring_clk = ~ring_clk;
    if (!ring_clk && (ring_stretch > 0.0)) begin
      #(ring_stretch);
      ring_stretch = 0.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring node and ring port as the top joins them
  // ---------------------------------------------------------------------------
  logic        core_rst_n;
  logic        ring_sync_rst_n;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [15:0] ring_in_data  = 16'd0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;

  logic        node_request;
  logic        node_write;
  logic [2:0]  node_target;
  logic [5:0]  node_register;
  logic [31:0] node_data;
  logic        port_write;
  logic [2:0]  port_target;
  logic [5:0]  port_register;
  logic [31:0] port_data;
  logic        ring_acknowledge;
  logic        core_busy;

  logic        access_start;
  logic        access_write;
  logic [2:0]  access_target;
  logic [5:0]  access_register;
  logic [31:0] access_write_data;
  logic        access_done      = 1'b0;
  logic [31:0] access_read_data = 32'd0;

  mcs_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  mcs_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (ring_sync_rst_n)
  );

  mcs_ring_node u_node (
    .ring_clk        (ring_clk),
    .rst_n           (ring_sync_rst_n),
    .core_rst_n      (rst_n),
    .test_mode       (1'b0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_first   (ring_in_first),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_first  (ring_out_first),
    .ring_out_data   (ring_out_data),
    .request         (node_request),
    .write           (node_write),
    .target          (node_target),
    .register_number (node_register),
    .data            (node_data),
    .acknowledge     (ring_acknowledge),
    .core_busy       (core_busy),
    .read_data       (access_read_data)
  );

  mcs_ring_port u_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .ring_request      (node_request),
    .ring_write        (port_write),
    .ring_target       (port_target),
    .ring_register     (port_register),
    .ring_data         (port_data),
    .ring_acknowledge  (ring_acknowledge),
    .core_busy         (core_busy),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_target     (access_target),
    .access_register   (access_register),
    .access_write_data (access_write_data),
    .access_done       (access_done)
  );

  // ---------------------------------------------------------------------------
  // Field wires
  // ---------------------------------------------------------------------------
  // Transport delays, so a field whose register clears under the request
  // reaches the port late by its own wire's delay
  real register_delay = 0.0;
  real field_delay    = 0.0;

  always @(node_write) port_write <= #(field_delay) node_write;
  always @(node_target) port_target <= #(field_delay) node_target;
  always @(node_data) port_data <= #(field_delay) node_data;
  always @(node_register) port_register <= #(register_delay) node_register;

  realtime change_time [$];
  string   change_field [$];

  always @(port_write) begin
    change_time.push_back($realtime);
    change_field.push_back("write");
  end

  always @(port_target) begin
    change_time.push_back($realtime);
    change_field.push_back("target");
  end

  always @(port_register) begin
    change_time.push_back($realtime);
    change_field.push_back("register");
  end

  always @(port_data) begin
    change_time.push_back($realtime);
    change_field.push_back("data");
  end

  // ---------------------------------------------------------------------------
  // Core registers
  // ---------------------------------------------------------------------------
  // Every access reads the register back after a write, and the read data
  // holds until the next access
  logic [31:0] registers [8][64];
  logic [2:0]  model_target;
  logic [5:0]  model_register;
  int          model_wait = 0;
  int          started    = 0;
  int          completed  = 0;

  initial begin
    foreach (registers[target, number]) begin
      registers[target][number] = 32'd0;
    end
  end

  always @(posedge clk) begin
    access_done <= 1'b0;
    if (access_start === 1'b1) begin
      if (access_write === 1'b1) begin
        registers[access_target][access_register] = access_write_data;
      end
      model_target   = access_target;
      model_register = access_register;
      model_wait     = AccessCycles;
      started++;
    end else if (model_wait > 0) begin
      model_wait--;
      if (model_wait == 0) begin
        access_done      <= 1'b1;
        access_read_data <= registers[model_target][model_register];
        completed++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------
  string case_name;
  string trial_name;
  int    case_failures  = 0;
  int    total_failures = 0;
  int    shown          = 0;
  logic  trial_failed;

  task automatic report_failure(input string message);
    if (!trial_failed) begin
      case_failures++;
      total_failures++;
    end
    trial_failed = 1'b1;
    shown++;
    if (shown <= ShownLines) begin
      $display("ring_reset: FAIL  %s, %s: %s", case_name, trial_name, message);
    end
  endtask

  function automatic string offset_text(input real offset);
    if (offset < 0.0) begin
      return $sformatf("ring reset %0.2f ns before C3", -offset);
    end
    return $sformatf("ring reset %0.2f ns after C3", offset);
  endfunction

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  logic        frame_open     = 1'b0;
  logic        frame_write;
  logic [3:0]  frame_target;
  logic [5:0]  frame_register;
  logic [31:0] frame_data;
  int          frame_accesses = 0;
  logic        first_frame    = 1'b0;
  realtime     capture_time;

  task automatic send_frame(input logic write, input logic [3:0] target, input logic [5:0] number,
                            input logic [31:0] data);
    frame_write    = write;
    frame_target   = target;
    frame_register = number;
    frame_data     = data;
    frame_open     = 1'b1;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data  = {1'b0, write, Node, target, number};
    @(negedge ring_clk);
    ring_in_first = 1'b0;
    ring_in_data  = data[31:16];
    @(negedge ring_clk);
    ring_in_data  = data[15:0];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 16'd0;
  endtask

  // Response flits on the ring output
  logic [16:0] flits [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid !== 1'b0) begin
      flits.push_back({ring_out_first, ring_out_data});
    end
  end

  // ---------------------------------------------------------------------------
  // Access check
  // ---------------------------------------------------------------------------
  // Each access that the core starts must be the open frame's, with its
  // fields exactly, and they must have been still around the capture edge.
  // A field that moves within SettleWindow of that edge is counted as a
  // metastable capture, whatever value the simulator takes.
  realtime core_edge;

  always @(posedge clk) begin
    core_edge = $realtime;
  end

  always @(negedge clk) begin
    if (access_start !== 1'b0) begin
      if (!frame_open) begin
        report_failure($sformatf("access write %0d target %0d register 0x%02h data 0x%08h that no frame asked for",
                                 access_write, access_target, access_register, access_write_data));
      end else if ((access_write !== frame_write) || (access_target !== frame_target[2:0])
                   || (access_register !== frame_register) || (access_write_data !== frame_data)) begin
        report_failure($sformatf("access write %0d target %0d register 0x%02h data 0x%08h for frame write %0d target %0d register 0x%02h data 0x%08h",
                                 access_write, access_target, access_register, access_write_data,
                                 frame_write, frame_target, frame_register, frame_data));
      end
      if (frame_open && first_frame && ($abs(core_edge - capture_time) > 0.001)) begin
        report_failure($sformatf("capture edge %0.3f ns from C3", core_edge - capture_time));
      end
      foreach (change_time[index]) begin
        if ((change_time[index] > core_edge - SettleWindow) && (change_time[index] < core_edge + SettleWindow)) begin
          report_failure($sformatf("%s field moved %0.2f ns %s the capture edge", change_field[index],
                                   $abs(change_time[index] - core_edge),
                                   (change_time[index] < core_edge) ? "before" : "after"));
        end
      end
      frame_open = 1'b0;
      frame_accesses++;
    end
  end

  // ---------------------------------------------------------------------------
  // One trial
  // ---------------------------------------------------------------------------
  // A write frame for channel 1's TIMING2 raises the request. C1 is the first
  // core edge after it, so the request synchronizer raises request_seen at C2
  // and the port captures the fields at C3. The ring reset falls at C3 plus
  // the offset and is held for the minimum length. A write frame to the same
  // register then starts on the third ring edge after the release and must
  // be answered with its own data.
  localparam logic [3:0]  FrameTarget   = 4'd2;
  localparam logic [5:0]  FrameRegister = 6'h03;
  localparam logic [31:0] FrameData     = 32'h0004_0503;

  realtime core_period;
  int      trial_count;
  int      captured;

  task automatic run_trial(input real offset);
    realtime     request_time;
    realtime     fall_time;
    logic [31:0] following_data;

    trial_name     = offset_text(offset);
    trial_failed   = 1'b0;
    following_data = 32'h0005_0000 | 32'(trial_count);
    trial_count++;
    flits.delete();
    change_time.delete();
    change_field.delete();

    // Frame, and the edges that follow from it
    frame_accesses = 0;
    first_frame    = 1'b1;
    send_frame(1'b1, FrameTarget, FrameRegister, FrameData);
    request_time = $realtime + RingPeriod / 2;
    capture_time = core_edge + $ceil((request_time - core_edge) / core_period) * core_period + 2 * core_period;
    fall_time    = capture_time + offset;

    // Ring reset around the capture edge
    #(fall_time - $realtime);
    ring_rst_n = 1'b0;
    #(ResetLength);

    check_release();
    captured += frame_accesses;
    ring_rst_n = 1'b1;

    // Following frame
    @(posedge ring_clk);
    @(posedge ring_clk);
    answer_following(following_data);
  endtask

  // The cut access has finished in the core domain by the release
  task automatic check_release();
    if ((core_busy !== 1'b0) || (ring_acknowledge !== 1'b0) || (started != completed)) begin
      report_failure($sformatf("core handshake not idle at the release (busy %b, acknowledge %b, %0d of %0d accesses done)",
                               core_busy, ring_acknowledge, completed, started));
    end
  endtask

  // Following frame, answered with its own data
  task automatic answer_following(input logic [31:0] following_data);
    int cycle;

    frame_accesses = 0;
    first_frame    = 1'b0;
    send_frame(1'b1, FrameTarget, FrameRegister, following_data);
    for (cycle = 0; (cycle < WaitCycles) && (flits.size() < 3); cycle++) begin
      @(posedge ring_clk);
    end
    repeat (10) @(posedge ring_clk);

    if (frame_accesses != 1) begin
      report_failure($sformatf("the following frame made %0d accesses", frame_accesses));
    end
    if ((flits.size() != 3)
        || (flits[0] !== {1'b1, OpResponse, Node, FrameTarget, FrameRegister})
        || (flits[1] !== {1'b0, following_data[31:16]})
        || (flits[2] !== {1'b0, following_data[15:0]})) begin
      report_failure($sformatf("%0d flits after the reset, not the response 0x%04h 0x%04h 0x%04h",
                               flits.size(), {OpResponse, Node, FrameTarget, FrameRegister},
                               following_data[31:16], following_data[15:0]));
      foreach (flits[index]) begin
        if (shown <= ShownLines) begin
          $display("ring_reset:   flit %0d first %b data 0x%04h", index, flits[index][16], flits[index][15:0]);
        end
      end
    end
    if ((node_request !== 1'b0) || (core_busy !== 1'b0) || (ring_acknowledge !== 1'b0)
        || (started != completed)) begin
      report_failure("handshake not idle after the following frame");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Field delay cases
  // ---------------------------------------------------------------------------
  // Each case runs the plain trial, then the sweep of the ring reset's fall
  // over three core periods around C3
  task automatic run_case(input string name, input real register_wire, input real field_wire);
    int trials;

    case_name      = name;
    register_delay = register_wire;
    field_delay    = field_wire;
    case_failures  = 0;
    shown          = 0;
    captured       = 0;
    trials         = 0;

    run_trial(PlainOffset);
    trials++;
    for (int step = -StepsBefore; step <= StepsAfter; step++) begin
      run_trial(step * Step);
      trials++;
    end

    if (case_failures != 0) begin
      $display("ring_reset: FAIL  %s: %0d of %0d ring resets failed", name, case_failures, trials);
    end else begin
      $display("ring_reset: pass  %s: %0d ring resets from %0.2f ns before to %0.2f ns after C3, %0d accesses with the frame's fields",
               name, trials, StepsBefore * Step, StepsAfter * Step, captured);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Header during the ring reset
  // ---------------------------------------------------------------------------
  // A read frame for channel 0's STATUS raises the request on R0. The ring
  // clock is stretched before it, so that C3 falls at the chosen distance
  // from R1. The ring reset falls between C1 and R1, so the read is already
  // in the core and must complete there with its own fields. A header for a
  // write of channel 1's CTRL arrives on one ring edge from R1 to R12. R11 and
  // R12 are the first two edges after the release, where the synchronized
  // reset is still low. The node must ignore the header, so no access field
  // may move before the following frame's header on R13.
  localparam logic [3:0] ReadTarget     = 4'd1;
  localparam logic [5:0] ReadRegister   = 6'h06;
  localparam logic [3:0] HeaderTarget   = 4'd2;
  localparam logic [5:0] HeaderRegister = 6'h00;
  localparam int         LastHeaderEdge = int'(ResetLength / RingPeriod) + 2;
  localparam int         StepsEarly     = 21;
  localparam int         StepsLate      = 7;

  function automatic string late_text(input real late);
    if (late < 0.0) begin
      return $sformatf("C3 %0.2f ns before R1", -late);
    end
    return $sformatf("C3 %0.2f ns after R1", late);
  endfunction

  task automatic run_header_trial(input int header_edge, input real late, input real offset);
    realtime     request_time;
    realtime     fall_time;
    realtime     sample_time;
    realtime     quiet_end;
    realtime     phase;
    logic [31:0] following_data;

    trial_name     = $sformatf("header on R%0d, %s, %s", header_edge, late_text(late), offset_text(offset));
    trial_failed   = 1'b0;
    following_data = 32'h0005_0000 | 32'(trial_count);
    trial_count++;
    flits.delete();

    // Ring phase. Unstretched, R0 would fall four ring periods after this
    // edge, and C1 must follow R0 by the phase.
    @(posedge ring_clk);
    request_time = $realtime + 4 * RingPeriod;
    phase        = late + RingPeriod - 2 * core_period;
    sample_time  = core_edge + $ceil((request_time + phase - core_edge) / core_period) * core_period;
    ring_stretch = sample_time - phase - request_time;

    // Read frame
    frame_accesses = 0;
    first_frame    = 1'b1;
    send_frame(1'b0, ReadTarget, ReadRegister, 32'd0);
    change_time.delete();
    change_field.delete();
    request_time = $realtime + RingPeriod / 2;
    capture_time = core_edge + $ceil((request_time - core_edge) / core_period) * core_period + 2 * core_period;
    fall_time    = capture_time + offset;
    quiet_end    = request_time + (LastHeaderEdge + 1) * RingPeriod;
    if ($abs(capture_time - request_time - RingPeriod - late) > 0.001) begin
      report_failure($sformatf("C3 fell %0.3f ns after R1", capture_time - request_time - RingPeriod));
    end

    // Ring reset, and the header on its edge
    fork
      begin
        #(fall_time - $realtime);
        ring_rst_n = 1'b0;
        #(ResetLength);
        check_release();
        if (frame_accesses != 1) begin
          report_failure($sformatf("the cut read made %0d accesses", frame_accesses));
        end
        captured += frame_accesses;
        ring_rst_n = 1'b1;
      end
      begin
        for (int ring_edge = 1; ring_edge <= LastHeaderEdge; ring_edge++) begin
          @(negedge ring_clk);
          ring_in_valid = (ring_edge == header_edge);
          ring_in_first = (ring_edge == header_edge);
          ring_in_data  = (ring_edge == header_edge) ? {1'b0, 1'b1, Node, HeaderTarget, HeaderRegister} : 16'd0;
        end
      end
    join

    answer_following(following_data);

    // Access fields from R0 to the following header
    foreach (change_time[index]) begin
      if (change_time[index] < quiet_end) begin
        report_failure($sformatf("%s field moved on R%0d while the node ignored flits", change_field[index],
                                 int'((change_time[index] - request_time) / RingPeriod)));
        break;
      end
    end
  endtask

  // Each case sweeps C3 from StepsEarly steps before to StepsLate steps after
  // R1, and the ring reset's fall from R1 back to C1, for every header edge
  task automatic run_header_case(input string name, input real register_wire, input real field_wire);
    int trials;

    case_name      = {"ignored header, ", name};
    register_delay = register_wire;
    field_delay    = field_wire;
    case_failures  = 0;
    shown          = 0;
    captured       = 0;
    trials         = 0;

    for (int header_edge = 1; header_edge <= LastHeaderEdge; header_edge++) begin
      for (int late = StepsLate; late >= -StepsEarly; late--) begin
        for (int distance = late + 1; distance * Step < 2 * core_period; distance++) begin
          run_header_trial(header_edge, late * Step, -distance * Step);
          trials++;
        end
      end
    end

    if (case_failures != 0) begin
      $display("ring_reset: FAIL  %s: %0d of %0d ring resets failed", case_name, case_failures, trials);
    end else begin
      $display("ring_reset: pass  %s: %0d ring resets between C1 and R1 with C3 from %0.2f ns before to %0.2f ns after R1 and a header on R1 to R%0d, %0d reads with their frame's fields",
               case_name, trials, StepsEarly * Step, StepsLate * Step, LastHeaderEdge, captured);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Both resets, then the cases
  // ---------------------------------------------------------------------------
  realtime first_edge;

  initial begin
    #(ResetLength);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    core_period = $realtime - first_edge;
    repeat (10) @(posedge ring_clk);

    run_case("zero delay", 0.0, 0.0);
    run_case("register wire 0.3 ns, other fields 3.0 ns", 0.3, 3.0);
    run_case("register wire 3.0 ns, other fields 0.3 ns", 3.0, 0.3);
    run_header_case("zero delay", 0.0, 0.0);
    run_header_case("register wire 0.3 ns, other fields 3.0 ns", 0.3, 3.0);
    run_header_case("register wire 3.0 ns, other fields 0.3 ns", 3.0, 0.3);

    if (total_failures != 0) begin
      $error("BENCH FAIL %0d ring resets around the capture edge failed", total_failures);
    end else begin
      $display("ring_reset: pass  every access carried its frame's fields, no ignored header moved them and every following frame was answered");
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
