-- one history bank and its slice, one rule firing per clock cycle

const
  CYCLES: 8;
  FRAMES: 8;
  WORDS: 4;
  QUARTERS: 2;
  SPAN_MAX: 2;
  WAIT_LIMIT: 12;

  -- 0 is the settled slice, 1 and 2 bring back one planned rule each
  VARIANT: 0;

type
  cycle_t: 0..CYCLES-1;
  frame_t: 0..FRAMES-1;
  word_t: 0..WORDS-1;
  half_t: 0..1;
  quarter_t: 0..QUARTERS-1;
  length_t: 1..SPAN_MAX;
  writer_t: 0..2;
  wait_t: 0..WAIT_LIMIT;
  requester_t: enum { ESTIMATE, ACQUISITION, REPLAY };

  span_t: record
    quarter: quarter_t;
    first: frame_t;
    length: length_t;
    pass: 1..2;
  end;

  read_t: record
    full: boolean;
    requester: requester_t;
    quarter: quarter_t;
    word: word_t;
    data: array [half_t] of writer_t;
  end;

  phase_t: enum { IDLE, ESTIMATING, SUBTRACTING };

var
  cycle: cycle_t;
  frame: frame_t;
  bank: array [quarter_t] of array [word_t] of array [half_t] of writer_t;

  live_ahead: array [0..2] of boolean;

  phase: phase_t;
  span: span_t;
  next_word: 0..WORDS;
  estimate_pending: 0..WORDS;
  read_planned: boolean;
  writeback_full: boolean;
  writeback_word: word_t;

  replay_active: boolean;
  replay_span: span_t;
  replay_next: 0..WORDS;
  replay_pending: 0..WORDS;
  replay_wait: wait_t;

  acquisition_full: boolean;
  acquisition_granted: boolean;
  acquisition_quarter: quarter_t;
  acquisition_word: word_t;
  acquisition_wait: wait_t;

  pipe: array [0..1] of read_t;
  owner_changes: 0..2;
  replay_aborted: boolean;

-- functions

function live_at(c: cycle_t): boolean;
begin
  return c = 0 | c = CYCLES / 2;
end;

function live_quarter(c: cycle_t): quarter_t;
begin
  if c = 0 then
    return 0;
  end;
  return 1;
end;

function words_in(s: span_t): 1..WORDS;
var last: 0..FRAMES * 2;
begin
  last := s.first + s.length - 1;
  return ((last / 2 + WORDS) - s.first / 2) % WORDS + 1;
end;

function word_of(s: span_t; k: 0..WORDS): word_t;
begin
  return (s.first / 2 + k) % WORDS;
end;

function in_span(s: span_t; q: quarter_t; w: word_t; h: half_t): boolean;
begin
  return q = s.quarter & ((2 * w + h + FRAMES) - s.first) % FRAMES < s.length;
end;

-- the mask that the slice builds from its span register
function mask_bit(s: span_t; w: word_t; h: half_t): boolean;
begin
  if VARIANT = 2 then
    return s.first <= 2 * w + h & 2 * w + h <= s.first + s.length - 1;
  end;
  return ((2 * w + h + FRAMES) - s.first) % FRAMES < s.length;
end;

procedure clear_read(var r: read_t);
begin
  r.full := false;
  undefine r.requester;
  undefine r.quarter;
  undefine r.word;
  undefine r.data;
end;

procedure grant_read(requester: requester_t; q: quarter_t; w: word_t);
begin
  pipe[0].full := true;
  pipe[0].requester := requester;
  pipe[0].quarter := q;
  pipe[0].word := w;
  pipe[0].data := bank[q][w];
end;

procedure deliver(r: read_t);
begin
  switch r.requester
  case ESTIMATE:
    assert phase = ESTIMATING & estimate_pending > 0 & r.quarter = span.quarter
      "estimate data without a read";
    estimate_pending := estimate_pending - 1;
    if estimate_pending = 0 & next_word = words_in(span) then
      phase := SUBTRACTING;
      next_word := 0;
    end;
  case ACQUISITION:
    assert acquisition_full & r.quarter = acquisition_quarter & r.word = acquisition_word
      "acquisition data for another address";
    acquisition_full := false;
    acquisition_granted := false;
    undefine acquisition_quarter;
    undefine acquisition_word;
    undefine acquisition_wait;
  case REPLAY:
    assert replay_active & replay_pending > 0 & r.quarter = replay_span.quarter
      "replay data without a read";
    for h: half_t do
      if in_span(replay_span, r.quarter, r.word, h) then
        assert r.data[h] = replay_span.pass "replay does not see its own pass's write-back";
      end;
    end;
    replay_pending := replay_pending - 1;
    if replay_pending = 0 & replay_next = words_in(replay_span) then
      replay_active := false;
      undefine replay_span;
      undefine replay_next;
      undefine replay_pending;
      undefine replay_wait;
    end;
  end;
end;

startstate "reset"
begin
  cycle := 0;
  frame := 0;
  for q: quarter_t do
    for w: word_t do
      for h: half_t do
        bank[q][w][h] := 0;
      end;
    end;
  end;
  live_ahead[0] := live_at(0);
  live_ahead[1] := live_at(1);
  live_ahead[2] := live_at(2);
  phase := IDLE;
  undefine span;
  undefine next_word;
  undefine estimate_pending;
  read_planned := false;
  writeback_full := false;
  undefine writeback_word;
  replay_active := false;
  undefine replay_span;
  undefine replay_next;
  undefine replay_pending;
  undefine replay_wait;
  acquisition_full := false;
  acquisition_granted := false;
  undefine acquisition_quarter;
  undefine acquisition_word;
  undefine acquisition_wait;
  clear_read(pipe[0]);
  clear_read(pipe[1]);
  owner_changes := 0;
  replay_aborted := false;
end;

-- scheduler and acquisition choices for this cycle

ruleset start: 0..1; q: quarter_t; length: length_t; acquire: 0..1; aq: quarter_t; aw: word_t do
  rule "clock"
    (start = 0 | (phase = IDLE & !writeback_full & !read_planned
                  & !(replay_active & replay_span.quarter = q)
                  & owner_changes < 2))
    & (acquire = 0 | !acquisition_full)
    & (start = 1 | (q = 0 & length = 1))
    & (acquire = 1 | (aq = 0 & aw = 0))
  ==>
  var
    live: boolean;
    lane_read: boolean;
    granted: boolean;
    next_cycle: cycle_t;
    w: word_t;
    s: span_t;
  begin
    -- pass start: the span ends with the last complete frame
    if start = 1 then
      s.quarter := q;
      s.length := length;
      s.first := (frame + FRAMES - length) % FRAMES;
      s.pass := owner_changes + 1;
      span := s;
      phase := ESTIMATING;
      next_word := 0;
      estimate_pending := 0;
      owner_changes := owner_changes + 1;
    end;

    if acquire = 1 then
      acquisition_full := true;
      acquisition_quarter := aq;
      acquisition_word := aw;
      acquisition_wait := 0;
    end;

    -- read data registered beside the macro reaches its requester two cycles after the grant
    if pipe[1].full then
      deliver(pipe[1]);
    end;
    pipe[1] := pipe[0];
    clear_read(pipe[0]);

    -- port arbitration
    live := live_at(cycle);
    assert live = live_ahead[0] "live write not announced";
    lane_read := read_planned;
    read_planned := false;
    granted := false;

    if live then
      if writeback_full then
        error "write-back meets a live write";
      end;
      if lane_read then
        error "lane read whose correction was sent meets a live write";
      end;
      w := (frame / 2) % WORDS;
      bank[live_quarter(cycle)][w][frame % 2] := 0;
      granted := true;
    end;

    if !granted & writeback_full then
      for h: half_t do
        if mask_bit(span, writeback_word, h) then
          assert in_span(span, span.quarter, writeback_word, h) "write-back outside the span";
          bank[span.quarter][writeback_word][h] := span.pass;
        end;
      end;
      writeback_full := false;
      undefine writeback_word;
      if next_word = words_in(span) then
        replay_active := true;
        replay_span := span;
        replay_next := 0;
        replay_pending := 0;
        replay_wait := 0;
        phase := IDLE;
        undefine span;
        undefine next_word;
        undefine estimate_pending;
      end;
      granted := true;
    end;

    if !granted & lane_read then
      w := word_of(span, next_word);
      writeback_full := true;
      writeback_word := w;
      next_word := next_word + 1;
      granted := true;
    end;

    if !granted & phase = ESTIMATING & next_word < words_in(span) then
      grant_read(ESTIMATE, span.quarter, word_of(span, next_word));
      next_word := next_word + 1;
      estimate_pending := estimate_pending + 1;
      granted := true;
    end;

    if acquisition_full & !acquisition_granted then
      if !granted then
        grant_read(ACQUISITION, acquisition_quarter, acquisition_word);
        acquisition_granted := true;
        granted := true;
      else
        assert acquisition_wait < WAIT_LIMIT "acquisition read starved";
        acquisition_wait := acquisition_wait + 1;
      end;
    end;

    if replay_active & replay_next < words_in(replay_span) then
      if !granted then
        grant_read(REPLAY, replay_span.quarter, word_of(replay_span, replay_next));
        replay_next := replay_next + 1;
        replay_pending := replay_pending + 1;
        granted := true;
      else
        assert replay_wait < WAIT_LIMIT "replay read starved";
        replay_wait := replay_wait + 1;
      end;
    end;

    -- the lane plans its next read-modify-write a cycle ahead, when it sends the correction
    if phase = SUBTRACTING & next_word < words_in(span) & !writeback_full then
      if VARIANT = 1 then
        read_planned := !live_ahead[1];
      else
        read_planned := !live_ahead[1] & !live_ahead[2];
      end;
    end;

    -- live schedule announced two cycles ahead
    next_cycle := (cycle + 1) % CYCLES;
    live_ahead[0] := live_ahead[1];
    live_ahead[1] := live_ahead[2];
    live_ahead[2] := live_at((cycle + 3) % CYCLES);
    if next_cycle = 0 then
      frame := (frame + 1) % FRAMES;

      -- replay deadline, one frame before its first frame is overwritten
      if replay_active & frame = (replay_span.first + FRAMES - 1) % FRAMES then
        for i: 0..1 do
          if pipe[i].full & pipe[i].requester = REPLAY then
            clear_read(pipe[i]);
          end;
        end;
        replay_active := false;
        undefine replay_span;
        undefine replay_next;
        undefine replay_pending;
        undefine replay_wait;
        replay_aborted := true;
      end;
    end;
    cycle := next_cycle;
  end;
end;

invariant "one owner: no lane read while a write-back is pending"
  !(read_planned & writeback_full);

invariant "live write never meets a span in use"
  live_at(cycle)
    -> ((phase = IDLE | !in_span(span, live_quarter(cycle), (frame / 2) % WORDS, frame % 2))
        & (!replay_active
           | !in_span(replay_span, live_quarter(cycle), (frame / 2) % WORDS, frame % 2)));

liveness "pass and replay finish" phase = IDLE & !replay_active;
liveness "acquisition read served" !acquisition_full;

cover "replay of one pass beside the next pass" replay_active & phase = SUBTRACTING;
cover "span wraps the history" phase = SUBTRACTING & span.first + span.length > FRAMES;
cover "acquisition waits for a lane" acquisition_full & acquisition_wait > 0;
