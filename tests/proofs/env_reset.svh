  // -------------------------------------------------------------------------
  // Environment: functional mode, reset at the start
  // -------------------------------------------------------------------------
  // One step is one cycle of clk; asynchronous resets act within the step in
  // which rst_n is low, so a reset holds for at least one clock edge, as the
  // top's synchronizer and the reset pulse of at least 200 ns ensure
  // (interface specification, section 2). rst_n is low in step 0 and free
  // after it; scan_en is 0. Every other input is free in every step.
  reg step0 = 1'b1;
  always @(posedge in_clk) step0 <= 1'b0;
  always @* begin
    assume (!in_scan_en);
    if (step0) assume (!in_rst_n);
  end
