-- ============================================================================
-- ddr2_bank.m
-- DDR2 bank command protocol of one channel
-- ============================================================================

-- ============================================================================
-- Constants
-- ============================================================================

const
  BANKS      : 2;
  ROWS       : 2;
  BURSTS     : 2;

  -- DRAM clocks, scaled down from the reset values of the timing registers
  T_RCD      : 2;
  T_RP       : 1;
  T_RAS      : 3;
  T_RC       : 4;
  T_RRD      : 1;
  T_RTP      : 1;
  T_WR       : 1;
  T_WTR      : 1;
  T_RFC      : 3;
  CL         : 2;
  WL         : 1;
  BEAT       : 4;

  -- An 8-bank DDR2 device needs tRP + 1 after a PRE with A10 = 1.
  T_RPA      : T_RP + 1;

  AGE_LIMIT  : 7;

  -- 0 correct rules, 1 tRP after PRE all, 2 PRE all skips open-bank
  -- timing, 3 REF skips the precharge time
  FAULT      : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  bank_t     : 0 .. BANKS - 1;
  row_t      : 0 .. ROWS - 1;
  age_t      : 0 .. AGE_LIMIT;
  wait_t     : 0 .. AGE_LIMIT;
  burst_t    : 0 .. BURSTS;
  phase_t    : 0 .. 1;
  access_t   : enum { READ, WRITE };
  command_t  : enum { CMD_ACT, CMD_PRE, CMD_PREA, CMD_RD, CMD_WR, CMD_REF };

  request_t : record
    valid    : boolean;
    access   : access_t;
    row      : row_t;
    left     : burst_t;
  end;

  -- channel view, one ready counter for each rule of the command table
  control_bank_t : record
    open     : boolean;
    row      : row_t;
    column   : wait_t;
    precharge: wait_t;
    activate : wait_t;
  end;

  -- device view, clocks since the last command of each kind
  device_bank_t : record
    active   : boolean;
    row      : row_t;
    since_act: age_t;
    since_pre: age_t;
    since_rd : age_t;
    since_wr : age_t;
    after_all: boolean;
  end;

var
  request    : array [bank_t] of request_t;
  refresh    : boolean;

  control    : array [bank_t] of control_bank_t;
  act_any    : wait_t;
  read_ready : wait_t;
  write_ready: wait_t;
  ref_ready  : wait_t;
  any_ready  : wait_t;

  device     : array [bank_t] of device_bank_t;
  dev_act    : age_t;
  dev_rd     : age_t;
  dev_wr     : age_t;
  dev_ref    : age_t;

  phase      : phase_t;
  issued     : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function raise(current : wait_t; distance : wait_t) : wait_t;
begin
  if distance > current then
    return distance;
  end;
  return current;
end;

function count_down(value : wait_t) : wait_t;
begin
  if value = 0 then
    return 0;
  end;
  return value - 1;
end;

function age(value : age_t) : age_t;
begin
  if value = AGE_LIMIT then
    return AGE_LIMIT;
  end;
  return value + 1;
end;

function max2(a : age_t; b : age_t) : age_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function all_closed() : boolean;
begin
  for b : bank_t do
    if control[b].open then
      return false;
    end;
  end;
  return true;
end;

function any_open() : boolean;
begin
  return !all_closed();
end;

-- ============================================================================
-- Device checks
-- ============================================================================

-- The device side is written from the DDR2 device rules, independently of
-- the channel's ready counters, and flags any command it does not expect.

procedure device_precharge(b : bank_t; everything : boolean);
begin
  if device[b].active then
    assert device[b].since_act >= T_RAS "PRE before tRAS";
    assert device[b].since_rd >= BEAT - 2 + max2(T_RTP, 2) "PRE too soon after RD";
    assert device[b].since_wr >= WL + BEAT + T_WR "PRE before write recovery";
  else
    assert everything "PRE to a closed bank";
  end;
  device[b].active := false;
  undefine device[b].row;
  device[b].since_pre := 0;
  device[b].after_all := everything;
end;

procedure device_command(command : command_t; b : bank_t; r : row_t);
begin
  assert dev_ref >= T_RFC "command inside tRFC";

  switch command
  case CMD_ACT:
    assert !device[b].active "ACT to an open bank";
    assert device[b].since_act >= T_RC "ACT before tRC";
    assert dev_act >= T_RRD "ACT before tRRD";
    if device[b].after_all then
      assert device[b].since_pre >= T_RPA "ACT before tRPA";
    else
      assert device[b].since_pre >= T_RP "ACT before tRP";
    end;
    device[b].active := true;
    device[b].row := r;
    device[b].since_act := 0;
    dev_act := 0;

  case CMD_RD:
    assert device[b].active "RD to a closed bank";
    assert device[b].row = r "RD to the wrong row";
    assert device[b].since_act >= T_RCD "RD before tRCD";
    assert dev_rd >= BEAT "RD to RD too close";
    assert dev_wr >= WL + BEAT + T_WTR "WR to RD too close";
    device[b].since_rd := 0;
    dev_rd := 0;

  case CMD_WR:
    assert device[b].active "WR to a closed bank";
    assert device[b].row = r "WR to the wrong row";
    assert device[b].since_act >= T_RCD "WR before tRCD";
    assert dev_wr >= BEAT "WR to WR too close";
    assert dev_rd >= CL + BEAT + 2 - WL "RD to WR too close";
    device[b].since_wr := 0;
    dev_wr := 0;

  case CMD_PRE:
    device_precharge(b, false);

  case CMD_PREA:
    for k : bank_t do
      device_precharge(k, true);
    end;

  case CMD_REF:
    for k : bank_t do
      assert !device[k].active "REF with a bank open";
      if device[k].after_all then
        assert device[k].since_pre >= T_RPA "REF before tRPA";
      else
        assert device[k].since_pre >= T_RP "REF before tRP";
      end;
    end;
    dev_ref := 0;
  end;
end;

-- ============================================================================
-- Channel bookkeeping
-- ============================================================================

procedure issue(command : command_t; b : bank_t);
var
  r : row_t;
  gap : wait_t;
begin
  if command = CMD_ACT then
    r := request[b].row;
  elsif command = CMD_RD | command = CMD_WR then
    r := request[b].row;
  else
    r := 0;
  end;
  device_command(command, b, r);

  switch command
  case CMD_ACT:
    control[b].open := true;
    control[b].row := r;
    control[b].column := raise(control[b].column, T_RCD);
    control[b].precharge := raise(control[b].precharge, T_RAS);
    control[b].activate := raise(control[b].activate, T_RC);
    act_any := raise(act_any, T_RRD);

  case CMD_RD:
    control[b].precharge := raise(control[b].precharge, 2 + max2(T_RTP, 2));
    read_ready := raise(read_ready, BEAT);
    write_ready := raise(write_ready, CL + BEAT + 2 - WL);
    request[b].left := request[b].left - 1;

  case CMD_WR:
    control[b].precharge := raise(control[b].precharge, WL + BEAT + T_WR);
    write_ready := raise(write_ready, BEAT);
    read_ready := raise(read_ready, WL + BEAT + T_WTR);
    request[b].left := request[b].left - 1;

  case CMD_PRE:
    control[b].open := false;
    undefine control[b].row;
    control[b].activate := raise(control[b].activate, T_RP);
    ref_ready := raise(ref_ready, T_RP);

  case CMD_PREA:
    gap := T_RPA;
    if FAULT = 1 then
      gap := T_RP;
    end;
    for k : bank_t do
      control[k].open := false;
      undefine control[k].row;
      control[k].activate := raise(control[k].activate, gap);
    end;
    ref_ready := raise(ref_ready, gap);

  case CMD_REF:
    any_ready := raise(any_ready, T_RFC);
    refresh := false;
  end;

  if (command = CMD_RD | command = CMD_WR) & request[b].left = 0 then
    request[b].valid := false;
    undefine request[b].access;
    undefine request[b].row;
    undefine request[b].left;
  end;

  issued := true;
end;

function free_slot() : boolean;
begin
  return !issued & any_ready = 0;
end;

function precharge_all_ready() : boolean;
begin
  if FAULT = 2 then
    return true;
  end;
  for k : bank_t do
    if control[k].open & control[k].precharge != 0 then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Requests and refresh
-- ============================================================================

ruleset b : bank_t; r : row_t; a : access_t do
  rule "request"
    !request[b].valid
  ==>
  begin
    request[b].valid := true;
    request[b].access := a;
    request[b].row := r;
    request[b].left := BURSTS;
  end;
end;

rule "refresh due"
  !refresh
==>
begin
  refresh := true;
end;

-- ============================================================================
-- Command selection
-- ============================================================================

ruleset b : bank_t do

  rule "ACT"
    free_slot() & request[b].valid & !control[b].open
    & control[b].activate = 0 & act_any = 0
  ==>
  begin
    issue(CMD_ACT, b);
  end;

  rule "RD"
    free_slot() & request[b].valid & request[b].access = READ
    & control[b].open & control[b].row = request[b].row
    & control[b].column = 0 & read_ready = 0
  ==>
  begin
    issue(CMD_RD, b);
  end;

  rule "WR"
    free_slot() & request[b].valid & request[b].access = WRITE
    & control[b].open & control[b].row = request[b].row
    & control[b].column = 0 & write_ready = 0
  ==>
  begin
    issue(CMD_WR, b);
  end;

  rule "PRE"
    free_slot() & control[b].open & control[b].precharge = 0
    & (refresh | (request[b].valid & control[b].row != request[b].row))
  ==>
  begin
    issue(CMD_PRE, b);
  end;

end;

rule "PRE all"
  free_slot() & refresh & any_open() & precharge_all_ready()
==>
begin
  issue(CMD_PREA, 0);
end;

rule "REF"
  free_slot() & refresh & all_closed() & (ref_ready = 0 | FAULT = 3)
==>
begin
  issue(CMD_REF, 0);
end;

-- ============================================================================
-- DRAM clock
-- ============================================================================

-- One command per controller cycle, so a command on phase 0 leaves phase 1
-- empty and the slot reopens only at the next phase 0.
rule "clock"
  true
==>
begin
  for b : bank_t do
    control[b].column := count_down(control[b].column);
    control[b].precharge := count_down(control[b].precharge);
    control[b].activate := count_down(control[b].activate);
    device[b].since_act := age(device[b].since_act);
    device[b].since_pre := age(device[b].since_pre);
    device[b].since_rd := age(device[b].since_rd);
    device[b].since_wr := age(device[b].since_wr);
  end;
  act_any := count_down(act_any);
  read_ready := count_down(read_ready);
  write_ready := count_down(write_ready);
  ref_ready := count_down(ref_ready);
  any_ready := count_down(any_ready);
  dev_act := age(dev_act);
  dev_rd := age(dev_rd);
  dev_wr := age(dev_wr);
  dev_ref := age(dev_ref);

  if phase = 1 then
    phase := 0;
    issued := false;
  else
    phase := 1;
  end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate
begin
  for b : bank_t do
    request[b].valid := false;
    undefine request[b].access;
    undefine request[b].row;
    undefine request[b].left;
    control[b].open := false;
    undefine control[b].row;
    control[b].column := 0;
    control[b].precharge := 0;
    control[b].activate := 0;
    device[b].active := false;
    undefine device[b].row;
    device[b].since_act := AGE_LIMIT;
    device[b].since_pre := AGE_LIMIT;
    device[b].since_rd := AGE_LIMIT;
    device[b].since_wr := AGE_LIMIT;
    device[b].after_all := false;
  end;
  refresh := false;
  act_any := 0;
  read_ready := 0;
  write_ready := 0;
  ref_ready := 0;
  any_ready := 0;
  dev_act := AGE_LIMIT;
  dev_rd := AGE_LIMIT;
  dev_wr := AGE_LIMIT;
  dev_ref := AGE_LIMIT;
  phase := 0;
  issued := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "channel and device agree on open rows"
  forall b : bank_t do
    control[b].open = device[b].active
    & (control[b].open -> control[b].row = device[b].row)
  end;

liveness "bank 0 request served"
  !request[0].valid;

liveness "bank 1 request served"
  !request[1].valid;

liveness "refresh served"
  !refresh;
