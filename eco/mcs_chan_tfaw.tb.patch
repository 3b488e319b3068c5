diff -ruN a/model/mcs_model_pkg.sv b/model/mcs_model_pkg.sv
--- a/model/mcs_model_pkg.sv
+++ b/model/mcs_model_pkg.sv
@@ -731,6 +731,85 @@
   endclass
 
   // =========================================================================
+  // Backfill ACTs and the next owner's tFAW
+  // =========================================================================
+
+  // An ACT and the request that its bank's next column command names
+  class mcs_act;
+    longint    clock;
+    longint    cycle;
+    int        bank;
+    int        part;
+    mcs_window window;
+
+    function new(longint clock, int bank);
+      this.clock = clock;
+      this.cycle = clock / 2;
+      this.bank  = bank;
+      this.part  = -1;
+    endfunction
+
+    function bit backfill();
+      return window.kind == KIND_IDLE || (window.kind == KIND_PARTITION && window.owner != part);
+    endfunction
+
+    function string describe(longint next_clock);
+      string who = "no request";
+      if (part >= 0 && window != null)
+        who = $sformatf("P%0d %s", part, backfill() ? "backfill" : "owner");
+      return $sformatf("W-%0d bank %0d %s", next_clock - clock, bank, who);
+    endfunction
+  endclass
+
+  // The next owner must get an ACT at the first DRAM clock W of its window.
+  // An ACT at a counts against it when a + tFAW > W, and at most three may.
+  // Only backfill ACTs of the ending window are held to this; owner ACTs,
+  // and ACTs of windows that the rule did not cover, only count.
+  class mcs_faw_rule;
+    mcs_window current;
+    longint    next_clock;
+    int        tfaw;
+    mcs_act    counted [$];
+    int        backfills;
+    int        blocking;
+
+    static function bit applies(mcs_window current, mcs_window next);
+      return !current.endless && next != null && !next.endless && next.kind == KIND_PARTITION;
+    endfunction
+
+    function new(mcs_window current, int tfaw);
+      this.current    = current;
+      this.next_clock = 2 * current.finish();
+      this.tfaw       = tfaw;
+    endfunction
+
+    // ACTs in issue order; each must name its window and request
+    function void judge(mcs_act acts [$]);
+      counted.delete();
+      backfills = 0;
+      blocking  = -1;
+      foreach (acts[i])
+        if (acts[i].clock < next_clock && acts[i].clock + tfaw > next_clock)
+          counted.push_back(acts[i]);
+      foreach (counted[k]) begin
+        if (counted[k].window == null || counted[k].part < 0)
+          continue;
+        if (counted[k].backfill())
+          backfills++;
+        if (k >= 3 && blocking < 0 && counted[k].window == current && counted[k].backfill())
+          blocking = k;
+      end
+    endfunction
+
+    function string listing();
+      string text = "";
+      foreach (counted[k])
+        text = {text, (k == 0) ? "" : ", ", counted[k].describe(next_clock)};
+      return text;
+    endfunction
+  endclass
+
+  // =========================================================================
   // Request intake: checks, budgets, credits and the refusal state
   // =========================================================================
 
diff -ruN a/tb/mcs_tb.f b/tb/mcs_tb.f
--- a/tb/mcs_tb.f
+++ b/tb/mcs_tb.f
@@ -2,9 +2,11 @@
 tb/mcs_tb_scoreboard_pkg.sv
 tb/mcs_tb_dram_check.sv
 tb/mcs_tb_window_check.sv
+tb/mcs_tb_faw_check.sv
 tb/mcs_tb_notice_check.sv
 tb/mcs_tb_issue_check.sv
 tb/mcs_tb_phy.sv
 tb/mcs_tb_req_driver.sv
 tb/mcs_tb_ring_master.sv
+tb/mcs_tb_faw_case.sv
 tb/mcs_tb.sv
diff -ruN a/tb/mcs_tb.sv b/tb/mcs_tb.sv
--- a/tb/mcs_tb.sv
+++ b/tb/mcs_tb.sv
@@ -238,6 +238,19 @@
       .ntc_data  (ntc_data[16 * c +: 16])
     );
 
+    mcs_tb_faw_check #(.CHANNEL(c)) u_faw (
+      .clk       (clk),
+      .rst_n     (rst_n),
+      .address   (dfi_address[c]),
+      .bank      (dfi_bank[c]),
+      .ras_n     (dfi_ras_n[c]),
+      .cas_n     (dfi_cas_n[c]),
+      .we_n      (dfi_we_n[c]),
+      .cs_n      (dfi_cs_n[c]),
+      .ntc_valid (ntc_valid[c]),
+      .ntc_data  (ntc_data[16 * c +: 16])
+    );
+
     mcs_tb_phy #(.CHANNEL(c)) u_phy (
       .clk           (clk),
       .rst_n         (rst_n),
@@ -248,6 +261,8 @@
     );
   end
 
+  mcs_tb_faw_case u_faw_case ();
+
   // =========================================================================
   // Clocks and cycle count
   // =========================================================================
@@ -2553,7 +2568,7 @@
 
     booted = 1;
     if (!(test inside {"workload", "latency", "order", "fit", "owner", "windows", "notice", "init", "refusals",
-                       "random", "resets"})) begin
+                       "random", "resets", "faw_backfill"})) begin
       $display("BENCH FAIL unknown test %s", test);
       $finish;
     end
diff -ruN a/tb/mcs_tb_faw_case.sv b/tb/mcs_tb_faw_case.sv
--- a/tb/mcs_tb_faw_case.sv
+++ b/tb/mcs_tb_faw_case.sv
@@ -0,0 +1,180 @@
+// ===========================================================================
+// mcs_tb_faw_case.sv
+// Directed case: backfill ACTs before the next owner's window
+// ===========================================================================
+
+`timescale 1ns/1ps
+
+module mcs_tb_faw_case;
+  import mcs_model_pkg::*;
+  import mcs_tb_scoreboard_pkg::*;
+
+  // tFAW of 64 DRAM clocks, and of 48 within the guarantee's 49
+  localparam bit [31:0] TIMING0      = 32'h120D_0505;
+  localparam bit [31:0] TIMING1_WIDE = 32'h0305_4003;
+  localparam bit [31:0] TIMING1      = 32'h0305_3003;
+  localparam bit [31:0] TIMING2      = 32'h0004_0503;
+
+  localparam int FILLS     = 6;
+  localparam int NEXT_BANK = 7;
+
+  int     rounds;
+  longint owner_delay_max;
+
+  // =========================================================================
+  // One window change
+  // =========================================================================
+
+  // ACTs of channel c that count against an ACT at DRAM clock next_clock (absolute)
+  function automatic void counting(int c, longint next_clock, output int count, output string listing);
+    int tfaw = sb.timing[c].tfaw;
+    count   = 0;
+    listing = "";
+    for (int i = 0; i < sb.act_clocks[c].size(); i++) begin
+      longint a = sb.act_clocks[c][i];
+      if (a < next_clock && a + tfaw > next_clock) begin
+        listing = {listing, (count == 0) ? "" : ", ", $sformatf("W-%0d", next_clock - a)};
+        count++;
+      end
+    end
+  endfunction
+
+  // Backfill requests to closed banks, or to banks open on another row, wait
+  // in their bank windows through a window of P0, in which no one may
+  // backfill. They open in the short window after it, whose whole length lies
+  // within tFAW of its end. The next owner's row miss waits in bank 7.
+  task automatic change(int c, int next_owner, bit write, bit conflict, int fills [$]);
+    int         reach = conflict ? 1 : 2;
+    mcs_window  hold;
+    mcs_window  w;
+    mcs_request next_miss;
+    mcs_request sent [$];
+    longint     next_clock;
+    int         count;
+    string      listing;
+    longint     owner_act;
+    int         row = 16'h0C00 + 16 * rounds;
+
+    // Every bank closed, then open on another row where asked
+    mcs_tb.wait_window(KIND_MAINTENANCE, 0, 60);
+    mcs_tb.manual(c, CMD_PRE, 0, 15'h0400);
+    mcs_tb.wait_window(KIND_PARTITION, 0, 70);
+    hold = mcs_tb.window_now();
+    if (conflict) begin
+      for (int k = 0; k < FILLS; k++)
+        sent.push_back(mcs_tb.send(0, 0, c, k, row + k, 0));
+      foreach (sent[i])
+        mcs_tb.wait_done(sent[i], 400);
+      sent.delete();
+    end
+    for (int k = 0; k < FILLS; k++)
+      sent.push_back(mcs_tb.send(fills[k % fills.size()], write, c, k, row + k + 8 * conflict, 16 * k));
+    next_miss = mcs_tb.send(next_owner, !write, c, NEXT_BANK, row + 15, 0);
+    foreach (sent[i])
+      mcs_tb.wait_done(sent[i], 1200);
+    mcs_tb.wait_done(next_miss, 600);
+    if (sb.rel(sent[0].accept_raw) + 12 > hold.finish())
+      sb.fail("faw_backfill", $sformatf("channel %0d: backfill requests accepted too late for %s", c, hold.describe()));
+
+    // The ACT at W must meet tFAW, and the case must have reached the rule
+    w          = sb.schedule.find(hold.finish(), sb.now());
+    next_clock = 2 * (w.finish() + sb.base);
+    counting(c, next_clock, count, listing);
+    owner_act = NEVER;
+    foreach (sb.act_clocks[c][i])
+      if (sb.act_clocks[c][i] >= next_clock && owner_act == NEVER)
+        owner_act = sb.act_clocks[c][i];
+    $display("faw_backfill: channel %0d %s%s after %s: ACTs %s before W, next owner's first ACT at W+%0d",
+             c, write ? "writes" : "reads", conflict ? " to open banks" : "", hold.describe(), listing,
+             owner_act - next_clock);
+    if (count > 3)
+      sb.fail("faw_backfill", $sformatf("channel %0d, end of %s: %0d ACTs (%s) count against tFAW %0d, so P%0d gets no ACT at W",
+                                        c, w.describe(), count, listing, sb.timing[c].tfaw, next_owner));
+    if (count < reach)
+      sb.fail("faw_backfill", $sformatf("channel %0d, end of %s: %0d ACTs in the tFAW before W, %0d expected, the case did not reach the rule",
+                                        c, w.describe(), count, reach));
+    if (owner_act == NEVER)
+      sb.fail("faw_backfill", $sformatf("channel %0d: no ACT after the end of %s", c, w.describe()));
+    else if (!conflict && owner_act - next_clock > owner_delay_max)
+      owner_delay_max = owner_act - next_clock;
+    rounds++;
+  endtask
+
+  function automatic void checker_seen(int c, int checked, int reached, int backfills);
+    $display("faw_backfill: channel %0d checker judged %0d window changes, %0d with ACTs counting, %0d backfill ACTs among them",
+             c, checked, reached, backfills);
+    if (reached < rounds / 4 || backfills < rounds / 4)
+      sb.fail("faw_backfill", $sformatf("channel %0d checker saw ACTs counting at %0d window changes only", c, reached));
+  endfunction
+
+  // =========================================================================
+  // Test
+  // =========================================================================
+
+  task automatic run();
+    owner_delay_max = 0;
+    rounds          = 0;
+
+    // Refresh is pushed out, so that the manual PRE all is the only one
+    for (int c = 0; c < 4; c++) begin
+      mcs_tb.reg_write(c + 1, CH_TIMING1, TIMING1_WIDE);
+      mcs_tb.reg_write(c + 1, CH_TIMING3, {8'h00, 16'hFFFF, 8'd91});
+    end
+    mcs_tb.setup(4'hF, 0);
+    mcs_tb.reg_write(0, TOP_CRIT, mcs_tb.crit_value('{0, 4, 4, 0, 1, 1, 1, 1}));
+
+    // P1's window of 30 cycles ends, P2's row miss waits for its own
+    mcs_tb.load_table('{make_entry(0, KIND_PARTITION, 80, 0), make_entry(1, KIND_PARTITION, 30, 0),
+                        make_entry(2, KIND_PARTITION, 80, 0), make_entry(0, KIND_MAINTENANCE, 100, 1)}, 1);
+    mcs_tb.start_table();
+    for (int c = 0; c < 4; c++)
+      for (int k = 0; k < 3; k++)
+        change(c, 2, k == 1, k == 2, '{4, 5, 6, 7});
+
+    // In an idle window the next owner's own requests are backfill as well
+    mcs_tb.load_table('{make_entry(0, KIND_PARTITION, 80, 0), make_entry(0, KIND_IDLE, 30, 0),
+                        make_entry(2, KIND_PARTITION, 80, 0), make_entry(0, KIND_MAINTENANCE, 100, 1)}, 1);
+    mcs_tb.wait_swapped();
+    for (int c = 0; c < 4; c++)
+      change(c, 2, c % 2, c / 2, '{2, 4, 2, 5});
+    $display("FIGURE faw_owner_act_delay %0d", owner_delay_max);
+
+    // Within the guarantee, P1's window of 24 cycles
+    mcs_tb.retime(TIMING0, TIMING1, TIMING2);
+    mcs_tb.load_table('{make_entry(0, KIND_PARTITION, 80, 0), make_entry(1, KIND_PARTITION, 24, 0),
+                        make_entry(2, KIND_PARTITION, 80, 0), make_entry(0, KIND_MAINTENANCE, 100, 1)}, 1);
+    mcs_tb.wait_swapped();
+    for (int c = 0; c < 4; c++)
+      change(c, 2, c % 2, 0, '{4, 5, 6, 7});
+
+    // Random backfill across window changes at tFAW 48, then 64
+    mcs_tb.load_table('{make_entry(1, KIND_PARTITION, 40, 0), make_entry(2, KIND_PARTITION, 24, 0),
+                        make_entry(0, KIND_IDLE, 30, 0), make_entry(1, KIND_PARTITION, 60, 0),
+                        make_entry(0, KIND_MAINTENANCE, 100, 1)}, 1);
+    mcs_tb.wait_swapped();
+    mcs_tb.random_traffic(400, '{1, 2, 4, 5, 6, 7}, 3, 40);
+    mcs_tb.drain(20000);
+    mcs_tb.retime(TIMING0, TIMING1_WIDE, TIMING2);
+    mcs_tb.random_traffic(400, '{1, 2, 4, 5, 6, 7}, 3, 40);
+    mcs_tb.drain(20000);
+
+    // Each channel's checker judged changes with ACTs counting
+    checker_seen(0, mcs_tb.g_channel[0].u_faw.checked, mcs_tb.g_channel[0].u_faw.reached,
+                 mcs_tb.g_channel[0].u_faw.backfills);
+    checker_seen(1, mcs_tb.g_channel[1].u_faw.checked, mcs_tb.g_channel[1].u_faw.reached,
+                 mcs_tb.g_channel[1].u_faw.backfills);
+    checker_seen(2, mcs_tb.g_channel[2].u_faw.checked, mcs_tb.g_channel[2].u_faw.reached,
+                 mcs_tb.g_channel[2].u_faw.backfills);
+    checker_seen(3, mcs_tb.g_channel[3].u_faw.checked, mcs_tb.g_channel[3].u_faw.reached,
+                 mcs_tb.g_channel[3].u_faw.backfills);
+    mcs_tb.expected_completed = 900;
+    mcs_tb.finish_test();
+  endtask
+
+  initial begin
+    wait (mcs_tb.booted);
+    if (mcs_tb.test == "faw_backfill")
+      run();
+  end
+
+endmodule
diff -ruN a/tb/mcs_tb_faw_check.sv b/tb/mcs_tb_faw_check.sv
--- a/tb/mcs_tb_faw_check.sv
+++ b/tb/mcs_tb_faw_check.sv
@@ -0,0 +1,137 @@
+// ===========================================================================
+// mcs_tb_faw_check.sv
+// Next owner's tFAW checker of one channel
+// ===========================================================================
+
+`timescale 1ns/1ps
+
+module mcs_tb_faw_check #(
+  parameter int CHANNEL = 0
+) (
+  input logic             clk,
+  input logic             rst_n,
+  input logic [1:0][14:0] address,
+  input logic [1:0][2:0]  bank,
+  input logic [1:0]       ras_n,
+  input logic [1:0]       cas_n,
+  input logic [1:0]       we_n,
+  input logic [1:0]       cs_n,
+  input logic             ntc_valid,
+  input logic [15:0]      ntc_data
+);
+  import mcs_model_pkg::*;
+  import mcs_tb_scoreboard_pkg::*;
+
+  string     name;
+  mcs_act    acts [$];
+  mcs_act    unnamed [8];
+  int        resets_seen;
+  longint    watch_cycle;
+  int        checked;
+  int        reached;
+  int        backfills;
+
+  initial begin
+    open_scoreboard();
+    name        = $sformatf("faw%0d", CHANNEL);
+    watch_cycle = 0;
+    checked     = 0;
+    reached     = 0;
+    backfills   = 0;
+  end
+
+  // =========================================================================
+  // ACTs and the requests that they open
+  // =========================================================================
+
+  function automatic void sample();
+    longint cycle = sb.now();
+    for (int p = 0; p < 2; p++) begin
+      mcs_cmd_e cmd = decode_command(cs_n[p], ras_n[p], cas_n[p], we_n[p]);
+      int       b   = bank[p];
+      case (cmd)
+        CMD_ACT: begin
+          mcs_act a = new(2 * cycle + p, b);
+          acts.push_back(a);
+          unnamed[b] = a;
+        end
+        CMD_RD, CMD_WR: begin
+          bit [11:0] tag = ntc_data[11:0];
+          if (unnamed[b] != null && ntc_valid === 1'b1 && sb.by_tag.exists(tag))
+            unnamed[b].part = sb.by_tag[tag].part;
+          unnamed[b] = null;
+        end
+        CMD_PRE:
+          for (int k = 0; k < 8; k++)
+            if (address[p][10] || k == b)
+              unnamed[k] = null;
+        default: ;
+      endcase
+    end
+    while (acts.size() > 0 && acts[0].clock < 2 * cycle - 1024)
+      void'(acts.pop_front());
+  endfunction
+
+  // =========================================================================
+  // Window changes
+  // =========================================================================
+
+  function automatic void judge(mcs_window current, mcs_window next);
+    mcs_faw_rule rule = new(current, sb.timing[CHANNEL].tfaw);
+    rule.judge(acts);
+    checked++;
+    if (rule.counted.size() > 0)
+      reached++;
+    backfills += rule.backfills;
+    foreach (rule.counted[k])
+      if (rule.counted[k].window == null || rule.counted[k].part < 0)
+        sb.fail(name, $sformatf("ACT at DRAM clock %0d, %0d before the end of %s, names no request",
+                                rule.counted[k].clock, rule.next_clock - rule.counted[k].clock, current.describe()));
+    if (rule.blocking >= 0)
+      sb.fail(name, $sformatf("end of %s, P%0d next: %0d ACTs count against tFAW %0d at W = DRAM clock %0d (%s); the backfill ACT at W-%0d leaves P%0d no ACT at W",
+                              current.describe(), next.owner, rule.counted.size(), rule.tfaw, rule.next_clock,
+                              rule.listing(), rule.next_clock - rule.counted[rule.blocking].clock, next.owner));
+  endfunction
+
+  function automatic void settle();
+    foreach (acts[i])
+      if (acts[i].window == null) begin
+        acts[i].window = sb.schedule.find(acts[i].cycle, sb.now());
+        if (acts[i].window == null)
+          break;
+      end
+    while (watch_cycle <= sb.now()) begin
+      mcs_window current = sb.schedule.find(watch_cycle, sb.now());
+      mcs_window next;
+      if (current == null)
+        return;
+      if (current.endless) begin
+        watch_cycle = sb.now() + 1;
+        return;
+      end
+      if (sb.now() < current.finish())
+        return;
+      next = sb.schedule.find(current.finish(), sb.now());
+      if (next == null)
+        return;
+      if (mcs_faw_rule::applies(current, next))
+        judge(current, next);
+      watch_cycle = current.finish();
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    if (resets_seen != sb.core_resets) begin
+      resets_seen = sb.core_resets;
+      acts.delete();
+      for (int b = 0; b < 8; b++)
+        unnamed[b] = null;
+      watch_cycle = 0;
+    end
+    if (sb.checking && rst_n && sb.core_up) begin
+      sample();
+      settle();
+    end
+  end
+
+endmodule
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -10,3 +10,4 @@
 +test=refusals +verilator+quiet
 +test=random +seed=1 +verilator+quiet
 +test=random +seed=2 +verilator+quiet
++test=faw_backfill +verilator+quiet
