-- the top's pipeline cycle by cycle: input buffer exit, broadcast, lanes,
-- scoreboard, release, read port, output registers and the table write unit

const
  TAGS: 4;
  WINDOW: 2;
  LANES: 2;
  CREDIT_MAX: 2;
  SKID: 2;
  DECODE: 2;
  COUNT_MAX: 3;
  RESETS: 1;
  APB_RESETS: true;

  -- rule breaker, expected to fail: lines counted when they reach their lane
  COUNT_AT_LANE: false;
  ROGUE_LINES: 1;
  TABLE_WRITES: true;

type
  tag_t: 0..TAGS-1;
  lane_t: scalarset(LANES);
  set_t: scalarset(2);
  chan_t: 0..1;
  round_t: 0..1;
  count_t: 0..COUNT_MAX;
  credit_t: 0..CREDIT_MAX;
  step_t: 0..DECODE-1;

  -- tag and set are real on a first beat only, line and round name the line
  beat_t: record
    first: boolean;
    last: boolean;
    tag: tag_t;
    set: set_t;
    line: tag_t;
    round: round_t;
    rogue: boolean;
  end;

  lane_state_t: enum { L_IDLE, L_LOAD, L_DECODE, L_DONE };

  lane_rec_t: record
    state: lane_state_t;
    step: step_t;
    tag: tag_t;
    set: set_t;
    round: round_t;
  end;

  -- one half of a line buffer, the bytes of one output beat
  half_t: record
    unread: boolean;
    tag: tag_t;
    round: round_t;
  end;

  entry_t: record
    valid: boolean;
    done: boolean;
    lane: lane_t;
    round: round_t;
  end;

  read_t: record
    phase: 0..2;
    chan: chan_t;
  end;

  out_t: record
    valid: boolean;
    last: boolean;
    tag: tag_t;
    round: round_t;
  end;

  core_t: record
    in_ready: boolean;
    in_active: boolean;
    sk_fill: 0..SKID;
    sk: array [0..SKID-1] of beat_t;
    x_open: boolean;
    x_lane: lane_t;
    x_dropping: boolean;
    x_last_lane: lane_t;
    bc_valid: boolean;
    bc_lane: lane_t;
    bc: beat_t;
    lane: array [lane_t] of lane_rec_t;
    buf: array [lane_t] of array [0..1] of half_t;
    st_done: array [lane_t] of boolean;
    reserved: array [lane_t] of boolean;
    sb: array [tag_t] of entry_t;
    rp: tag_t;
    count: array [set_t] of count_t;
    credit: array [chan_t] of credit_t;
    out_active: array [chan_t] of boolean;
    rd: array [lane_t] of read_t;
    o: array [chan_t] of out_t;
    w_pending: boolean;
    w_set: set_t;
    tw_valid: boolean;
    tw_set: set_t;
  end;

var
  c: core_t;

  -- sender: the beat held on in_valid, the second beat still to send
  s_valid: boolean;
  s_beat: beat_t;
  s_second: boolean;
  s_second_beat: beat_t;
  s_view: tag_t;
  s_sent: array [tag_t] of boolean;

  -- receiver
  r_granted: array [chan_t] of credit_t;
  r_partial: array [chan_t] of boolean;
  r_tag: array [chan_t] of tag_t;
  r_round: array [chan_t] of round_t;

  -- ghosts
  g_rp_round: round_t;
  g_unreleased: array [tag_t] of boolean;
  g_resets_left: 0..RESETS;
  g_reset_in_flight: boolean;
  g_first_active: boolean;
  g_rogue_left: 0..ROGUE_LINES;

function in_window(t: tag_t; base: tag_t): boolean;
begin
  return (t + TAGS - base) % TAGS < WINDOW;
end;

function round_of(t: tag_t): round_t;
begin
  if t < c.rp then
    return (g_rp_round + 1) % 2;
  end;
  return g_rp_round;
end;

procedure reset_core(var n: core_t);
begin
  undefine n;
  n.in_ready := false;
  n.in_active := false;
  n.sk_fill := 0;
  n.x_open := false;
  n.x_dropping := false;
  n.bc_valid := false;
  for l: lane_t do
    n.lane[l].state := L_IDLE;
    n.buf[l][0].unread := false;
    n.buf[l][1].unread := false;
    n.st_done[l] := false;
    n.reserved[l] := false;
    n.rd[l].phase := 0;
  end;
  for t: tag_t do
    n.sb[t].valid := false;
  end;
  n.rp := 0;
  for s: set_t do
    n.count[s] := 0;
  end;
  for ch: chan_t do
    n.credit[ch] := 0;
    n.out_active[ch] := false;
    n.o[ch].valid := false;
  end;
  n.w_pending := false;
  n.tw_valid := false;
end;

procedure reset_sender();
begin
  s_valid := false;
  undefine s_beat;
  s_second := false;
  undefine s_second_beat;
  s_view := 0;
  for t: tag_t do
    s_sent[t] := false;
  end;
end;

procedure reset_receiver(ch: chan_t);
begin
  r_granted[ch] := 0;
  r_partial[ch] := false;
  r_tag[ch] := ch;
  r_round[ch] := 0;
end;

startstate
begin
  reset_core(c);
  c.in_active := true;
  c.in_ready := true;
  for ch: chan_t do
    c.out_active[ch] := true;
  end;
  reset_sender();
  for ch: chan_t do
    reset_receiver(ch);
  end;
  g_rp_round := 0;
  for t: tag_t do
    g_unreleased[t] := false;
  end;
  g_resets_left := RESETS;
  g_reset_in_flight := false;
  g_first_active := false;
  g_rogue_left := ROGUE_LINES;
end;

-- sender offers: 0 nothing new, 1 the second beat of its line, 2 to 5 a line
-- at offset 0 or 1 from in_release with one or two beats, 6 to 9 a tag error:
-- a tag out of the window, sent ahead of the line at the release pointer so
-- that the pointer cannot move before it reaches the exit
function offer_ok(offer: 0..9; s: set_t; ws: set_t): boolean;
var t: tag_t;
begin
  if offer = 0 then
    return s = ws;
  elsif offer = 1 then
    return c.in_active & !s_valid & s_second & s = ws;
  elsif offer <= 5 then
    t := (c.rp + (offer - 2) / 2) % TAGS;
    return c.in_active & !s_valid & !s_second & !s_sent[t];
  else
    return c.in_active & !s_valid & !s_second & g_rogue_left > 0 & !g_unreleased[c.rp];
  end;
end;

ruleset offer: 0..9; s: set_t; credit0: boolean; credit1: boolean; apb: 0..1; ws: set_t do
rule "cycle"
  offer_ok(offer, s, ws)
  & (apb = 1 | offer < 2 | s = ws)
  & (!credit0 | c.out_active[0] & r_granted[0] < CREDIT_MAX)
  & (!credit1 | c.out_active[1] & r_granted[1] < CREDIT_MAX)
  & (apb = 0 | TABLE_WRITES & c.in_active & !c.w_pending)
==>
var n: core_t;
var b: beat_t;
var t: tag_t;
var beats: 1..2;
var taken: boolean;
var head: beat_t;
var pop: boolean;
var l: lane_t;
var t0: tag_t;
var ch: chan_t;
var found: boolean;
var returned: array [chan_t] of boolean;
begin
  n := c;
  returned[0] := credit0;
  returned[1] := credit1;

  -- in_release is the registered release pointer; the sender uses it as seen
  while s_view != c.rp do
    s_sent[s_view] := false;
    s_view := (s_view + 1) % TAGS;
  end;

  -- beat on in_valid this cycle
  if offer >= 2 then
    if offer <= 5 then
      t := (c.rp + (offer - 2) / 2) % TAGS;
    else
      t := (c.rp + WINDOW + (offer - 6) / 2) % TAGS;
    end;
    beats := (offer % 2) + 1;
    b.first := true;
    b.last := beats = 1;
    b.tag := t;
    b.set := s;
    b.line := t;
    b.rogue := offer >= 6;
    if offer <= 5 then
      b.round := round_of(t);
      s_sent[t] := true;
      g_unreleased[t] := true;
    else
      b.round := 0;
      g_rogue_left := g_rogue_left - 1;
    end;
    s_valid := true;
    s_beat := b;
    if beats = 2 then
      s_second := true;
      s_second_beat := b;
      s_second_beat.first := false;
      s_second_beat.last := true;
      undefine s_second_beat.tag;
      undefine s_second_beat.set;
    end;
  elsif offer = 1 then
    s_valid := true;
    s_beat := s_second_beat;
    s_second := false;
    undefine s_second_beat;
  end;
  taken := s_valid & c.in_ready;

  -- output beats seen by the receiver
  for k: chan_t do
    if c.o[k].valid then
      assert r_granted[k] > 0 "beat without a credit";
      r_granted[k] := r_granted[k] - 1;
      if !c.o[k].last then
        assert !r_partial[k] "first beat inside a line";
        assert c.o[k].tag = r_tag[k] & c.o[k].round = r_round[k] "line out of tag order";
        r_partial[k] := true;
      else
        assert r_partial[k] & c.o[k].tag = r_tag[k] & c.o[k].round = r_round[k] "second beat of another line";
        r_partial[k] := false;
        if r_tag[k] + 2 >= TAGS then
          r_round[k] := (r_round[k] + 1) % 2;
        end;
        r_tag[k] := (r_tag[k] + 2) % TAGS;
      end;
    end;
    if returned[k] then
      r_granted[k] := r_granted[k] + 1;
    end;
  end;

  -- table write at the lanes' ports: no line of its set may be in a lane
  if c.tw_valid then
    for k: lane_t do
      if c.lane[k].state = L_LOAD | c.lane[k].state = L_DECODE then
        assert c.lane[k].set != c.tw_set "table write meets a line of its set";
      end;
    end;
    if c.bc_valid & c.bc.first then
      assert c.bc.set != c.tw_set "table write meets the first beat of a line of its set";
    end;
  end;
  n.tw_valid := false;
  undefine n.tw_set;

  -- exit of the input buffer: tag check, set hold, count, dispatch
  pop := false;
  n.bc_valid := false;
  undefine n.bc_lane;
  undefine n.bc;
  if c.sk_fill > 0 then
    head := c.sk[0];
    if head.first then
      assert !c.x_open & !c.x_dropping "first beat inside a line";
      cover "first beat held by a table write"
        c.w_pending & c.w_set = head.set & in_window(head.tag, c.rp);
      cover "first beat waits for a buffer"
        in_window(head.tag, c.rp) & forall k: lane_t do c.reserved[k] end;
      if !in_window(head.tag, c.rp) | c.sb[head.tag].valid then
        assert head.rogue "line that obeys the sender rule dropped as a tag error";
        n.x_dropping := !head.last;
        pop := true;
      elsif !(c.w_pending & c.w_set = head.set)
            & exists k: lane_t do !c.reserved[k] end then
        assert !head.rogue "rogue line accepted";
        cover "line accepted ahead of the pointer's line" head.tag != c.rp & !c.sb[c.rp].valid;
        undefine l;
        for k: lane_t do
          if !c.reserved[k] then
            if isundefined(l) then
              l := k;
            elsif !isundefined(c.x_last_lane) then
              if k != c.x_last_lane then
                l := k;
              end;
            end;
          end;
        end;
        n.x_last_lane := l;
        n.reserved[l] := true;
        n.sb[head.tag].valid := true;
        n.sb[head.tag].done := false;
        n.sb[head.tag].lane := l;
        n.sb[head.tag].round := head.round;
        if !COUNT_AT_LANE then
          assert n.count[head.set] < COUNT_MAX "count overflow";
          n.count[head.set] := n.count[head.set] + 1;
        end;
        n.bc_valid := true;
        n.bc_lane := l;
        n.bc := head;
        if !head.last then
          n.x_open := true;
          n.x_lane := l;
        end;
        pop := true;
      end;
    elsif c.x_dropping then
      assert head.rogue "second beat of a good line dropped";
      n.x_dropping := false;
      pop := true;
    else
      assert c.x_open "second beat without a first";
      n.bc_valid := true;
      n.bc_lane := c.x_lane;
      n.bc := head;
      n.x_open := false;
      undefine n.x_lane;
      pop := true;
    end;
  end;

  -- input buffer and in_ready
  if pop then
    for i: 0..SKID-1 do
      if i + 1 < c.sk_fill then
        n.sk[i] := c.sk[i + 1];
      end;
    end;
    n.sk_fill := c.sk_fill - 1;
    undefine n.sk[n.sk_fill];
  end;
  if taken then
    assert n.sk_fill < SKID "input buffer overflow";
    n.sk[n.sk_fill] := s_beat;
    n.sk_fill := n.sk_fill + 1;
    s_valid := false;
    undefine s_beat;
  end;
  n.in_active := true;
  n.in_ready := n.sk_fill < SKID;

  -- lanes: capture of the broadcast beat
  if c.bc_valid then
    l := c.bc_lane;
    if c.bc.first then
      assert c.lane[l].state = L_IDLE "first beat at a busy lane";
      if COUNT_AT_LANE then
        n.count[c.bc.set] := n.count[c.bc.set] + 1;
      end;
      n.lane[l].tag := c.bc.tag;
      n.lane[l].set := c.bc.set;
      n.lane[l].round := c.bc.round;
      if c.bc.last then
        n.lane[l].state := L_DECODE;
        n.lane[l].step := 0;
      else
        n.lane[l].state := L_LOAD;
      end;
    else
      assert c.lane[l].state = L_LOAD "second beat at a lane that is not loading";
      cover "second beat passes a held write" c.w_pending & c.w_set = c.lane[l].set;
      assert c.lane[l].tag = c.bc.line & c.lane[l].round = c.bc.round "second beat of another line";
      n.lane[l].state := L_DECODE;
      n.lane[l].step := 0;
    end;
  end;

  -- lanes: decode writes one buffer half a step, then st_done
  for k: lane_t do
    n.st_done[k] := false;
    if c.lane[k].state = L_DECODE then
      if c.lane[k].step < 2 then
        assert !c.buf[k][c.lane[k].step].unread "buffer half overwritten before it was read";
        n.buf[k][c.lane[k].step].unread := true;
        n.buf[k][c.lane[k].step].tag := c.lane[k].tag;
        n.buf[k][c.lane[k].step].round := c.lane[k].round;
      end;
      if c.lane[k].step = DECODE - 1 then
        n.lane[k].state := L_DONE;
        undefine n.lane[k].step;
        n.st_done[k] := true;
      else
        n.lane[k].step := c.lane[k].step + 1;
      end;
    end;
  end;

  -- scoreboard captures st_done
  for k: lane_t do
    if c.st_done[k] then
      found := false;
      for u: tag_t do
        if c.sb[u].valid then
          if c.sb[u].lane = k & !c.sb[u].done then
            assert !found "two entries for one buffer";
            n.sb[u].done := true;
            found := true;
          end;
        end;
      end;
      assert found "st_done without an entry";
      assert n.count[c.lane[k].set] > 0 "count underflow";
      n.count[c.lane[k].set] := n.count[c.lane[k].set] - 1;
    end;
  end;

  -- read port: beat 0 then beat 1, the buffer is free after beat 1
  for k: chan_t do
    n.o[k].valid := false;
    undefine n.o[k].last;
    undefine n.o[k].tag;
    undefine n.o[k].round;
  end;
  for k: lane_t do
    if c.rd[k].phase > 0 then
      assert c.lane[k].state = L_DONE "buffer read before st_done";
      assert c.buf[k][c.rd[k].phase - 1].unread "buffer half read twice";
      ch := c.rd[k].chan;
      assert !n.o[ch].valid "two beats on one channel";
      n.o[ch].valid := true;
      n.o[ch].last := c.rd[k].phase = 2;
      n.o[ch].tag := c.buf[k][c.rd[k].phase - 1].tag;
      n.o[ch].round := c.buf[k][c.rd[k].phase - 1].round;
      n.buf[k][c.rd[k].phase - 1].unread := false;
      undefine n.buf[k][c.rd[k].phase - 1].tag;
      undefine n.buf[k][c.rd[k].phase - 1].round;
      if c.rd[k].phase = 1 then
        n.rd[k].phase := 2;
      else
        n.rd[k].phase := 0;
        undefine n.rd[k].chan;
        n.reserved[k] := false;
        undefine n.lane[k];
        n.lane[k].state := L_IDLE;
      end;
    end;
  end;

  -- release decision at the pointer
  t0 := c.rp;
  ch := t0 % 2;
  if c.sb[t0].valid then
    if c.sb[t0].done & c.credit[ch] >= 2 & c.rd[c.sb[t0].lane].phase = 0 then
      l := c.sb[t0].lane;
      assert c.lane[l].state = L_DONE & c.lane[l].tag = t0 & c.lane[l].round = c.sb[t0].round "buffer holds another line";
      assert c.sb[t0].round = g_rp_round "stale line released";
      n.credit[ch] := n.credit[ch] - 2;
      n.rd[l].phase := 1;
      n.rd[l].chan := ch;
      undefine n.sb[t0];
      n.sb[t0].valid := false;
      g_unreleased[t0] := false;
      if t0 = TAGS - 1 then
        g_rp_round := (g_rp_round + 1) % 2;
      end;
      n.rp := (t0 + 1) % TAGS;
    end;
  end;

  -- credits count while outN_active is high
  cover "credit returned in the first active cycle" RESETS = 0 | g_first_active & returned[0];
  g_first_active := !c.out_active[0];
  for k: chan_t do
    if returned[k] then
      assert c.out_active[k] "credit returned while not active";
      assert n.credit[k] < CREDIT_MAX "credit counter overflow";
      n.credit[k] := n.credit[k] + 1;
    end;
    n.out_active[k] := true;
  end;

  -- table write unit: one APB transfer, held until its set has no line
  if c.w_pending & c.count[c.w_set] = 0 then
    n.tw_valid := true;
    n.tw_set := c.w_set;
    n.w_pending := false;
    undefine n.w_set;
  end;
  if apb = 1 then
    n.w_pending := true;
    n.w_set := ws;
  end;

  c := n;
end;
end;

rule "table write cancelled by APB reset"
  APB_RESETS & c.w_pending
==>
begin
  c.w_pending := false;
  undefine c.w_set;
end;

-- beats on the outputs in the reset cycle still reach the receiver; anything
-- taken or returned in it is lost with the rest of the core state
rule "core reset"
  g_resets_left > 0
==>
begin
  g_reset_in_flight := exists t: tag_t do c.sb[t].valid end;
  g_resets_left := g_resets_left - 1;
  reset_core(c);
  reset_sender();
  for k: chan_t do
    reset_receiver(k);
  end;
  for u: tag_t do
    g_unreleased[u] := false;
  end;
  g_rp_round := 0;
end;

invariant "credits within the receiver's grant"
  forall k: chan_t do
    c.credit[k] + (c.o[k].valid ? 1 : 0)
      + (exists u: lane_t do c.rd[u].phase = 1 & c.rd[u].chan = k end ? 2 : 0)
      + (exists u: lane_t do c.rd[u].phase = 2 & c.rd[u].chan = k end ? 1 : 0)
      = r_granted[k]
  end;

invariant "lines in flight fit the window"
  forall t: tag_t do c.sb[t].valid -> in_window(t, c.rp) end;

cover "both channels carry a beat"
  c.o[0].valid & c.o[1].valid;

cover "release waits for credits"
  c.sb[c.rp].valid & c.sb[c.rp].done & c.credit[c.rp % 2] < 2;

cover "table write with a line of the other set in a lane"
  c.tw_valid & exists k: lane_t do c.lane[k].state = L_DECODE end;

cover "two-beat line dropped"
  ROGUE_LINES = 0 | c.x_dropping;

cover "reset with lines in flight"
  RESETS = 0 | g_reset_in_flight;

liveness "every line sent is released and received"
  c.in_active & !c.w_pending & !c.tw_valid & !s_valid & !s_second & c.sk_fill = 0 & !c.bc_valid
  & (forall t: tag_t do !g_unreleased[t] & !c.sb[t].valid end)
  & (forall k: lane_t do !c.reserved[k] end)
  & (forall k: chan_t do !c.o[k].valid & !r_partial[k] end);
