// ===========================================================================
// mcs_model_pkg.sv
// Reference model of the scheduler's observable behaviour
// ===========================================================================

package mcs_model_pkg;

  // =========================================================================
  // Encodings
  // =========================================================================

  localparam longint NEVER   = -64'sd1000000000;
  localparam longint FOREVER = 64'sd4000000000000000000;

  typedef enum int {
    CMD_NONE,
    CMD_NOP,
    CMD_ACT,
    CMD_RD,
    CMD_WR,
    CMD_PRE,
    CMD_REF,
    CMD_MRS,
    CMD_ILLEGAL
  } mcs_cmd_e;

  localparam int KIND_PARTITION   = 0;
  localparam int KIND_MAINTENANCE = 1;
  localparam int KIND_IDLE        = 2;

  localparam int CAUSE_BUDGET  = 0;
  localparam int CAUSE_QUEUE   = 1;
  localparam int CAUSE_ADDRESS = 2;
  localparam int CAUSE_ORDER   = 3;
  localparam int FORWARD       = 4;

  localparam int ECC_NONE      = 0;
  localparam int ECC_CORRECTED = 1;
  localparam int ECC_DROPPED   = 2;

  localparam int CREDITS       = 32;
  localparam int BUDGET_RESET  = 16'hFFFF;

  // Tolerances for internal latencies that the interface leaves open
  localparam int RETURN_EARLY  = 2;
  localparam int RETURN_LATE   = 6;
  localparam int RELOAD_EARLY  = 12;
  localparam int RELOAD_LATE   = 8;
  localparam int SAMPLE_EARLY  = 12;
  localparam int SAMPLE_LATE   = 6;

  function automatic mcs_cmd_e decode_command(logic cs_n, logic ras_n, logic cas_n, logic we_n);
    if (cs_n === 1'b1)
      return CMD_NONE;
    if (cs_n !== 1'b0)
      return CMD_ILLEGAL;
    case ({ras_n, cas_n, we_n})
      3'b111:  return CMD_NOP;
      3'b011:  return CMD_ACT;
      3'b101:  return CMD_RD;
      3'b100:  return CMD_WR;
      3'b010:  return CMD_PRE;
      3'b001:  return CMD_REF;
      3'b000:  return CMD_MRS;
      default: return CMD_ILLEGAL;
    endcase
  endfunction

  function automatic bit is_command(mcs_cmd_e cmd);
    return !(cmd inside {CMD_NONE, CMD_NOP});
  endfunction

  function automatic string command_name(mcs_cmd_e cmd);
    case (cmd)
      CMD_NONE: return "DES";
      CMD_NOP:  return "NOP";
      CMD_ACT:  return "ACT";
      CMD_RD:   return "RD";
      CMD_WR:   return "WR";
      CMD_PRE:  return "PRE";
      CMD_REF:  return "REF";
      CMD_MRS:  return "MRS";
      default:  return "ILLEGAL";
    endcase
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      CAUSE_BUDGET:  return "budget";
      CAUSE_QUEUE:   return "queue";
      CAUSE_ADDRESS: return "address";
      CAUSE_ORDER:   return "order";
      FORWARD:       return "forward";
      default:       return "?";
    endcase
  endfunction

  // Bits flipped below bit 51 decide the outcome; bits 63 to 51 carry no code
  function automatic int ecc_outcome(bit double_error, int bit_index);
    int flips;
    flips = (bit_index <= 50) ? 1 : 0;
    if (double_error && ((bit_index + 1) % 64) <= 50)
      flips++;
    if (flips == 0)
      return ECC_NONE;
    if (flips == 1)
      return ECC_CORRECTED;
    return ECC_DROPPED;
  endfunction

  // =========================================================================
  // Request descriptor
  // =========================================================================

  class mcs_request;
    bit [2:0]  part;
    bit        write;
    bit [11:0] tag;
    bit [39:0] addr;

    int        id;
    longint    accept_raw;
    longint    forward_seq;
    bit        forwarded;
    bit        lost;
    bit        complete;
    bit        dropped;
    bit        burst0_done;
    longint    burst0_raw;
    longint    burst1_raw;
    int        ecc_expect;
    int        ecc_bits [$];
    int        final_cause;
    int        seen_verdict;
    longint    present_raw;

    function new(bit [2:0] part = 0, bit write = 0, bit [11:0] tag = 0, bit [39:0] addr = 0);
      this.part        = part;
      this.write       = write;
      this.tag         = tag;
      this.addr        = addr;
      this.final_cause = -1;
      this.seen_verdict = -1;
      this.present_raw  = FOREVER;
      this.ecc_expect  = ECC_NONE;
    endfunction

    function bit [8:0]  window_bits(); return addr[39:31]; endfunction
    function bit [14:0] row();         return addr[30:16]; endfunction
    function bit [2:0]  bank();        return addr[15:13]; endfunction
    function bit [1:0]  channel();     return addr[12:11]; endfunction
    function bit [9:0]  column();      return addr[10:1];  endfunction

    function bit [55:0] descriptor();
      return {part, write, tag, addr};
    endfunction

    function bit [43:0] entry();
      return {part, write, tag, bank(), row(), column()};
    endfunction

    function bit same_address(mcs_request other);
      return part == other.part && channel() == other.channel() && bank() == other.bank() &&
             row() == other.row() && column() >> 4 == other.column() >> 4;
    endfunction

    function string describe();
      return $sformatf("P%0d %s tag %03h ch %0d bank %0d row %0h col %03h", part,
                       write ? "WR" : "RD", tag, channel(), bank(), row(), column());
    endfunction

    static function bit [39:0] make_address(bit [8:0] window, bit [14:0] row, bit [2:0] bank,
                                            bit [1:0] channel, bit [9:0] column);
      return {window, row, bank, channel, column, 1'b0};
    endfunction
  endclass

  // =========================================================================
  // DRAM timing registers
  // =========================================================================

  class mcs_timing;
    int trcd, trp, tras, trc;
    int trrd, tfaw, twr, twtr;
    int trtp, cl, wl;
    int trfc, trefi;

    function new();
      reset();
    endfunction

    function void reset();
      trcd  = 5;
      trp   = 5;
      tras  = 13;
      trc   = 18;
      trrd  = 3;
      tfaw  = 14;
      twr   = 5;
      twtr  = 3;
      trtp  = 3;
      cl    = 5;
      wl    = 4;
      trfc  = 91;
      trefi = 2145;
    endfunction

    function void write_register(int number, bit [31:0] value);
      case (number)
        1: begin
          trcd = value[7:0];
          trp  = value[15:8];
          tras = value[23:16];
          trc  = value[31:24];
        end
        2: begin
          trrd = value[7:0];
          tfaw = value[15:8];
          twr  = value[23:16];
          twtr = value[31:24];
        end
        3: begin
          trtp = value[7:0];
          cl   = value[15:8];
          wl   = value[23:16];
        end
        4: begin
          trfc  = value[7:0];
          trefi = value[23:8];
        end
        default: ;
      endcase
    endfunction

    function int rd_to_pre(); return 2 + ((trtp > 2) ? trtp : 2); endfunction
    function int wr_to_pre(); return wl + 4 + twr;               endfunction
    function int rd_to_wr();  return cl + 4 + 2 - wl;            endfunction
    function int wr_to_rd();  return wl + 4 + twtr;              endfunction

    function longint data_end(bit write, longint t);
      return t + (write ? wl : cl) + 4;
    endfunction
  endclass

  // =========================================================================
  // DRAM bank state and timing legality
  // =========================================================================

  class mcs_dram_model;
    mcs_timing timing;
    bit        open     [8];
    int        open_row [8];
    longint    last_act [8];
    longint    last_pre [8];
    int        pre_gap  [8];
    longint    last_rd  [8];
    longint    last_wr  [8];
    longint    act_history [$];
    longint    last_rd_any;
    longint    last_wr_any;
    longint    last_ref;
    longint    last_mrs;

    function new(mcs_timing timing);
      this.timing = timing;
      for (int b = 0; b < 8; b++) begin
        open[b]     = 0;
        open_row[b] = -1;
        last_act[b] = NEVER;
        last_pre[b] = NEVER;
        pre_gap[b]  = 0;
        last_rd[b]  = NEVER;
        last_wr[b]  = NEVER;
      end
      last_rd_any  = NEVER;
      last_wr_any  = NEVER;
      last_ref     = NEVER;
      last_mrs     = NEVER;
    endfunction

    function bit all_closed();
      foreach (open[b])
        if (open[b])
          return 0;
      return 1;
    endfunction

    local function void need(ref string errors, input longint distance, input int minimum,
                             input string rule);
      if (distance < minimum)
        errors = {errors, $sformatf(" [%s %0d < %0d]", rule, distance, minimum)};
    endfunction

    local function void later(ref longint at, input longint clock);
      if (clock > at)
        at = clock;
    endfunction

    // First DRAM clock at which the command meets every rule of the table
    function longint earliest(mcs_cmd_e cmd, int bank, int address);
      longint at = NEVER;
      later(at, last_ref + timing.trfc);
      later(at, last_mrs + 2);
      case (cmd)
        CMD_ACT: begin
          later(at, last_act[bank] + timing.trc);
          for (int b = 0; b < 8; b++)
            if (b != bank)
              later(at, last_act[b] + timing.trrd);
          if (act_history.size() >= 4)
            later(at, act_history[act_history.size() - 4] + timing.tfaw);
          later(at, last_pre[bank] + timing.trp + pre_gap[bank]);
        end
        CMD_RD, CMD_WR: begin
          later(at, last_act[bank] + timing.trcd);
          if (cmd == CMD_RD) begin
            later(at, last_rd_any + 4);
            later(at, last_wr_any + timing.wr_to_rd());
          end else begin
            later(at, last_wr_any + 4);
            later(at, last_rd_any + timing.rd_to_wr());
          end
        end
        CMD_PRE:
          for (int b = 0; b < 8; b++)
            if ((address[10] || b == bank) && open[b]) begin
              later(at, last_act[b] + timing.tras);
              later(at, last_rd[b] + timing.rd_to_pre());
              later(at, last_wr[b] + timing.wr_to_pre());
            end
        CMD_REF, CMD_MRS:
          for (int b = 0; b < 8; b++) begin
            later(at, last_pre[b] + timing.trp + pre_gap[b]);
            later(at, last_act[b] + timing.trc);
          end
        default: ;
      endcase
      return at;
    endfunction

    // Apply one command at DRAM clock t; the result lists the broken rules
    function string apply(mcs_cmd_e cmd, int bank, int address, longint t);
      string errors = "";
      if (!is_command(cmd))
        return errors;
      if (cmd == CMD_ILLEGAL)
        return " [illegal command code]";
      need(errors, t - last_ref, timing.trfc, "REF to any tRFC");
      need(errors, t - last_mrs, 2, "MRS to any");
      case (cmd)
        CMD_ACT: begin
          if (open[bank])
            errors = {errors, $sformatf(" [ACT to open bank %0d]", bank)};
          need(errors, t - last_act[bank], timing.trc, "ACT to ACT same bank tRC");
          for (int b = 0; b < 8; b++)
            if (b != bank)
              need(errors, t - last_act[b], timing.trrd, "ACT to ACT tRRD");
          if (act_history.size() >= 4)
            need(errors, t - act_history[act_history.size() - 4], timing.tfaw, "five ACT tFAW");
          need(errors, t - last_pre[bank], timing.trp + pre_gap[bank], "PRE to ACT tRP");
          open[bank]     = 1;
          open_row[bank] = address;
          last_act[bank] = t;
          act_history.push_back(t);
          if (act_history.size() > 4)
            void'(act_history.pop_front());
        end
        CMD_RD, CMD_WR: begin
          if (!open[bank])
            errors = {errors, $sformatf(" [column command to closed bank %0d]", bank)};
          need(errors, t - last_act[bank], timing.trcd, "ACT to column tRCD");
          if (cmd == CMD_RD) begin
            need(errors, t - last_rd_any, 4, "RD to RD");
            need(errors, t - last_wr_any, timing.wr_to_rd(), "WR to RD");
            last_rd[bank] = t;
            last_rd_any   = t;
          end else begin
            need(errors, t - last_wr_any, 4, "WR to WR");
            need(errors, t - last_rd_any, timing.rd_to_wr(), "RD to WR");
            last_wr[bank] = t;
            last_wr_any   = t;
          end
        end
        CMD_PRE: begin
          for (int b = 0; b < 8; b++) begin
            if (!(address[10] || b == bank))
              continue;
            if (open[b]) begin
              need(errors, t - last_act[b], timing.tras, "ACT to PRE tRAS");
              need(errors, t - last_rd[b], timing.rd_to_pre(), "RD to PRE");
              need(errors, t - last_wr[b], timing.wr_to_pre(), "WR to PRE");
            end
            open[b]     = 0;
            open_row[b] = -1;
            last_pre[b] = t;
            pre_gap[b]  = address[10] ? 1 : 0;
          end
        end
        CMD_REF: begin
          if (!all_closed())
            errors = {errors, " [REF with a bank open]"};
          for (int b = 0; b < 8; b++) begin
            need(errors, t - last_pre[b], timing.trp + pre_gap[b], "PRE to REF tRP");
            need(errors, t - last_act[b], timing.trc, "ACT to REF tRC");
          end
          last_ref = t;
        end
        CMD_MRS: begin
          if (!all_closed())
            errors = {errors, " [MRS with a bank open]"};
          for (int b = 0; b < 8; b++)
            need(errors, t - last_pre[b], timing.trp + pre_gap[b], "PRE to MRS tRP");
          last_mrs = t;
        end
        default: ;
      endcase
      return errors;
    endfunction
  endclass

  // =========================================================================
  // Slot table and window sequence
  // =========================================================================

  class mcs_window;
    longint start;
    longint length;
    int     index;
    int     owner;
    int     kind;
    int     pass;
    bit     endless;
    bit     last;
    int     table_index;
    int     raw_kind;

    function longint finish();
      return endless ? FOREVER : start + length;
    endfunction

    function string describe();
      if (endless)
        return "stopped (maintenance, no end)";
      return $sformatf("pass %0d entry %0d kind %0d owner %0d [%0d, %0d)", pass, index, kind,
                       owner, start, finish());
    endfunction
  endclass

  function automatic int entry_kind(bit [31:0] entry);
    return (entry[4:3] == 2'd3) ? KIND_IDLE : int'(entry[4:3]);
  endfunction

  function automatic int entry_length(bit [31:0] entry);
    return (entry[16:5] < 16) ? 16 : int'(entry[16:5]);
  endfunction

  function automatic bit [31:0] make_entry(int owner, int kind, int length, bit last);
    bit [31:0] entry = 0;
    entry[2:0]  = owner[2:0];
    entry[4:3]  = kind[1:0];
    entry[16:5] = length[11:0];
    entry[17]   = last;
    return entry;
  endfunction

  class mcs_slot_schedule;
    bit [31:0] image [2][256];
    bit        known [2][256];
    int        active;
    int        swaps;
    bit        run;
    longint    epoch;
    bit        armed;
    longint    arm_lo;
    longint    arm_hi;
    bit [23:0] crit;
    mcs_window stopped;
    mcs_window windows [$];
    longint    pass_starts [$];
    int        gen_pass;
    int        gen_index;
    longint    gen_start;
    bit        decision_due;
    mcs_window decision_window;
    bit        waiting;
    int        stopped_table;
    bit        ever_run;
    bit        epoch_swap;
    string     error;

    function new();
      stopped         = new();
      stopped.kind    = KIND_MAINTENANCE;
      stopped.endless = 1;
      stopped.start   = NEVER;
      stopped.index   = 0;
      reset();
    endfunction

    function void reset();
      active = 0;
      swaps  = 0;
      run    = 0;
      epoch  = -1;
      armed  = 0;
      arm_lo = 0;
      arm_hi = FOREVER;
      crit   = 0;
      windows.delete();
      pass_starts.delete();
      gen_pass     = 0;
      gen_index    = 0;
      gen_start    = 0;
      decision_due  = 0;
      waiting       = 0;
      stopped_table = 0;
      ever_run      = 0;
      epoch_swap    = 0;
      error         = "";
    endfunction

    function void write_shadow(int index, bit [31:0] value);
      image[1 - active][index] = value;
      known[1 - active][index] = 1;
    endfunction

    function bit shadow_known(int index);
      return known[1 - active][index];
    endfunction

    function bit [31:0] shadow(int index);
      return image[1 - active][index];
    endfunction

    // ARM landed somewhere in [lo, hi]; hi is FOREVER until the response returns
    function void arm(longint lo, longint hi);
      if (armed) begin
        if (hi < arm_hi)
          arm_hi = hi;
        return;
      end
      armed  = 1;
      arm_lo = lo;
      arm_hi = hi;
    endfunction

    function void arm_settled(longint hi);
      if (armed && arm_hi == FOREVER)
        arm_hi = hi;
    endfunction

    // RUN landed in [lo, hi]; returns 0 when the epoch is not decided by it
    function bit start(longint lo, longint hi);
      longint first = (lo / 4096 + 1) * 4096;
      longint late  = (hi / 4096 + 1) * 4096;
      if (first != late || lo % 4096 < 2 || late - hi < 2)
        return 0;
      run           = 1;
      ever_run      = 1;
      stopped_table = active;
      epoch         = first;
      gen_start = epoch + 4;
      gen_pass  = 0;
      gen_index = 0;
      if (armed && arm_hi < epoch) begin
        active ^= 1;
        swaps++;
        armed      = 0;
        epoch_swap = 1;
      end else if (armed && arm_lo < epoch) begin
        error = "ARM and RUN race at the epoch";
      end
      pass_starts.push_back(gen_start);
      return 1;
    endfunction

    // Settle a swap that the arm's landing interval left open
    function void resolve(bit taken);
      if (!waiting)
        return;
      waiting      = 0;
      decision_due = 0;
      if (taken) begin
        active ^= 1;
        swaps++;
        armed = 0;
      end else begin
        arm_lo = decision_window.start + SAMPLE_LATE + 1;
      end
    endfunction

    local function bit decide(longint now);
      longint point = decision_window.start;
      if (!armed)
        return 1;
      if (arm_lo > point + SAMPLE_LATE)
        return 1;
      if (now <= point + SAMPLE_LATE || arm_hi == FOREVER)
        return 0;
      if (arm_hi < point - SAMPLE_EARLY) begin
        active ^= 1;
        swaps++;
        armed = 0;
        return 1;
      end
      waiting = 1;
      return 0;
    endfunction

    // Generate windows until one contains cycle, as far as decided by now
    function void extend(longint cycle, longint now);
      while (run && error == "" && gen_start <= cycle) begin
        bit [31:0] entry;
        mcs_window w;
        if (decision_due) begin
          if (waiting || !decide(now))
            return;
          decision_due = 0;
        end
        if (!known[active][gen_index]) begin
          error = $sformatf("table %0d entry %0d used but never written", active, gen_index);
          return;
        end
        entry     = image[active][gen_index];
        w         = new();
        w.start   = gen_start;
        w.length  = entry_length(entry);
        w.index   = gen_index;
        w.owner   = entry[2:0];
        w.kind    = entry_kind(entry);
        w.pass    = gen_pass;
        w.endless = 0;
        w.last    = entry[17] || gen_index == 255;
        w.table_index = active;
        w.raw_kind    = entry[4:3];
        windows.push_back(w);
        gen_start = w.finish();
        if (w.last) begin
          gen_index       = 0;
          gen_pass++;
          decision_due    = 1;
          decision_window = w;
          pass_starts.push_back(gen_start);
        end else begin
          gen_index++;
        end
      end
    endfunction

    // Window of a DFI cycle, or null while it is not decided
    function mcs_window find(longint cycle, longint now);
      if (!run || cycle < epoch + 4)
        return stopped;
      extend(cycle, now);
      for (int i = windows.size() - 1; i >= 0; i--)
        if (windows[i].start <= cycle && cycle < windows[i].finish())
          return windows[i];
      return null;
    endfunction

    function bit may_backfill(mcs_window w, int part);
      if (w.kind == KIND_IDLE)
        return 1;
      if (w.kind != KIND_PARTITION)
        return 0;
      if (w.owner == part)
        return 1;
      return crit[3 * part +: 3] < crit[3 * w.owner +: 3];
    endfunction

    // Table that may run somewhere in [lo, hi], as a mask of table indices
    function int tables_between(longint lo, longint hi);
      int mask = 0;
      if (!run || lo < epoch + 4)
        mask |= 1 << stopped_table;
      foreach (windows[i])
        if (windows[i].start <= hi && windows[i].finish() > lo)
          mask |= 1 << windows[i].table_index;
      if (run && hi >= gen_start)
        mask |= 1 << active;
      if (run && (decision_due || waiting) && hi >= decision_window.finish())
        mask = 3;
      return mask;
    endfunction

    // ARM as the register shows it in a cycle; it reads 1 until the epoch swap
    function bit armed_at(longint cycle);
      if (run && epoch_swap && cycle < epoch + 4)
        return 1;
      return armed;
    endfunction

    // A swap may take place, or its decision fall, near [lo, hi]
    function bit swap_near(longint lo, longint hi);
      if (run && lo <= epoch + 4 + 16 && hi >= epoch - 16)
        return 1;
      if (decision_due || waiting)
        if (hi >= decision_window.start - 16)
          return 1;
      foreach (windows[i])
        if (windows[i].last && windows[i].start - 16 <= hi && windows[i].finish() + 16 >= lo)
          return 1;
      return 0;
    endfunction

    // WINDOW register value check over [lo, hi]
    function bit window_value_ok(longint lo, longint hi, bit [31:0] value);
      if (!run || lo < epoch + 4) begin
        if (!ever_run && value == 32'h0000_0800)
          return 1;
        if (ever_run && value[12:11] == 2'd1 && value[31:13] == 0)
          return 1;
      end
      foreach (windows[i]) begin
        mcs_window w = windows[i];
        if (w.start > hi || w.finish() <= lo)
          continue;
        if (value[31:13] != 0 || value[7:0] != w.index[7:0])
          continue;
        if (w.kind == KIND_PARTITION && value[12:11] == 0 && value[10:8] == w.owner[2:0])
          return 1;
        if (w.kind != KIND_PARTITION && (value[12:11] == w.raw_kind[1:0] ||
            (w.kind == KIND_IDLE && value[12:11] >= 2)))
          return 1;
      end
      return 0;
    endfunction

    function void forget_before(longint cycle);
      while (windows.size() > 64 && windows[0].finish() < cycle)
        void'(windows.pop_front());
      while (pass_starts.size() > 8 && pass_starts[0] + RELOAD_LATE < cycle - 64)
        void'(pass_starts.pop_front());
    endfunction
  endclass

  // =========================================================================
  // Request intake: checks, budgets, credits and the refusal state
  // =========================================================================

  class mcs_intake_model;
    bit        refusing   [8];
    bit [11:0] stored_tag [8];
    int        budget     [8];
    int        left_lo    [8];
    int        left_hi    [8];
    int        zone_count [8];
    longint    zone_start [8];
    longint    reloaded   [8];
    bit [8:0]  dram_window;
    int        taken      [8][4];
    longint    returns    [8][4][$];
    int        returned   [8][4];

    function new();
      reset();
    endfunction

    function void reset();
      dram_window = 0;
      for (int p = 0; p < 8; p++) begin
        refusing[p]   = 0;
        stored_tag[p] = 0;
        budget[p]     = BUDGET_RESET;
        left_lo[p]    = BUDGET_RESET;
        left_hi[p]    = BUDGET_RESET;
        zone_count[p] = 0;
        zone_start[p] = NEVER;
        reloaded[p]   = NEVER;
        for (int c = 0; c < 4; c++) begin
          taken[p][c]    = 0;
          returned[p][c] = 0;
          returns[p][c].delete();
        end
      end
    endfunction

    function void credit_return(int part, int channel, longint cycle);
      returns[part][channel].push_back(cycle);
    endfunction

    // Credits left at a check in the given cycle, as the two bounds
    function void credits(int part, int channel, longint cycle, output int lo, output int hi);
      int sure = returned[part][channel];
      int maybe;
      while (returns[part][channel].size() > 0 &&
             returns[part][channel][0] + RETURN_LATE <= cycle) begin
        void'(returns[part][channel].pop_front());
        returned[part][channel]++;
      end
      sure  = returned[part][channel];
      maybe = sure;
      for (int i = 0; i < returns[part][channel].size(); i++)
        if (returns[part][channel][i] - RETURN_EARLY <= cycle)
          maybe++;
      lo = CREDITS - taken[part][channel] + sure;
      hi = CREDITS - taken[part][channel] + maybe;
    endfunction

    // Budget reloads around a pass start are taken as either side of it
    function void budget_bounds(int part, longint cycle, mcs_slot_schedule schedule,
                                output int lo, output int hi);
      foreach (schedule.pass_starts[i]) begin
        longint start = schedule.pass_starts[i];
        if (start <= reloaded[part])
          continue;
        if (start + RELOAD_LATE < cycle) begin
          left_lo[part] = (zone_start[part] == start) ? budget[part] - zone_count[part] : budget[part];
          left_hi[part] = budget[part];
          if (left_lo[part] < 0)
            left_lo[part] = 0;
          reloaded[part]   = start;
          zone_start[part] = NEVER;
        end else if (cycle >= start - RELOAD_EARLY && zone_start[part] != start) begin
          zone_start[part] = start;
          zone_count[part] = 0;
        end
      end
      lo = left_lo[part];
      hi = left_hi[part];
      if (zone_start[part] != NEVER) begin
        int after = budget[part] - zone_count[part];
        if (after < lo)
          lo = (after < 0) ? 0 : after;
        if (budget[part] > hi)
          hi = budget[part];
      end
    endfunction

    function bit address_ok(mcs_request r);
      return r.addr[0] == 0 && r.window_bits() == dram_window;
    endfunction

    // Allowed verdicts as a mask over the causes and FORWARD
    function int outcomes(mcs_request r, longint cycle, mcs_slot_schedule schedule);
      int b_lo, b_hi, c_lo, c_hi;
      int mask = 0;
      if (!address_ok(r))
        return 1 << CAUSE_ADDRESS;
      if (refusing[r.part] && stored_tag[r.part] != r.tag)
        return 1 << CAUSE_ORDER;
      budget_bounds(r.part, cycle, schedule, b_lo, b_hi);
      credits(r.part, r.channel(), cycle, c_lo, c_hi);
      if (b_lo == 0)
        mask |= 1 << CAUSE_BUDGET;
      if (b_hi > 0) begin
        if (c_lo <= 0)
          mask |= 1 << CAUSE_QUEUE;
        if (c_hi > 0)
          mask |= 1 << FORWARD;
      end
      return mask;
    endfunction

    function void commit(mcs_request r, int verdict);
      case (verdict)
        CAUSE_ADDRESS, CAUSE_ORDER: ;
        CAUSE_BUDGET, CAUSE_QUEUE: begin
          if (!refusing[r.part]) begin
            refusing[r.part]   = 1;
            stored_tag[r.part] = r.tag;
          end
        end
        FORWARD: begin
          refusing[r.part] = 0;
          if (left_lo[r.part] > 0)
            left_lo[r.part]--;
          if (left_hi[r.part] > 0)
            left_hi[r.part]--;
          if (zone_start[r.part] != NEVER)
            zone_count[r.part]++;
          begin
            int c = r.channel();
            taken[r.part][c]++;
          end
        end
        default: ;
      endcase
    endfunction

  endclass

  // =========================================================================
  // Same-address order
  // =========================================================================

  // Forwarded requests of a channel, oldest first, kept long enough to cover
  // every request that can still wait in the queue
  class mcs_order_model;
    mcs_request history [4][$];
    int         pairs;

    function void reset();
      for (int c = 0; c < 4; c++)
        history[c].delete();
      pairs = 0;
    endfunction

    function void forwarded(mcs_request r);
      int c = r.channel();
      history[c].push_back(r);
      if (history[c].size() > 256)
        void'(history[c].pop_front());
    endfunction

    // First burst of r: every older request of its partition to its address is done
    function string first_burst(mcs_request r);
      int c = r.channel();
      for (int i = 0; i < history[c].size(); i++) begin
        mcs_request older = history[c][i];
        if (older.forward_seq >= r.forward_seq || !older.same_address(r) || older.ecc_expect == ECC_DROPPED)
          continue;
        if (!older.complete)
          return $sformatf("%s issued before the older %s (same address) completed", r.describe(),
                           older.describe());
        pairs++;
      end
      return "";
    endfunction
  endclass

  // =========================================================================
  // Issue order
  // =========================================================================

  localparam int CLASS_STARTED      = 0;
  localparam int CLASS_STARTED_ACT  = 1;
  localparam int CLASS_OWNER_COLUMN = 2;
  localparam int CLASS_OWNER_ROW    = 3;
  localparam int CLASS_FILL_COLUMN  = 4;
  localparam int CLASS_FILL_ROW     = 5;
  localparam int CLASS_NONE         = 6;

  // Room that a request held back by the order must still have in its window
  localparam int FIT_MARGIN = 8;

  function automatic string class_name(int class_index);
    case (class_index)
      CLASS_STARTED:      return "column of a started request";
      CLASS_STARTED_ACT:  return "ACT of a started request";
      CLASS_OWNER_COLUMN: return "owner column";
      CLASS_OWNER_ROW:    return "owner row command";
      CLASS_FILL_COLUMN:  return "backfill column";
      CLASS_FILL_ROW:     return "backfill row command";
      default:            return "no request command";
    endcase
  endfunction

  class mcs_candidate;
    mcs_request request;
    mcs_cmd_e   cmd;
    int         bank;
    int         class_index;

    function string describe();
      if (request == null)
        return $sformatf("%s bank %0d (%s)", command_name(cmd), bank, class_name(class_index));
      return $sformatf("%s of %s (%s)", command_name(cmd), request.describe(), class_name(class_index));
    endfunction
  endclass

  // Started requests of one channel and the commands that they still owe,
  // rebuilt from its DFI commands and notices. A row command names no
  // request, so a started request whose first column is owed is kept as the
  // set of unblocked requests that the ACT may have opened. Where it holds more
  // than one, any of them may be the started one, so their first columns all
  // count as continuations and none of them is taken as eligible.
  class mcs_issue_model;
    mcs_timing     timing;
    mcs_dram_model dram;
    bit            act_owed   [8];
    mcs_request    first_owed [8][$];
    bit            first_sure [8];
    longint        settle     [8];

    function new(mcs_timing timing);
      this.timing = timing;
      dram        = new(timing);
      reset();
    endfunction

    // A core reset ends every request; the DRAM keeps its banks
    function void reset();
      for (int b = 0; b < 8; b++) begin
        act_owed[b]   = 0;
        first_sure[b] = 0;
        settle[b]     = -1;
        first_owed[b].delete();
      end
    endfunction

    // =======================================================================
    // Request state
    // =======================================================================

    function int turnaround();
      int read_write  = timing.cl + 2 - timing.wl;
      int write_read  = timing.wl + timing.twtr;
      return (read_write > write_read) ? read_write : write_read;
    endfunction

    function bit row_hit(mcs_request r);
      return dram.open[r.bank()] && dram.open_row[r.bank()] == r.row();
    endfunction

    function int threshold(mcs_request r);
      int columns = (r.write ? timing.wl : timing.cl) + 8 + turnaround();
      int trp     = (timing.trc - timing.tras > timing.trp) ? timing.trc - timing.tras : timing.trp;
      if (row_hit(r))
        return columns;
      if (!dram.open[r.bank()])
        return timing.trcd + 2 + columns;
      return trp + 2 + timing.trcd + 2 + columns;
    endfunction

    function bit second_owed(mcs_request r);
      return r.burst0_done && !r.complete && !r.dropped;
    endfunction

    function bit in_first_owed(mcs_request r);
      foreach (first_owed[r.bank()][i])
        if (first_owed[r.bank()][i] == r)
          return 1;
      return 0;
    endfunction

    // Unstarted for certain: no command of its own has issued
    function bit unstarted(mcs_request r);
      return !r.burst0_done && !r.complete && !r.dropped && !act_owed[r.bank()] && !in_first_owed(r);
    endfunction

    function bit bank_started(int b, ref mcs_request open [$]);
      if (act_owed[b] || first_owed[b].size() > 0)
        return 1;
      foreach (open[i])
        if (open[i].bank() == b && second_owed(open[i]))
          return 1;
      return 0;
    endfunction

    function bit any_act_owed();
      foreach (act_owed[b])
        if (act_owed[b])
          return 1;
      return 0;
    endfunction

    function int owed(ref mcs_request open [$]);
      int total = 0;
      foreach (open[i])
        if (second_owed(open[i]))
          total += 4;
      for (int b = 0; b < 8; b++)
        if (act_owed[b] || first_owed[b].size() > 0)
          total += 8 + turnaround();
      return total;
    endfunction

    function bit blocked(mcs_request r, ref mcs_request open [$]);
      foreach (open[i])
        if (open[i] != r && open[i].forward_seq < r.forward_seq && open[i].same_address(r) &&
            !open[i].complete && !open[i].dropped && open[i].ecc_expect != ECC_DROPPED)
          return 1;
      return 0;
    endfunction

    function mcs_cmd_e column_of(mcs_request r);
      return r.write ? CMD_WR : CMD_RD;
    endfunction

    function mcs_cmd_e opening_of(mcs_request r);
      if (row_hit(r))
        return column_of(r);
      return dram.open[r.bank()] ? CMD_PRE : CMD_ACT;
    endfunction

    // A bank takes no command in the cycle after its ACT or PRE
    function bit legal(mcs_cmd_e cmd, int b, longint t);
      if (settle[b] == t / 2)
        return 0;
      return dram.earliest(cmd, b, 0) <= t;
    endfunction

    function bit owns(mcs_window w, int part);
      return w != null && w.kind == KIND_PARTITION && w.owner == part;
    endfunction

    // =======================================================================
    // Eligible set
    // =======================================================================

    // Continuations whose next command is legal on the later phase of the cycle
    function void continuations(longint t, ref mcs_request open [$], ref mcs_candidate found [$]);
      foreach (open[i])
        if (second_owed(open[i]) && legal(column_of(open[i]), open[i].bank(), t)) begin
          mcs_candidate e = new();
          e.request     = open[i];
          e.cmd         = column_of(open[i]);
          e.bank        = open[i].bank();
          e.class_index = CLASS_STARTED;
          found.push_back(e);
        end
      for (int b = 0; b < 8; b++) begin
        if (act_owed[b] && legal(CMD_ACT, b, t)) begin
          mcs_candidate e = new();
          e.cmd         = CMD_ACT;
          e.bank        = b;
          e.class_index = CLASS_STARTED_ACT;
          found.push_back(e);
        end
        if (first_sure[b]) begin
          bit all_legal = 1;
          foreach (first_owed[b][i])
            if (!legal(column_of(first_owed[b][i]), b, t))
              all_legal = 0;
          if (all_legal) begin
            mcs_candidate e = new();
            e.request     = (first_owed[b].size() == 1) ? first_owed[b][0] : null;
            e.cmd         = column_of(first_owed[b][0]);
            e.bank        = b;
            e.class_index = CLASS_STARTED;
            found.push_back(e);
          end
        end
      end
    endfunction

    // Requests that a case has placed in their bank window, opening commands
    // only: legal, unblocked, inside the window with room to spare, and not
    // held by a started request or by an owner entry that waits for its row
    function void openings(longint t, mcs_window w, mcs_slot_schedule schedule, ref mcs_request open [$],
                           ref mcs_candidate found [$]);
      int owed_now;
      if (w == null || w.kind == KIND_MAINTENANCE)
        return;
      owed_now = owed(open);
      foreach (open[i]) begin
        mcs_request   r = open[i];
        mcs_cmd_e     cmd;
        bit           column;
        bit           owner;
        mcs_candidate e;
        if (r.present_raw > t / 2 || !unstarted(r) || !schedule.may_backfill(w, r.part) || blocked(r, open))
          continue;
        cmd    = opening_of(r);
        column = cmd inside {CMD_RD, CMD_WR};
        owner  = owns(w, r.part);
        if (cmd == CMD_PRE || !legal(cmd, r.bank(), t))
          continue;
        if (!column && (bank_started(r.bank(), open) || any_act_owed()))
          continue;
        if (!w.endless && t + threshold(r) + owed_now + FIT_MARGIN > 2 * w.finish())
          continue;
        if (!owner && owner_row_waits(r.bank(), w, open))
          continue;
        e             = new();
        e.request     = r;
        e.cmd         = cmd;
        e.bank        = r.bank();
        e.class_index = owner ? (column ? CLASS_OWNER_COLUMN : CLASS_OWNER_ROW)
                              : (column ? CLASS_FILL_COLUMN : CLASS_FILL_ROW);
        found.push_back(e);
      end
    endfunction

    // Any owner request of the bank not yet started that is no row hit,
    // placed by a case or not
    function bit owner_row_waits(int b, mcs_window w, ref mcs_request open [$]);
      foreach (open[i])
        if (open[i].bank() == b && owns(w, open[i].part) && !open[i].burst0_done && !open[i].dropped &&
            open[i].ecc_expect != ECC_DROPPED && !row_hit(open[i]))
          return 1;
      return 0;
    endfunction

    // =======================================================================
    // Class of an issued command
    // =======================================================================

    function int row_class(mcs_cmd_e cmd, int b, bit [14:0] address, mcs_window w, ref mcs_request open [$]);
      int found = CLASS_NONE;
      foreach (open[i]) begin
        mcs_request r = open[i];
        bit         match;
        if (r.bank() != b || r.burst0_done || r.dropped)
          continue;
        match = (cmd == CMD_ACT) ? (r.row() == address) : (dram.open[b] && r.row() != dram.open_row[b]);
        if (!match)
          continue;
        if (owns(w, r.part))
          found = CLASS_OWNER_ROW;
        else if (found == CLASS_NONE)
          found = CLASS_FILL_ROW;
      end
      return found;
    endfunction

    function int issued_class(mcs_cmd_e cmd, int b, bit [14:0] address, mcs_request column, bit burst,
                              mcs_window w, ref mcs_request open [$]);
      if (cmd inside {CMD_RD, CMD_WR}) begin
        if (column == null)
          return CLASS_NONE;
        if (burst || in_first_owed(column))
          return CLASS_STARTED;
        if (w == null)
          return CLASS_NONE;
        return owns(w, column.part) ? CLASS_OWNER_COLUMN : CLASS_FILL_COLUMN;
      end
      if (w == null || w.kind == KIND_MAINTENANCE)
        return CLASS_NONE;
      if (cmd == CMD_ACT)
        return act_owed[b] ? CLASS_STARTED_ACT : row_class(cmd, b, address, w, open);
      if (cmd == CMD_PRE && !address[10])
        return row_class(cmd, b, address, w, open);
      return CLASS_NONE;
    endfunction

    // =======================================================================
    // Check and update, once for every DFI cycle
    // =======================================================================

    // One DFI cycle: the command (CMD_NONE for none) against the eligible set
    // before it, then the state after it. The result lists the broken rules.
    function string step(longint raw, mcs_cmd_e cmd, int phase, int b, bit [14:0] address, mcs_request column,
                         bit burst, mcs_window w, mcs_slot_schedule schedule, ref mcs_request open [$]);
      string        errors = "";
      longint       t      = 2 * raw + 1;
      mcs_candidate found [$];
      int           issued;
      bit           request_command;

      continuations(t, open, found);
      openings(t, w, schedule, open, found);
      request_command = cmd inside {CMD_RD, CMD_WR, CMD_ACT} || (cmd == CMD_PRE && !address[10]);
      issued = request_command ? issued_class(cmd, b, address, column, burst, w, open) : CLASS_NONE;

      // Nothing at all while a command was eligible
      if (cmd == CMD_NONE && found.size() > 0)
        errors = {errors, $sformatf(" [no command while %s was eligible]", found[0].describe())};

      // Class order, and age inside a bank for the second bursts of a partition
      if (issued != CLASS_NONE)
        foreach (found[i]) begin
          if (found[i].class_index < issued) begin
            errors = {errors, $sformatf(" [%s %s issued while %s was eligible]", class_name(issued),
                                        command_name(cmd), found[i].describe())};
            break;
          end
          if (issued == CLASS_STARTED && burst && column != null && found[i].request != null &&
              found[i].request != column && found[i].bank == b && found[i].request.part == column.part &&
              second_owed(found[i].request) && found[i].request.forward_seq < column.forward_seq) begin
            errors = {errors, $sformatf(" [second burst of %s ahead of the older %s]", column.describe(),
                                        found[i].request.describe())};
            break;
          end
        end

      // Backfill stays out of a bank where a placed owner entry waits for its row
      if (issued inside {CLASS_FILL_COLUMN, CLASS_FILL_ROW})
        foreach (open[i])
          if (open[i].bank() == b && open[i].present_raw <= raw && owns(w, open[i].part) &&
              unstarted(open[i]) && !row_hit(open[i]) && open[i].ecc_expect != ECC_DROPPED) begin
            errors = {errors, $sformatf(" [%s %s in bank %0d while the owner's %s waits for its row command]",
                                        class_name(issued), command_name(cmd), b, open[i].describe())};
            break;
          end

      // A bank keeps its row while a started request in it owes a column
      if (cmd == CMD_ACT && first_sure[b])
        errors = {errors, $sformatf(" [ACT to bank %0d while a started request owes its first column]", b)};
      if (cmd == CMD_PRE)
        for (int k = 0; k < 8; k++)
          if ((address[10] || k == b) && (first_sure[k] || second_column_owed(k, open)))
            errors = {errors, $sformatf(" [PRE to bank %0d while a started request owes a column]", k)};

      // Update
      case (cmd)
        CMD_RD, CMD_WR:
          if (column != null && !burst && in_first_owed(column)) begin
            if (first_sure[b])
              first_owed[b].delete();
            foreach (first_owed[b][i])
              if (first_owed[b][i] == column) begin
                first_owed[b].delete(i);
                break;
              end
            first_sure[b] = 0;
          end
        CMD_ACT: begin
          act_owed[b] = 0;
          first_owed[b].delete();
          foreach (open[i])
            if (open[i].bank() == b && open[i].row() == address && !open[i].burst0_done && !open[i].dropped &&
                !blocked(open[i], open) && (w == null || w.kind != KIND_MAINTENANCE))
              first_owed[b].push_back(open[i]);
          first_sure[b] = first_owed[b].size() == 1;
        end
        CMD_PRE:
          for (int k = 0; k < 8; k++)
            if (address[10] || k == b) begin
              first_owed[k].delete();
              first_sure[k] = 0;
              act_owed[k] = !address[10] && row_class(cmd, k, address, w, open) != CLASS_NONE &&
                            w != null && w.kind != KIND_MAINTENANCE;
            end
        default: ;
      endcase
      if (cmd == CMD_ACT)
        settle[b] = raw + 1;
      if (cmd == CMD_PRE)
        for (int k = 0; k < 8; k++)
          if (address[10] || k == b)
            settle[k] = raw + 1;
      if (is_command(cmd))
        void'(dram.apply(cmd, b, address, 2 * raw + phase));
      return errors;
    endfunction

    function bit second_column_owed(int b, ref mcs_request open [$]);
      foreach (open[i])
        if (open[i].bank() == b && second_owed(open[i]))
          return 1;
      return 0;
    endfunction
  endclass

  // =========================================================================
  // Register map
  // =========================================================================

  localparam int TOP_ID          = 6'h00;
  localparam int TOP_DRAM_WINDOW = 6'h01;
  localparam int TOP_TABLE_CTRL  = 6'h02;
  localparam int TOP_TABLE_ADDR  = 6'h03;
  localparam int TOP_TABLE_DATA  = 6'h04;
  localparam int TOP_CRIT        = 6'h05;
  localparam int TOP_WINDOW      = 6'h06;
  localparam int TOP_BUDGET      = 6'h08;
  localparam int TOP_BUDGET_LEFT = 6'h10;

  localparam int CH_CTRL         = 6'h00;
  localparam int CH_TIMING0      = 6'h01;
  localparam int CH_TIMING1      = 6'h02;
  localparam int CH_TIMING2      = 6'h03;
  localparam int CH_TIMING3      = 6'h04;
  localparam int CH_MANUAL       = 6'h05;
  localparam int CH_STATUS       = 6'h06;
  localparam int CH_ECC_COUNT    = 6'h07;
  localparam int CH_ECC_INJECT   = 6'h08;
  localparam int CH_CMD_COUNT    = 6'h09;

  localparam bit [31:0] ID_VALUE = 32'h4D435331;

  // Static part of every register; the bench checks the live fields itself
  class mcs_register_model;
    bit [8:0]  dram_window;
    bit        run;
    bit [7:0]  table_addr;
    bit [23:0] crit;
    bit [15:0] budget [8];
    bit [3:0]  ctrl [4];
    bit [31:0] timing [4][5];
    bit [5:0]  inject_bits [4];
    bit [1:0]  inject_arm [4];

    function new();
      reset();
    endfunction

    function void reset();
      dram_window = 0;
      run         = 0;
      table_addr  = 0;
      crit        = 0;
      foreach (budget[q])
        budget[q] = 16'hFFFF;
      for (int c = 0; c < 4; c++) begin
        ctrl[c]         = 0;
        timing[c][1]    = 32'h120D0505;
        timing[c][2]    = 32'h03050E03;
        timing[c][3]    = 32'h00040503;
        timing[c][4]    = 32'h0008615B;
        inject_bits[c]  = 0;
        inject_arm[c]   = 0;
      end
    endfunction

    // Register write as the block should take it
    function void write(int target, int number, bit [31:0] value);
      if (target == 0) begin
        case (number)
          TOP_DRAM_WINDOW: dram_window = value[8:0];
          TOP_TABLE_CTRL:  run = value[0];
          TOP_TABLE_ADDR:  table_addr = value[7:0];
          TOP_TABLE_DATA:  table_addr = table_addr + 1;
          TOP_CRIT:        crit = value[23:0];
          default:
            if (number >= TOP_BUDGET && number < TOP_BUDGET + 8)
              budget[number - TOP_BUDGET] = value[15:0];
        endcase
      end else if (target >= 1 && target <= 4) begin
        int c = target - 1;
        case (number)
          CH_CTRL: ctrl[c] = value[3:0];
          CH_TIMING0, CH_TIMING1: timing[c][number] = value;
          CH_TIMING2, CH_TIMING3: timing[c][number] = value & 32'h00FFFFFF;
          CH_ECC_INJECT: begin
            inject_bits[c] = value[7:2];
            inject_arm[c]  = inject_arm[c] | value[1:0];
          end
          default: ;
        endcase
      end
    endfunction

    // Expected value and the mask of bits that are fixed by the model
    function void expect_value(int target, int number, output bit [31:0] value,
                               output bit [31:0] mask);
      value = 0;
      mask  = 32'hFFFF_FFFF;
      if (target == 0) begin
        case (number)
          TOP_ID:          value = ID_VALUE;
          TOP_DRAM_WINDOW: value = dram_window;
          TOP_TABLE_CTRL: begin
            value = run;
            mask  = 32'hFFFF_FFF9;
          end
          TOP_TABLE_ADDR:  value = table_addr;
          TOP_TABLE_DATA:  mask = 0;
          TOP_CRIT:        value = crit;
          TOP_WINDOW:      mask = 32'hFFFF_E000;
          default: begin
            if (number >= TOP_BUDGET && number < TOP_BUDGET + 8)
              value = budget[number - TOP_BUDGET];
            else if (number >= TOP_BUDGET_LEFT && number < TOP_BUDGET_LEFT + 8)
              mask = 32'hFFFF_0000;
          end
        endcase
      end else begin
        int c = target - 1;
        case (number)
          CH_CTRL: value = ctrl[c];
          CH_TIMING0, CH_TIMING1, CH_TIMING2, CH_TIMING3: value = timing[c][number];
          CH_MANUAL:     mask = 0;
          CH_STATUS:     mask = 32'hFFFF_F0E0;
          CH_ECC_COUNT:  mask = 32'hFFFF_0000;
          CH_ECC_INJECT: begin
            value = {inject_bits[c], inject_arm[c]};
            mask  = 32'hFFFF_FFFC;
          end
          CH_CMD_COUNT:  mask = 0;
          default: ;
        endcase
      end
    endfunction
  endclass

endpackage
