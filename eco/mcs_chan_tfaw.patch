diff -ruN a/rtl/mcs_chan.f b/rtl/mcs_chan.f
--- a/rtl/mcs_chan.f
+++ b/rtl/mcs_chan.f
@@ -6,6 +6,7 @@
 rtl/mcs_chan_timing_counter.sv
 rtl/mcs_chan_queue_write.sv
 rtl/mcs_chan_queue_read.sv
+rtl/mcs_chan_faw_guard.sv
 rtl/mcs_chan_window.sv
 rtl/mcs_chan_bank_timer.sv
 rtl/mcs_chan_slot_fit.sv
diff -ruN a/rtl/mcs_chan.sv b/rtl/mcs_chan.sv
--- a/rtl/mcs_chan.sv
+++ b/rtl/mcs_chan.sv
@@ -334,6 +334,7 @@
   logic [14:0]     selected_row;
   logic [9:0]      selected_column;
   logic            selected_burst;
+  logic [9:0]      faw_second;
 
   mcs_chan_window #(.D(D)) u_window (
     .clk             (clk),
@@ -361,6 +362,7 @@
     .slot_next_owner (slot_next_owner_q),
     .slot_next_kind  (slot_next_kind_q),
     .slot_next_mask  (slot_next_mask_q),
+    .faw_second      (faw_second),
     .entry_valid     (entry_valid),
     .entry_started   (entry_started),
     .entry_need_act  (entry_need_act),
@@ -574,6 +576,7 @@
     .any_ready_p0           (any_ready_p0),
     .any_ready_p1           (any_ready_p1),
     .act_after_precharge_ok (act_after_precharge_ok),
+    .faw_second             (faw_second),
     .settle                 (settle),
     .bank_open              (bank_open),
     .bank_row               (bank_row)
diff -ruN a/rtl/mcs_chan_bank_timer.sv b/rtl/mcs_chan_bank_timer.sv
--- a/rtl/mcs_chan_bank_timer.sv
+++ b/rtl/mcs_chan_bank_timer.sv
@@ -49,6 +49,7 @@
   output logic             any_ready_p0,
   output logic             any_ready_p1,
   output logic             act_after_precharge_ok,
+  output logic [9:0]       faw_second,
 
   // Bank state
   output logic [7:0]       settle,
@@ -271,6 +272,8 @@
   assign act_ready_p0 = rrd_ready_p0 & faw_ready_p0;
   assign act_ready_p1 = rrd_ready_p1 & faw_ready_p1;
 
+  assign faw_second = faw_count[1];
+
   // ==========================================================================
   // ACT after a precharge opened now
   // ==========================================================================
diff -ruN a/rtl/mcs_chan_faw_guard.sv b/rtl/mcs_chan_faw_guard.sv
--- a/rtl/mcs_chan_faw_guard.sv
+++ b/rtl/mcs_chan_faw_guard.sv
@@ -0,0 +1,44 @@
+// ===========================================================================
+// mcs_chan_faw_guard.sv
+// Backfill ACTs held back for the next owner's tFAW
+// ===========================================================================
+
+module mcs_chan_faw_guard
+  import mcs_chan_pkg::*;
+#(
+  parameter int N = 32
+) (
+  // Registered window fields and ACT history
+  input  logic [11:0]  slot_left,
+  input  logic [1:0]   slot_next_kind,
+  input  logic [9:0]   faw_second,
+
+  // Next state of the entry flags
+  input  logic [N-1:0] fill_next,
+  output logic [N-1:0] fill_guarded
+);
+
+  logic        next_owned;
+  logic        window_last;
+  logic [12:0] next_start;
+  logic        room;
+
+  // The flags are used one cycle later, and an ACT may be issued in between,
+  // so the second-newest ACT of now stands for the third-newest of the next
+  // decision. It must leave tFAW by the next window's first DRAM clock, which
+  // is twice slot_left DRAM clocks ahead.
+  assign next_owned = (slot_next_kind == KIND_PARTITION);
+  assign next_start = {slot_left, 1'b0};
+
+  // In the last cycle the flags are taken for the next window, whose own end
+  // is not known yet. They pass, because a window's first cycle opens no
+  // request (its fit flags are 0).
+  assign window_last = (slot_left == 12'd1);
+
+  assign room = ~next_owned | window_last | ({3'b0, faw_second} <= next_start);
+
+  // Row hits are held as well. Their row state for the next cycle settles
+  // only at the end of the cycle, too late to join the flag.
+  assign fill_guarded = fill_next & {N{room}};
+
+endmodule
diff -ruN a/rtl/mcs_chan_window.sv b/rtl/mcs_chan_window.sv
--- a/rtl/mcs_chan_window.sv
+++ b/rtl/mcs_chan_window.sv
@@ -46,6 +46,9 @@
   input  logic [1:0]           slot_next_kind,
   input  logic [7:0]           slot_next_mask,
 
+  // ACT history
+  input  logic [9:0]           faw_second,
+
   // Entry state
   output logic [N-1:0]         entry_valid,
   output logic [N-1:0]         entry_started,
@@ -112,6 +115,9 @@
   // Entries
   // ==========================================================================
 
+  logic [N-1:0] fill_next;
+  logic [N-1:0] fill_guarded;
+
   assign entry_free    = select & entry_burst & {N{select_column}};
   assign entry_closing = select & ~entry_burst & {N{select_column}};
 
@@ -161,6 +167,9 @@
 
     assign part_source  = insert[entry] ? insert_part : entry_part[entry];
     assign row_source   = insert[entry] ? insert_row : entry_row[entry];
+
+    assign fill_next[entry] = part_fill[part_source];
+
     always_comb begin
       pointer_free = 1'b0;
       for (int other = 0; other < D; other++) begin
@@ -214,7 +223,7 @@
         entry_hit[entry]    <= bank_open[BANK] & (row_source == bank_row[BANK]);
         entry_closed[entry] <= ~bank_open[BANK];
         entry_own[entry]    <= part_own[part_source];
-        entry_fill[entry]   <= part_fill[part_source];
+        entry_fill[entry]   <= fill_guarded[entry];
       end
     end
 
@@ -247,6 +256,18 @@
   end
 
   // ==========================================================================
+  // Backfill ACTs against the next owner's tFAW
+  // ==========================================================================
+
+  mcs_chan_faw_guard #(.N(N)) u_faw_guard (
+    .slot_left      (slot_left),
+    .slot_next_kind (slot_next_kind),
+    .faw_second     (faw_second),
+    .fill_next      (fill_next),
+    .fill_guarded   (fill_guarded)
+  );
+
+  // ==========================================================================
   // Selected entry
   // ==========================================================================
 
