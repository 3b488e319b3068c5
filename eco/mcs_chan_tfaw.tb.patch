diff -ruN a/model/mcs_model_pkg.sv b/model/mcs_model_pkg.sv
--- a/model/mcs_model_pkg.sv
+++ b/model/mcs_model_pkg.sv
@@ -731,6 +731,100 @@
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
+    function bit named();
+      return part >= 0 && window != null;
+    endfunction
+
+    function bit backfill();
+      return window.kind == KIND_IDLE || (window.kind == KIND_PARTITION && window.owner != part);
+    endfunction
+
+    function string describe(longint next_clock);
+      string who = "no request";
+      if (named())
+        who = $sformatf("P%0d %s", part, backfill() ? "backfill" : "owner");
+      return $sformatf("W-%0d bank %0d %s", next_clock - clock, bank, who);
+    endfunction
+  endclass
+
+  // The next owner's first ACT at DRAM clock W of its window. An ACT at a
+  // counts against it when a + tFAW > W, and one at W meets tFAW while at
+  // most three count.
+  class mcs_faw_rule;
+    mcs_window current;
+    longint    next_clock;
+    int        tfaw;
+    mcs_act    counted [$];
+    mcs_act    newest;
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
+    // ACTs in issue order
+    function void judge(mcs_act acts [$]);
+      counted.delete();
+      newest = null;
+      foreach (acts[i])
+        if (acts[i].clock < next_clock) begin
+          newest = acts[i];
+          if (acts[i].clock + tfaw > next_clock)
+            counted.push_back(acts[i]);
+        end
+    endfunction
+
+    // The guarantee covers a change where the last ACT before W is a backfill ACT
+    function bit covered();
+      return newest != null && newest.named() && newest.backfill();
+    endfunction
+
+    function bit broken();
+      return covered() && counted.size() > 3;
+    endfunction
+
+    // Check of a backfill opening command in DFI cycle c. Cycle c - 1 counts
+    // as if it held an ACT, so only ACTs up to c - 2 are read.
+    function bit allows(mcs_act acts [$], longint cycle);
+      mcs_act earlier [$];
+      foreach (acts[i])
+        if (acts[i].cycle <= cycle - 2)
+          earlier.push_back(acts[i]);
+      return earlier.size() < 2 || earlier[earlier.size() - 2].clock + tfaw <= next_clock;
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
@@ -2,6 +2,7 @@
 tb/mcs_tb_scoreboard_pkg.sv
 tb/mcs_tb_dram_check.sv
 tb/mcs_tb_window_check.sv
+tb/mcs_tb_faw_check.sv
 tb/mcs_tb_notice_check.sv
 tb/mcs_tb_issue_check.sv
 tb/mcs_tb_refresh_rule.sv
@@ -9,4 +10,5 @@
 tb/mcs_tb_phy.sv
 tb/mcs_tb_req_driver.sv
 tb/mcs_tb_ring_master.sv
+tb/mcs_tb_faw_case.sv
 tb/mcs_tb.sv
diff -ruN a/tb/mcs_tb.sv b/tb/mcs_tb.sv
--- a/tb/mcs_tb.sv
+++ b/tb/mcs_tb.sv
@@ -259,6 +259,19 @@
       .cs_n    (dfi_cs_n[c])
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
@@ -269,6 +282,8 @@
     );
   end
 
+  mcs_tb_faw_case u_faw_case ();
+
   // =========================================================================
   // Clocks and cycle count
   // =========================================================================
@@ -1846,6 +1861,7 @@
     // Owner row hit that replaces an entry of P7 in the first cycle of its window
     for (int k = 0; k < 8; k++)
       victim_at_change(k);
+    u_faw_case.run();
     expected_completed = 300;
     finish_test();
   endtask
diff -ruN a/tb/mcs_tb_faw_case.sv b/tb/mcs_tb_faw_case.sv
--- a/tb/mcs_tb_faw_case.sv
+++ b/tb/mcs_tb_faw_case.sv
@@ -0,0 +1,233 @@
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
+  // Short DRAM timings: tRCD 2, tRP 3, tRAS 8, tRC 11, tRRD 3, tFAW 44, tWR 3,
+  // tWTR 1, tRTP 2, CL 3, WL 2, so d = 12 and tFAW is at its limit d + 32
+  localparam bit [31:0] SHORT0 = 32'h0B08_0302;
+  localparam bit [31:0] SHORT1 = 32'h0103_2C03;
+  localparam bit [31:0] SHORT2 = 32'h0002_0302;
+
+  // Reset values with tFAW 49, the limit d + 32, or 46
+  localparam bit [31:0] RESET0   = 32'h120D_0505;
+  localparam bit [31:0] FAW_HOLD = 32'h0305_3103;
+  localparam bit [31:0] FAW_PASS = 32'h0305_2E03;
+  localparam bit [31:0] RESET2   = 32'h0004_0503;
+
+  localparam int OWNER = 1;
+  localparam int NEXT  = 2;
+
+  int rounds;
+
+  // =========================================================================
+  // Timing registers
+  // =========================================================================
+
+  function automatic bit [14:0] mode_register(bit [31:0] timing1, bit [31:0] timing2);
+    bit [2:0] recovery = timing1[23:16] - 1;
+    bit [2:0] latency  = timing2[15:8];
+    return {3'b000, recovery, 1'b0, 1'b0, latency, 1'b0, 3'b011};
+  endfunction
+
+  // A core reset first, because a disable stops the refresh interval without
+  // clearing it. Refresh is pushed out of the case.
+  task automatic restart(bit [31:0] timing0, bit [31:0] timing1, bit [31:0] timing2);
+    mcs_tb.drain(3000);
+    #(mcs_tb.period_ns / 4.0);
+    mcs_tb.rst_n = 1'b0;
+    #(mcs_tb.RESET_NS);
+    mcs_tb.rst_n = 1'b1;
+    mcs_tb.wait_core_up();
+    for (int c = 0; c < 4; c++) begin
+      mcs_tb.reg_write(c + 1, CH_TIMING0, timing0);
+      mcs_tb.reg_write(c + 1, CH_TIMING1, timing1);
+      mcs_tb.reg_write(c + 1, CH_TIMING2, timing2);
+      mcs_tb.reg_write(c + 1, CH_TIMING3, {8'h00, 16'hFFFF, 8'd91});
+    end
+    mcs_tb.reg_write(0, TOP_DRAM_WINDOW, mcs_tb.WINDOW_VALUE);
+    for (int c = 0; c < 4; c++) begin
+      mcs_tb.reg_write(c + 1, CH_CTRL, 32'h2);
+      mcs_tb.manual(c, CMD_PRE, 0, 15'h0400);
+      mcs_tb.manual(c, CMD_MRS, 0, mode_register(timing1, timing2));
+      mcs_tb.enable(c);
+    end
+  endtask
+
+  task automatic retime(bit [31:0] timing0, bit [31:0] timing1, bit [31:0] timing2);
+    mcs_tb.retime(timing0, timing1, timing2);
+    for (int c = 0; c < 4; c++)
+      mcs_tb.reg_write(c + 1, CH_MANUAL, mcs_tb.manual_value(CMD_MRS, 0, mode_register(timing1, timing2)));
+    for (int c = 0; c < 4; c++)
+      mcs_tb.wait_manual(c);
+  endtask
+
+  // =========================================================================
+  // Rounds
+  // =========================================================================
+
+  function automatic longint first_command(mcs_request r);
+    return sb.rel(r.burst0_raw);
+  endfunction
+
+  function automatic string acts_of(int c, mcs_window w);
+    string  text = "";
+    longint next_clock = 2 * (w.finish() + sb.base);
+    for (int i = 0; i < sb.act_clocks[c].size(); i++) begin
+      longint a = sb.act_clocks[c][i];
+      if (a >= 2 * (w.start + sb.base) && a < next_clock)
+        text = {text, $sformatf(" W-%0d", next_clock - a)};
+    end
+    return text;
+  endfunction
+
+  // Every bank closed by a manual PRE all, then P0's window before P1's
+  // window of the given table entry
+  task automatic wait_hold(int entry);
+    mcs_window w;
+    mcs_tb.wait_window(KIND_MAINTENANCE, 0, 60);
+    for (int c = 0; c < 4; c++)
+      mcs_tb.reg_write(c + 1, CH_MANUAL, mcs_tb.manual_value(CMD_PRE, 0, 15'h0400));
+    for (int c = 0; c < 4; c++)
+      mcs_tb.wait_manual(c);
+    forever begin
+      mcs_tb.wait_window(KIND_PARTITION, 0, 60);
+      w = mcs_tb.window_now();
+      if (w.index == entry - 1)
+        return;
+      mcs_tb.wait_cycle(w.finish());
+    end
+  endtask
+
+  // Closed-bank writes of backfill partitions wait through P0's window, in
+  // which no one may backfill, and open at the start of P1's short window
+  task automatic released(bit [3:0] channels, int count, ref mcs_request sent [4][$]);
+    for (int c = 0; c < 4; c++)
+      if (channels[c])
+        for (int k = 0; k < count; k++)
+          sent[c].push_back(mcs_tb.send(4 + k, 1, c, k, 16'h0C00 + 16 * rounds + k, 16 * k));
+  endtask
+
+  // Requests before request held start in P1's window. Request held fits
+  // there but must wait for a later window.
+  function automatic void judge_released(int c, mcs_window w, int held, string label, mcs_request sent [$]);
+    $display("faw_backfill: %s, channel %0d, ACTs%s in %s", label, c, acts_of(c, w), w.describe());
+    foreach (sent[k]) begin
+      bit inside_window = sent[k].complete && first_command(sent[k]) < w.finish();
+      if (k < held && !inside_window)
+        sb.fail("faw_backfill", $sformatf("%s: %s did not start in %s", label, sent[k].describe(), w.describe()));
+      if (k == held && inside_window)
+        sb.fail("faw_backfill", $sformatf("%s: %s started in cycle %0d of %s, where the rule holds it", label,
+                                          sent[k].describe(), first_command(sent[k]), w.describe()));
+    end
+  endfunction
+
+  // P4 opens bank 0 and P7 bank 7, and the next owner's row hit behind P7's
+  // read is held by the rule. The owner's row hit to bank 7 then finds the
+  // bank window full and evicts the held entry.
+  task automatic evicted(int c, output mcs_request sent [$]);
+    sent.push_back(mcs_tb.send(4, 1, c, 0, 16'h0D00 + 16 * rounds, 0));
+    sent.push_back(mcs_tb.send(7, 0, c, 7, 16'h0D08 + 16 * rounds, 0));
+    mcs_tb.cycles(12);
+    sent.push_back(mcs_tb.send(NEXT, 0, c, 7, 16'h0D08 + 16 * rounds, 10'h040));
+  endtask
+
+  function automatic void judge_evicted(int c, mcs_window w, mcs_request sent [$]);
+    $display("faw_backfill: eviction, channel %0d, ACTs%s in %s; P%0d row hit from cycle %0d, P%0d from %0d", c,
+             acts_of(c, w), w.describe(), OWNER, first_command(sent[3]), NEXT, first_command(sent[2]));
+    foreach (sent[k])
+      if (!sent[k].complete)
+        return;
+    if (first_command(sent[3]) >= w.finish())
+      sb.fail("faw_backfill", $sformatf("eviction: owner %s did not start in %s", sent[3].describe(), w.describe()));
+    if (first_command(sent[2]) < w.finish())
+      sb.fail("faw_backfill", $sformatf("eviction: held %s started in cycle %0d of %s", sent[2].describe(),
+                                        first_command(sent[2]), w.describe()));
+  endfunction
+
+  task automatic settle_round(mcs_request sent [4][$], output mcs_window w, input mcs_window hold);
+    for (int c = 0; c < 4; c++)
+      foreach (sent[c][i])
+        mcs_tb.wait_done(sent[c][i], 1200);
+    w = sb.schedule.find(hold.finish(), sb.now());
+    rounds++;
+  endtask
+
+  // =========================================================================
+  // Case
+  // =========================================================================
+
+  function automatic void checker_seen(int c, int changes, int openings, int conflicts);
+    $display("faw_backfill: channel %0d checker judged %0d window changes, %0d backfill openings, %0d conflicts",
+             c, changes, openings, conflicts);
+    if (changes == 0 || openings == 0)
+      sb.fail("faw_backfill", $sformatf("channel %0d checker judged no window change or no backfill opening", c));
+  endfunction
+
+  task automatic run();
+    mcs_request sent [4][$];
+    mcs_window  hold;
+    mcs_window  w;
+    rounds = 0;
+    restart(SHORT0, SHORT1, SHORT2);
+    mcs_tb.reg_write(0, TOP_CRIT, mcs_tb.crit_value('{0, 4, 2, 0, 1, 1, 1, 1}));
+    mcs_tb.load_table('{make_entry(0, KIND_PARTITION, 80, 0), make_entry(OWNER, KIND_PARTITION, 24, 0),
+                        make_entry(NEXT, KIND_PARTITION, 80, 0), make_entry(0, KIND_MAINTENANCE, 100, 0),
+                        make_entry(0, KIND_PARTITION, 80, 0), make_entry(OWNER, KIND_PARTITION, 25, 0),
+                        make_entry(NEXT, KIND_PARTITION, 80, 0), make_entry(0, KIND_MAINTENANCE, 100, 1)}, 1);
+    mcs_tb.start_table();
+
+    // Short timings: ACTs at W-46, W-43 and W-40, and the fourth would fit at W-18
+    wait_hold(1);
+    hold = mcs_tb.window_now();
+    released(4'hF, 4, sent);
+    settle_round(sent, w, hold);
+    for (int c = 0; c < 4; c++)
+      judge_released(c, w, 3, "short timings", sent[c]);
+
+    // Reset timings: ACTs at W-48 and W-45, so the third request is held at
+    // tFAW 49 and not at 46
+    retime(RESET0, FAW_HOLD, RESET2);
+    wait_hold(5);
+    hold = mcs_tb.window_now();
+    foreach (sent[c])
+      sent[c].delete();
+    released(4'h3, 3, sent);
+    evicted(2, sent[2]);
+    evicted(3, sent[3]);
+    mcs_tb.wait_cycle(hold.finish());
+    for (int c = 2; c < 4; c++)
+      sent[c].push_back(mcs_tb.send(OWNER, 1, c, 7, 16'h0D08 + 16 * rounds, 10'h080));
+    settle_round(sent, w, hold);
+    for (int c = 0; c < 2; c++)
+      judge_released(c, w, 2, "tFAW 49", sent[c]);
+    for (int c = 2; c < 4; c++)
+      judge_evicted(c, w, sent[c]);
+
+    retime(RESET0, FAW_PASS, RESET2);
+    wait_hold(5);
+    hold = mcs_tb.window_now();
+    foreach (sent[c])
+      sent[c].delete();
+    released(4'h3, 3, sent);
+    settle_round(sent, w, hold);
+    for (int c = 0; c < 2; c++)
+      judge_released(c, w, 3, "tFAW 46", sent[c]);
+
+    checker_seen(0, mcs_tb.g_channel[0].u_faw.changes, mcs_tb.g_channel[0].u_faw.checked_openings,
+                 mcs_tb.g_channel[0].u_faw.conflicts);
+    checker_seen(1, mcs_tb.g_channel[1].u_faw.changes, mcs_tb.g_channel[1].u_faw.checked_openings,
+                 mcs_tb.g_channel[1].u_faw.conflicts);
+    checker_seen(2, mcs_tb.g_channel[2].u_faw.changes, mcs_tb.g_channel[2].u_faw.checked_openings,
+                 mcs_tb.g_channel[2].u_faw.conflicts);
+    checker_seen(3, mcs_tb.g_channel[3].u_faw.changes, mcs_tb.g_channel[3].u_faw.checked_openings,
+                 mcs_tb.g_channel[3].u_faw.conflicts);
+  endtask
+
+endmodule
diff -ruN a/tb/mcs_tb_faw_check.sv b/tb/mcs_tb_faw_check.sv
--- a/tb/mcs_tb_faw_check.sv
+++ b/tb/mcs_tb_faw_check.sv
@@ -0,0 +1,272 @@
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
+  // A row command before a bank's next column, and whether it was a PRE
+  typedef struct {
+    longint cycle;
+    bit     precharge;
+  } row_step_t;
+
+  // The request that a first burst names, with the row commands before it
+  class opening;
+    bit [11:0] tag;
+    int        part;
+    longint    column_cycle;
+    row_step_t steps [$];
+    int        tfaw;
+  endclass
+
+  // A single-bank PRE and the first other row command before its bank's ACT
+  class precharge_gap;
+    longint cycle;
+    int     bank;
+    bit     closed;
+    string  intruder;
+  endclass
+
+  string        name;
+  mcs_act       acts [$];
+  mcs_act       unnamed [8];
+  row_step_t    steps [8][$];
+  opening       openings [$];
+  precharge_gap gaps [$];
+  int           resets_seen;
+  longint       watch_cycle;
+  int           changes;
+  int           covered;
+  int           checked_openings;
+  int           conflicts;
+
+  initial begin
+    open_scoreboard();
+    name             = $sformatf("faw%0d", CHANNEL);
+    watch_cycle      = 0;
+    changes          = 0;
+    covered          = 0;
+    checked_openings = 0;
+    conflicts        = 0;
+  end
+
+  // =========================================================================
+  // Commands
+  // =========================================================================
+
+  function automatic void row_command(longint cycle, int b, bit precharge);
+    row_step_t step;
+    step.cycle     = cycle;
+    step.precharge = precharge;
+    steps[b].push_back(step);
+  endfunction
+
+  function automatic void other_row_command(longint cycle, int b, string what);
+    foreach (gaps[i])
+      if (!gaps[i].closed && gaps[i].bank != b && gaps[i].intruder == "")
+        gaps[i].intruder = $sformatf("%s bank %0d in cycle %0d", what, b, cycle);
+  endfunction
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
+          other_row_command(cycle, b, "ACT");
+          foreach (gaps[i])
+            if (!gaps[i].closed && gaps[i].bank == b)
+              gaps[i].closed = 1;
+          row_command(cycle, b, 0);
+        end
+        CMD_RD, CMD_WR: begin
+          bit [11:0] tag = ntc_data[11:0];
+          if (ntc_valid === 1'b1 && sb.by_tag.exists(tag)) begin
+            if (unnamed[b] != null)
+              unnamed[b].part = sb.by_tag[tag].part;
+            if (ntc_data[13] == 1'b0) begin
+              opening o = new();
+              o.tag          = tag;
+              o.part         = sb.by_tag[tag].part;
+              o.column_cycle = cycle;
+              o.steps        = steps[b];
+              o.tfaw         = sb.timing[CHANNEL].tfaw;
+              openings.push_back(o);
+            end
+          end
+          unnamed[b] = null;
+          steps[b].delete();
+        end
+        CMD_PRE:
+          if (address[p][10]) begin
+            for (int k = 0; k < 8; k++) begin
+              unnamed[k] = null;
+              steps[k].delete();
+            end
+          end else begin
+            precharge_gap g = new();
+            other_row_command(cycle, b, "PRE");
+            foreach (gaps[i])
+              if (!gaps[i].closed && gaps[i].bank == b)
+                gaps[i].closed = 1;
+            g.cycle = cycle;
+            g.bank  = b;
+            gaps.push_back(g);
+            unnamed[b] = null;
+            row_command(cycle, b, 1);
+          end
+        default: ;
+      endcase
+    end
+    while (acts.size() > 0 && acts[0].clock < 2 * cycle - 1024)
+      void'(acts.pop_front());
+  endfunction
+
+  // =========================================================================
+  // Openings and conflicts
+  // =========================================================================
+
+  // A PRE in a maintenance window is a manual command and opens no request
+  function automatic int judge_opening(opening o);
+    longint    cycle = o.column_cycle;
+    mcs_window w;
+    mcs_window next;
+    foreach (o.steps[k]) begin
+      mcs_window at = sb.schedule.find(o.steps[k].cycle, sb.now());
+      if (at == null)
+        return 0;
+      if (!o.steps[k].precharge || at.kind != KIND_MAINTENANCE) begin
+        cycle = o.steps[k].cycle;
+        break;
+      end
+    end
+    w = sb.schedule.find(cycle, sb.now());
+    if (w == null)
+      return 0;
+    if (w.endless)
+      return 1;
+    next = sb.schedule.find(w.finish(), sb.now());
+    if (next == null)
+      return 0;
+
+    if (cycle == w.start)
+      sb.fail(name, $sformatf("tag %03h of P%0d opened in cycle %0d, the first of %s", o.tag, o.part, cycle,
+                              w.describe()));
+    else if ((w.kind == KIND_IDLE || (w.kind == KIND_PARTITION && w.owner != o.part)) &&
+             mcs_faw_rule::applies(w, next)) begin
+      mcs_faw_rule rule = new(w, o.tfaw);
+      checked_openings++;
+      if (!rule.allows(acts, cycle))
+        sb.fail(name, $sformatf("backfill tag %03h of P%0d opened in cycle %0d of %s, P%0d next: the second-newest ACT up to cycle %0d leaves tFAW %0d after W = DRAM clock %0d",
+                                o.tag, o.part, cycle, w.describe(), next.owner, cycle - 2, o.tfaw, rule.next_clock));
+    end
+    return 1;
+  endfunction
+
+  function automatic int judge_gap(precharge_gap g);
+    mcs_window w = sb.schedule.find(g.cycle, sb.now());
+    if (w == null)
+      return 0;
+    if (w.kind == KIND_MAINTENANCE)
+      return 1;
+    if (!g.closed)
+      return 0;
+    conflicts++;
+    if (g.intruder != "")
+      sb.fail(name, $sformatf("%s between the PRE of bank %0d in cycle %0d and its ACT, in %s", g.intruder, g.bank,
+                              g.cycle, w.describe()));
+    return 1;
+  endfunction
+
+  // =========================================================================
+  // Window changes
+  // =========================================================================
+
+  function automatic void judge_change(mcs_window current, mcs_window next);
+    mcs_faw_rule rule = new(current, sb.timing[CHANNEL].tfaw);
+    rule.judge(acts);
+    changes++;
+    foreach (rule.counted[k])
+      if (!rule.counted[k].named())
+        sb.fail(name, $sformatf("ACT at DRAM clock %0d, %0d before the end of %s, names no request",
+                                rule.counted[k].clock, rule.next_clock - rule.counted[k].clock, current.describe()));
+    if (rule.covered() && rule.counted.size() > 0)
+      covered++;
+    if (rule.broken())
+      sb.fail(name, $sformatf("end of %s, P%0d next: %0d ACTs count against tFAW %0d at W = DRAM clock %0d (%s), the last a backfill ACT, so P%0d gets no ACT at W",
+                              current.describe(), next.owner, rule.counted.size(), rule.tfaw, rule.next_clock,
+                              rule.listing(), next.owner));
+  endfunction
+
+  function automatic void settle();
+    foreach (acts[i])
+      if (acts[i].window == null) begin
+        acts[i].window = sb.schedule.find(acts[i].cycle, sb.now());
+        if (acts[i].window == null)
+          break;
+      end
+    while (openings.size() > 0 && judge_opening(openings[0]))
+      void'(openings.pop_front());
+    while (gaps.size() > 0 && judge_gap(gaps[0]))
+      void'(gaps.pop_front());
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
+        judge_change(current, next);
+      watch_cycle = current.finish();
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    if (resets_seen != sb.core_resets) begin
+      resets_seen = sb.core_resets;
+      acts.delete();
+      openings.delete();
+      gaps.delete();
+      for (int b = 0; b < 8; b++) begin
+        unnamed[b] = null;
+        steps[b].delete();
+      end
+      watch_cycle = 0;
+    end
+    if (sb.checking && rst_n && sb.core_up) begin
+      sample();
+      settle();
+    end
+  end
+
+endmodule
