-- Test-and-set pipeline of one feed, cycle by cycle, against the window rules taken in one step

const
  SEQ_COUNT: 32;
  HALF: 16;
  WORD_COUNT: 16;
  SLOTS: 4;

type
  seq_t: 0..SEQ_COUNT-1;
  word_index_t: 0..WORD_COUNT-1;
  slot_t: 0..SLOTS-1;
  bit_t: 0..1;
  word_t: array [bit_t] of boolean;
  gap_t: 0..31;
  phase_t: enum { FILL, READ, WRITE };
  verdict_t: enum { NONE, PASS, DUPLICATE, LATE };

  -- what the write cycle does with the word read in the read cycle
  operation_t: enum {
    NO_ACCESS,
    START,        -- write bits 0..bit, pass
    TEST_SET,     -- duplicate if the bit is set, else set it and pass
    SET,          -- set the bit, pass
    RETIRE_SET,   -- count clear bits, write only the bit, pass
    RETIRE_ZERO   -- count clear bits, write zero
  };

  test_stage: record
    operation: operation_t;
    address: slot_t;
    bit: bit_t;
    verdict: verdict_t;
    expected: verdict_t;
  end;

  write_register: record
    valid: boolean;
    address: slot_t;
    data: word_t;
  end;

var
  -- pipeline
  phase: phase_t;
  fill_address: slot_t;
  started: boolean;
  head: seq_t;
  stale: array [slot_t] of boolean;
  ram: array [slot_t] of word_t;
  read_data: word_t;
  test: test_stage;
  pending: write_register;

  -- window rules taken in one step at the read cycle
  atomic_started: boolean;
  atomic_head: seq_t;
  atomic_stale: array [slot_t] of boolean;
  atomic_bitmap: array [slot_t] of word_t;

  -- gaps the rules have counted and the pipeline has not yet
  gap_lag: gap_t;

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

function clear_bits(w: word_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for b: bit_t do
    if !w[b] then n := n + 1; end;
  end;
  return n;
end;

function any_stale(): boolean;
begin
  return exists i: slot_t do stale[i] end;
end;

function late(s: seq_t): boolean;
begin
  return started
       & seq_minus(s, head) >= HALF
       & word_minus(word_of(seq_minus(head, 1)), word_of(s)) >= SLOTS;
end;

-- window rules in one step
procedure atomic_retire(i: slot_t);
begin
  gap_lag := gap_lag + clear_bits(atomic_bitmap[i]);
  atomic_stale[i] := false;
end;

procedure atomic_test(s: seq_t; var v: verdict_t);
var
  top: word_index_t;
  k: word_index_t;
  i: slot_t;
  offset: slot_t;
begin
  i := slot_of(s);

  if !atomic_started then
    v := PASS;
    for b: bit_t do atomic_bitmap[i][b] := b <= bit_of(s); end;
    atomic_started := true;
    atomic_head := (s + 1) % SEQ_COUNT;
    return;
  end;

  top := word_of(seq_minus(atomic_head, 1));

  if seq_minus(s, atomic_head) >= HALF then
    if word_minus(top, word_of(s)) >= SLOTS then
      v := LATE;
    elsif atomic_stale[i] then
      atomic_retire(i);
      for b: bit_t do atomic_bitmap[i][b] := b = bit_of(s); end;
      v := PASS;
    elsif atomic_bitmap[i][bit_of(s)] then
      v := DUPLICATE;
    else
      atomic_bitmap[i][bit_of(s)] := true;
      v := PASS;
    end;
    return;
  end;

  v := PASS;
  k := word_minus(word_of(s), top);
  if k > 0 then
    for j: slot_t do
      offset := (j + SLOTS - top % SLOTS) % SLOTS;
      if j != i & (k > SLOTS | (offset >= 1 & offset < k)) then
        if atomic_stale[j] then
          gap_lag := gap_lag + 2;
        else
          atomic_stale[j] := true;
        end;
      end;
    end;
    if atomic_stale[i] then
      gap_lag := gap_lag + 2;
    end;
    atomic_retire(i);
    for b: bit_t do atomic_bitmap[i][b] := false; end;
    if k > SLOTS then
      gap_lag := gap_lag + 2 * (k - SLOTS);
    end;
  end;
  atomic_bitmap[i][bit_of(s)] := true;
  atomic_head := (s + 1) % SEQ_COUNT;
end;

procedure atomic_idle(i: slot_t);
begin
  atomic_retire(i);
  for b: bit_t do atomic_bitmap[i][b] := false; end;
end;

-- pipeline gap counter
procedure count_gaps(n: gap_t);
begin
  assert gap_lag >= n "pipeline counted a gap the rules did not";
  gap_lag := gap_lag - n;
end;

-- read cycle: classify, update head and stale vector, issue the read
procedure decode(s: seq_t);
var
  top: word_index_t;
  k: word_index_t;
  i: slot_t;
begin
  i := slot_of(s);
  test.address := i;
  test.bit := bit_of(s);

  if !started then
    started := true;
    head := (s + 1) % SEQ_COUNT;
    test.operation := START;
    test.verdict := PASS;
    return;
  end;

  top := word_of(seq_minus(head, 1));

  if seq_minus(s, head) >= HALF then
    if word_minus(top, word_of(s)) >= SLOTS then
      test.operation := NO_ACCESS;
      test.verdict := LATE;
    elsif stale[i] then
      stale[i] := false;
      test.operation := RETIRE_SET;
      test.verdict := PASS;
    else
      test.operation := TEST_SET;
      test.verdict := NONE;
    end;
    return;
  end;

  -- a jump marks the words that leave in this slot and counts the words never held
  k := word_minus(word_of(s), top);
  test.verdict := PASS;
  if k = 0 then
    test.operation := SET;
  else
    for m := 1 to SLOTS-1 do
      if m < k then
        if stale[(i + SLOTS - m) % SLOTS] then
          count_gaps(2);
        else
          stale[(i + SLOTS - m) % SLOTS] := true;
        end;
      end;
    end;
    if stale[i] then
      count_gaps(2);
    end;
    stale[i] := false;
    if k > SLOTS then
      count_gaps(2 * (k - SLOTS));
    end;
    test.operation := RETIRE_SET;
  end;
  head := (s + 1) % SEQ_COUNT;
end;

-- numbers are stored relative to the head, which only turns the window
procedure rotate();
var
  shift: seq_t;
  turn: slot_t;
  words: array [slot_t] of word_t;
  marks: array [slot_t] of boolean;
  atomic_words: array [slot_t] of word_t;
  atomic_marks: array [slot_t] of boolean;
begin
  if !started then return; end;
  shift := head - head % 2;
  turn := (shift / 2) % SLOTS;
  head := head % 2;
  atomic_head := seq_minus(atomic_head, shift);
  for j: slot_t do
    words[j] := ram[(j + turn) % SLOTS];
    marks[j] := stale[(j + turn) % SLOTS];
    atomic_words[j] := atomic_bitmap[(j + turn) % SLOTS];
    atomic_marks[j] := atomic_stale[(j + turn) % SLOTS];
  end;
  ram := words;
  stale := marks;
  atomic_bitmap := atomic_words;
  atomic_stale := atomic_marks;
  if phase = WRITE & test.operation != NO_ACCESS then
    test.address := (test.address + SLOTS - turn) % SLOTS;
  end;
  if pending.valid then pending.address := (pending.address + SLOTS - turn) % SLOTS; end;
end;

procedure start_read();
begin
  if test.operation != NO_ACCESS then
    read_data := ram[test.address];
  else
    undefine read_data;
  end;
  phase := WRITE;
  rotate();
end;

procedure clear_pipeline();
begin
  undefine test;
  undefine pending;
  pending.valid := false;
  undefine read_data;
end;

startstate "power-up"
begin
  phase := FILL;
  fill_address := 0;
  started := false;
  undefine head;
  for i: slot_t do
    stale[i] := false;
    for b: bit_t do ram[i][b] := false; end;
  end;
  clear_pipeline();
  atomic_started := false;
  undefine atomic_head;
  for i: slot_t do
    atomic_stale[i] := false;
    for b: bit_t do atomic_bitmap[i][b] := true; end;
  end;
  gap_lag := 0;
end;

-- fill: write only, one word a cycle
rule "fill cycle"
  phase = FILL
==>
begin
  for b: bit_t do ram[fill_address][b] := true; end;
  if fill_address = SLOTS - 1 then
    phase := READ;
    undefine fill_address;
  else
    fill_address := fill_address + 1;
  end;
end;

-- read cycle with a descriptor, where a late one leaves the bank free to retire a stale word
ruleset s: seq_t do
  ruleset victim: slot_t do
  ruleset retire: boolean do
    rule "read cycle, descriptor"
      phase = READ
      & ((late(s) & any_stale() & retire) ? stale[victim] : (victim = 0 & !retire))
    ==>
    var expected: verdict_t;
    begin
      atomic_test(s, expected);
      decode(s);
      if test.verdict = LATE & any_stale() & retire then
        atomic_idle(victim);
        stale[victim] := false;
        test.operation := RETIRE_ZERO;
        test.address := victim;
      end;
      if test.operation = NO_ACCESS then
        undefine test.address;
        undefine test.bit;
      end;
      test.expected := expected;
      start_read();
    end;
  end;
  end;
end;

-- read cycle without a descriptor, which may retire any stale word
ruleset victim: slot_t do
  rule "read cycle, idle"
    phase = READ
    & (stale[victim] | (victim = 0 & !any_stale()))
  ==>
  begin
    test.expected := NONE;
    test.verdict := NONE;
    undefine test.bit;
    if stale[victim] then
      atomic_idle(victim);
      stale[victim] := false;
      test.operation := RETIRE_ZERO;
      test.address := victim;
    else
      test.operation := NO_ACCESS;
      undefine test.address;
    end;
    start_read();
  end;
end;

-- read cycle without a descriptor that leaves every stale word in place
rule "read cycle, idle, no retirement"
  phase = READ
==>
begin
  test.expected := NONE;
  test.verdict := NONE;
  undefine test.bit;
  test.operation := NO_ACCESS;
  undefine test.address;
  start_read();
end;

-- write cycle: the previous slot's word is written while this slot's word is tested
rule "write cycle"
  phase = WRITE
==>
var
  data: word_t;
  result: word_t;
begin
  if test.operation != NO_ACCESS then
    data := read_data;

    -- bypass: the previous slot's word reaches the bank only in this cycle
    if pending.valid & pending.address = test.address then
      data := pending.data;
    end;
  end;

  if pending.valid then
    ram[pending.address] := pending.data;
  end;


  switch test.operation
  case NO_ACCESS:
    undefine result;
  case START:
    for b: bit_t do result[b] := b <= test.bit; end;
  case TEST_SET:
    result := data;
    if data[test.bit] then
      test.verdict := DUPLICATE;
    else
      test.verdict := PASS;
      result[test.bit] := true;
    end;
  case SET:
    result := data;
    result[test.bit] := true;
  case RETIRE_SET:
    count_gaps(clear_bits(data));
    for b: bit_t do result[b] := b = test.bit; end;
  case RETIRE_ZERO:
    count_gaps(clear_bits(data));
    for b: bit_t do result[b] := false; end;
  else
    error "write cycle with no operation";
  endswitch;

  assert test.verdict = test.expected "verdict differs from the window rules";
  assert gap_lag = 0 "gap count differs from the window rules";

  if test.operation = NO_ACCESS then
    undefine pending;
    pending.valid := false;
  else
    pending.valid := true;
    pending.address := test.address;
    pending.data := result;
  end;
  undefine test;
  undefine read_data;
  phase := READ;
end;

-- core reset or feed enable: the pipeline is dropped and the bank filled again
rule "reset"
  phase != FILL | fill_address != 0
==>
begin
  phase := FILL;
  fill_address := 0;
  started := false;
  undefine head;
  for i: slot_t do stale[i] := false; end;
  clear_pipeline();
  atomic_started := false;
  undefine atomic_head;
  for i: slot_t do
    atomic_stale[i] := false;
    for b: bit_t do atomic_bitmap[i][b] := true; end;
  end;
  gap_lag := 0;
end;

-- between slots the bank, with the pending write applied, holds the rules' bitmap
invariant "bank matches the window rules"
  phase = READ ->
    (started = atomic_started
     & (started -> head = atomic_head)
     & forall i: slot_t do
         stale[i] = atomic_stale[i]
         & ((pending.valid & pending.address = i) ? pending.data : ram[i]) = atomic_bitmap[i]
       end);

liveness "engine takes descriptors again"
  phase = READ;
