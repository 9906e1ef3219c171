-- MCRS transmit walk under time loads

const
  -- rules of release 1.2 and broken variants, kept to replay their counterexamples
  SHARED_LINE_END: false;
  MOVE_WALK: false;
  NO_MASK: false;
  NO_FORWARD_END: false;
  SKIP_BEFORE_END: false;
  RELEASE_IGNORES_LINE: false;
  CLOSE_LOADS: false;

  MIN_AHEAD: 4;
  AHEAD: 6;
  GRANT_LEAD: 7;
  RELEASE_LEAD: 1;
  GRANT_SLOTS: 8;
  LOADS: 2;
  LOAD_MAX: 9;
  BURSTS: 3;

  -- positions are kept relative to the transmit position
  LOW: -48;
  HIGH: 40;
  FLOOR: -20;

type
  rel_t: LOW..HIGH;
  channel_t: 0..1;
  mode_t: enum { STEP, HOLD, END_BACK, END_FORWARD };
  state_t: enum { BUFFERED, RELEASED, PASSED, REFUSED };
  burst_t: record
    state: state_t;
    start: rel_t;
    top: rel_t;
    ended: boolean;
    count: rel_t;
    late: 0..1;
    tainted: boolean;
  end;
  burst_index_t: 0..BURSTS-1;
  burst_count_t: 0..BURSTS;

var
  -- allocator
  walk: rel_t;
  phase: channel_t;
  mode: mode_t;
  step_at: rel_t;
  outside: boolean;
  low_end: boolean;
  settle: 0..2;
  steps: 0..3;
  loads: 0..LOADS;
  grant_valid: array [channel_t] of boolean;
  grant_start: array [channel_t] of rel_t;
  grant_last: array [channel_t] of rel_t;
  in_burst: array [channel_t] of boolean;
  resuming: array [channel_t] of boolean;
  resume_at: array [channel_t] of rel_t;
  built: array [channel_t] of rel_t;
  released: array [channel_t] of boolean;
  burst_start: array [channel_t] of rel_t;
  line_count: array [channel_t] of rel_t;

  -- transmit buffer and line, one burst record per burst in build order
  bursts: array [channel_t] of array [burst_index_t] of burst_t;
  fill: array [channel_t] of burst_count_t;
  quiet: array [channel_t] of 0..2;
  forward_seen: boolean;

------------------------------------------------------------------------
-- allocator facts

function waiting(): boolean;
begin
  return walk >= AHEAD & walk <= GRANT_LEAD;
end;

function line_low(c: channel_t): boolean;
begin
  -- a released burst whose lead over the line count is below MIN_AHEAD
  return in_burst[c] & released[c] & walk - line_count[c] < MIN_AHEAD;
end;

function start_passed(c: channel_t): boolean;
begin
  -- a begun burst whose start a forward load moved behind the position before its release
  return !NO_FORWARD_END & in_burst[c] & !released[c] & burst_start[c] < 0;
end;

function own_end(c: channel_t): boolean;
begin
  return (line_low(c) & !SHARED_LINE_END) | start_passed(c);
end;

function granted(c: channel_t; p: rel_t): boolean;
begin
  return grant_valid[c] & p >= grant_start[c] & p <= grant_last[c];
end;

function masked(c: channel_t; p: rel_t): boolean;
begin
  if NO_MASK then
    return resuming[c] & p <= resume_at[c];
  end;
  return resuming[c] & p <= resume_at[c] + 2;
end;

function can_step(): boolean;
begin
  return phase = 1 | !waiting() | own_end(0) | own_end(1);
end;

------------------------------------------------------------------------
-- burst records

procedure remove(c: channel_t; h: burst_index_t);
begin
  for i: burst_index_t do
    if i >= h & i + 1 < fill[c] then
      bursts[c][i] := bursts[c][i + 1];
    end;
  end;
  fill[c] := fill[c] - 1;
  undefine bursts[c][fill[c]];
end;

procedure write_entry(c: channel_t; p: rel_t; ending: boolean);
var b: burst_index_t;
begin
  -- an entry must land in a record that the read side has not passed
  assert fill[c] > 0 "entry written behind the read side";
  b := fill[c] - 1;
  assert !bursts[c][b].ended "entry written behind the read side";
  if !ending & p >= 0 & (bursts[c][b].state = PASSED | (bursts[c][b].state = BUFFERED & bursts[c][b].start < 0)) then
    bursts[c][b].tainted := true;
  end;
  bursts[c][b].top := p;
  bursts[c][b].ended := ending;
end;

procedure open_burst(c: channel_t; p: rel_t);
begin
  assert fill[c] < BURSTS "more bursts than the model holds";
  bursts[c][fill[c]].state := BUFFERED;
  bursts[c][fill[c]].start := p;
  bursts[c][fill[c]].top := p;
  bursts[c][fill[c]].ended := false;
  undefine bursts[c][fill[c]].count;
  undefine bursts[c][fill[c]].late;
  bursts[c][fill[c]].tainted := false;
  fill[c] := fill[c] + 1;
end;

procedure judge(c: channel_t; late: 0..1);
var h: burst_count_t; d: rel_t; previous: burst_t; last_out: rel_t; fits: boolean; done: boolean;
begin
  -- the read side takes the first record not yet on the line
  done := false;
  while !done do
    h := fill[c];
    for i: burst_index_t do
      if i < fill[c] & h = fill[c] & bursts[c][i].state != RELEASED then
        h := i;
      end;
    end;
    done := true;
    if h < fill[c] then
      d := bursts[c][h].start;
      if bursts[c][h].state = BUFFERED & d < 0 then
        bursts[c][h].state := PASSED;
      end;
      if bursts[c][h].state = PASSED | bursts[c][h].state = REFUSED then
        -- Skip a discarded burst over its written entries as they come, and
        -- drop its record with its end entry. SKIP_BEFORE_END passes the
        -- entries not yet written as well, so the rest lands behind the skip.
        if bursts[c][h].ended | SKIP_BEFORE_END then
          assert !bursts[c][h].tainted "burst discarded with slots written after its start had passed";
          remove(c, h);
          done := false;
        end;
      elsif bursts[c][h].state = BUFFERED & d <= RELEASE_LEAD then
        fits := quiet[c] + d >= 1;
        if h > 0 then
          -- the previous burst's last entry must leave two slots ahead of the header
          previous := bursts[c][h - 1];
          last_out := previous.top - previous.count + previous.late;
          fits := previous.ended & last_out + 2 <= d;
        end;
        if fits | RELEASE_IGNORES_LINE then
          bursts[c][h].state := RELEASED;
          bursts[c][h].count := 0;
          bursts[c][h].late := late;
        else
          assert forward_seen "burst refused at its slot with no forward load";
          bursts[c][h].state := REFUSED;
          done := false;
        end;
      end;
    end;
  end;
end;

procedure mirror_release(c: channel_t);
begin
  -- the allocator marks a burst released as the buffer would, and starts its line count
  if in_burst[c] & !released[c] & burst_start[c] >= 0 & burst_start[c] <= RELEASE_LEAD then
    released[c] := true;
    line_count[c] := 0;
  end;
end;

------------------------------------------------------------------------
-- moving every position by one amount

function clamp(x: rel_t): rel_t;
begin
  -- a position this far behind can never be reached by the walk again
  if x < FLOOR then
    return FLOOR;
  end;
  return x;
end;

procedure shift(delta: rel_t; count_delta: rel_t; forward: boolean);
begin
  walk := walk + delta;
  if phase = 1 then
    step_at := step_at + delta;
  end;
  for c: channel_t do
    if grant_valid[c] then
      grant_start[c] := grant_start[c] + delta;
      grant_last[c] := grant_last[c] + delta;
    end;
    if resuming[c] then
      resume_at[c] := clamp(resume_at[c] + delta);
    end;
    built[c] := clamp(built[c] + delta);
    if in_burst[c] then
      burst_start[c] := burst_start[c] + delta;
      if released[c] then
        if forward & line_count[c] + count_delta < 0 then
          line_count[c] := 0;
        else
          line_count[c] := line_count[c] + count_delta;
        end;
      end;
    end;
    for i: burst_index_t do
      if i < fill[c] then
        bursts[c][i].start := bursts[c][i].start + delta;
        bursts[c][i].top := bursts[c][i].top + delta;
        if bursts[c][i].state = RELEASED then
          bursts[c][i].count := bursts[c][i].count + count_delta;
        end;
      end;
    end;
  end;
end;

------------------------------------------------------------------------
-- start states

ruleset start0: 0..1; start1: 0..1 do
startstate "grants"
  undefine grant_start; undefine grant_last; undefine resume_at; undefine burst_start;
  undefine line_count; undefine bursts; undefine mode; undefine step_at;
  walk := MIN_AHEAD;
  phase := 0;
  outside := false;
  low_end := false;
  settle := 2;
  forward_seen := false;
  steps := 0;
  loads := 0;
  for c: channel_t do
    grant_valid[c] := true;
    in_burst[c] := false;
    resuming[c] := false;
    built[c] := FLOOR;
    released[c] := false;
    fill[c] := 0;
    quiet[c] := 2;
  end;
  grant_start[0] := GRANT_LEAD - 2 + 2 * start0;
  grant_start[1] := GRANT_LEAD - 2 + 2 * start1;
  for c: channel_t do
    grant_last[c] := grant_start[c] + GRANT_SLOTS - 1;
  end;
end;
end;

------------------------------------------------------------------------
-- allocator, one (position, channel) step per rule

rule "allocator step"
  steps < 3 & can_step()
==>
var c: channel_t; p: rel_t; back: boolean; covered: boolean; low: boolean; passed: boolean;
begin
  c := phase;
  steps := steps + 1;

  -- decide and move the walk at channel 0's phase, channel 1 follows at the same position
  if phase = 0 then
    step_at := walk;
    low_end := false;
    outside := walk < MIN_AHEAD | walk > GRANT_LEAD;
    back := walk > GRANT_LEAD;
    if SHARED_LINE_END & (line_low(0) | line_low(1)) then
      back := true;
    end;
    if outside | (SHARED_LINE_END & (line_low(0) | line_low(1))) then
      if back then
        mode := END_BACK;
      else
        mode := END_FORWARD;
      end;
      -- the position moves less than one step before the next decision
      walk := MIN_AHEAD;
      steps := 0;
    elsif waiting() then
      mode := HOLD;
    else
      mode := STEP;
      walk := walk + 1;
    end;
    if settle = 0 & (mode = STEP | mode = HOLD) then
      settle := 1;
    end;
  end;
  p := step_at;

  covered := granted(c, p) & !masked(c, p);
  low := line_low(c);
  passed := start_passed(c);
  if mode = END_BACK | mode = END_FORWARD | own_end(c) then
    -- end the channel's burst with an idle at p
    if in_burst[c] then
      assert outside | low | passed "granted slot given up for another channel's cause";
      assert p > built[c] "position built twice";
      built[c] := p;
      write_entry(c, p, true);
      in_burst[c] := false;
      undefine burst_start[c];
      released[c] := false;
      undefine line_count[c];
      if mode != END_FORWARD | passed then
        resuming[c] := true;
        resume_at[c] := p;
        low_end := low_end | low;
      end;
    end;
  elsif mode = STEP then
    if grant_valid[c] & p > grant_last[c] then
      grant_valid[c] := false;
      undefine grant_start[c];
      undefine grant_last[c];
      resuming[c] := false;
      undefine resume_at[c];
    elsif covered then
      assert p > built[c] "position built twice";
      built[c] := p;
      if !in_burst[c] then
        open_burst(c, p);
        in_burst[c] := true;
        burst_start[c] := p;
        released[c] := false;
        undefine line_count[c];
      end;
      resuming[c] := false;
      undefine resume_at[c];
      write_entry(c, p, p = grant_last[c]);
      if p = grant_last[c] then
        in_burst[c] := false;
        undefine burst_start[c];
        released[c] := false;
        undefine line_count[c];
        grant_valid[c] := false;
        undefine grant_start[c];
        undefine grant_last[c];
      end;
    end;
  end;

  if phase = 1 then
    if settle = 1 then
      settle := 2;
    end;
    if MOVE_WALK & low_end then
      walk := MIN_AHEAD;
    end;
    undefine mode;
    undefine step_at;
  end;
  phase := 1 - phase;
end;

------------------------------------------------------------------------
-- transmit position and line

-- The allocator takes two or three steps per position, and a released header
-- leaves at its slot or one slot later.
ruleset late: 0..1 do
rule "position step"
  steps >= 2 | !can_step()
==>
var b: burst_t; q: rel_t; sent: boolean;
begin
  steps := 0;
  for c: channel_t do
    sent := false;
    if fill[c] > 0 & bursts[c][0].state = RELEASED then
      b := bursts[c][0];
      if fill[c] > 1 & bursts[c][1].state = RELEASED then
        assert bursts[c][1].start - bursts[c][1].count + bursts[c][1].late > 0
          "burst header leaves after its slot, behind the previous burst";
      end;
      -- the line sends the entry at its own count
      q := b.count - b.late;
      if q >= b.start then
        assert q <= b.top "released burst underruns";
        if q = b.start then
          assert quiet[c] >= 1 "two bursts of one channel leave without an idle slot between";
        end;
        sent := true;
        if b.ended & q = b.top then
          remove(c, 0);
        end;
      end;
    end;
    if sent then
      quiet[c] := 0;
    elsif quiet[c] < 2 then
      quiet[c] := quiet[c] + 1;
    end;
  end;

  shift(-1, 0, false);
  for c: channel_t do
    mirror_release(c);
    judge(c, late);
  end;
end;
end;

ruleset back: boolean; size: 1..LOAD_MAX; late: 0..1 do
-- Take a load only once the allocator has decided a whole position after the
-- previous one, as the interface's spacing of loads ensures. Two loads within
-- that time can rebuild a position, which CLOSE_LOADS replays.
rule "time load"
  loads < LOADS & (settle = 2 | CLOSE_LOADS)
==>
begin
  loads := loads + 1;
  settle := 0;
  if back then
    shift(size, size, false);
  else
    shift(-size, -size, true);
    forward_seen := true;
  end;
  for c: channel_t do
    mirror_release(c);
    judge(c, late);
  end;
end;
end;

------------------------------------------------------------------------
-- properties

liveness "every grant ends and every burst leaves or is discarded"
  !grant_valid[0] & !grant_valid[1] & fill[0] = 0 & fill[1] = 0;
