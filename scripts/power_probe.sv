// ===========================================================================
// power_probe.sv
// Memory access and capture counters for the power analysis
// ===========================================================================

// Every probe prints one line at the end of the run, with its place:
// POWER_PROBE <instance> <counter>=<value> ...

module power_probe_queue (
  input logic clk,
  input logic rst_n,
  input logic a_write,
  input logic b_read,
  input logic b_write
);

  longint cycles = 0, writes_a = 0, reads_b = 0, writes_b = 0, both_b = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles   <= cycles + 1;
      writes_a <= writes_a + longint'(a_write);
      reads_b  <= reads_b + longint'(b_read & ~b_write);
      writes_b <= writes_b + longint'(b_write & ~b_read);
      both_b   <= both_b + longint'(b_read & b_write);
    end
  end

  final $display("POWER_PROBE %m cycles=%0d a_write=%0d b_read=%0d b_write=%0d b_both=%0d",
                 cycles, writes_a, reads_b, writes_b, both_b);

endmodule

module power_probe_queue_read (
  input logic clk,
  input logic rst_n,
  input logic sram_read,
  input logic capture_valid_q,
  input logic present,
  input logic do_insert,
  input logic do_replace,
  input logic do_drop,
  input logic do_wait
);

  longint reads = 0, returned = 0, presented = 0, used = 0, waited = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      reads     <= reads + longint'(sram_read);
      returned  <= returned + longint'(capture_valid_q);
      presented <= presented + longint'(present);
      used      <= used + longint'(do_insert | do_replace | do_drop);
      waited    <= waited + longint'(do_wait);
    end
  end

  final $display("POWER_PROBE %m read=%0d returned=%0d presented=%0d used=%0d waited=%0d",
                 reads, returned, presented, used, waited);

endmodule

module power_probe_table (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic write
);

  longint cycles = 0, reads = 0, writes = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      reads  <= reads + longint'(enable & ~write);
      writes <= writes + longint'(enable & write);
    end
  end

  final $display("POWER_PROBE %m cycles=%0d read=%0d write=%0d", cycles, reads, writes);

endmodule

module power_probe_sequencer (
  input logic clk,
  input logic rst_n,
  input logic seq_fetch,
  input logic grant,
  input logic table_write,
  input logic change,
  input logic prime_load,
  input logic stop
);

  longint fetches = 0, loads = 0, register_reads = 0, register_writes = 0;

  // A fetched entry is used when it moves into the next-window registers
  always @(posedge clk) begin
    if (rst_n) begin
      fetches         <= fetches + longint'(seq_fetch);
      loads           <= loads + longint'((change | prime_load) & ~stop);
      register_reads  <= register_reads + longint'(grant & ~table_write);
      register_writes <= register_writes + longint'(grant & table_write);
    end
  end

  final $display("POWER_PROBE %m fetch=%0d load=%0d register_read=%0d register_write=%0d",
                 fetches, loads, register_reads, register_writes);

endmodule

// ---------------------------------------------------------------------------
// Binds
// ---------------------------------------------------------------------------
bind mcs_sram_2p_256x64 power_probe_queue u_power_probe (
  .clk     (clk),
  .rst_n   (1'b1),
  .a_write (a_write),
  .b_read  (b_read),
  .b_write (b_write)
);

bind mcs_chan_queue_read power_probe_queue_read u_power_probe (
  .clk             (clk),
  .rst_n           (rst_n),
  .sram_read       (sram_read),
  .capture_valid_q (capture_valid_q),
  .present         (present),
  .do_insert       (do_insert),
  .do_replace      (do_replace),
  .do_drop         (do_drop),
  .do_wait         (do_wait)
);

bind mcs_sram_1p_256x32 power_probe_table u_power_probe (
  .clk    (clk),
  .rst_n  (1'b1),
  .enable (enable),
  .write  (write)
);

bind mcs_top_sequencer power_probe_sequencer u_power_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .seq_fetch   (seq_fetch),
  .grant       (grant),
  .table_write (table_write),
  .change      (change),
  .prime_load  (prime_load),
  .stop        (stop)
);
