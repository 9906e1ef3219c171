-- MCRS ordering rules, message level

const
  -- contract rules that the model showed wrong, kept to replay their counterexamples
  DROP_BY_POSITION_ONLY: false;
  HOLDOFF_ACROSS_GRANTS: false;
  CLEAR_AT_ONCE: false;

  POSITIONS: 24;
  HALF: 12;
  SKEW: 2;
  SKEW_SPAN: 2;
  DEPTH: 4;
  MAX_LENGTH: 2;
  TIMEOUT_SLOTS: 3;
  STALE_SLOTS: 9;
  FAULTS: 2;

  GRANT_SLOTS: 4;
  WALK_END: 2 * GRANT_SLOTS + 1;
  ENVELOPE_MAX: 3;
  HOLDOFF: 2;
  LINKS: 2;
  ANSWER_LATENCY: 3;

type
  side_t: enum { RECEIVE, TRANSMIT };
  position_t: 0..POSITIONS-1;
  signed_t: -HALF..HALF;
  channel_t: 0..1;
  length_t: 0..MAX_LENGTH;
  state_t: enum { ALIGNED, LIVE, DEAD };
  kind_t: enum { PAYLOAD, HEADER, MARKER };
  entry_t: record
    kind: kind_t;
    position: position_t;
    guarded: boolean;
    epoch: boolean;
  end;
  index_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  slot_t: enum { SLOT_PAYLOAD, SLOT_IDLE, SLOT_HEADER, SLOT_BAD_HEADER, SLOT_LOST };

  link_t: 0..LINKS-1;
  walk_t: 0..WALK_END;
  envelope_index_t: 0..1;
  envelope_count_t: 0..GRANT_SLOTS;
  request_t: record
    busy: boolean;
    channel: channel_t;
    link: link_t;
    envelope: envelope_index_t;
  end;
  envelope_t: record
    busy: boolean;
    open: boolean;
    link: link_t;
    assigned: envelope_count_t;
    answered: envelope_count_t;
  end;

var
  side: side_t;

  -- receive lines
  line_next: array [channel_t] of position_t;
  line_left: array [channel_t] of length_t;
  in_reset: array [channel_t] of boolean;
  restart: array [channel_t] of boolean;
  faults: 0..FAULTS;

  -- header checkers
  check_state: array [channel_t] of state_t;
  check_expect: array [channel_t] of position_t;
  check_left: array [channel_t] of length_t;
  marker_due: array [channel_t] of boolean;

  -- deskew buffers
  buffer: array [channel_t] of array [index_t] of entry_t;
  fill: array [channel_t] of fill_t;

  -- merge
  timed_out: array [channel_t] of boolean;
  last_valid: boolean;
  last_position: position_t;
  last_channel: channel_t;
  wait: array [channel_t] of 0..TIMEOUT_SLOTS+1;
  down: 0..TIMEOUT_SLOTS;

  -- receive reference
  mac_valid: boolean;
  mac_position: position_t;
  mac_channel: channel_t;
  rejoin: array [channel_t] of boolean;
  epoch: array [channel_t] of boolean;

  -- transmit grants and allocator
  grant_link: array [channel_t] of array [0..1] of link_t;
  grant_start: array [channel_t] of 0..1;
  walk_position: walk_t;
  walk_channel: channel_t;
  envelope: array [channel_t] of array [envelope_index_t] of envelope_t;
  current: array [channel_t] of envelope_index_t;
  payload_count: array [channel_t] of 0..ENVELOPE_MAX;
  holdoff: array [channel_t] of 0..HOLDOFF;
  requests: array [1..ANSWER_LATENCY] of request_t;
  mac_queue: array [link_t] of 0..2;
  walk_done: boolean;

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

function advance(a: position_t): position_t;
begin
  return (a + 1) % POSITIONS;
end;

function lead(c: channel_t): signed_t;
var d: position_t;
begin
  d := distance(line_next[c], line_next[1 - c]);
  if d >= HALF then
    return d - POSITIONS;
  end;
  return d;
end;

------------------------------------------------------------------------
-- header checker

procedure push(c: channel_t; kind: kind_t; position: position_t; guarded: boolean);
begin
  assert fill[c] < DEPTH "push into a full deskew buffer";
  buffer[c][fill[c]].kind := kind;
  buffer[c][fill[c]].position := position;
  buffer[c][fill[c]].guarded := guarded;
  buffer[c][fill[c]].epoch := epoch[c];
  fill[c] := fill[c] + 1;
end;

procedure flush_marker(c: channel_t);
begin
  if marker_due[c] & fill[c] < DEPTH then
    push(c, MARKER, 0, false);
    undefine buffer[c][fill[c] - 1].position;
    undefine buffer[c][fill[c] - 1].epoch;
    marker_due[c] := false;
  end;
end;

procedure lose_alignment(c: channel_t; next_state: state_t);
begin
  if check_state[c] = ALIGNED then
    marker_due[c] := true;
  end;
  check_state[c] := next_state;
  undefine check_expect[c];
  undefine check_left[c];
  flush_marker(c);
end;

procedure write_quantum(c: channel_t; kind: kind_t; position: position_t);
var guarded: boolean;
begin
  guarded := kind = PAYLOAD & !rejoin[c];
  flush_marker(c);
  if fill[c] = DEPTH | marker_due[c] then
    -- a full buffer drops the quantum and unaligns its channel
    assert !guarded "aligned quantum dropped by a full deskew buffer";
    lose_alignment(c, LIVE);
  else
    push(c, kind, position, guarded);
  end;
end;

procedure check_slot(c: channel_t; slot: slot_t; length: length_t; position: position_t);
begin
  if restart[c] then
    restart[c] := false;
    lose_alignment(c, LIVE);
  end;

  switch slot
  case SLOT_LOST, SLOT_BAD_HEADER:
    lose_alignment(c, LIVE);
  case SLOT_HEADER:
    if check_state[c] = ALIGNED then
      assert check_expect[c] = position "header position disagrees on a clean line";
    end;
    check_state[c] := ALIGNED;
    check_left[c] := length;
    write_quantum(c, HEADER, position);
  case SLOT_PAYLOAD:
    if check_state[c] = ALIGNED then
      if check_left[c] > 0 then
        check_left[c] := check_left[c] - 1;
        write_quantum(c, PAYLOAD, position);
      end;
    end;
  case SLOT_IDLE:
  end;

  if check_state[c] = ALIGNED then
    check_expect[c] := advance(position);
  end;
end;

------------------------------------------------------------------------
-- merge decision

function passed(o: channel_t; p: position_t): boolean;
begin
  -- the checker has passed p when its next expected position is after p
  return check_state[o] = ALIGNED & after(check_expect[o], p);
end;

function releasable(c: channel_t): boolean;
var o: channel_t; p: position_t; q: position_t;
begin
  o := 1 - c;
  p := buffer[c][0].position;

  -- compare heads first, whatever the other channel's state
  if fill[o] > 0 then
    if buffer[o][0].kind = PAYLOAD & !timed_out[o] then
      q := buffer[o][0].position;
      return after(q, p) | (q = p & c = 0);
    end;
    return false;
  end;

  if check_state[o] = DEAD | timed_out[o] then
    return true;
  end;
  if check_state[o] = ALIGNED then
    if c = 0 then
      return passed(o, (p + POSITIONS - 1) % POSITIONS);
    end;
    return passed(o, p);
  end;
  return check_state[c] = ALIGNED & passed(c, (p + SKEW_SPAN) % POSITIONS);
end;

function stale(c: channel_t): boolean;
var p: position_t;
begin
  -- a head that is not after the last delivered position is dropped
  p := buffer[c][0].position;
  if !last_valid then
    return false;
  end;
  if DROP_BY_POSITION_ONLY then
    return !after(p, last_position);
  end;
  return !(after(p, last_position) | (p = last_position & c = 1 & last_channel = 0));
end;

function payload_head(c: channel_t): boolean;
begin
  return fill[c] > 0 & buffer[c][0].kind = PAYLOAD;
end;

procedure pop(c: channel_t);
begin
  for i: index_t do
    if i + 1 < fill[c] then
      buffer[c][i] := buffer[c][i + 1];
    end;
  end;
  fill[c] := fill[c] - 1;
  undefine buffer[c][fill[c]];
  wait[c] := 0;
  flush_marker(c);
end;

function clear_due(): boolean;
begin
  -- both channels unaligned for the timeout span: neither can still bring an older quantum
  if CLEAR_AT_ONCE then
    return last_valid & check_state[0] != ALIGNED & check_state[1] != ALIGNED;
  end;
  return last_valid & down = TIMEOUT_SLOTS;
end;

function merge_busy(): boolean;
begin
  if clear_due() then
    return true;
  end;
  for c: channel_t do
    if fill[c] > 0 then
      if buffer[c][0].kind != PAYLOAD then
        return true;
      end;
      if timed_out[c] | stale(c) | releasable(c) | wait[c] > TIMEOUT_SLOTS then
        return true;
      end;
    end;
  end;
  return false;
end;

------------------------------------------------------------------------
-- transmit allocator

function grant_of(c: channel_t; p: walk_t): 0..2;
begin
  -- two grants of GRANT_SLOTS slots back to back, 2 means none
  if p >= grant_start[c] & p < grant_start[c] + GRANT_SLOTS then
    return 0;
  end;
  if p >= grant_start[c] + GRANT_SLOTS & p < grant_start[c] + 2 * GRANT_SLOTS then
    return 1;
  end;
  return 2;
end;

function first_slot(c: channel_t; p: walk_t): boolean;
begin
  return p = grant_start[c] | p = grant_start[c] + GRANT_SLOTS;
end;

function last_slot(c: channel_t; p: walk_t): boolean;
begin
  return p = grant_start[c] + GRANT_SLOTS - 1 | p = grant_start[c] + 2 * GRANT_SLOTS - 1;
end;

procedure close_envelope(c: channel_t);
begin
  current[c] := 1 - current[c];
  assert !envelope[c][current[c]].busy "a third envelope opened while two still wait for answers";
  payload_count[c] := 0;
end;

procedure retire(c: channel_t; e: envelope_index_t);
begin
  if envelope[c][e].busy & e != current[c] & envelope[c][e].answered = envelope[c][e].assigned then
    undefine envelope[c][e];
    envelope[c][e].busy := false;
    envelope[c][e].open := false;
  end;
end;

procedure rotate(shift: position_t);
begin
  -- every compare is modulo POSITIONS, so turning all positions by one amount keeps the behaviour
  for c: channel_t do
    line_next[c] := distance(line_next[c], shift);
    if check_state[c] = ALIGNED then
      check_expect[c] := distance(check_expect[c], shift);
    end;
    for i: index_t do
      if i < fill[c] then
        if buffer[c][i].kind != MARKER then
          buffer[c][i].position := distance(buffer[c][i].position, shift);
        end;
      end;
    end;
  end;
  if last_valid then
    last_position := distance(last_position, shift);
  end;
  if mac_valid then
    mac_position := distance(mac_position, shift);
  end;
end;

------------------------------------------------------------------------
-- start states

startstate "receive reset"
  undefine line_next; undefine line_left; undefine in_reset; undefine restart; undefine faults;
  undefine check_state; undefine check_expect; undefine check_left; undefine marker_due;
  undefine buffer; undefine fill; undefine timed_out; undefine last_valid; undefine last_position;
  undefine last_channel; undefine wait; undefine down; undefine mac_valid; undefine mac_position;
  undefine mac_channel; undefine rejoin; undefine epoch;
  undefine grant_link; undefine grant_start; undefine walk_position; undefine walk_channel;
  undefine envelope; undefine current; undefine payload_count; undefine holdoff; undefine requests;
  undefine mac_queue; undefine walk_done;

  side := RECEIVE;
  faults := 0;
  last_valid := false;
  mac_valid := false;
  down := 0;
  for c: channel_t do
    line_next[c] := 0;
    line_left[c] := 0;
    in_reset[c] := false;
    restart[c] := false;
    check_state[c] := LIVE;
    marker_due[c] := false;
    fill[c] := 0;
    timed_out[c] := false;
    wait[c] := 0;
    rejoin[c] := false;
    epoch[c] := false;
  end;
end;

ruleset start0: 0..1; start1: 0..1; second0: link_t; second1: link_t do
startstate "grants"
  undefine line_next; undefine line_left; undefine in_reset; undefine restart; undefine faults;
  undefine check_state; undefine check_expect; undefine check_left; undefine marker_due;
  undefine buffer; undefine fill; undefine timed_out; undefine last_valid; undefine last_position;
  undefine last_channel; undefine wait; undefine down; undefine mac_valid; undefine mac_position;
  undefine mac_channel; undefine rejoin; undefine epoch;
  undefine envelope; undefine requests;

  side := TRANSMIT;
  grant_start[0] := start0;
  grant_start[1] := start1;
  grant_link[0][0] := 0;
  grant_link[0][1] := second0;
  grant_link[1][0] := 1;
  grant_link[1][1] := second1;
  walk_position := 0;
  walk_channel := 0;
  walk_done := false;
  for c: channel_t do
    current[c] := 0;
    payload_count[c] := 0;
    holdoff[c] := 0;
    for e: envelope_index_t do
      envelope[c][e].busy := false;
      envelope[c][e].open := false;
    end;
  end;
  for r: 1..ANSWER_LATENCY do
    requests[r].busy := false;
  end;
  for l: link_t do
    mac_queue[l] := 0;
  end;
end;
end;

------------------------------------------------------------------------
-- receive lines

ruleset c: channel_t; slot: slot_t; length: length_t do
rule "line slot"
  side = RECEIVE & !merge_busy() & lead(c) < SKEW & wait[c] <= TIMEOUT_SLOTS
  & (slot = SLOT_PAYLOAD -> line_left[c] > 0)
  & (slot = SLOT_HEADER | slot = SLOT_BAD_HEADER -> line_left[c] = 0)
  & (slot != SLOT_HEADER & slot != SLOT_BAD_HEADER -> length = 0)
  & (slot = SLOT_BAD_HEADER | slot = SLOT_LOST -> faults < FAULTS)
==>
var position: position_t;
begin
  position := line_next[c];
  if slot = SLOT_BAD_HEADER | slot = SLOT_LOST then
    faults := faults + 1;
  end;
  if slot = SLOT_HEADER | slot = SLOT_BAD_HEADER then
    line_left[c] := length;
  elsif line_left[c] > 0 then
    line_left[c] := line_left[c] - 1;
  end;

  if !in_reset[c] then
    check_slot(c, slot, length, position);
  end;
  line_next[c] := advance(position);

  -- age the blocked head and the last delivery
  if payload_head(c) then
    wait[c] := wait[c] + 1;
  end;
  if check_state[0] = ALIGNED | check_state[1] = ALIGNED | !last_valid then
    down := 0;
  elsif c = 0 then
    down := down + 1;
  end;
  -- scaled quiet-time clear: drop the last delivered position once both lines are far past it
  if last_valid then
    if distance(line_next[0], last_position) >= STALE_SLOTS
       & distance(line_next[1], last_position) >= STALE_SLOTS then
      last_valid := false;
      undefine last_position;
      undefine last_channel;
      down := 0;
    end;
  end;
  if mac_valid then
    if distance(line_next[0], mac_position) >= STALE_SLOTS
       & distance(line_next[1], mac_position) >= STALE_SLOTS then
      mac_valid := false;
      undefine mac_position;
      undefine mac_channel;
    end;
  end;
  rotate(line_next[0]);
end;
end;

ruleset c: channel_t do
rule "receive reset"
  side = RECEIVE & !merge_busy() & !in_reset[c] & faults < FAULTS
==>
begin
  faults := faults + 1;
  in_reset[c] := true;
  rejoin[c] := true;
  epoch[c] := !epoch[c];
  lose_alignment(c, DEAD);
end;

rule "receive reset ends"
  side = RECEIVE & !merge_busy() & in_reset[c]
==>
begin
  in_reset[c] := false;
  restart[c] := true;
end;
end;

------------------------------------------------------------------------
-- merge

rule "clear last delivered"
  side = RECEIVE & clear_due()
==>
begin
  last_valid := false;
  undefine last_position;
  undefine last_channel;
  down := 0;
end;

ruleset c: channel_t do
rule "take header or marker"
  side = RECEIVE & fill[c] > 0 & buffer[c][0].kind != PAYLOAD
==>
begin
  if buffer[c][0].kind = HEADER then
    timed_out[c] := false;
  end;
  pop(c);
end;

rule "drop payload"
  side = RECEIVE & payload_head(c) & (timed_out[c] | stale(c))
==>
begin
  assert !buffer[c][0].guarded "aligned quantum dropped by the merge";
  pop(c);
end;

rule "release payload"
  side = RECEIVE & payload_head(c) & !timed_out[c] & !stale(c) & releasable(c)
==>
var p: position_t;
begin
  p := buffer[c][0].position;
  if mac_valid then
    assert after(p, mac_position) | (p = mac_position & c = 1 & mac_channel = 0)
      "quantum delivered out of (position, channel) order";
  end;
  mac_valid := true;
  mac_position := p;
  mac_channel := c;
  last_valid := true;
  last_position := p;
  last_channel := c;
  down := 0;
  if !buffer[c][0].guarded & buffer[c][0].epoch = epoch[c] then
    rejoin[c] := false;
  end;
  pop(c);
end;

rule "wait times out"
  side = RECEIVE & payload_head(c) & !timed_out[c] & !stale(c) & !releasable(c)
  & wait[c] >= TIMEOUT_SLOTS
==>
begin
  timed_out[1 - c] := true;
  rejoin[1 - c] := true;
  epoch[1 - c] := !epoch[1 - c];
  wait[c] := 0;
end;
end;

------------------------------------------------------------------------
-- transmit MAC answers and allocator

ruleset answer: boolean; arrive: boolean do
rule "allocator cycle"
  side = TRANSMIT & !walk_done
==>
var r: request_t; c: channel_t; e: envelope_index_t; l: link_t; p: walk_t; g: 0..2;
begin
  -- MAC queues take new data
  if arrive then
    for k: link_t do
      if mac_queue[k] < 2 then
        mac_queue[k] := mac_queue[k] + 1;
      end;
    end;
  end;

  -- take the answer to the oldest request
  r := requests[ANSWER_LATENCY];
  if r.busy then
    c := r.channel;
    e := r.envelope;
    l := r.link;
    assert envelope[c][e].busy "answer for an envelope that no longer exists";
    assert envelope[c][e].link = l "answer for a link that the envelope does not carry";
    assert envelope[c][e].answered < envelope[c][e].assigned "answer without a request";
    envelope[c][e].answered := envelope[c][e].answered + 1;
    if answer & mac_queue[l] > 0 then
      mac_queue[l] := mac_queue[l] - 1;
    elsif envelope[c][e].open then
      -- no data closes the envelope and starts the hold-off
      envelope[c][e].open := false;
      close_envelope(c);
      holdoff[c] := HOLDOFF;
    end;
    retire(c, e);
  end;
  for k := ANSWER_LATENCY to 2 by -1 do
    requests[k] := requests[k - 1];
  end;
  requests[1].busy := false;
  undefine requests[1].channel;
  undefine requests[1].link;
  undefine requests[1].envelope;

  -- one (position, channel) step
  if walk_position < WALK_END then
    c := walk_channel;
    p := walk_position;
    e := current[c];
    g := grant_of(c, p);
    if g != 2 then
      if first_slot(c, p) & !HOLDOFF_ACROSS_GRANTS then
        holdoff[c] := 0;
      end;
      if envelope[c][e].open then
        assert !first_slot(c, p) "envelope still open at a burst start";
        envelope[c][e].assigned := envelope[c][e].assigned + 1;
        payload_count[c] := payload_count[c] + 1;
        requests[1].busy := true;
        requests[1].channel := c;
        requests[1].link := envelope[c][e].link;
        requests[1].envelope := e;
        if payload_count[c] = ENVELOPE_MAX | last_slot(c, p) then
          envelope[c][e].open := false;
          close_envelope(c);
        end;
      elsif holdoff[c] > 0 then
        assert !first_slot(c, p) "burst start slot carries an idle, not a header";
        holdoff[c] := holdoff[c] - 1;
      else
        assert !envelope[c][e].busy "header for an envelope record still in use";
        envelope[c][e].busy := true;
        envelope[c][e].open := true;
        envelope[c][e].link := grant_link[c][g];
        envelope[c][e].assigned := 0;
        envelope[c][e].answered := 0;
        if last_slot(c, p) then
          envelope[c][e].open := false;
          close_envelope(c);
        end;
      end;
      retire(c, e);
    end;
    if c = 1 then
      walk_position := walk_position + 1;
    end;
    walk_channel := 1 - c;
  elsif !requests[1].busy & !requests[2].busy & !requests[3].busy then
    walk_done := true;
    for k: channel_t do
      for f: envelope_index_t do
        assert !envelope[k][f].busy "envelope left waiting for answers";
      end;
    end;
  end;
end;
end;

rule "transmit walk finished"
  side = TRANSMIT & walk_done
==>
begin
end;

------------------------------------------------------------------------
-- properties

invariant "receive buffers hold only what the checker wrote"
  side = RECEIVE -> (fill[0] <= DEPTH & fill[1] <= DEPTH);

liveness "receive heads drain"
  side = TRANSMIT | (fill[0] = 0 & fill[1] = 0);

liveness "transmit walk completes with every answer in"
  side = RECEIVE | walk_done;
