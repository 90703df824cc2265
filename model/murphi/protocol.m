-- SIZES
-- The run script checks two sizes: two channels with one tag and one queue entry each, and
-- one channel with two tags and two entries. Two channels with two tags each ran past five
-- minutes on four threads. Left out: bank groups and the scheduler's choice among them,
-- scores and window masks (a request may take any channel with a credit), the R0 to R4
-- latency, and the top's merge of lanes into the even and odd SRAMs (a transfer writes its
-- slot at once).
const
  REQUESTERS: 2;
  CHANNELS: 2;
  QUEUE_DEPTH: 1;                    -- one bank-group queue per channel
  TAGS: 1;                           -- timestamp-table entries per channel
  SLOTS: 2;                          -- ROB slots per requester
  LANES: 2;                          -- completion lanes of the partition
  DRAIN_STEPS: 80;

  -- The run script sets this to true for a controller that keeps its commands through
  -- ctl_rst_n, which must end in a completion for a cleared tag.
  CONTROLLER_KEEPS_COMMANDS: false;

type
  requester_t: 0..REQUESTERS-1;
  channel_t: 0..CHANNELS-1;
  depth_t: 0..QUEUE_DEPTH;
  position_t: 0..QUEUE_DEPTH-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  offset_t: 0..SLOTS-1;              -- own older requests still waiting (stands for the txn id)
  lane_t: 0..LANES-1;
  room_t: 0..SLOTS;
  inflight_t: 0..QUEUE_DEPTH + 2 * TAGS;

  request_t: record                  -- what the request lanes, queues and table carry
    valid: boolean;
    requester: requester_t;
    slot: slot_t;
    offset: offset_t;
  end;

  lane_request_t: record
    valid: boolean;
    channel: channel_t;
    request: request_t;
  end;

  entry_state_t: enum { FREE, ISSUED, HELD, ON_LANE };

  entry_t: record
    state: entry_state_t;
    request: request_t;
  end;

  cpl_lane_t: record
    valid: boolean;
    channel: channel_t;
    tag: tag_t;
  end;

  command_t: record
    valid: boolean;
    tag: tag_t;
  end;

  slot_state_t: enum { EMPTY, WAITING, FILLED };

  rob_slot_t: record
    state: slot_state_t;
    offset: offset_t;
  end;

  output_t: record
    valid: boolean;
    offset: offset_t;
  end;

  state_t: record
    -- resets
    core_reset: boolean;             -- rst_core_n low
    ctl_reset: boolean;              -- ctl_rst_n low, divided domain held
    start_done: boolean;             -- rq*_req_ready may rise

    -- top
    credit: array[channel_t] of depth_t;
    inflight: array[channel_t] of inflight_t;
    lane: array[requester_t] of lane_request_t;
    rob: array[requester_t] of array[slot_t] of rob_slot_t;
    head: array[requester_t] of slot_t;
    used: array[requester_t] of room_t;
    output: array[requester_t] of output_t;

    -- partition
    queue: array[channel_t] of array[position_t] of request_t;
    queued: array[channel_t] of depth_t;
    table: array[channel_t] of array[tag_t] of entry_t;
    command: array[channel_t] of command_t;
    credit_back: array[channel_t] of boolean;  -- top_credit pulse not yet counted
    done_back: array[channel_t] of boolean;    -- top_done pulse not yet counted
    cpl_lane: array[lane_t] of cpl_lane_t;

    -- controllers
    holds: array[channel_t] of array[tag_t] of boolean;
  end;

var
  s: state_t;

-- IDLE FIELDS
procedure clear_request(var q: request_t);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.state := FREE;
end;

procedure clear_slot(var e: rob_slot_t);
begin
  undefine e;
  e.state := EMPTY;
end;

-- RESET
-- rst_core_n clears every core and divided-domain register at once and pulls ctl_rst_n low.
procedure core_reset(var st: state_t);
begin
  st.core_reset := true;
  st.ctl_reset := true;
  st.start_done := false;
  for c: channel_t do
    st.credit[c] := QUEUE_DEPTH;
    st.inflight[c] := 0;
    for p: position_t do clear_request(st.queue[c][p]); end;
    st.queued[c] := 0;
    for t: tag_t do
      clear_entry(st.table[c][t]);
      if !CONTROLLER_KEEPS_COMMANDS then
        st.holds[c][t] := false;
      end;
    end;
    undefine st.command[c];
    st.command[c].valid := false;
    st.credit_back[c] := false;
    st.done_back[c] := false;
  end;
  for r: requester_t do
    undefine st.lane[r];
    st.lane[r].valid := false;
    for n: slot_t do clear_slot(st.rob[r][n]); end;
    st.head[r] := 0;
    st.used[r] := 0;
    undefine st.output[r];
    st.output[r].valid := false;
  end;
  for k: lane_t do
    undefine st.cpl_lane[k];
    st.cpl_lane[k].valid := false;
  end;
end;

-- ORDER BOOKKEEPING
-- A record leaving the ROB makes every younger request of its requester one place older.
procedure age(var st: state_t; r: requester_t);
begin
  if st.lane[r].valid then
    assert st.lane[r].request.offset > 0 "request older than a released one";
    st.lane[r].request.offset := st.lane[r].request.offset - 1;
  end;
  for c: channel_t do
    for p: position_t do
      if st.queue[c][p].valid & st.queue[c][p].requester = r then
        assert st.queue[c][p].offset > 0 "request older than a released one";
        st.queue[c][p].offset := st.queue[c][p].offset - 1;
      end;
    end;
    for t: tag_t do
      if st.table[c][t].state != FREE & st.table[c][t].request.requester = r then
        assert st.table[c][t].request.offset > 0 "request older than a released one";
        st.table[c][t].request.offset := st.table[c][t].request.offset - 1;
      end;
    end;
  end;
  for n: slot_t do
    if st.rob[r][n].state = FILLED then
      assert st.rob[r][n].offset > 0 "record older than a released one";
      st.rob[r][n].offset := st.rob[r][n].offset - 1;
    end;
  end;
end;

-- REQUEST SIDE
-- Steering is one step here: the request takes a ROB slot and a credit of the chosen channel
-- and is registered on its requester's lane.
function can_steer(var st: state_t; r: requester_t; c: channel_t): boolean;
begin
  return st.start_done & !st.core_reset & st.used[r] < SLOTS & !st.lane[r].valid
         & st.credit[c] > 0;
end;

procedure steer(var st: state_t; r: requester_t; c: channel_t);
var n: slot_t;
begin
  n := (st.head[r] + st.used[r]) % SLOTS;
  assert st.rob[r][n].state = EMPTY "ROB slot allocated twice";
  st.rob[r][n].state := WAITING;
  st.credit[c] := st.credit[c] - 1;
  st.inflight[c] := st.inflight[c] + 1;
  st.lane[r].valid := true;
  st.lane[r].channel := c;
  st.lane[r].request.valid := true;
  st.lane[r].request.requester := r;
  st.lane[r].request.slot := n;
  st.lane[r].request.offset := st.used[r];
  st.used[r] := st.used[r] + 1;
end;

function can_capture(var st: state_t; r: requester_t): boolean;
begin
  return !st.core_reset & st.lane[r].valid;
end;

procedure capture(var st: state_t; r: requester_t);
var c: channel_t;
begin
  c := st.lane[r].channel;
  assert st.queued[c] < QUEUE_DEPTH "bank-group queue overflow";
  st.queue[c][st.queued[c]] := st.lane[r].request;
  st.queued[c] := st.queued[c] + 1;
  undefine st.lane[r];
  st.lane[r].valid := false;
end;

-- PARTITION COMMAND SIDE
function free_tag(var st: state_t; c: channel_t): 0..TAGS;
begin
  for t: tag_t do
    if st.table[c][t].state = FREE then return t; end;
  end;
  return TAGS;
end;

-- The top counts a credit or done pulse within its clk_div2 cycle, before the channel's next
-- divided-domain edge, so the next issue or completion capture waits for the count here.
function can_issue(var st: state_t; c: channel_t): boolean;
begin
  return !st.ctl_reset & st.queued[c] > 0 & !st.command[c].valid & free_tag(st, c) < TAGS
         & !st.credit_back[c];
end;

-- Pop the head, take the lowest free tag, load pc_cmd and pulse the credit.
procedure issue(var st: state_t; c: channel_t);
var t: tag_t;
begin
  t := free_tag(st, c);
  st.table[c][t].state := ISSUED;
  st.table[c][t].request := st.queue[c][0];
  for p: position_t do
    if p < QUEUE_DEPTH - 1 then
      st.queue[c][p] := st.queue[c][p + 1];
    end;
  end;
  clear_request(st.queue[c][QUEUE_DEPTH - 1]);
  st.queued[c] := st.queued[c] - 1;
  st.command[c].valid := true;
  st.command[c].tag := t;
  st.credit_back[c] := true;
end;

function can_count_credit(var st: state_t; c: channel_t): boolean;
begin
  return !st.core_reset & st.credit_back[c];
end;

procedure count_credit(var st: state_t; c: channel_t);
begin
  assert st.credit[c] < QUEUE_DEPTH "credit for a queue that is all free";
  st.credit[c] := st.credit[c] + 1;
  st.credit_back[c] := false;
end;

-- CONTROLLER
function can_accept(var st: state_t; c: channel_t): boolean;
begin
  return !st.ctl_reset & st.command[c].valid;
end;

procedure accept(var st: state_t; c: channel_t);
begin
  assert !st.holds[c][st.command[c].tag] "controller given a tag it holds";
  st.holds[c][st.command[c].tag] := true;
  undefine st.command[c];
  st.command[c].valid := false;
end;

function can_complete(var st: state_t; c: channel_t; t: tag_t): boolean;
begin
  return !st.ctl_reset & st.holds[c][t] & !st.done_back[c];
end;

-- pc_cpl has no ready, so the capture is part of the controller's step.
procedure complete(var st: state_t; c: channel_t; t: tag_t);
begin
  st.holds[c][t] := false;
  assert st.table[c][t].state = ISSUED "completion for a tag that is not outstanding";
  st.table[c][t].state := HELD;
  st.done_back[c] := true;
end;

function can_count_done(var st: state_t; c: channel_t): boolean;
begin
  return !st.core_reset & st.done_back[c];
end;

procedure count_done(var st: state_t; c: channel_t);
begin
  assert st.inflight[c] > 0 "done strobe with nothing in flight";
  st.inflight[c] := st.inflight[c] - 1;
  st.done_back[c] := false;
end;

-- PARTITION COMPLETION LANES
function can_load(var st: state_t; k: lane_t; c: channel_t; t: tag_t): boolean;
begin
  return !st.ctl_reset & !st.cpl_lane[k].valid & st.table[c][t].state = HELD;
end;

procedure load(var st: state_t; k: lane_t; c: channel_t; t: tag_t);
begin
  st.table[c][t].state := ON_LANE;
  st.cpl_lane[k].valid := true;
  st.cpl_lane[k].channel := c;
  st.cpl_lane[k].tag := t;
end;

-- top_cpl_ready is high in this step; the tag is free from here on.
function can_transfer(var st: state_t; k: lane_t): boolean;
begin
  return !st.core_reset & st.cpl_lane[k].valid;
end;

procedure transfer(var st: state_t; k: lane_t);
var
  c: channel_t;
  t: tag_t;
  r: requester_t;
  n: slot_t;
begin
  c := st.cpl_lane[k].channel;
  t := st.cpl_lane[k].tag;
  assert st.table[c][t].state = ON_LANE "lane record without its entry";
  r := st.table[c][t].request.requester;
  n := st.table[c][t].request.slot;
  assert st.rob[r][n].state = WAITING "record for a slot that is not waiting";
  assert st.table[c][t].request.offset = (n + SLOTS - st.head[r]) % SLOTS
    "record with another request's fields";
  st.rob[r][n].state := FILLED;
  st.rob[r][n].offset := st.table[c][t].request.offset;
  clear_entry(st.table[c][t]);
  undefine st.cpl_lane[k];
  st.cpl_lane[k].valid := false;
end;

-- ROB RELEASE
function can_release(var st: state_t; r: requester_t): boolean;
begin
  return !st.core_reset & st.rob[r][st.head[r]].state = FILLED & !st.output[r].valid;
end;

procedure release(var st: state_t; r: requester_t);
begin
  assert st.rob[r][st.head[r]].offset = 0 "record released out of request order";
  st.output[r].valid := true;
  st.output[r].offset := 0;
  clear_slot(st.rob[r][st.head[r]]);
  st.head[r] := (st.head[r] + 1) % SLOTS;
  st.used[r] := st.used[r] - 1;
  age(st, r);
end;

function can_take(var st: state_t; r: requester_t): boolean;
begin
  return st.output[r].valid;
end;

procedure take(var st: state_t; r: requester_t);
begin
  undefine st.output[r];
  st.output[r].valid := false;
end;

-- START-UP AFTER RESET
function can_release_core(var st: state_t): boolean;
begin
  return st.core_reset;
end;

procedure release_core(var st: state_t);
begin
  st.core_reset := false;
end;

function can_release_ctl(var st: state_t): boolean;
begin
  return !st.core_reset & st.ctl_reset;
end;

procedure release_ctl(var st: state_t);
begin
  st.ctl_reset := false;
end;

function can_start(var st: state_t): boolean;
begin
  return !st.core_reset & !st.start_done;
end;

procedure start(var st: state_t);
begin
  st.start_done := true;
end;

-- PROGRESS WITNESS
-- With no new requests or resets, a fixed schedule of the remaining steps must bring every
-- request to its requester and every count home within DRAIN_STEPS steps.
function idle(var st: state_t): boolean;
begin
  return !st.core_reset & !st.ctl_reset & st.start_done
    & (forall r: requester_t do st.used[r] = 0 & !st.lane[r].valid & !st.output[r].valid end)
    & (forall c: channel_t do st.credit[c] = QUEUE_DEPTH & st.inflight[c] = 0 end);
end;

function drain_step(var st: state_t): boolean;
begin
  if can_release_core(st) then release_core(st); return true; end;
  if can_release_ctl(st) then release_ctl(st); return true; end;
  if can_start(st) then start(st); return true; end;
  for r: requester_t do
    if can_take(st, r) then take(st, r); return true; end;
    if can_release(st, r) then release(st, r); return true; end;
  end;
  for k: lane_t do
    if can_transfer(st, k) then transfer(st, k); return true; end;
  end;
  for k: lane_t do for c: channel_t do for t: tag_t do
    if can_load(st, k, c, t) then load(st, k, c, t); return true; end;
  end end end;
  for c: channel_t do
    if can_count_done(st, c) then count_done(st, c); return true; end;
    if can_count_credit(st, c) then count_credit(st, c); return true; end;
    for t: tag_t do
      if can_complete(st, c, t) then complete(st, c, t); return true; end;
    end;
    if can_accept(st, c) then accept(st, c); return true; end;
    if can_issue(st, c) then issue(st, c); return true; end;
  end;
  for r: requester_t do
    if can_capture(st, r) then capture(st, r); return true; end;
  end;
  return false;
end;

function drains(var st: state_t): boolean;
var copy: state_t;
begin
  copy := st;
  for n: 1..DRAIN_STEPS do
    if idle(copy) then return true; end;
    if !drain_step(copy) then return false; end;
  end;
  return idle(copy);
end;

-- OWNERSHIP
function tag_owners(var st: state_t; c: channel_t; t: tag_t): 0..2 + LANES;
var n: 0..2 + LANES;
begin
  n := 0;
  if st.command[c].valid & st.command[c].tag = t then n := n + 1; end;
  if st.holds[c][t] then n := n + 1; end;
  for k: lane_t do
    if st.cpl_lane[k].valid & st.cpl_lane[k].channel = c & st.cpl_lane[k].tag = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function slot_carriers(var st: state_t; r: requester_t; n: slot_t): 0..1 + CHANNELS * (QUEUE_DEPTH + TAGS);
var m: 0..1 + CHANNELS * (QUEUE_DEPTH + TAGS);
begin
  m := 0;
  if st.lane[r].valid & st.lane[r].request.slot = n then m := m + 1; end;
  for c: channel_t do
    for p: position_t do
      if st.queue[c][p].valid & st.queue[c][p].requester = r & st.queue[c][p].slot = n then
        m := m + 1;
      end;
    end;
    for t: tag_t do
      if st.table[c][t].state != FREE & st.table[c][t].request.requester = r
         & st.table[c][t].request.slot = n then
        m := m + 1;
      end;
    end;
  end;
  return m;
end;

-- START
startstate "power-up reset"
begin
  for c: channel_t do
    for t: tag_t do s.holds[c][t] := false; end;
  end;
  core_reset(s);
end;

-- RULES
rule "rst_core_n asserted"
  !s.core_reset
==>
  core_reset(s);
end;

rule "rst_core_n released" can_release_core(s) ==> release_core(s); end;
rule "ctl_rst_n released" can_release_ctl(s) ==> release_ctl(s); end;
rule "start-up count passed" can_start(s) ==> start(s); end;

ruleset r: requester_t; c: channel_t do
  rule "steer request" can_steer(s, r, c) ==> steer(s, r, c); end;
end;

ruleset r: requester_t do
  rule "lane capture" can_capture(s, r) ==> capture(s, r); end;
  rule "ROB release" can_release(s, r) ==> release(s, r); end;
  rule "requester takes completion" can_take(s, r) ==> take(s, r); end;
end;

ruleset c: channel_t do
  rule "issue command" can_issue(s, c) ==> issue(s, c); end;
  rule "controller accepts command" can_accept(s, c) ==> accept(s, c); end;
  rule "top counts credit" can_count_credit(s, c) ==> count_credit(s, c); end;
  rule "top counts done" can_count_done(s, c) ==> count_done(s, c); end;
end;

ruleset c: channel_t; t: tag_t do
  rule "controller completes tag" can_complete(s, c, t) ==> complete(s, c, t); end;
end;

ruleset k: lane_t; c: channel_t; t: tag_t do
  rule "completion lane load" can_load(s, k, c, t) ==> load(s, k, c, t); end;
end;

ruleset k: lane_t do
  rule "completion lane transfer" can_transfer(s, k) ==> transfer(s, k); end;
end;

-- INVARIANTS
invariant "tag owned once"
  forall c: channel_t do forall t: tag_t do
    (s.table[c][t].state = FREE -> tag_owners(s, c, t) = 0 | (CONTROLLER_KEEPS_COMMANDS & s.holds[c][t]))
    & (s.table[c][t].state = ISSUED -> tag_owners(s, c, t) = 1 | (s.ctl_reset & tag_owners(s, c, t) = 0))
    & (s.table[c][t].state = HELD -> tag_owners(s, c, t) = 0)
    & (s.table[c][t].state = ON_LANE -> tag_owners(s, c, t) = 1 & !s.holds[c][t]
                                         & !(s.command[c].valid & s.command[c].tag = t))
  end end;

invariant "ROB slot owned once"
  forall r: requester_t do forall n: slot_t do
    (s.rob[r][n].state = WAITING -> slot_carriers(s, r, n) = 1)
    & (s.rob[r][n].state != WAITING -> slot_carriers(s, r, n) = 0)
  end end;

function on_lanes(var st: state_t; c: channel_t): 0..REQUESTERS;
var n: 0..REQUESTERS;
begin
  n := 0;
  for r: requester_t do
    if st.lane[r].valid & st.lane[r].channel = c then n := n + 1; end;
  end;
  return n;
end;

function issued(var st: state_t; c: channel_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if st.table[c][t].state = ISSUED then n := n + 1; end;
  end;
  return n;
end;

invariant "credits conserved"
  forall c: channel_t do
    s.credit[c] + (s.credit_back[c] ? 1 : 0) + s.queued[c] + on_lanes(s, c) = QUEUE_DEPTH
  end;

invariant "in-flight count matches"
  forall c: channel_t do
    s.inflight[c] = s.queued[c] + (s.done_back[c] ? 1 : 0) + on_lanes(s, c) + issued(s, c)
  end;

invariant "no reachable state without progress"
  drains(s);
