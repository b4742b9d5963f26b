-- Policer read-modify-write pipeline, one clock edge per rule.
--
-- A request is issued in cycle 0 and its read address is sampled at the end
-- of that cycle, together with the write-back of the request two ahead of it.
-- Its data is registered at the end of cycle 1, and in cycle 2 it takes the
-- credit, makes its decision and presents its write-back.  A read that meets
-- a write to the same entry at one edge gets undefined data, which the
-- checker reports as soon as it is used, so the forwarding must cover it.
-- Two forwarding paths exist: the last write into cycle 1 (the write that met
-- the read) and the last write into cycle 2 (the request just ahead).  The
-- last write's register holds what the table got, so the model takes it from
-- the table.
--
-- Invariants:
--   no lost update: the entry that a request uses in cycle 2 equals the entry
--   after every earlier request, taken one at a time in issue order;
--   exact credit: every enabled entry, credited to the current tick, holds the
--   account of an ideal entry that is credited on every tick;
--   an empty pipeline leaves the table equal to that sequential reference.
--
-- Left out: the initialization pass (the model starts from the zeroed table),
-- the frame length and the maximum (a refusal for length is a credit visit,
-- which the scrubber already makes), VL IDs beyond the table, arbitration
-- between requesters (any request may come in any cycle), and tick spacing
-- (a tick comes only while no scrubber visit is waiting, because ticks are
-- about 300 cycles apart).  The fields of a disabled entry are undefined,
-- because nothing reads them before the entry is enabled again.
--
-- Time is kept relative to the time base, which stays at zero: a tick moves
-- every stamp back by one instead.  The pipeline only uses differences of
-- times, so this is the same as a 3-bit time base moving forward.
--
-- Sizes: two entries, a 3-bit time base, two units to a frame, caps of two
-- and three units and BAG exponents 0 and 1.

const
  VLS: 2;
  TIME_SIZE: 8;
  NOW: 0;
  FRAME: 2;
  ACCOUNT_MAX: 3;
  BAG_MAX: 1;

  -- a window write first credits the entry with its old BAG and cap; set
  -- false, the checker finds a cap raised on a full account that gets credit
  -- for the ticks it spent at the old cap.
  CREDIT_ON_WRITE: true;

type
  vl_t: 0..VLS-1;
  time_t: 0..TIME_SIZE-1;
  account_t: 0..ACCOUNT_MAX;
  bag_t: 0..BAG_MAX;
  phase_t: 0..1;
  wide_t: 0..31;

  entry_t: record
    enable: boolean;
    bag: bag_t;
    cap: account_t;
    account: account_t;
    stamp: time_t;
  end;

  operation_t: enum { FRAME_REQUEST, SCRUB_VISIT, WINDOW_READ, WINDOW_WRITE };

  request_t: record
    valid: boolean;
    operation: operation_t;
    vl: vl_t;
    enable: boolean;
    bag: bag_t;
    cap: account_t;
    collided: boolean;
    data: entry_t;
  end;

  ideal_t: record
    account: account_t;
    phase: phase_t;
  end;

var
  sram: array [vl_t] of entry_t;
  stage1: request_t;
  stage2: request_t;
  written_valid: boolean;
  written_vl: vl_t;
  reference: array [vl_t] of entry_t;
  ideal: array [vl_t] of ideal_t;
  scrub_pending: boolean;
  scrub_index: vl_t;
  window_busy: boolean;

function same(left: entry_t; right: entry_t): boolean;
begin
  if left.enable != right.enable then
    return false;
  end;
  if !left.enable then
    return true;
  end;
  return left.bag = right.bag & left.cap = right.cap
       & left.account = right.account & left.stamp = right.stamp;
end;

procedure disable(var entry: entry_t);
begin
  undefine entry;
  entry.enable := false;
end;

function credit(entry: entry_t): entry_t;
var
  result: entry_t;
  elapsed: wide_t;
  units: wide_t;
begin
  result := entry;
  if entry.enable then
    elapsed := (NOW + TIME_SIZE - entry.stamp) % TIME_SIZE;
    units := elapsed >> entry.bag;
    if entry.account + units >= entry.cap then
      result.account := entry.cap;
      result.stamp := NOW;
    else
      result.account := entry.account + units;
      result.stamp := (entry.stamp + (units << entry.bag)) % TIME_SIZE;
    end;
  end;
  return result;
end;

-- the ideal entry after one more unit
procedure ideal_unit(vl: vl_t);
begin
  if ideal[vl].account < reference[vl].cap then
    ideal[vl].account := ideal[vl].account + 1;
  end;
  if ideal[vl].account = reference[vl].cap then
    ideal[vl].phase := 0;
  end;
end;

procedure ideal_tick(vl: vl_t);
begin
  if reference[vl].enable then
    if ideal[vl].account = reference[vl].cap then
      ideal[vl].phase := 0;
    elsif ideal[vl].phase + 1 = (1 << reference[vl].bag) then
      ideal[vl].phase := 0;
      ideal_unit(vl);
    else
      ideal[vl].phase := ideal[vl].phase + 1;
    end;
  end;
end;

function matches_ideal(vl: vl_t): boolean;
var
  entry: entry_t;
  elapsed: wide_t;
  units: wide_t;
begin
  entry := reference[vl];
  if !entry.enable then
    return true;
  end;
  elapsed := (NOW + TIME_SIZE - entry.stamp) % TIME_SIZE;
  units := elapsed >> entry.bag;
  if entry.account + units >= entry.cap then
    return ideal[vl].account = entry.cap;
  end;
  return ideal[vl].account = entry.account + units
       & ideal[vl].phase = elapsed - (units << entry.bag);
end;

-- cycle 2 of a request: the sequential reference and the ideal entry move
-- with it, and the decision is checked against the ideal
function decide(request: request_t; seen: entry_t): entry_t;
var
  result: entry_t;
  accept: boolean;
  enabling: boolean;
  vl: vl_t;
begin
  vl := request.vl;
  switch request.operation
  case FRAME_REQUEST:
    result := credit(seen);
    accept := result.enable & result.account >= FRAME;
    assert accept = (reference[vl].enable & ideal[vl].account >= FRAME)
      "frame decision differs from the ideal entry";
    if accept then
      result.account := result.account - FRAME;
      ideal[vl].account := ideal[vl].account - FRAME;
    end;
  case SCRUB_VISIT:
    result := credit(seen);
  case WINDOW_READ:
    result := seen;
  case WINDOW_WRITE:
    if CREDIT_ON_WRITE then
      result := credit(seen);
    else
      result := seen;
    end;
    enabling := request.enable & !result.enable;
    if !request.enable then
      disable(result);
      undefine ideal[vl];
    elsif enabling then
      result.enable := true;
      result.bag := request.bag;
      result.cap := request.cap;
      result.account := request.cap;
      result.stamp := NOW;
      ideal[vl].account := request.cap;
      ideal[vl].phase := 0;
    else
      result.bag := request.bag;
      result.cap := request.cap;
      if result.account > request.cap then
        result.account := request.cap;
      end;
      if ideal[vl].account > request.cap then
        ideal[vl].account := request.cap;
      end;
    end;
  end;
  reference[vl] := result;

  -- the ideal entry takes the new BAG and cap from its own phase
  if request.operation = WINDOW_WRITE & request.enable & !enabling then
    if ideal[vl].account = request.cap then
      ideal[vl].phase := 0;
    elsif ideal[vl].phase >= (1 << request.bag) then
      ideal[vl].phase := ideal[vl].phase - (1 << request.bag);
      ideal_unit(vl);
    end;
  end;
  return result;
end;

-- one rising edge; request is what was issued in the cycle before it
procedure clock(request: request_t);
var
  seen: entry_t;
  result: entry_t;
  writes: boolean;
  next_stage1: request_t;
  next_stage2: request_t;
begin
  writes := false;
  if stage2.valid then
    if written_valid & written_vl = stage2.vl then
      seen := sram[written_vl];
    else
      seen := stage2.data;
    end;
    assert same(seen, reference[stage2.vl]) "lost update: stale entry in cycle 2";
    result := decide(stage2, seen);
    writes := stage2.operation != WINDOW_READ;
    if stage2.operation = WINDOW_READ | stage2.operation = WINDOW_WRITE then
      window_busy := false;
    end;
  end;

  next_stage2 := stage1;
  if stage1.valid then
    undefine next_stage2.collided;
    if written_valid & written_vl = stage1.vl then
      next_stage2.data := sram[written_vl];
    elsif stage1.collided then
      undefine next_stage2.data;
    else
      next_stage2.data := sram[stage1.vl];
    end;
  end;

  next_stage1 := request;
  if request.valid then
    next_stage1.collided := writes & stage2.vl = request.vl;
  end;

  if writes then
    sram[stage2.vl] := result;
    written_valid := true;
    written_vl := stage2.vl;
  else
    written_valid := false;
    undefine written_vl;
  end;
  stage2 := next_stage2;
  stage1 := next_stage1;
end;

procedure age(var entry: entry_t);
begin
  if entry.enable then
    entry.stamp := (entry.stamp + TIME_SIZE - 1) % TIME_SIZE;
  end;
end;

procedure empty(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

startstate
begin
  for vl: vl_t do
    disable(sram[vl]);
    disable(reference[vl]);
    undefine ideal[vl];
  end;
  empty(stage1);
  empty(stage2);
  written_valid := false;
  undefine written_vl;
  scrub_pending := false;
  scrub_index := 0;
  window_busy := false;
end;

rule "tick"
  !scrub_pending
==>
begin
  scrub_pending := true;
  for vl: vl_t do
    ideal_tick(vl);
    age(sram[vl]);
    age(reference[vl]);
  end;
  if stage2.valid then
    if !isundefined(stage2.data.enable) then
      age(stage2.data);
    end;
  end;
end;

rule "idle cycle"
  true
==>
var
  request: request_t;
begin
  empty(request);
  clock(request);
end;

rule "scrubber visit"
  scrub_pending
==>
var
  request: request_t;
begin
  empty(request);
  request.valid := true;
  request.operation := SCRUB_VISIT;
  request.vl := scrub_index;
  scrub_pending := false;
  scrub_index := (scrub_index + 1) % VLS;
  clock(request);
end;

ruleset vl: vl_t do
  rule "frame request"
    true
  ==>
  var
    request: request_t;
  begin
    empty(request);
    request.valid := true;
    request.operation := FRAME_REQUEST;
    request.vl := vl;
    clock(request);
  end;
end;

ruleset vl: vl_t do
  rule "window read"
    !window_busy
  ==>
  var
    request: request_t;
  begin
    empty(request);
    request.valid := true;
    request.operation := WINDOW_READ;
    request.vl := vl;
    window_busy := true;
    clock(request);
  end;
end;

ruleset vl: vl_t do
  rule "window write, disable"
    !window_busy
  ==>
  var
    request: request_t;
  begin
    empty(request);
    request.valid := true;
    request.operation := WINDOW_WRITE;
    request.vl := vl;
    request.enable := false;
    window_busy := true;
    clock(request);
  end;
end;

ruleset vl: vl_t; bag: bag_t; cap: FRAME..ACCOUNT_MAX do
  rule "window write, enable"
    !window_busy
  ==>
  var
    request: request_t;
  begin
    empty(request);
    request.valid := true;
    request.operation := WINDOW_WRITE;
    request.vl := vl;
    request.enable := true;
    request.bag := bag;
    request.cap := cap;
    window_busy := true;
    clock(request);
  end;
end;

invariant "exact credit"
  forall vl: vl_t do matches_ideal(vl) end;

invariant "table equals the reference when the pipeline is empty"
  (stage1.valid | stage2.valid)
  | forall vl: vl_t do same(sram[vl], reference[vl]) end;
