-- MCRS receive merge pipeline, cycle by cycle

const
  -- the rule as first written compares only with the other head register
  HEAD_ONLY: false;
  PASS_DELAY: 3;

  POSITIONS: 16;
  HALF: 8;
  SKEW: 2;
  DEPTH: 5;
  QUEUE: 2;
  STALE_SLOTS: 6;
  SLOT_PERIOD: 5;

type
  position_t: 0..POSITIONS-1;
  channel_t: 0..1;
  kind_t: enum { PAYLOAD, HEADER, IDLE };
  slot_t: enum { SLOT_PAYLOAD, SLOT_IDLE };
  entry_t: record
    valid: boolean;
    kind: kind_t;
    position: position_t;
  end;
  phase_t: 0..SLOT_PERIOD-1;
  fill_t: 0..DEPTH;
  queue_fill_t: 0..QUEUE;
  passed_t: record
    valid: boolean;
    position: position_t;
  end;

var
  odd: boolean;

  -- lines and header checkers
  line_next: array [channel_t] of position_t;
  line_phase: array [channel_t] of phase_t;
  checked: array [channel_t] of entry_t;
  passed_delay: array [channel_t] of array [1..PASS_DELAY] of passed_t;

  -- deskew write queue, macro and read registers
  queue: array [channel_t] of array [0..QUEUE-1] of entry_t;
  queue_fill: array [channel_t] of queue_fill_t;
  macro: array [channel_t] of array [0..DEPTH-1] of entry_t;
  fill: array [channel_t] of fill_t;
  macro_out: array [channel_t] of entry_t;
  read_register: array [channel_t] of entry_t;
  head: array [channel_t] of entry_t;

  -- merge output and reference
  output: entry_t;
  output_channel: channel_t;
  last_valid: boolean;
  last_position: position_t;
  last_channel: channel_t;

------------------------------------------------------------------------
-- position arithmetic

function distance(a: position_t; b: position_t): position_t;
begin
  return (a - b + POSITIONS) % POSITIONS;
end;

function after(a: position_t; b: position_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= HALF - 1;
end;

function before_or_at(a: position_t; b: position_t): boolean;
begin
  return a = b | after(b, a);
end;

function slot_due(phase: phase_t): boolean;
begin
  -- two slots every five core cycles, 2.5 ns against the line's 2.56 ns
  return phase = 0 | phase = 2;
end;

------------------------------------------------------------------------
-- merge decision

function passed(o: channel_t; p: position_t): boolean;
begin
  return passed_delay[o][PASS_DELAY].valid & after(passed_delay[o][PASS_DELAY].position, p)
         | passed_delay[o][PASS_DELAY].valid & passed_delay[o][PASS_DELAY].position = p;
end;

function empty(o: channel_t): boolean;
begin
  return !head[o].valid & !read_register[o].valid & !macro_out[o].valid & fill[o] = 0;
end;

function releasable(c: channel_t): boolean;
var o: channel_t; p: position_t; q: position_t;
begin
  o := 1 - c;
  p := head[c].position;
  if head[o].valid then
    q := head[o].position;
    return after(q, p) | (q = p & c = 0);
  end;
  if !HEAD_ONLY then
    -- the oldest entry still in the other channel's read registers stands in for its head
    if read_register[o].valid then
      q := read_register[o].position;
      return after(q, p) | (q = p & c = 0);
    end;
    if macro_out[o].valid then
      q := macro_out[o].position;
      return after(q, p) | (q = p & c = 0);
    end;
  end;
  if !empty(o) then
    return false;
  end;
  if c = 0 then
    return passed(o, (p + POSITIONS - 1) % POSITIONS);
  end;
  return passed(o, p);
end;

procedure check_visible(o: channel_t; p: position_t);
begin
  -- the rule is about to rely on o having nothing at or before p
  if checked[o].valid & checked[o].kind != IDLE then
    assert !before_or_at(checked[o].position, p) "passed position ahead of the checker register";
  end;
  for i: 0..QUEUE-1 do
    if i < queue_fill[o] then
      assert !before_or_at(queue[o][i].position, p) "passed position ahead of the deskew write";
    end;
  end;
end;

procedure rotate(shift: position_t);
begin
  for c: channel_t do
    line_next[c] := distance(line_next[c], shift);
    if checked[c].valid then
      checked[c].position := distance(checked[c].position, shift);
    end;
    for k: 1..PASS_DELAY do
      if passed_delay[c][k].valid then
        passed_delay[c][k].position := distance(passed_delay[c][k].position, shift);
      end;
    end;
    for i: 0..QUEUE-1 do
      if i < queue_fill[c] then
        queue[c][i].position := distance(queue[c][i].position, shift);
      end;
    end;
    for i: 0..DEPTH-1 do
      if i < fill[c] then
        macro[c][i].position := distance(macro[c][i].position, shift);
      end;
    end;
    if macro_out[c].valid then
      macro_out[c].position := distance(macro_out[c].position, shift);
    end;
    if read_register[c].valid then
      read_register[c].position := distance(read_register[c].position, shift);
    end;
    if head[c].valid then
      head[c].position := distance(head[c].position, shift);
    end;
  end;
  if output.valid then
    output.position := distance(output.position, shift);
  end;
  if last_valid then
    last_position := distance(last_position, shift);
  end;
end;

procedure empty_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

------------------------------------------------------------------------
-- start state

ruleset offset: 0..2 * SKEW; phase0: phase_t; phase1: phase_t do
startstate "aligned channels"
  undefine line_next; undefine checked; undefine passed_delay; undefine queue; undefine macro;
  undefine macro_out; undefine read_register; undefine head; undefine output; undefine output_channel;
  undefine last_position; undefine last_channel;

  odd := false;
  line_next[0] := 0;
  line_next[1] := (offset + POSITIONS - SKEW) % POSITIONS;
  line_phase[0] := phase0;
  line_phase[1] := phase1;
  for c: channel_t do
    empty_entry(checked[c]);
    for k: 1..PASS_DELAY do
      passed_delay[c][k].valid := false;
    end;
    queue_fill[c] := 0;
    fill[c] := 0;
    empty_entry(macro_out[c]);
    empty_entry(read_register[c]);
    empty_entry(head[c]);
  end;
  empty_entry(output);
  last_valid := false;
end;
end;

------------------------------------------------------------------------
-- one core cycle

ruleset slot0: slot_t; slot1: slot_t do
rule "core cycle"
  (slot0 = SLOT_IDLE | slot_due(line_phase[0])) & (slot1 = SLOT_IDLE | slot_due(line_phase[1]))
==>
var released: array [channel_t] of boolean; taken: boolean; p: position_t; slot: slot_t; o: channel_t;
begin
  -- merge decision on the registered heads
  taken := false;
  empty_entry(output);
  undefine output_channel;
  for c: channel_t do
    released[c] := false;
    if head[c].valid then
      if head[c].kind = HEADER then
        released[c] := true;
      elsif !taken & releasable(c) then
        o := 1 - c;
        p := head[c].position;
        if !head[o].valid & empty(o) then
          if c = 0 then
            check_visible(o, (p + POSITIONS - 1) % POSITIONS);
          else
            check_visible(o, p);
          end;
        end;
        if last_valid then
          assert after(p, last_position) | (p = last_position & c = 1 & last_channel = 0)
            "quantum delivered out of (position, channel) order";
        end;
        last_valid := true;
        last_position := p;
        last_channel := c;
        output := head[c];
        output_channel := c;
        released[c] := true;
        taken := true;
      end;
    end;
  end;

  for c: channel_t do
    -- move the read pipeline into free head and read registers
    if released[c] then
      empty_entry(head[c]);
    end;
    if !head[c].valid & read_register[c].valid then
      head[c] := read_register[c];
      empty_entry(read_register[c]);
    end;
    if !read_register[c].valid & macro_out[c].valid then
      read_register[c] := macro_out[c];
      empty_entry(macro_out[c]);
    end;

    -- read slot: channel 0 reads in odd cycles, channel 1 in even ones
    if odd = (c = 0) & !macro_out[c].valid & fill[c] > 0
       & !(head[c].valid & read_register[c].valid) then
      macro_out[c] := macro[c][0];
      for i: 0..DEPTH-2 do
        if i + 1 < fill[c] then
          macro[c][i] := macro[c][i + 1];
        end;
      end;
      fill[c] := fill[c] - 1;
      empty_entry(macro[c][fill[c]]);
    end;

    -- write slot: channel 0 writes in even cycles, channel 1 in odd ones
    if odd = (c = 1) & queue_fill[c] > 0 then
      assert fill[c] < DEPTH "deskew buffer overflow";
      macro[c][fill[c]] := queue[c][0];
      fill[c] := fill[c] + 1;
      for i: 0..QUEUE-2 do
        if i + 1 < queue_fill[c] then
          queue[c][i] := queue[c][i + 1];
        end;
      end;
      queue_fill[c] := queue_fill[c] - 1;
      empty_entry(queue[c][queue_fill[c]]);
    end;

    -- checker register into the write queue and the passed position delay
    for k := PASS_DELAY to 2 by -1 do
      passed_delay[c][k] := passed_delay[c][k - 1];
    end;
    if checked[c].valid then
      passed_delay[c][1].valid := true;
      passed_delay[c][1].position := checked[c].position;
      assert queue_fill[c] < QUEUE "deskew write queue overflow";
      if checked[c].kind = PAYLOAD | checked[c].kind = HEADER then
        queue[c][queue_fill[c]] := checked[c];
        queue_fill[c] := queue_fill[c] + 1;
      end;
    end;
    empty_entry(checked[c]);

    -- line slot into the checker
    if c = 0 then slot := slot0; else slot := slot1; end;
    if slot_due(line_phase[c]) then
      checked[c].valid := true;
      checked[c].position := line_next[c];
      switch slot
      case SLOT_PAYLOAD: checked[c].kind := PAYLOAD;
      case SLOT_IDLE: checked[c].kind := IDLE;
      end;
      line_next[c] := (line_next[c] + 1) % POSITIONS;
    end;
    line_phase[c] := (line_phase[c] + 1) % SLOT_PERIOD;
  end;

  -- scaled quiet-time clear of the last delivered position
  if last_valid then
    if distance(line_next[0], last_position) >= STALE_SLOTS
       & distance(line_next[1], last_position) >= STALE_SLOTS then
      last_valid := false;
      undefine last_position;
      undefine last_channel;
    end;
  end;

  odd := !odd;
  rotate(line_next[0]);
end;
end;

------------------------------------------------------------------------
-- properties

liveness "channel 0 head drains"
  !head[0].valid;

liveness "channel 1 head drains"
  !head[1].valid;
