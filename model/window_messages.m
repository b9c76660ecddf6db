-- Window protocol of one feed: A and B copies on two ports, timestamp order, window rules

const
  SEQ_COUNT: 32;
  HALF: 16;
  WORD_COUNT: 16;
  SLOTS: 4;
  LOG_SIZE: 2;
  TS_TOP: 4;

  -- a far jump crosses four or five words, and the feed stays within ten numbers of the head
  FAR: 9;
  RANGE: 10;

type
  seq_t: 0..SEQ_COUNT-1;
  word_index_t: 0..WORD_COUNT-1;
  slot_t: 0..SLOTS-1;
  bit_t: 0..1;
  word_t: array [bit_t] of boolean;
  ts_t: 0..TS_TOP;
  gap_t: 0..31;
  port_t: enum { PORT_A, PORT_B };
  copy_t: enum { WAITING, RECEIVING, QUEUED, DONE };
  verdict_t: enum { PASS, DUPLICATE, LATE };

  -- a number the feed sent, kept until both copies are settled
  number_record: record
    seq: seq_t;
    copy: array [port_t] of copy_t;
    tested: boolean;
    before_start: boolean;
  end;

  -- a frame in reception and one descriptor entry
  port_state: record
    receiving: boolean;
    rx_seq: seq_t;
    rx_ts: ts_t;
    queued: boolean;
    desc_seq: seq_t;
    desc_ts: ts_t;
  end;

var
  -- feed and paths
  next_seq: seq_t;
  log: array [0..LOG_SIZE-1] of number_record;
  log_count: 0..LOG_SIZE;
  ports: array [port_t] of port_state;

  -- engine
  started: boolean;
  head: seq_t;
  bitmap: array [slot_t] of word_t;
  stale: array [slot_t] of boolean;

  -- reference window that moves at once and has no stale words
  seen: array [slot_t] of word_t;
  owed: gap_t;

-- number arithmetic
function word_of(s: seq_t): word_index_t;
begin
  return s / 2;
end;

function slot_of(s: seq_t): slot_t;
begin
  return (s / 2) % SLOTS;
end;

function bit_of(s: seq_t): bit_t;
begin
  return s % 2;
end;

function seq_minus(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_COUNT - b) % SEQ_COUNT;
end;

function word_minus(a: word_index_t; b: word_index_t): word_index_t;
begin
  return (a + WORD_COUNT - b) % WORD_COUNT;
end;

function top_word(): word_index_t;
begin
  return word_of(seq_minus(head, 1));
end;

function clear_bits(w: word_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for b: bit_t do
    if !w[b] then n := n + 1; end;
  end;
  return n;
end;

function other(p: port_t): port_t;
begin
  if p = PORT_A then return PORT_B; else return PORT_A; end;
end;

-- ordering across the two ports: a port's bound is its head, else the frame it is receiving,
-- else none, because a later frame starts later than every frame already received
function bounded(y: port_t): boolean;
begin
  return ports[y].queued | ports[y].receiving;
end;

function bound_of(y: port_t): ts_t;
begin
  if ports[y].queued then return ports[y].desc_ts; end;
  return ports[y].rx_ts;
end;

-- ties go to port A
function not_younger(x: port_t; t: ts_t; b: ts_t): boolean;
begin
  return t < b | (t = b & x = PORT_A);
end;

function newest(): ts_t;
var n: ts_t;
begin
  n := 0;
  for p: port_t do
    if ports[p].receiving & ports[p].rx_ts > n then n := ports[p].rx_ts; end;
    if ports[p].queued & ports[p].desc_ts > n then n := ports[p].desc_ts; end;
  end;
  return n;
end;

function oldest_pending(t: ts_t): boolean;
begin
  for p: port_t do
    if ports[p].receiving & ports[p].rx_ts < t then return false; end;
    if ports[p].queued & ports[p].desc_ts < t then return false; end;
  end;
  return true;
end;

-- timestamps are kept as ranks from 1, so only their order is stored
procedure normalize();
var
  used: array [ts_t] of boolean;
  rank: array [ts_t] of ts_t;
  r: 0..TS_TOP+1;
begin
  for t: ts_t do used[t] := false; end;
  for p: port_t do
    if ports[p].receiving then used[ports[p].rx_ts] := true; end;
    if ports[p].queued then used[ports[p].desc_ts] := true; end;
  end;

  r := 1;
  for t: ts_t do
    if used[t] then
      rank[t] := r;
      r := r + 1;
    else
      undefine rank[t];
    end;
  end;

  for p: port_t do
    if ports[p].receiving then ports[p].rx_ts := rank[ports[p].rx_ts]; end;
    if ports[p].queued then ports[p].desc_ts := rank[ports[p].desc_ts]; end;
  end;
end;

-- numbers are stored relative to the next one the feed sends, which only turns the window
procedure rotate();
var
  shift: seq_t;
  words: array [slot_t] of word_t;
  marks: array [slot_t] of boolean;
  reference: array [slot_t] of word_t;
begin
  shift := next_seq - next_seq % 2;
  next_seq := next_seq % 2;
  for i := 0 to LOG_SIZE-1 do
    if i < log_count then log[i].seq := seq_minus(log[i].seq, shift); end;
  end;
  for p: port_t do
    if ports[p].receiving then ports[p].rx_seq := seq_minus(ports[p].rx_seq, shift); end;
    if ports[p].queued then ports[p].desc_seq := seq_minus(ports[p].desc_seq, shift); end;
  end;
  if started then head := seq_minus(head, shift); end;
  for j: slot_t do
    words[j] := bitmap[(j + shift / 2) % SLOTS];
    marks[j] := stale[(j + shift / 2) % SLOTS];
    reference[j] := seen[(j + shift / 2) % SLOTS];
  end;
  bitmap := words;
  stale := marks;
  seen := reference;
end;

function find_number(s: seq_t): 0..LOG_SIZE;
begin
  for i := 0 to LOG_SIZE-1 do
    if i < log_count then
      if log[i].seq = s then return i; end;
    end;
  end;
  return LOG_SIZE;
end;

procedure settle_numbers();
begin
  while log_count > 0 & log[0].copy[PORT_A] = DONE & log[0].copy[PORT_B] = DONE do
    for i := 0 to LOG_SIZE-1 do
      if i + 1 < LOG_SIZE then log[i] := log[i+1]; end;
    end;
    undefine log[LOG_SIZE-1];
    log_count := log_count - 1;
  end;
end;

-- gap bookkeeping
procedure expect_gaps(n: gap_t);
begin
  owed := owed + n;
end;

procedure count_gaps(n: gap_t);
begin
  assert owed >= n "gap counted that the reference window does not expect";
  owed := owed - n;
end;

-- reference window
function reference_verdict(s: seq_t): verdict_t;
begin
  if !started then return PASS; end;
  if seq_minus(s, head) >= HALF then
    if word_minus(top_word(), word_of(s)) >= SLOTS then return LATE; end;
    if seen[slot_of(s)][bit_of(s)] then return DUPLICATE; end;
  end;
  return PASS;
end;

procedure reference_pass(s: seq_t);
var
  top: word_index_t;
  k: word_index_t;
begin
  if !started then
    for i: slot_t do
      for b: bit_t do seen[i][b] := true; end;
    end;
    seen[slot_of(s)][1] := bit_of(s) = 1;
    return;
  end;

  if seq_minus(s, head) < HALF then
    top := top_word();
    k := word_minus(word_of(s), top);
    for j := 1 to WORD_COUNT-1 do
      if j <= k then
        -- word top-4+j leaves, and was held if it was in the old window
        if j <= SLOTS then
          expect_gaps(clear_bits(seen[(top + j) % SLOTS]));
        else
          expect_gaps(2);
        end;
        if j + SLOTS > k then
          for b: bit_t do seen[(top + j) % SLOTS][b] := false; end;
        end;
      end;
    end;
  end;
  seen[slot_of(s)][bit_of(s)] := true;
end;

-- engine: window rules in one step
procedure retire(i: slot_t);
begin
  count_gaps(clear_bits(bitmap[i]));
  stale[i] := false;
end;

procedure engine_test(s: seq_t; var v: verdict_t);
var
  top: word_index_t;
  k: word_index_t;
  i: slot_t;
  offset: slot_t;
begin
  i := slot_of(s);

  -- first descriptor after the fill
  if !started then
    v := PASS;
    for b: bit_t do bitmap[i][b] := b <= bit_of(s); end;
    started := true;
    head := (s + 1) % SEQ_COUNT;
    return;
  end;

  top := top_word();

  -- behind the head
  if seq_minus(s, head) >= HALF then
    if word_minus(top, word_of(s)) >= SLOTS then
      v := LATE;
    elsif stale[i] then
      retire(i);
      for b: bit_t do bitmap[i][b] := b = bit_of(s); end;
      v := PASS;
    elsif bitmap[i][bit_of(s)] then
      v := DUPLICATE;
    else
      bitmap[i][bit_of(s)] := true;
      v := PASS;
    end;
    return;
  end;

  -- at or ahead of the head
  v := PASS;
  k := word_minus(word_of(s), top);
  if k > 0 then
    for j: slot_t do
      offset := (j + SLOTS - top % SLOTS) % SLOTS;
      if j != i & (k > SLOTS | (offset >= 1 & offset < k)) then
        if stale[j] then
          count_gaps(2);
        else
          stale[j] := true;
        end;
      end;
    end;
    if stale[i] then
      count_gaps(2);
    end;
    retire(i);
    for b: bit_t do bitmap[i][b] := false; end;
    if k > SLOTS then
      count_gaps(2 * (k - SLOTS));
    end;
  end;
  bitmap[i][bit_of(s)] := true;
  head := (s + 1) % SEQ_COUNT;
end;

startstate "feed starts after the fill"
begin
  next_seq := 0;
  undefine log;
  log_count := 0;
  for p: port_t do
    undefine ports[p];
    ports[p].receiving := false;
    ports[p].queued := false;
  end;

  started := false;
  undefine head;
  for i: slot_t do
    for b: bit_t do
      bitmap[i][b] := true;
      seen[i][b] := true;
    end;
    stale[i] := false;
  end;
  owed := 0;
end;

-- feed sends a number on both paths, then steps by one or jumps far ahead
ruleset far: boolean do
  rule "send"
    log_count < LOG_SIZE
    & (log_count = 0 | seq_minus(next_seq, log[0].seq) < RANGE)
    & (!started | log_count = 0 | seq_minus(next_seq, head) < RANGE)
  ==>
  begin
    -- after a long run lost on both paths, send a nearer number instead, which the
    -- engine cannot tell apart, to keep every number within half the sequence space
    if started & seq_minus(next_seq, head) >= RANGE then
      next_seq := (head + RANGE - 1) % SEQ_COUNT;
    end;
    log[log_count].seq := next_seq;
    for p: port_t do log[log_count].copy[p] := WAITING; end;
    log[log_count].tested := false;
    log[log_count].before_start := false;
    log_count := log_count + 1;
    if far then
      next_seq := (next_seq + FAR) % SEQ_COUNT;
    else
      next_seq := (next_seq + 1) % SEQ_COUNT;
    end;
    rotate();
  end;
end;

ruleset p: port_t do
  -- each path delivers its copies in the order sent, and a frame may start
  -- in the same nanosecond as the frame the other port is receiving
  ruleset tie: boolean do
    rule "start of frame"
      !ports[p].receiving
      & exists i: 0..LOG_SIZE-1 do i < log_count & log[i].copy[p] = WAITING end
      & (!tie | (ports[other(p)].receiving & ports[other(p)].rx_ts = newest()))
    ==>
    var
      i: 0..LOG_SIZE;
      ts: 0..TS_TOP+1;
    begin
      i := 0;
      while log[i].copy[p] != WAITING do i := i + 1; end;
      ts := newest();
      if !tie then ts := ts + 1; end;
      log[i].copy[p] := RECEIVING;
      ports[p].receiving := true;
      ports[p].rx_seq := log[i].seq;
      ports[p].rx_ts := ts;
      normalize();
    end;
  end;

  -- a frame lost on the path, corrupt, or meeting a full descriptor FIFO is dropped at its end
  ruleset keep: boolean do
    rule "end of frame"
      ports[p].receiving
    ==>
    var i: 0..LOG_SIZE;
    begin
      i := find_number(ports[p].rx_seq);
      assert i < LOG_SIZE & log[i].copy[p] = RECEIVING "end of a frame the path is not receiving";
      if keep & !ports[p].queued then
        ports[p].queued := true;
        ports[p].desc_seq := ports[p].rx_seq;
        ports[p].desc_ts := ports[p].rx_ts;
        log[i].copy[p] := QUEUED;
      else
        log[i].copy[p] := DONE;
      end;
      ports[p].receiving := false;
      undefine ports[p].rx_seq;
      undefine ports[p].rx_ts;
      settle_numbers();
      normalize();
    end;
  end;

  -- the engine pops the older head of the feed
  rule "test"
    ports[p].queued
    & (!bounded(other(p)) | not_younger(p, ports[p].desc_ts, bound_of(other(p))))
  ==>
  var
    s: seq_t;
    i: 0..LOG_SIZE;
    expected: verdict_t;
    v: verdict_t;
  begin
    s := ports[p].desc_seq;
    i := find_number(s);
    assert i < LOG_SIZE & log[i].copy[p] = QUEUED "descriptor for a number the path did not deliver";
    assert oldest_pending(ports[p].desc_ts) "descriptor tested ahead of an older frame";
    ports[p].queued := false;
    undefine ports[p].desc_seq;
    undefine ports[p].desc_ts;

    expected := reference_verdict(s);
    if expected = PASS then reference_pass(s); end;
    if !started then
      for j := 0 to LOG_SIZE-1 do
        if j < i then log[j].before_start := true; end;
      end;
    end;
    engine_test(s, v);
    assert v = expected "verdict differs from the reference window";

    -- the first copy tested passes unless it is late or older than the first number
    if log[i].tested then
      assert v != PASS "number passed twice";
    else
      assert v = PASS | v = LATE | log[i].before_start "number dropped that had not passed";
      log[i].tested := true;
    end;

    log[i].copy[p] := DONE;
    settle_numbers();
    normalize();
  end;
end;

-- an idle slot retires one stale word
ruleset i: slot_t do
  rule "idle retire"
    started & stale[i]
  ==>
  begin
    retire(i);
    for b: bit_t do bitmap[i][b] := false; end;
  end;
end;

invariant "held words match the reference"
  forall i: slot_t do
    stale[i] -> (!seen[i][0] & !seen[i][1])
  end
  & forall i: slot_t do
    !stale[i] -> bitmap[i] = seen[i]
  end;

invariant "every expected gap waits in a stale word"
  owed = (stale[0] ? clear_bits(bitmap[0]) : 0)
       + (stale[1] ? clear_bits(bitmap[1]) : 0)
       + (stale[2] ? clear_bits(bitmap[2]) : 0)
       + (stale[3] ? clear_bits(bitmap[3]) : 0);
