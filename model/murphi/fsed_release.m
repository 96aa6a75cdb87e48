-- release order, tag window, table-write hold and credits at the message level

const
  TAGS: 4;
  WINDOW: 2;
  LANES: 2;
  CREDIT_MAX: 2;
  INPUT_DEPTH: 1;
  COUNT_MAX: 3;

  -- sender's window: 0 latest in_release seen, 1 any value seen, 2 its own sent tags
  SENDER_RULE: 0;
  RESETS: 1;
  ROGUE_LINES: 1;
  TABLE_WRITES: true;
  APB_RESETS: true;

  -- rule breakers, each expected to fail
  DROP_COUNTED: false;
  HOLD_SECOND: false;
  CREDIT_WHILE_INACTIVE: false;

type
  tag_t: 0..TAGS-1;
  lane_t: scalarset(LANES);
  set_t: scalarset(2);
  chan_t: 0..1;
  round_t: 0..1;
  count_t: 0..COUNT_MAX;
  credit_t: 0..CREDIT_MAX;
  fill_t: 0..INPUT_DEPTH;
  queue_fill_t: 0..CREDIT_MAX;

  -- tag and set are real on a first beat only, line and round are the line's identity
  beat_t: record
    first: boolean;
    last: boolean;
    tag: tag_t;
    set: set_t;
    line: tag_t;
    round: round_t;
    rogue: boolean;
  end;

  lane_state_t: enum { L_IDLE, L_LOAD, L_DECODE, L_DONE, L_READ };

  lane_rec_t: record
    state: lane_state_t;
    tag: tag_t;
    set: set_t;
    round: round_t;
  end;

  entry_t: record
    valid: boolean;
    done: boolean;
    lane: lane_t;
    round: round_t;
  end;

  out_beat_t: record
    last: boolean;
    tag: tag_t;
    round: round_t;
  end;

var
  -- sender
  s_view: tag_t;
  s_sent: array [tag_t] of boolean;
  s_seen: array [tag_t] of boolean;
  s_partial: boolean;
  s_partial_beat: beat_t;
  s_rogue_left: 0..ROGUE_LINES;

  -- input buffer and its exit
  in_active: boolean;
  in_fill: fill_t;
  in_buf: array [0..INPUT_DEPTH-1] of beat_t;
  x_open: boolean;
  x_lane: lane_t;
  x_dropping: boolean;
  x_last_lane: lane_t;

  -- lanes, scoreboard, release
  lane: array [lane_t] of lane_rec_t;
  sb: array [tag_t] of entry_t;
  rp: tag_t;
  count: array [set_t] of count_t;
  credit: array [chan_t] of credit_t;
  out_active: array [chan_t] of boolean;
  q_fill: array [chan_t] of queue_fill_t;
  q: array [chan_t] of array [0..CREDIT_MAX-1] of out_beat_t;

  -- receiver
  r_granted: array [chan_t] of credit_t;
  r_partial: array [chan_t] of boolean;
  r_tag: array [chan_t] of tag_t;
  r_round: array [chan_t] of round_t;

  -- table writes
  w_pending: boolean;
  w_set: set_t;

  -- ghosts
  g_rp_round: round_t;
  g_unreleased: array [tag_t] of boolean;
  g_resets_left: 0..RESETS;
  g_reset_in_flight: boolean;

function in_window(t: tag_t; base: tag_t): boolean;
begin
  return (t + TAGS - base) % TAGS < WINDOW;
end;

-- incarnation of the line of tag t that may be sent next
function round_of(t: tag_t): round_t;
begin
  if t < rp then
    return (g_rp_round + 1) % 2;
  end;
  return g_rp_round;
end;

function hold(s: set_t): boolean;
begin
  return w_pending & w_set = s;
end;

function sender_may_send(t: tag_t): boolean;
begin
  if s_sent[t] then
    return false;
  end;
  if SENDER_RULE = 0 then
    return in_window(t, s_view);
  elsif SENDER_RULE = 1 then
    -- the literal rule: any value seen, and no unreleased line of the tag
    return !g_unreleased[t] & exists b: tag_t do s_seen[b] & in_window(t, b) end;
  else
    return in_window(t, s_view);
  end;
end;

function lines_counted(s: set_t): count_t;
var n: count_t;
begin
  n := 0;
  for l: lane_t do
    if lane[l].state = L_LOAD | lane[l].state = L_DECODE then
      if lane[l].set = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure push_beat(b: beat_t);
begin
  assert in_fill < INPUT_DEPTH "input buffer overflow";
  in_buf[in_fill] := b;
  in_fill := in_fill + 1;
end;

procedure pop_beat();
begin
  for i: 0..INPUT_DEPTH-1 do
    if i + 1 < in_fill then
      in_buf[i] := in_buf[i + 1];
    end;
  end;
  in_fill := in_fill - 1;
  undefine in_buf[in_fill];
end;

procedure sent_line(t: tag_t);
begin
  s_sent[t] := true;
  if SENDER_RULE = 2 then
    -- own window: the base moves past every tag sent in turn
    while s_sent[s_view] do
      s_sent[s_view] := false;
      s_view := (s_view + 1) % TAGS;
    end;
  end;
end;

procedure clear_lane(l: lane_t);
begin
  undefine lane[l];
  lane[l].state := L_IDLE;
end;

procedure clear_entry(t: tag_t);
begin
  undefine sb[t];
  sb[t].valid := false;
end;

procedure reset_receiver(c: chan_t);
begin
  r_granted[c] := 0;
  r_partial[c] := false;
  r_tag[c] := c;
  r_round[c] := 0;
end;

procedure reset_core();
begin
  in_active := false;
  in_fill := 0;
  undefine in_buf;
  x_open := false;
  undefine x_lane;
  x_dropping := false;
  undefine x_last_lane;
  for l: lane_t do
    clear_lane(l);
  end;
  for t: tag_t do
    clear_entry(t);
    g_unreleased[t] := false;
  end;
  rp := 0;
  g_rp_round := 0;
  for s: set_t do
    count[s] := 0;
  end;
  for c: chan_t do
    credit[c] := 0;
    out_active[c] := false;
    q_fill[c] := 0;
    undefine q[c];
  end;
  w_pending := false;
  undefine w_set;
end;

-- the sender and the receiver see in_active and outN_active fall
procedure reset_edges();
begin
  s_view := 0;
  for t: tag_t do
    s_sent[t] := false;
    s_seen[t] := t = 0;
  end;
  s_partial := false;
  undefine s_partial_beat;
  for c: chan_t do
    reset_receiver(c);
  end;
end;

startstate
begin
  reset_core();
  reset_edges();
  in_active := true;
  for c: chan_t do
    out_active[c] := true;
  end;
  s_rogue_left := ROGUE_LINES;
  g_resets_left := RESETS;
  g_reset_in_flight := false;
end;

-- sender

ruleset t: tag_t; s: set_t; beats: 1..2 do
  rule "send line"
    in_active & !s_partial & in_fill < INPUT_DEPTH & sender_may_send(t)
  ==>
  var b: beat_t;
  begin
    b.first := true;
    b.last := beats = 1;
    b.tag := t;
    b.set := s;
    b.line := t;
    b.round := round_of(t);
    b.rogue := false;
    push_beat(b);
    g_unreleased[t] := true;
    sent_line(t);
    if beats = 2 then
      s_partial := true;
      s_partial_beat := b;
      s_partial_beat.first := false;
      s_partial_beat.last := true;
      undefine s_partial_beat.tag;
      undefine s_partial_beat.set;
    end;
  end;
end;

-- a tag error: a tag out of the window sent ahead of the line at the release
-- pointer, so that the pointer cannot move before it reaches the exit, or the
-- tag of a line sent and not yet released
ruleset d: 0..TAGS-1; s: set_t; beats: 1..2 do
  rule "send rogue line"
    in_active & !s_partial & in_fill < INPUT_DEPTH & s_rogue_left > 0
    & (d >= WINDOW & !g_unreleased[rp] | d < WINDOW & g_unreleased[(rp + d) % TAGS])
  ==>
  var b: beat_t;
  begin
    b.first := true;
    b.last := beats = 1;
    b.tag := (rp + d) % TAGS;
    b.set := s;
    b.line := b.tag;
    b.round := 0;
    b.rogue := true;
    push_beat(b);
    s_rogue_left := s_rogue_left - 1;
    if beats = 2 then
      s_partial := true;
      s_partial_beat := b;
      s_partial_beat.first := false;
      s_partial_beat.last := true;
      undefine s_partial_beat.tag;
      undefine s_partial_beat.set;
    end;
  end;
end;

rule "send second beat"
  in_active & s_partial & in_fill < INPUT_DEPTH
==>
begin
  push_beat(s_partial_beat);
  s_partial := false;
  undefine s_partial_beat;
end;

rule "sample in_release"
  in_active & SENDER_RULE != 2 & s_view != rp
==>
begin
  while s_view != rp do
    s_sent[s_view] := false;
    s_view := (s_view + 1) % TAGS;
    if SENDER_RULE = 1 then
      s_seen[s_view] := true;
    end;
  end;
end;

-- exit of the input buffer: tag check, set hold, count, dispatch

rule "exit drop"
  in_fill > 0 & in_buf[0].first
  & !(in_window(in_buf[0].tag, rp) & !sb[in_buf[0].tag].valid)
==>
begin
  assert in_buf[0].rogue "line that obeys the sender rule dropped as a tag error";
  if DROP_COUNTED & count[in_buf[0].set] < COUNT_MAX then
    count[in_buf[0].set] := count[in_buf[0].set] + 1;
  end;
  x_dropping := !in_buf[0].last;
  pop_beat();
end;

rule "exit accept"
  in_fill > 0 & in_buf[0].first
  & in_window(in_buf[0].tag, rp) & !sb[in_buf[0].tag].valid
  & !hold(in_buf[0].set)
  & exists l: lane_t do lane[l].state = L_IDLE end
==>
var b: beat_t;
var l: lane_t;
begin
  b := in_buf[0];
  assert !b.rogue "rogue line accepted";
  cover "line accepted ahead of the pointer's line" b.tag != rp & !sb[rp].valid;
  assert !x_open & !x_dropping "first beat inside a line";

  -- round robin from the last choice, which with two lanes is the other lane first
  for k: lane_t do
    if lane[k].state = L_IDLE then
      if isundefined(l) then
        l := k;
      elsif !isundefined(x_last_lane) then
        if k != x_last_lane then
          l := k;
        end;
      end;
    end;
  end;
  assert lane[l].state = L_IDLE "no free lane";
  x_last_lane := l;

  sb[b.tag].valid := true;
  sb[b.tag].done := false;
  sb[b.tag].lane := l;
  sb[b.tag].round := b.round;
  assert count[b.set] < COUNT_MAX "count overflow";
  count[b.set] := count[b.set] + 1;

  lane[l].tag := b.tag;
  lane[l].set := b.set;
  lane[l].round := b.round;
  if b.last then
    lane[l].state := L_DECODE;
  else
    lane[l].state := L_LOAD;
    x_open := true;
    x_lane := l;
  end;
  pop_beat();
end;

rule "exit second beat"
  in_fill > 0 & !in_buf[0].first
  & !(HOLD_SECOND & x_open & hold(lane[x_lane].set))
==>
var b: beat_t;
begin
  b := in_buf[0];
  if x_dropping then
    assert b.rogue "second beat of a good line dropped";
    x_dropping := false;
  else
    assert x_open "second beat without a first";
    assert lane[x_lane].state = L_LOAD "second beat at a lane that is not loading";
    assert lane[x_lane].tag = b.line & lane[x_lane].round = b.round "second beat of another line";
    cover "second beat passes a held write" w_pending & w_set = lane[x_lane].set;
    lane[x_lane].state := L_DECODE;
    x_open := false;
    undefine x_lane;
  end;
  pop_beat();
end;

-- lanes and scoreboard

ruleset l: lane_t do
  -- end of decode, captured by the scoreboard
  rule "done"
    lane[l].state = L_DECODE
  ==>
  var found: boolean;
  begin
    lane[l].state := L_DONE;
    found := false;
    for t: tag_t do
      if sb[t].valid then
        if sb[t].lane = l & !sb[t].done then
          assert !found "two entries for one buffer";
          assert t = lane[l].tag & sb[t].round = lane[l].round "done for another line";
          sb[t].done := true;
          found := true;
        end;
      end;
    end;
    assert found "done without an entry";
    assert count[lane[l].set] > 0 "count underflow";
    count[lane[l].set] := count[lane[l].set] - 1;
  end;

  rule "buffer read"
    lane[l].state = L_READ
  ==>
  begin
    clear_lane(l);
  end;
end;

rule "release"
  sb[rp].valid & sb[rp].done & credit[rp % 2] >= 2
==>
var l: lane_t;
var c: chan_t;
begin
  l := sb[rp].lane;
  c := rp % 2;
  assert lane[l].state = L_DONE "release of a buffer that is not done";
  assert lane[l].tag = rp & lane[l].round = sb[rp].round "buffer holds another line";
  assert sb[rp].round = g_rp_round "stale line released";
  assert q_fill[c] + 2 <= CREDIT_MAX "beats beyond the credits";
  credit[c] := credit[c] - 2;
  for k: 0..1 do
    q[c][q_fill[c]].last := k = 1;
    q[c][q_fill[c]].tag := rp;
    q[c][q_fill[c]].round := sb[rp].round;
    q_fill[c] := q_fill[c] + 1;
  end;
  lane[l].state := L_READ;
  g_unreleased[rp] := false;
  clear_entry(rp);
  if rp = TAGS - 1 then
    g_rp_round := (g_rp_round + 1) % 2;
  end;
  rp := (rp + 1) % TAGS;
end;

-- receiver

ruleset c: chan_t do
  rule "return credit"
    (out_active[c] | CREDIT_WHILE_INACTIVE) & r_granted[c] < CREDIT_MAX
  ==>
  begin
    if out_active[c] then
      assert credit[c] < CREDIT_MAX "credit counter overflow";
      credit[c] := credit[c] + 1;
    end;
    r_granted[c] := r_granted[c] + 1;
  end;

  rule "receive beat"
    q_fill[c] > 0
  ==>
  var b: out_beat_t;
  begin
    b := q[c][0];
    assert r_granted[c] > 0 "beat without a credit";
    r_granted[c] := r_granted[c] - 1;
    assert b.tag % 2 = c "tag on the wrong channel";
    if !b.last then
      assert !r_partial[c] "first beat inside a line";
      assert b.tag = r_tag[c] & b.round = r_round[c] "line out of tag order";
      r_partial[c] := true;
    else
      assert r_partial[c] & b.tag = r_tag[c] "second beat of another line";
      r_partial[c] := false;
      if r_tag[c] + 2 >= TAGS then
        r_round[c] := (r_round[c] + 1) % 2;
      end;
      r_tag[c] := (r_tag[c] + 2) % TAGS;
    end;
    for i: 0..CREDIT_MAX-2 do
      if i + 1 < q_fill[c] then
        q[c][i] := q[c][i + 1];
      end;
    end;
    q_fill[c] := q_fill[c] - 1;
    undefine q[c][q_fill[c]];
  end;
end;

-- table writes, one APB transfer at a time

ruleset s: set_t do
  rule "table write request"
    TABLE_WRITES & in_active & !w_pending
  ==>
  begin
    w_pending := true;
    w_set := s;
  end;
end;

rule "table write"
  w_pending & count[w_set] = 0
==>
begin
  for l: lane_t do
    if lane[l].state = L_LOAD | lane[l].state = L_DECODE then
      assert lane[l].set != w_set "table write meets a line of its set";
    end;
  end;
  w_pending := false;
  undefine w_set;
end;

rule "table write cancelled by APB reset"
  APB_RESETS & w_pending
==>
begin
  w_pending := false;
  undefine w_set;
end;

-- core reset

rule "core reset"
  g_resets_left > 0
==>
begin
  g_reset_in_flight := exists t: tag_t do sb[t].valid end;
  g_resets_left := g_resets_left - 1;
  reset_core();
  reset_edges();
end;

rule "in_active rises"
  !in_active
==>
begin
  in_active := true;
end;

ruleset c: chan_t do
  rule "outN_active rises"
    !out_active[c]
  ==>
  begin
    out_active[c] := true;
  end;
end;

-- properties

invariant "credits within the receiver's grant"
  CREDIT_WHILE_INACTIVE | forall c: chan_t do credit[c] + q_fill[c] = r_granted[c] end;

invariant "count equals the lines accepted and not done"
  DROP_COUNTED | forall s: set_t do count[s] = lines_counted(s) end;

invariant "lines in flight fit the window"
  forall t: tag_t do sb[t].valid -> in_window(t, rp) end;

cover "first beat held by a table write"
  in_fill > 0 & in_buf[0].first & hold(in_buf[0].set) & in_window(in_buf[0].tag, rp);

cover "first beat waits for a buffer"
  in_fill > 0 & in_buf[0].first & in_window(in_buf[0].tag, rp)
  & forall l: lane_t do lane[l].state != L_IDLE end;

cover "release waits for credits"
  sb[rp].valid & sb[rp].done & credit[rp % 2] < 2;

cover "table write with a line of the other set in a lane"
  w_pending & count[w_set] = 0 & exists l: lane_t do lane[l].state = L_DECODE end;

cover "tag in use dropped"
  ROGUE_LINES = 0 | in_fill > 0 & in_buf[0].first & in_window(in_buf[0].tag, rp) & sb[in_buf[0].tag].valid;

cover "two-beat line dropped"
  ROGUE_LINES = 0 | x_dropping;

cover "reset with lines in flight"
  RESETS = 0 | g_reset_in_flight;

liveness "every line sent is released and received"
  in_active & !w_pending & in_fill = 0 & !s_partial & !x_open
  & (forall t: tag_t do !g_unreleased[t] & !sb[t].valid end)
  & (forall l: lane_t do lane[l].state = L_IDLE end)
  & (forall c: chan_t do q_fill[c] = 0 & !r_partial[c] end);
