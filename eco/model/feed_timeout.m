-- Feed-order timeout and late test of one feed, with a stopped PCS clock and a simple merge

const
  LOG_SIZE: 2;
  TS_TOP: 12;

  -- configuration, changed by make on copies
  RESTART: 1;        -- 0: a clock that stops never returns
  FEED_HOLD_ON: 1;   -- 0: FEED_HOLD of 0, release 1.0's feed order
  BELOW_WINDOW: 0;   -- 1: a limit below the window, reached by a running port's long frame
  OTHER_FEED: 1;     -- 1: a port of another feed moves the newest grant
  FAULT: 0;          -- 1: late flag cleared at the return, 2: late test against the feed's last test

  OTHER: 2;

type
  ts_t: 0..TS_TOP;
  number_t: 0..LOG_SIZE-1;
  port_t: 0..1;
  source_t: 0..2;
  copy_t: enum { WAITING, RECEIVING, QUEUED, PASSED, DONE };

  -- a number the feed sent, kept until both copies are settled
  number_record: record
    copy: array [port_t] of copy_t;
    passed: boolean;
    output: boolean;
  end;

  -- one port of the feed: frame in reception, descriptor head and one verdict entry
  port_state: record
    running: boolean;
    stop_ts: ts_t;
    receiving: boolean;
    rx_number: number_t;
    rx_ts: ts_t;
    rx_old: boolean;
    queued: boolean;
    desc_number: number_t;
    desc_ts: ts_t;
    desc_old: boolean;
    verdict: boolean;
    verdict_number: number_t;
    verdict_ts: ts_t;
    left_out: boolean;
    late: boolean;
    counted: boolean;
  end;

  -- a port of another feed, which only moves the newest grant
  other_state: record
    receiving: boolean;
    rx_ts: ts_t;
    verdict: boolean;
    verdict_ts: ts_t;
  end;

var
  -- feed and paths
  log: array [number_t] of number_record;
  log_count: 0..LOG_SIZE;
  ports: array [port_t] of port_state;
  other: other_state;

  -- merge
  granted: boolean;
  newest_granted: ts_t;

  -- last tested timestamp of the feed, kept only by the fault that compares with it
  tested: boolean;
  last_tested: ts_t;

function partner(p: port_t): port_t;
begin
  return 1 - p;
end;

-- feed order: the bound is the descriptor head, else the frame in reception, else the time
-- bound frozen at a stop, else none, because a running port's next frame starts later than
-- every frame already received
function feed_bounded(y: port_t): boolean;
begin
  return ports[y].queued | ports[y].receiving | !ports[y].running;
end;

function feed_bound(y: port_t): ts_t;
begin
  if ports[y].queued then return ports[y].desc_ts; end;
  if ports[y].receiving then return ports[y].rx_ts; end;
  return ports[y].stop_ts;
end;

-- ties go to the lower port
function ahead(s: source_t; t: ts_t; u: source_t; b: ts_t): boolean;
begin
  return t < b | (t = b & s < u);
end;

-- a bound that a timeout can count on
function still(p: port_t): boolean;
begin
  return !ports[p].running | (BELOW_WINDOW = 1 & ports[p].receiving);
end;

-- merge keys
function has_passed(s: source_t): boolean;
begin
  if s = OTHER then return other.verdict; end;
  return ports[s].verdict;
end;

function passed_ts(s: source_t): ts_t;
begin
  if s = OTHER then return other.verdict_ts; end;
  return ports[s].verdict_ts;
end;

function key_valid(s: source_t): boolean;
begin
  if s = OTHER then return other.verdict | other.receiving; end;
  if ports[s].verdict then return true; end;
  if ports[s].left_out then return false; end;
  return feed_bounded(s);
end;

function key_ts(s: source_t): ts_t;
begin
  if s = OTHER then
    if other.verdict then return other.verdict_ts; end;
    return other.rx_ts;
  end;
  if ports[s].verdict then return ports[s].verdict_ts; end;
  return feed_bound(s);
end;

function newest(): ts_t;
var n: ts_t;
begin
  n := 0;
  for p: port_t do
    if ports[p].receiving & ports[p].rx_ts > n then n := ports[p].rx_ts; end;
    if ports[p].queued & ports[p].desc_ts > n then n := ports[p].desc_ts; end;
    if ports[p].verdict & ports[p].verdict_ts > n then n := ports[p].verdict_ts; end;
    if !ports[p].running & !ports[p].receiving & ports[p].stop_ts > n then n := ports[p].stop_ts; end;
  end;
  if other.receiving & other.rx_ts > n then n := other.rx_ts; end;
  if other.verdict & other.verdict_ts > n then n := other.verdict_ts; end;
  if granted & newest_granted > n then n := newest_granted; end;
  if tested & last_tested > n then n := last_tested; end;
  return n;
end;

-- a frame may start in the same nanosecond as the frame that the other port is receiving,
-- if nothing has ended since that frame started
function tie_allowed(p: port_t): boolean;
var t: ts_t;
begin
  if !ports[partner(p)].receiving then return false; end;
  t := ports[partner(p)].rx_ts;
  if t != newest() then return false; end;
  for y: port_t do
    if ports[y].queued & ports[y].desc_ts = t then return false; end;
    if ports[y].verdict & ports[y].verdict_ts = t then return false; end;
  end;
  if other.verdict & other.verdict_ts = t then return false; end;
  if granted & newest_granted = t then return false; end;
  if tested & last_tested = t then return false; end;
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
    if ports[p].verdict then used[ports[p].verdict_ts] := true; end;
    if !ports[p].running & !ports[p].receiving then used[ports[p].stop_ts] := true; end;
  end;
  if other.receiving then used[other.rx_ts] := true; end;
  if other.verdict then used[other.verdict_ts] := true; end;
  if granted then used[newest_granted] := true; end;
  if tested then used[last_tested] := true; end;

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
    if ports[p].verdict then ports[p].verdict_ts := rank[ports[p].verdict_ts]; end;
    if !ports[p].running & !ports[p].receiving then ports[p].stop_ts := rank[ports[p].stop_ts]; end;
  end;
  if other.receiving then other.rx_ts := rank[other.rx_ts]; end;
  if other.verdict then other.verdict_ts := rank[other.verdict_ts]; end;
  if granted then newest_granted := rank[newest_granted]; end;
  if tested then last_tested := rank[last_tested]; end;
end;

-- numbers are stored relative to the oldest one in flight
procedure settle_numbers();
begin
  while log_count > 0 & log[0].copy[0] = DONE & log[0].copy[1] = DONE do
    assert log[0].output | !log[0].passed "number passed but never output";
    for i: number_t do
      if i + 1 < LOG_SIZE then log[i] := log[i+1]; end;
    end;
    undefine log[LOG_SIZE-1];
    log_count := log_count - 1;
    for p: port_t do
      if ports[p].receiving & !isundefined(ports[p].rx_number) then
        ports[p].rx_number := ports[p].rx_number - 1;
      end;
      if ports[p].queued then ports[p].desc_number := ports[p].desc_number - 1; end;
      if ports[p].verdict then ports[p].verdict_number := ports[p].verdict_number - 1; end;
    end;
  end;
end;

procedure leave_out(p: port_t);
begin
  ports[p].left_out := true;
  ports[p].late := true;
end;

-- The merge sees the port again in the same step as the feed. This holds only while the late
-- test of the port's first descriptor comes no earlier than the last grant decided from a key
-- that still left the port out.
procedure take_back(p: port_t);
begin
  ports[p].left_out := false;
  if FAULT = 1 then ports[p].late := false; end;
end;

startstate "feed idle after the core reset"
begin
  undefine log;
  log_count := 0;
  for p: port_t do
    undefine ports[p];
    ports[p].running := true;
    ports[p].receiving := false;
    ports[p].queued := false;
    ports[p].verdict := false;
    ports[p].left_out := false;
    ports[p].late := false;
    ports[p].counted := false;
  end;
  undefine other;
  other.receiving := false;
  other.verdict := false;
  granted := false;
  undefine newest_granted;
  tested := false;
  undefine last_tested;
end;

-- the feed sends a number on both paths, and a stopped path loses its copy
rule "send"
  log_count < LOG_SIZE & (ports[0].running | ports[1].running)
==>
begin
  for p: port_t do
    if ports[p].running then
      log[log_count].copy[p] := WAITING;
    else
      log[log_count].copy[p] := DONE;
    end;
  end;
  log[log_count].passed := false;
  log[log_count].output := false;
  log_count := log_count + 1;
end;

ruleset p: port_t do
  -- each path delivers its copies in the order sent
  ruleset tie: boolean do
    rule "start of frame"
      ports[p].running & !ports[p].receiving
      & exists i: number_t do i < log_count & log[i].copy[p] = WAITING end
      & (!tie | tie_allowed(p))
    ==>
    var
      i: 0..LOG_SIZE;
      ts: 0..TS_TOP+1;
    begin
      assert !ports[p].left_out "left-out port without a still bound";
      i := 0;
      while log[i].copy[p] != WAITING do i := i + 1; end;
      ts := newest();
      if !tie then ts := ts + 1; end;
      log[i].copy[p] := RECEIVING;
      ports[p].receiving := true;
      ports[p].rx_number := i;
      ports[p].rx_ts := ts;
      ports[p].rx_old := false;
      normalize();
    end;
  end;

  -- a corrupt frame, or one that meets a full descriptor FIFO, is dropped at its end.
  -- Either way the bound moves, and a head appears when it is kept, so a left-out port returns.
  ruleset keep: boolean do
    rule "end of frame"
      ports[p].running & ports[p].receiving
    ==>
    var i: number_t;
    begin
      i := ports[p].rx_number;
      assert log[i].copy[p] = RECEIVING "end of a frame the path is not receiving";
      if keep & !ports[p].queued then
        ports[p].queued := true;
        ports[p].desc_number := i;
        ports[p].desc_ts := ports[p].rx_ts;
        ports[p].desc_old := ports[p].rx_old;
        log[i].copy[p] := QUEUED;
      else
        log[i].copy[p] := DONE;
      end;
      ports[p].receiving := false;
      undefine ports[p].rx_number;
      undefine ports[p].rx_ts;
      undefine ports[p].rx_old;
      if ports[p].left_out then take_back(p); end;
      settle_numbers();
      normalize();
    end;
  end;

  -- the PCS clock stops: a frame in reception freezes, mid-frame or finished before its
  -- descriptor is written, and copies still on the way are lost with the link. A clock that
  -- never returns stops on one path only, since a feed with both paths dead has nothing to
  -- check, and its frozen frame keeps only its timestamp, as the bound, so that the feed goes on.
  rule "clock stops"
    ports[p].running & (RESTART = 1 | ports[partner(p)].running)
  ==>
  begin
    if ports[p].receiving then
      ports[p].rx_old := true;
      if RESTART = 0 then
        log[ports[p].rx_number].copy[p] := DONE;
        undefine ports[p].rx_number;
      end;
    else
      ports[p].stop_ts := newest() + 1;
    end;
    ports[p].running := false;
    if ports[p].queued then ports[p].desc_old := true; end;
    for i: number_t do
      if i < log_count then
        if log[i].copy[p] = WAITING then log[i].copy[p] := DONE; end;
      end;
    end;
    settle_numbers();
    normalize();
  end;

  -- the clock returns. The published bound may still equal the frozen frame's timestamp,
  -- and then the port returns only at that frame's end.
  ruleset moved: boolean do
    rule "clock returns"
      RESTART = 1 & !ports[p].running & (moved | ports[p].receiving)
    ==>
    begin
      ports[p].running := true;
      ports[p].counted := false;
      undefine ports[p].stop_ts;
      if ports[p].left_out & (moved | !ports[p].receiving) then take_back(p); end;
      normalize();
    end;
  end;

  -- the clock returns under an rx reset, which drops the frame in reception and flushes the
  -- descriptor head, or lets the top pop it as disabled
  ruleset popped: boolean do
    rule "clock returns with a reset"
      RESTART = 1 & !ports[p].running & (ports[p].queued | !popped)
    ==>
    begin
      if ports[p].receiving then
        log[ports[p].rx_number].copy[p] := DONE;
        ports[p].receiving := false;
        undefine ports[p].rx_number;
        undefine ports[p].rx_ts;
        undefine ports[p].rx_old;
      end;
      if ports[p].queued then
        log[ports[p].desc_number].copy[p] := DONE;
        ports[p].queued := false;
        undefine ports[p].desc_number;
        undefine ports[p].desc_ts;
        undefine ports[p].desc_old;
        if popped then ports[p].late := false; end;
      end;
      ports[p].running := true;
      ports[p].counted := false;
      undefine ports[p].stop_ts;
      if ports[p].left_out then take_back(p); end;
      settle_numbers();
      normalize();
    end;
  end;

  -- the engine pops the older head of the feed, and the late test drops a descriptor of a
  -- port that was left out when it is older than the newest grant
  rule "test"
    ports[p].queued & !ports[p].left_out & !ports[p].verdict
    & (ports[partner(p)].left_out | !feed_bounded(partner(p))
       | ahead(p, ports[p].desc_ts, partner(p), feed_bound(partner(p))))
  ==>
  var
    i: number_t;
    ts: ts_t;
    drop: boolean;
  begin
    i := ports[p].desc_number;
    ts := ports[p].desc_ts;
    assert log[i].copy[p] = QUEUED "descriptor for a number the path did not deliver";

    if FAULT = 2 then
      drop := ports[p].late & tested & ts < last_tested;
    else
      drop := ports[p].late & granted & ts < newest_granted;
    end;

    if drop then
      assert granted & ts < newest_granted "late drop of a frame that nothing younger has overtaken";
      assert ports[p].desc_old "late drop on a path whose clock kept running";
      log[i].copy[p] := DONE;
    else
      if FAULT != 1 then ports[p].late := false; end;
      assert !ports[p].late | (granted & ts < newest_granted) "late flag kept past a descriptor that is not older";
      if log[i].passed then
        log[i].copy[p] := DONE;
      else
        log[i].passed := true;
        log[i].copy[p] := PASSED;
        ports[p].verdict := true;
        ports[p].verdict_number := i;
        ports[p].verdict_ts := ts;
      end;
    end;

    if FAULT = 2 then
      tested := true;
      last_tested := ts;
    end;

    ports[p].queued := false;
    undefine ports[p].desc_number;
    undefine ports[p].desc_ts;
    undefine ports[p].desc_old;
    settle_numbers();
    normalize();
  end;

  -- p holds the other port: p has no head, the other port's head waits only on p's still
  -- bound and has room for its verdict, and p has no passed verdict
  rule "feed timeout"
    FEED_HOLD_ON = 1
    & !ports[p].left_out & !ports[partner(p)].left_out
    & !ports[p].queued & !ports[p].verdict & still(p)
    & ports[partner(p)].queued & !ports[partner(p)].verdict
    & !ahead(partner(p), ports[partner(p)].desc_ts, p, feed_bound(p))
  ==>
  begin
    if !ports[p].running then
      assert !ports[p].counted "feed timeout counted twice in one stop";
      ports[p].counted := true;
    end;
    leave_out(p);
  end;

  -- MERGE_HOLD: p's key is the oldest, p has no passed head and another port has one
  rule "merge timeout"
    !ports[p].left_out & !ports[p].queued & !ports[p].verdict & still(p)
    & exists u: source_t do u != p & has_passed(u) end
    & forall u: source_t do u = p | !key_valid(u) | ahead(p, feed_bound(p), u, key_ts(u)) end
  ==>
  begin
    leave_out(p);
  end;
end;

-- another feed's port, always running, whose frames pass at once
rule "other start of frame"
  OTHER_FEED = 1 & !other.receiving
==>
begin
  other.rx_ts := newest() + 1;
  other.receiving := true;
  normalize();
end;

rule "other end of frame"
  other.receiving & !other.verdict
==>
begin
  other.verdict := true;
  other.verdict_ts := other.rx_ts;
  other.receiving := false;
  undefine other.rx_ts;
end;

-- the merge grants a passed head that is ahead of every other key
ruleset s: source_t do
  rule "grant"
    has_passed(s)
    & forall u: source_t do u = s | !key_valid(u) | ahead(s, passed_ts(s), u, key_ts(u)) end
  ==>
  var
    ts: ts_t;
    i: number_t;
  begin
    ts := passed_ts(s);
    assert !granted | ts >= newest_granted "output out of timestamp order";
    if s = OTHER then
      other.verdict := false;
      undefine other.verdict_ts;
    else
      i := ports[s].verdict_number;
      assert !log[i].output "number output twice";
      log[i].output := true;
      log[i].copy[s] := DONE;
      ports[s].verdict := false;
      undefine ports[s].verdict_number;
      undefine ports[s].verdict_ts;
    end;
    granted := true;
    newest_granted := ts;
    settle_numbers();
    normalize();
  end;
end;

invariant "a left-out port has a still bound and no head"
  forall p: port_t do
    ports[p].left_out -> ((!ports[p].running | ports[p].receiving) & !ports[p].queued & !ports[p].verdict)
  end;

-- every port that runs can empty its queues, so no head waits for good on a stopped port
liveness "running ports drain"
  forall p: port_t do
    !ports[p].queued & !ports[p].verdict & (ports[p].running -> !ports[p].receiving)
  end
  & !other.verdict;
