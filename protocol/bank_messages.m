-- time is kept as the age of each span in frames, so the model needs no frame counter

const
  CHANNELS: 6;
  BANKS: 3;
  ENTRIES: 2;
  HISTORY: 5;
  PASS_FRAMES: 1;
  REPLAY_FRAMES: 1;
  MARGIN: 4;
  STAMP_MODULUS: 4 * HISTORY;
  NEW_AGE_MAX: HISTORY - MARGIN + 1;
  AGE_CAP: 2 * HISTORY;
  AMPLITUDE_MAX: 2;
  REPLAY_SLOTS: 2;

  -- 0 is the settled protocol, 1 to 4 bring back one planned rule each
  VARIANT: 0;

type
  channel_t: 0..CHANNELS-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..REPLAY_SLOTS-1;
  age_t: 0..AGE_CAP;
  amplitude_t: 1..AMPLITUDE_MAX;
  rank_t: 0..ENTRIES-1;
  count_t: 0..REPLAY_SLOTS;
  frames_t: 0..3;

  pass_t: record
    channel: channel_t;
    amplitude: amplitude_t;
    age: age_t;
  end;

  entry_state_t: enum { FREE, PENDING };
  table_entry_t: record
    state: entry_state_t;
    pass: pass_t;
    rank: rank_t;
  end;

  replay_state_t: enum { EMPTY, WAITING, READING, ABORT_BEAT };
  replay_slot_t: record
    state: replay_state_t;
    pass: pass_t;
    frames: frames_t;
    stalled: boolean;
    excused: boolean;
  end;

  message_t: record
    full: boolean;
    pass: pass_t;
    abort: boolean;
  end;

var
  dec_valid: boolean;
  dec_pass: pass_t;

  table: array [entry_t] of table_entry_t;
  reserved: array [channel_t] of boolean;
  replays_outstanding: count_t;

  lanes_busy: boolean;
  lane_pass: pass_t;
  lane_frames: frames_t;
  bank_owner: array [bank_t] of channel_t;

  queue: array [slot_t] of replay_slot_t;
  output_busy: boolean;

  start_message: message_t;
  done_message: message_t;
  replay_request: message_t;
  replay_end: array [slot_t] of message_t;

  late_drop_seen: boolean;
  abort_seen: boolean;

-- functions

function age_seen(age: age_t): age_t;
begin
  if VARIANT = 1 then
    return age % HISTORY;
  end;
  return age % STAMP_MODULUS;
end;

function margin(): age_t;
begin
  if VARIANT = 4 then
    return PASS_FRAMES + REPLAY_FRAMES + 1;
  end;
  return MARGIN;
end;

function older(age: age_t): age_t;
begin
  if age < AGE_CAP then
    return age + 1;
  end;
  return AGE_CAP;
end;

function touches(pass: pass_t; channel: channel_t): boolean;
begin
  return channel = pass.channel
       | channel = (pass.channel + 1) % CHANNELS
       | channel = (pass.channel + CHANNELS - 1) % CHANNELS;
end;

function shares(a: pass_t; b: pass_t): boolean;
begin
  return exists c: channel_t do touches(a, c) & touches(b, c) end;
end;

function stronger(a: table_entry_t; b: table_entry_t): boolean;
begin
  return a.pass.amplitude > b.pass.amplitude
       | (a.pass.amplitude = b.pass.amplitude & a.rank < b.rank);
end;

function table_full(): boolean;
begin
  return forall e: entry_t do table[e].state = PENDING end;
end;

function occupied(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if table[e].state = PENDING then
      n := n + 1;
    end;
  end;
  return n;
end;

function channels_free(pass: pass_t): boolean;
begin
  return forall c: channel_t do touches(pass, c) -> !reserved[c] end;
end;

function eligible(e: entry_t): boolean;
begin
  if table[e].state != PENDING then
    return false;
  end;
  if lanes_busy | start_message.full | replays_outstanding = REPLAY_SLOTS then
    return false;
  end;
  if !channels_free(table[e].pass) then
    return false;
  end;
  return forall f: entry_t do
    (f != e & table[f].state = PENDING & shares(table[f].pass, table[e].pass))
      -> !stronger(table[f], table[e])
  end;
end;

function chosen(e: entry_t): boolean;
begin
  return eligible(e)
       & forall f: entry_t do
           (f != e & eligible(f)) -> stronger(table[e], table[f])
         end;
end;

function start_possible(): boolean;
begin
  return exists e: entry_t do chosen(e) end;
end;

function messages_in_flight(): boolean;
begin
  return start_message.full | done_message.full | replay_request.full
       | exists s: slot_t do replay_end[s].full end;
end;

procedure free_entry(e: entry_t);
begin
  for f: entry_t do
    if table[f].state = PENDING & table[f].rank > table[e].rank then
      table[f].rank := table[f].rank - 1;
    end;
  end;
  table[e].state := FREE;
  undefine table[e].pass;
  undefine table[e].rank;
end;

procedure send(var message: message_t; pass: pass_t; abort: boolean);
begin
  assert !message.full "message overwritten";
  message.full := true;
  message.pass := pass;
  message.abort := abort;
end;

procedure take(var message: message_t);
begin
  message.full := false;
  undefine message.pass;
  undefine message.abort;
end;

function end_free(): boolean;
begin
  return exists s: slot_t do !replay_end[s].full end;
end;

procedure remove_slot(s: slot_t; abort: boolean);
var sent: boolean;
begin
  sent := false;
  for m: slot_t do
    if !sent & !replay_end[m].full then
      send(replay_end[m], queue[s].pass, abort);
      sent := true;
    end;
  end;
  assert sent "no room for a replay end";
  if s = 0 then
    queue[0] := queue[1];
  end;
  queue[1].state := EMPTY;
  undefine queue[1].pass;
  undefine queue[1].frames;
  undefine queue[1].stalled;
  undefine queue[1].excused;
end;

procedure count_abort();
begin
  abort_seen := true;
end;

startstate "reset"
begin
  dec_valid := false;
  undefine dec_pass;
  for e: entry_t do
    table[e].state := FREE;
    undefine table[e].pass;
    undefine table[e].rank;
  end;
  for c: channel_t do
    reserved[c] := false;
  end;
  replays_outstanding := 0;
  lanes_busy := false;
  undefine lane_pass;
  undefine lane_frames;
  undefine bank_owner;
  for s: slot_t do
    queue[s].state := EMPTY;
    undefine queue[s].pass;
    undefine queue[s].frames;
    undefine queue[s].stalled;
    undefine queue[s].excused;
  end;
  output_busy := false;
  start_message.full := false;
  undefine start_message.pass;
  undefine start_message.abort;
  done_message := start_message;
  replay_request := start_message;
  for s: slot_t do
    replay_end[s] := start_message;
  end;
  late_drop_seen := false;
  abort_seen := false;
end;

-- demodulator

-- channels 0, 1 and 3 give passes that share one channel, two channels or none
-- an age of HISTORY + 1 stands for a decision far outside the demodulator's contract
ruleset channel: channel_t; amplitude: amplitude_t; age: 1..HISTORY + 1 do
  rule "demodulator presents a decision"
    !dec_valid
    & (channel = 0 | channel = 1 | channel = 3)
    & (age <= NEW_AGE_MAX | age = HISTORY + 1)
  ==>
  begin
    dec_valid := true;
    dec_pass.channel := channel;
    dec_pass.amplitude := amplitude;
    dec_pass.age := age;
  end;
end;

-- scheduler

rule "scheduler takes a decision"
  dec_valid & !table_full()
==>
var slot: entry_t;
begin
  if age_seen(dec_pass.age) > HISTORY - margin() then
    late_drop_seen := true;
  else
    for e: entry_t do
      if table[e].state = FREE then
        slot := e;
      end;
    end;
    table[slot].rank := occupied();
    table[slot].state := PENDING;
    table[slot].pass := dec_pass;
  end;
  dec_valid := false;
  undefine dec_pass;
end;

ruleset e: entry_t do
  rule "scheduler starts a pass"
    chosen(e)
  ==>
  begin
    for c: channel_t do
      if touches(table[e].pass, c) then
        assert !reserved[c] "pass started on a reserved channel";
        reserved[c] := true;
      end;
    end;
    for f: entry_t do
      if f != e & table[f].state = PENDING & shares(table[f].pass, table[e].pass) then
        assert !stronger(table[f], table[e]) "weaker pass started before a stronger one on its channels";
      end;
    end;
    assert age_seen(table[e].pass.age) <= HISTORY - margin() "pass started past its deadline";
    send(start_message, table[e].pass, false);
    lanes_busy := true;
    free_entry(e);
  end;
end;

rule "scheduler receives pass done"
  done_message.full & !replay_request.full
==>
begin
  if !lanes_busy then
    error "pass done while no pass is running";
  end;
  lanes_busy := false;
  replays_outstanding := replays_outstanding + 1;
  send(replay_request, done_message.pass, false);
  take(done_message);
end;

ruleset m: slot_t do
rule "scheduler receives replay end"
  replay_end[m].full
==>
begin
  if replays_outstanding = 0 then
    error "replay end while no replay is outstanding";
  end;
  for c: channel_t do
    if touches(replay_end[m].pass, c) then
      if !reserved[c] then
        error "replay end for channels that are not reserved";
      end;
      reserved[c] := false;
    end;
  end;
  replays_outstanding := replays_outstanding - 1;
  take(replay_end[m]);
end;
end;

-- lanes

rule "lanes start a pass"
  start_message.full
==>
begin
  if !isundefined(lane_pass.channel) then
    error "start while the lanes hold a pass";
  end;
  lane_pass := start_message.pass;
  undefine lane_pass.amplitude;
  lane_frames := 0;
  for k: 0..2 do
    bank_owner[(lane_pass.channel + CHANNELS - 1 + k) % CHANNELS % BANKS] := lane_pass.channel;
  end;
  take(start_message);
end;

rule "lanes finish the pass"
  !isundefined(lane_pass.channel) & !done_message.full
==>
begin
  send(done_message, lane_pass, false);
  undefine lane_pass;
  undefine lane_frames;
  undefine bank_owner;
end;

-- replay unit

rule "replay unit receives a request"
  replay_request.full
==>
var placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & queue[s].state = EMPTY then
      queue[s].state := WAITING;
      queue[s].pass := replay_request.pass;
      queue[s].stalled := false;
      queue[s].excused := output_busy
        | (s = 1 & (queue[0].state = ABORT_BEAT | queue[0].stalled | queue[0].excused));
      placed := true;
    end;
  end;
  if !placed then
    error "replay request with both slots full";
  end;
  take(replay_request);
end;

rule "replay unit starts the head replay"
  queue[0].state = WAITING & !output_busy & end_free()
==>
begin
  if VARIANT != 3 & age_seen(queue[0].pass.age) >= HISTORY - 1 then
    assert queue[0].excused "replay dropped although rpl_ready was never low";
    count_abort();
    remove_slot(0, true);
  else
    queue[0].state := READING;
    queue[0].frames := 0;
  end;
end;

rule "demodulator takes the last beat"
  queue[0].state = READING & end_free()
==>
begin
  remove_slot(0, false);
end;

rule "demodulator holds rpl_ready low"
  queue[0].state = READING & !queue[0].stalled
==>
begin
  queue[0].stalled := true;
  if queue[1].state = WAITING then
    queue[1].excused := true;
  end;
end;

rule "demodulator takes the abort beat"
  (VARIANT = 2 & queue[0].state = ABORT_BEAT & end_free()) | output_busy
==>
begin
  if output_busy then
    output_busy := false;
  else
    remove_slot(0, true);
  end;
end;

-- frame boundary

rule "frame boundary"
  !messages_in_flight()
  & !(dec_valid & !table_full())
  & !start_possible()
  & !(queue[0].state = WAITING & !output_busy)
  & !(!isundefined(lane_pass.channel) & lane_frames = PASS_FRAMES)
  & !(queue[0].state = READING & !queue[0].stalled & queue[0].frames = REPLAY_FRAMES)
==>
begin
  if dec_valid then
    dec_pass.age := older(dec_pass.age);
  end;
  for e: entry_t do
    if table[e].state = PENDING then
      table[e].pass.age := older(table[e].pass.age);
    end;
  end;
  if !isundefined(lane_pass.channel) then
    lane_pass.age := older(lane_pass.age);
    lane_frames := lane_frames + 1;
  end;
  for s: slot_t do
    if queue[s].state != EMPTY then
      queue[s].pass.age := older(queue[s].pass.age);
    end;
    if queue[s].state = READING & !queue[s].stalled then
      queue[s].frames := queue[s].frames + 1;
    end;
  end;

  -- deadline of pending passes
  for e: entry_t do
    if table[e].state = PENDING & age_seen(table[e].pass.age) > HISTORY - margin() then
      free_entry(e);
      late_drop_seen := true;
    end;
  end;

  -- replay deadline at frame s + HISTORY - 1
  if queue[0].state = READING & age_seen(queue[0].pass.age) >= HISTORY - 1 then
    assert queue[0].stalled | queue[0].excused "replay aborted although rpl_ready was never low";
    count_abort();
    if VARIANT = 2 then
      queue[0].state := ABORT_BEAT;
      undefine queue[0].frames;
    else
      output_busy := true;
      remove_slot(0, true);
      if queue[0].state = WAITING then
        queue[0].excused := true;
      end;
    end;
  end;

  -- a replay still waiting at that frame is dropped
  if VARIANT != 3 then
    for s := 1 to 0 by -1 do
      if queue[s].state = WAITING & age_seen(queue[s].pass.age) >= HISTORY - 1 then
        assert queue[s].excused "replay dropped although rpl_ready was never low";
        count_abort();
        remove_slot(s, true);
      end;
    end;
  end;
end;

-- ownership and data

invariant "one pass on the lanes"
  !isundefined(lane_pass.channel) -> lanes_busy;

invariant "every bank owned by the running pass"
  !isundefined(lane_pass.channel)
    -> forall b: bank_t do bank_owner[b] = lane_pass.channel end;

invariant "pass writes a span that is still in the history"
  !isundefined(lane_pass.channel) -> lane_pass.age < HISTORY;

invariant "replay reads a span that is still in the history"
  forall s: slot_t do queue[s].state = READING -> queue[s].pass.age < HISTORY end;

invariant "no two passes on one channel between start and replay end"
  forall s: slot_t do
    queue[s].state != EMPTY
      -> ((!isundefined(lane_pass.channel) -> !shares(lane_pass, queue[s].pass))
          & forall t: slot_t do
              (t != s & queue[t].state != EMPTY) -> !shares(queue[s].pass, queue[t].pass)
            end)
  end;

invariant "running and replayed passes keep their channels reserved"
  (!isundefined(lane_pass.channel) -> forall c: channel_t do touches(lane_pass, c) -> reserved[c] end)
  & forall s: slot_t do
      queue[s].state != EMPTY -> forall c: channel_t do touches(queue[s].pass, c) -> reserved[c] end
    end;

-- deadlock as bounded progress

invariant "pending pass started or dropped by its deadline"
  forall e: entry_t do table[e].state = PENDING -> table[e].pass.age <= HISTORY - margin() end;

invariant "replay ends by frame s + HISTORY"
  forall s: slot_t do queue[s].state != EMPTY -> queue[s].pass.age < HISTORY end;

invariant "waiting decision age below the model cap"
  dec_valid -> dec_pass.age < AGE_CAP;

liveness "dec_ready returns high" !table_full();
liveness "reservations all released" forall c: channel_t do !reserved[c] end;

cover "two pending passes share a channel"
  forall e: entry_t do table[e].state = PENDING end
  & shares(table[0].pass, table[1].pass);

cover "stronger pass blocked by a reservation holds back a weaker one"
  exists e: entry_t do exists f: entry_t do
    e != f & table[e].state = PENDING & table[f].state = PENDING
    & shares(table[e].pass, table[f].pass) & stronger(table[e], table[f])
    & !channels_free(table[e].pass) & channels_free(table[f].pass)
  end end;

cover "pass runs beside a replay" !isundefined(lane_pass.channel) & queue[0].state = READING;
cover "replay waits behind another" queue[1].state = WAITING;
cover "replay aborted" abort_seen;
cover "late decision dropped" late_drop_seen;
