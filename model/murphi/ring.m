-- Register ring, command and response queues, and firmware

const
  NCMD: 3;
  CQ_DEPTH: 1;
  RQ_DEPTH: 1;
  CMD_WINDOW: 1;
  FETCH_EARLY: true;
  QUIESCE_RESET: true;
  MAX_RESETS: 1;
  CHAN: 5;

type
  cmd_t: 0..NCMD-1;
  epoch_t: 0..MAX_RESETS;
  op_t: enum { OP_INSTALL, OP_FLUSH, OP_FETCH, OP_FOREIGN, OP_BAD };
  status_t: enum { ST_NEW, ST_TAKEN, ST_BUSY, ST_REJECTED };
  taker_t: enum { BY_NONE, BY_THIS, BY_NEXT };
  cstate_t: enum { C_IDLE, C_INFLIGHT, C_RESEND, C_TAKEN };
  kstate_t: enum { K_SWEEP, K_RUN };

  frame_t: record
    op: op_t;
    status: status_t;
    hop: 0..1;
    cmd: cmd_t;
    epoch: epoch_t;
    resp_cmd: cmd_t;
    resp_epoch: epoch_t;
    taker: taker_t;
  end;

  entry_t: record
    cmd: cmd_t;
    op: op_t;
    epoch: epoch_t;
  end;

  resp_t: record
    cmd: cmd_t;
    epoch: epoch_t;
  end;

var
  -- ring from firmware to this node, and from this node back round
  to_node: array [0..CHAN-1] of frame_t;
  to_node_len: 0..CHAN;
  to_fw: array [0..CHAN-1] of frame_t;
  to_fw_len: 0..CHAN;

  -- ring side of the node
  in_frame: boolean;
  cur: frame_t;
  reserved: boolean;
  clk_up_seen: boolean;

  -- command queue (ring_clk to clk)
  cq: array [0..CQ_DEPTH-1] of entry_t;
  cq_len: 0..CQ_DEPTH;
  cq_unseen_push: 0..CQ_DEPTH;
  cq_unseen_pop: 0..CQ_DEPTH;

  -- response queue (clk to ring_clk)
  rq: array [0..RQ_DEPTH-1] of resp_t;
  rq_len: 0..RQ_DEPTH;
  rq_unseen_push: 0..RQ_DEPTH;
  rq_unseen_pop: 0..RQ_DEPTH;

  -- clk side
  kstate: kstate_t;
  executing: boolean;
  exec: entry_t;

  -- firmware
  fw_op: array [cmd_t] of op_t;
  fw_state: array [cmd_t] of cstate_t;
  fw_fetched: array [cmd_t] of boolean;
  fw_epoch: epoch_t;
  fw_fetch_out: boolean;
  fw_probe_sent: boolean;
  fw_bad_sent: boolean;

  -- ghost: commands carried out in the current epoch
  applied: array [cmd_t] of boolean;
  resets: 0..MAX_RESETS;

function needs_resp(op: op_t): boolean;
begin
  return op = OP_FLUSH;
end;

function in_flight(): 0..2*CHAN;
begin
  return to_node_len + to_fw_len + (in_frame ? 1 : 0);
end;

-- first sends go out in list order
function cmd_window_open(c: cmd_t): boolean;
var open: 0..NCMD;
begin
  open := 0;
  for i: cmd_t do
    if i < c & fw_state[i] = C_IDLE then
      return false;
    end;
    if i < c & fw_state[i] != C_TAKEN then
      open := open + 1;
    end;
  end;
  return open < CMD_WINDOW;
end;

-- oldest response that firmware is owed, or NCMD when none
function owed_resp(): 0..NCMD;
begin
  for i: cmd_t do
    if needs_resp(fw_op[i]) & fw_state[i] = C_TAKEN & !fw_fetched[i] then
      return i;
    end;
  end;
  return NCMD;
end;

function all_taken(): boolean;
begin
  for i: cmd_t do
    if fw_state[i] != C_TAKEN then
      return false;
    end;
  end;
  return true;
end;

procedure send(var f: frame_t);
begin
  assert to_node_len < CHAN "ring channel overflow";
  to_node[to_node_len] := f;
  to_node_len := to_node_len + 1;
end;

procedure new_frame(var f: frame_t; op: op_t; c: cmd_t; hop: 0..1);
begin
  undefine f;
  f.op := op;
  f.status := ST_NEW;
  f.hop := hop;
  f.cmd := c;
  f.epoch := fw_epoch;
  f.taker := BY_NONE;
end;

startstate "firmware command list"
begin
  undefine to_node;
  undefine to_fw;
  undefine cur;
  undefine cq;
  undefine rq;
  undefine exec;
  to_node_len := 0;
  to_fw_len := 0;
  in_frame := false;
  reserved := false;
  clk_up_seen := false;
  cq_len := 0;
  cq_unseen_push := 0;
  cq_unseen_pop := 0;
  rq_len := 0;
  rq_unseen_push := 0;
  rq_unseen_pop := 0;
  kstate := K_SWEEP;
  executing := false;
  for i: cmd_t do
    fw_op[i] := OP_INSTALL;
    fw_state[i] := C_IDLE;
    fw_fetched[i] := false;
    applied[i] := false;
  end;
  fw_epoch := 0;
  fw_fetch_out := false;
  fw_probe_sent := false;
  fw_bad_sent := false;
  resets := 0;
end;

-- the command mix is chosen before the first frame
ruleset c: cmd_t do
  rule "firmware makes command a flush"
    fw_op[c] = OP_INSTALL & fw_state[0] = C_IDLE & in_flight() = 0
      & fw_epoch = 0 & kstate = K_SWEEP & resets = 0
  ==>
  begin
    fw_op[c] := OP_FLUSH;
  end;
end;

-- firmware
ruleset c: cmd_t do
  rule "firmware sends command"
    (fw_state[c] = C_IDLE & cmd_window_open(c)) | fw_state[c] = C_RESEND
  ==>
  var f: frame_t;
  begin
    new_frame(f, fw_op[c], c, 0);
    send(f);
    fw_state[c] := C_INFLIGHT;
  end;
end;

rule "firmware sends fetch"
  !fw_fetch_out & owed_resp() < NCMD & (FETCH_EARLY | all_taken())
==>
var f: frame_t;
begin
  new_frame(f, OP_FETCH, 0, 0);
  send(f);
  fw_fetch_out := true;
end;

rule "firmware sends frame for next node"
  !fw_probe_sent & fw_epoch = 0
==>
var f: frame_t;
begin
  new_frame(f, OP_FOREIGN, 0, 1);
  send(f);
  fw_probe_sent := true;
end;

rule "firmware sends unlisted op"
  !fw_bad_sent & fw_epoch = 0
==>
var f: frame_t;
begin
  new_frame(f, OP_BAD, 0, 0);
  send(f);
  fw_bad_sent := true;
end;

rule "firmware receives frame"
  to_fw_len > 0
==>
var f: frame_t;
begin
  f := to_fw[0];
  for i: 0..CHAN-1 do
    if i < CHAN-1 then
      to_fw[i] := to_fw[i+1];
    end;
  end;
  undefine to_fw[CHAN-1];
  to_fw_len := to_fw_len - 1;

  -- the next node takes any NEW frame with hop zero
  if f.status = ST_NEW & f.hop = 0 then
    f.status := ST_TAKEN;
    f.taker := BY_NEXT;
  end;

  if f.op = OP_FOREIGN then
    assert f.status = ST_TAKEN & f.taker = BY_NEXT "frame for the next node not passed on";
  elsif f.op = OP_BAD then
    assert f.status = ST_REJECTED "unlisted op not rejected";
  else
    assert f.taker != BY_NEXT "frame for this node taken further on";
    assert f.status = ST_TAKEN | f.status = ST_BUSY "unexpected status for a command";
    if f.op = OP_FETCH then
      if f.epoch = fw_epoch then
        fw_fetch_out := false;
      end;
      if f.status = ST_TAKEN then
        assert f.resp_epoch = fw_epoch "response from before a reset";
        assert owed_resp() = f.resp_cmd "response out of command order";
        fw_fetched[f.resp_cmd] := true;
      end;
    elsif f.epoch = fw_epoch then
      assert fw_state[f.cmd] = C_INFLIGHT "status for a command not in flight";
      if f.status = ST_TAKEN then
        fw_state[f.cmd] := C_TAKEN;
      else
        fw_state[f.cmd] := C_RESEND;
      end;
    end;
  end;
end;

-- firmware resets the block, and starts its list over
rule "reset"
  resets < MAX_RESETS & (!QUIESCE_RESET | in_flight() = 0)
==>
begin
  resets := resets + 1;

  -- ring side: the frame in the node is not seen further
  if in_frame then
    in_frame := false;
    reserved := false;
    undefine cur;
  end;
  clk_up_seen := false;

  -- both queues and the clk side start empty
  undefine cq;
  undefine rq;
  cq_len := 0;
  cq_unseen_push := 0;
  cq_unseen_pop := 0;
  rq_len := 0;
  rq_unseen_push := 0;
  rq_unseen_pop := 0;
  kstate := K_SWEEP;
  executing := false;
  undefine exec;

  fw_epoch := fw_epoch + 1;
  fw_fetch_out := false;
  for i: cmd_t do
    fw_state[i] := C_IDLE;
    fw_fetched[i] := false;
    applied[i] := false;
  end;
end;

-- ring side: header decides the status, the ninth word ends the frame
rule "node takes header"
  !in_frame & to_node_len > 0
==>
var f: frame_t;
begin
  f := to_node[0];
  for i: 0..CHAN-1 do
    if i < CHAN-1 then
      to_node[i] := to_node[i+1];
    end;
  end;
  undefine to_node[CHAN-1];
  to_node_len := to_node_len - 1;

  if f.status = ST_NEW then
    if f.hop > 0 then
      f.hop := f.hop - 1;
    elsif f.op = OP_BAD then
      f.status := ST_REJECTED;
      f.taker := BY_THIS;
    elsif !clk_up_seen then
      f.status := ST_BUSY;
      f.taker := BY_THIS;
    elsif f.op = OP_FETCH then
      f.taker := BY_THIS;
      if rq_len - rq_unseen_push > 0 then
        f.status := ST_TAKEN;
        f.resp_cmd := rq[0].cmd;
        f.resp_epoch := rq[0].epoch;
        for i: 0..RQ_DEPTH-1 do
          if i < RQ_DEPTH-1 then
            rq[i] := rq[i+1];
          end;
        end;
        undefine rq[RQ_DEPTH-1];
        rq_len := rq_len - 1;
        rq_unseen_pop := rq_unseen_pop + 1;
      else
        f.status := ST_BUSY;
      end;
    else
      -- room counts pops only once they have crossed
      f.taker := BY_THIS;
      if CQ_DEPTH - cq_len - cq_unseen_pop > 0 then
        f.status := ST_TAKEN;
        reserved := true;
      else
        f.status := ST_BUSY;
      end;
    end;
  end;

  cur := f;
  in_frame := true;
end;

rule "node takes last word"
  in_frame
==>
var e: entry_t;
begin
  if reserved then
    assert cq_len < CQ_DEPTH "command queue overflow";
    e.cmd := cur.cmd;
    e.op := cur.op;
    e.epoch := cur.epoch;
    cq[cq_len] := e;
    cq_len := cq_len + 1;
    cq_unseen_push := cq_unseen_push + 1;
    reserved := false;
  end;

  assert to_fw_len < CHAN "ring channel overflow";
  to_fw[to_fw_len] := cur;
  to_fw_len := to_fw_len + 1;
  undefine cur;
  in_frame := false;
end;

-- pointer and state synchronizers
rule "command push crosses to clk"
  cq_unseen_push > 0
==>
begin
  cq_unseen_push := cq_unseen_push - 1;
end;

rule "command pop crosses to ring_clk"
  cq_unseen_pop > 0
==>
begin
  cq_unseen_pop := cq_unseen_pop - 1;
end;

rule "response push crosses to ring_clk"
  rq_unseen_push > 0
==>
begin
  rq_unseen_push := rq_unseen_push - 1;
end;

rule "response pop crosses to clk"
  rq_unseen_pop > 0
==>
begin
  rq_unseen_pop := rq_unseen_pop - 1;
end;

rule "clk side ready crosses to ring_clk"
  kstate = K_RUN & !clk_up_seen
==>
begin
  clk_up_seen := true;
end;

-- clk side
rule "init sweep ends"
  kstate = K_SWEEP
==>
begin
  kstate := K_RUN;
end;

rule "clk side starts command"
  kstate = K_RUN & !executing & cq_len - cq_unseen_push > 0
    & (!needs_resp(cq[0].op) | RQ_DEPTH - rq_len - rq_unseen_pop > 0)
==>
begin
  exec := cq[0];
  for i: 0..CQ_DEPTH-1 do
    if i < CQ_DEPTH-1 then
      cq[i] := cq[i+1];
    end;
  end;
  undefine cq[CQ_DEPTH-1];
  cq_len := cq_len - 1;
  cq_unseen_pop := cq_unseen_pop + 1;
  executing := true;

  assert exec.epoch = fw_epoch "command from before a reset carried out";
  assert !applied[exec.cmd] "command carried out twice";
  for i: cmd_t do
    if i < exec.cmd then
      assert applied[i] "command carried out ahead of an earlier one";
    end;
  end;
  applied[exec.cmd] := true;
end;

rule "clk side ends command"
  executing
==>
var r: resp_t;
begin
  if needs_resp(exec.op) then
    assert rq_len < RQ_DEPTH "response queue overflow";
    r.cmd := exec.cmd;
    r.epoch := exec.epoch;
    rq[rq_len] := r;
    rq_len := rq_len + 1;
    rq_unseen_push := rq_unseen_push + 1;
  end;
  executing := false;
  undefine exec;
end;

-- checks
invariant "taken command never lost"
  forall i: cmd_t do
    fw_state[i] = C_TAKEN -> (applied[i]
      | exists j: 0..CQ_DEPTH-1 do j < cq_len & cq[j].cmd = i & cq[j].epoch = fw_epoch end
      | (in_frame & reserved & cur.cmd = i & cur.epoch = fw_epoch))
  end;

invariant "response queue holds only owed responses"
  forall j: 0..RQ_DEPTH-1 do
    j < rq_len -> (rq[j].epoch = fw_epoch & applied[rq[j].cmd] & !fw_fetched[rq[j].cmd])
  end;

liveness "every command taken and every response fetched"
  all_taken() & owed_resp() = NCMD & !executing & cq_len = 0 & rq_len = 0;

-- firmware has nothing left to send
rule "firmware idle"
  all_taken() & owed_resp() = NCMD & in_flight() = 0 & !executing & cq_len = 0
==>
begin
end;
