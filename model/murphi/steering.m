-- SIZES
-- One bank group only: with two, the checker explored over 15 million states in 15 minutes on four
-- threads without finishing, so the prefix's restriction to the same bank group is not
-- checked. Also left out: R0 and R1 with the ROB stall, the window rewriter, partition
-- scores and done strobes (the score is taken from the credits), the lane capture register
-- (R4 writes the queue on the next edge) and the delay from queue pop to credit (the entry
-- leaves the queue when its credit is counted, which leaves the least room). A credit may
-- be counted in any cycle, not only in div2_count cycles.
const
  REQUESTERS: 4;
  CHANNELS: 2;
  BANK_GROUPS: 1;
  QUEUE_DEPTH: 3;
  DRAIN_CYCLES: 24;

  -- The run script sets this to true to show the overflow of the older rule, in which the
  -- prefix counts were taken from the R2 registers and carried into R3.
  PREFIX_FROM_R2: false;
  CHECK_DRAIN: true;                 -- off to reach the older rule's overflow past its deadlock

type
  requester_t: 0..REQUESTERS-1;
  channel_t: 0..CHANNELS-1;
  pick_t: 0..CHANNELS;               -- CHANNELS means no eligible channel
  bg_t: 0..BANK_GROUPS-1;
  count_t: 0..QUEUE_DEPTH;
  prefix_t: 0..REQUESTERS-1;
  ahead_t: 0..3;                     -- own older requests still in the pipeline
  arrival_t: 0..BANK_GROUPS;         -- 0 is no request, else bank group + 1
  return_t: 0..BANK_GROUPS;          -- 0 is no credit, else bank group + 1
  score_t: 0..QUEUE_DEPTH * BANK_GROUPS;
  arrivals_t: array[requester_t] of arrival_t;
  returns_t: array[channel_t] of return_t;

  request_t: record
    valid: boolean;
    bg: bg_t;
    ahead: ahead_t;
    prefix: prefix_t;                -- older rule only
  end;

  lane_t: record
    valid: boolean;
    channel: channel_t;
    bg: bg_t;
    ahead: ahead_t;
  end;

  state_t: record
    r2: array[requester_t] of request_t;
    r3: array[requester_t] of request_t;
    r4: array[requester_t] of lane_t;
    credit: array[channel_t] of array[bg_t] of count_t;
    queue: array[channel_t] of array[bg_t] of count_t;
    priority: requester_t;
    picked: array[requester_t] of pick_t;   -- R3 choice, derived from the rest
  end;

var
  s: state_t;

-- WINDOW TABLE
-- Each requester reads one fixed mask: r0 {c0}, r1 and r2 {c0, c1}, r3 {c1}. Masks are read
-- once in R2 and held with the request, so fixed masks still give held requests with
-- restricted membership beside requests that can go anywhere.
function in_mask(r: requester_t; c: channel_t): boolean;
begin
  if r = 0 then return c = 0; end;
  if r = REQUESTERS - 1 then return c = CHANNELS - 1; end;
  return true;
end;

-- R3 PREFIX, FREE, ELIGIBLE, LEAST SCORE
procedure decide(var st: state_t);
var
  pick_r4: array[channel_t] of array[bg_t] of 0..REQUESTERS;
  ahead_in_bg: array[bg_t] of prefix_t;
  score: array[channel_t] of score_t;
  prefix: prefix_t;
  free: count_t;
  best: pick_t;
  r: requester_t;
begin
  for c: channel_t do
    score[c] := 0;
    for g: bg_t do
      pick_r4[c][g] := 0;
      score[c] := score[c] + QUEUE_DEPTH - st.credit[c][g];
    end;
  end;
  for i: requester_t do
    if st.r4[i].valid then
      pick_r4[st.r4[i].channel][st.r4[i].bg] := pick_r4[st.r4[i].channel][st.r4[i].bg] + 1;
    end;
  end;
  for g: bg_t do
    ahead_in_bg[g] := 0;
  end;

  for k: requester_t do
    r := (st.priority + k) % REQUESTERS;
    best := CHANNELS;
    if st.r3[r].valid then
      if PREFIX_FROM_R2 then
        prefix := st.r3[r].prefix;
      else
        prefix := ahead_in_bg[st.r3[r].bg];
      end;
      if k < REQUESTERS - 1 then
        ahead_in_bg[st.r3[r].bg] := ahead_in_bg[st.r3[r].bg] + 1;
      end;

      for c: channel_t do
        assert pick_r4[c][st.r3[r].bg] <= st.credit[c][st.r3[r].bg] "picks in R4 exceed the credit";
        free := st.credit[c][st.r3[r].bg] - pick_r4[c][st.r3[r].bg];
        if in_mask(r, c) & free > prefix then
          if best = CHANNELS then
            best := c;
          elsif score[c] < score[best] then
            best := c;
          end;
        end;
      end;
    end;
    st.picked[r] := best;
  end;
end;

function r2_stalls(st: state_t; r: requester_t): boolean;
begin
  return st.r2[r].valid & st.r3[r].valid & st.picked[r] = CHANNELS;
end;

procedure clear_request(var q: request_t);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_lane(var q: lane_t);
begin
  undefine q;
  q.valid := false;
end;

-- ONE CORE CYCLE
procedure step(var st: state_t; arrival: arrivals_t; returned: returns_t);
var
  next_r2: array[requester_t] of request_t;
  next_r3: array[requester_t] of request_t;
  next_r4: array[requester_t] of lane_t;
  next_priority: requester_t;
  writes: 0..REQUESTERS;
  older: prefix_t;
  taken: ahead_t;
begin
  next_priority := (st.priority + 1) % REQUESTERS;

  -- queue write from R4, credit update, credit return
  for c: channel_t do
    for g: bg_t do
      writes := 0;
      for i: requester_t do
        if st.r4[i].valid & st.r4[i].channel = c & st.r4[i].bg = g then
          writes := writes + 1;
        end;
      end;
      assert st.queue[c][g] + writes <= QUEUE_DEPTH "bank-group queue overflow";
      st.queue[c][g] := st.queue[c][g] + writes;
      st.credit[c][g] := st.credit[c][g] - writes;
      if returned[c] = g + 1 then
        assert st.queue[c][g] > 0 "credit returned for an empty queue";
        assert st.credit[c][g] < QUEUE_DEPTH "credit returned for a free entry";
        st.queue[c][g] := st.queue[c][g] - 1;
        st.credit[c][g] := st.credit[c][g] + 1;
      end;
    end;
  end;

  -- R3 to R4
  for r: requester_t do
    if st.picked[r] != CHANNELS then
      next_r4[r].valid := true;
      next_r4[r].channel := st.picked[r];
      next_r4[r].bg := st.r3[r].bg;
      next_r4[r].ahead := st.r3[r].ahead;
    else
      clear_lane(next_r4[r]);
    end;
  end;

  -- R2 to R3, or hold
  for r: requester_t do
    if st.r3[r].valid & st.picked[r] = CHANNELS then
      next_r3[r] := st.r3[r];
    elsif st.r2[r].valid then
      next_r3[r] := st.r2[r];
      if PREFIX_FROM_R2 then
        older := 0;
        for i: requester_t do
          if i != r & st.r2[i].valid & st.r2[i].bg = st.r2[r].bg
             & (i + REQUESTERS - next_priority) % REQUESTERS
               < (r + REQUESTERS - next_priority) % REQUESTERS then
            older := older + 1;
          end;
        end;
        next_r3[r].prefix := older;
      end;
    else
      clear_request(next_r3[r]);
    end;
  end;

  -- new requests into R2
  for r: requester_t do
    if r2_stalls(st, r) then
      assert arrival[r] = 0 "request offered to a stalled R2";
      next_r2[r] := st.r2[r];
    elsif arrival[r] != 0 then
      next_r2[r].valid := true;
      next_r2[r].bg := arrival[r] - 1;
      undefine next_r2[r].prefix;
      taken := 0;
      if next_r3[r].valid then taken := taken + 1; end;
      if next_r4[r].valid then taken := taken + 1; end;
      if st.r4[r].valid then taken := taken + 1; end;
      next_r2[r].ahead := taken;
    else
      clear_request(next_r2[r]);
    end;
  end;

  -- order and data: the lane written to a queue must be its requester's oldest request
  for r: requester_t do
    if st.r4[r].valid then
      assert st.r4[r].ahead = 0 "request written ahead of an older one";
      if next_r4[r].valid then
        assert next_r4[r].ahead > 0 "request lost or duplicated";
        next_r4[r].ahead := next_r4[r].ahead - 1;
      end;
      if next_r3[r].valid then
        assert next_r3[r].ahead > 0 "request lost or duplicated";
        next_r3[r].ahead := next_r3[r].ahead - 1;
      end;
      if next_r2[r].valid then
        assert next_r2[r].ahead > 0 "request lost or duplicated";
        next_r2[r].ahead := next_r2[r].ahead - 1;
      end;
    end;
  end;

  st.r2 := next_r2;
  st.r3 := next_r3;
  st.r4 := next_r4;
  st.priority := next_priority;
  decide(st);
end;

-- PROGRESS WITNESS
-- With no new requests and a credit back from every busy channel each cycle, the pipeline
-- must empty within DRAIN_CYCLES. This stands for the liveness check, which is far too slow
-- in the checker at this size.
function drains(st: state_t): boolean;
var
  copy: state_t;
  none: arrivals_t;
  back: returns_t;
begin
  copy := st;
  for r: requester_t do none[r] := 0; end;
  for n: 1..DRAIN_CYCLES do
    if forall r: requester_t do !copy.r2[r].valid & !copy.r3[r].valid & !copy.r4[r].valid end then
      return true;
    end;
    for c: channel_t do
      back[c] := 0;
      for g: bg_t do
        if back[c] = 0 & copy.queue[c][g] > 0 then
          back[c] := g + 1;
        end;
      end;
    end;
    step(copy, none, back);
  end;
  return false;
end;

-- RESET
startstate "reset"
begin
  for r: requester_t do
    clear_request(s.r2[r]);
    clear_request(s.r3[r]);
    clear_lane(s.r4[r]);
  end;
  for c: channel_t do
    for g: bg_t do
      s.credit[c][g] := QUEUE_DEPTH;
      s.queue[c][g] := 0;
    end;
  end;
  s.priority := 0;
  decide(s);
end;

-- CYCLE WITH REQUEST ARRIVALS AND CREDIT RETURNS
ruleset
  a0: arrival_t; a1: arrival_t; a2: arrival_t; a3: arrival_t;
  ret0: return_t; ret1: return_t
do
rule "cycle"
  (a0 = 0 | !r2_stalls(s, 0)) & (a1 = 0 | !r2_stalls(s, 1)) &
  (a2 = 0 | !r2_stalls(s, 2)) & (a3 = 0 | !r2_stalls(s, 3)) &
  (ret0 = 0 | s.queue[0][ret0 - 1] > 0) & (ret1 = 0 | s.queue[1][ret1 - 1] > 0)
==>
var
  arrival: arrivals_t;
  returned: returns_t;
begin
  arrival[0] := a0; arrival[1] := a1; arrival[2] := a2; arrival[3] := a3;
  returned[0] := ret0; returned[1] := ret1;
  step(s, arrival, returned);
end;
end;

-- OWNERSHIP OF QUEUE ENTRIES
invariant "credit counts the free entries"
  forall c: channel_t do forall g: bg_t do
    s.credit[c][g] + s.queue[c][g] = QUEUE_DEPTH
  end end;

invariant "no queue overflow: picks in R4 within the credit"
  forall c: channel_t do forall g: bg_t do
    (s.r4[0].valid & s.r4[0].channel = c & s.r4[0].bg = g ? 1 : 0)
      + (s.r4[1].valid & s.r4[1].channel = c & s.r4[1].bg = g ? 1 : 0)
      + (s.r4[2].valid & s.r4[2].channel = c & s.r4[2].bg = g ? 1 : 0)
      + (s.r4[3].valid & s.r4[3].channel = c & s.r4[3].bg = g ? 1 : 0)
      <= s.credit[c][g]
  end end;

-- ORDER
invariant "in-order stages"
  forall r: requester_t do
    (s.r2[r].valid -> s.r2[r].ahead = (s.r3[r].valid ? 1 : 0) + (s.r4[r].valid ? 1 : 0)) &
    (s.r3[r].valid -> s.r3[r].ahead = (s.r4[r].valid ? 1 : 0)) &
    (s.r4[r].valid -> s.r4[r].ahead = 0)
  end;

-- PROGRESS
invariant "pipeline drains when requests stop"
  !CHECK_DRAIN | drains(s);
