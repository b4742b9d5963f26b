-- Merge reassembly of one link with its staging, segment free list, the
-- tracker's open and closing records, the descriptor queue with its overflow
-- list, and the read path.  Every rule is one atomic step; the receiver's
-- events reach the stage and the tracker in the same step, as they do in one
-- cycle.  A message that the receiving state does not expect is an error.
--
-- Invariants:
--   ownership: every segment is in exactly one place (the free list, an open
--   or closing record, the queue, the overflow list or the read path), so no
--   segment is lost or shared, and the free count is the free list's length;
--   data: every line that the read path reads is the line of its frame with
--   that index, written for it (a freed segment's lines are undefined, so a
--   stale line is a read of an undefined value);
--   order: frames leave in the order in which they were committed;
--   no deadlock: from every state the buffer can drain completely.
--
-- Left out: link words and bytes (a data message is bytes that fill a line
-- or follow a held line; a partial line acts as a held one), frame numbers
-- other than 0 and 1 (every frame starts with SMD-S0 and a continuation may
-- carry SMD-C0 or SMD-C1), CRC values (an eop is good, an mCRC end or
-- bad), runts, SMD-V and SMD-R and unknown codes (counted and ignored),
-- counters, the policer (its verdict is a free choice), banks, write
-- registers and read latency (a granted line lands in the step of its grant,
-- so the wait for writes in flight before a splice is not checked here), and
-- cycle timing (any step may come in any order, so staging overrun and a new
-- frame meeting its context's closing record are reached, which the link
-- contract prevents).  Reclaim drops a suspended frame as the abandon
-- timeout does, so the abandon rule stands for both.
--
-- Segments are a scalarset, so free lists that differ only in the names of
-- their segments count as one state.
--
-- Sizes: three segments of two slots, frames of one or two lines (two lines
-- take two segments, because slot 1 is reserved), queue depth one and
-- fragment counts modulo 4.  Three segments with one held back let two
-- contexts compete for the last one and fill the queue and the overflow list
-- together.  Four segments ran past five minutes.

const
  SEGMENTS: 3;
  SLOTS: 2;
  MAX_LINES: 2;
  TAGS: 2;

type
  segment_t: scalarset(SEGMENTS);
  count_t: 0..SEGMENTS;
  slot_t: 0..SLOTS-1;
  class_t: 0..1;
  tag_t: 0..TAGS-1;
  line_t: 0..MAX_LINES-1;
  lines_t: 0..MAX_LINES;
  ahead_t: 0..SEGMENTS;
  number_t: 0..1;
  code_t: 0..3;

  fill_t: enum { EMPTY, HELD };
  preempt_t: enum { IDLE, ACTIVE, DISCARD };
  packet_t: enum { NO_PACKET, LIVE_PACKET, IGNORED_PACKET };
  open_t: enum { NO_FRAME, LIVE, DEAD };
  kind_t: enum { DATA_LINE, DESCRIPTOR_LINE };

  descriptor_t: record
    class: class_t;
    tag: tag_t;
    lines: lines_t;
    head: segment_t;
    tail: segment_t;
    ahead: ahead_t;
  end;

  cell_t: record
    kind: kind_t;
    class: class_t;
    tag: tag_t;
    line: line_t;
    lines: lines_t;
    tail: segment_t;
    ahead: ahead_t;
  end;

  stage_t: record
    tag: tag_t;
    lines: lines_t;
    live: boolean;
    fill: fill_t;
    fill_tag: tag_t;
    fill_line: line_t;
    flush: boolean;
  end;

  open_record_t: record
    state: open_t;
    segments: boolean;
    head: segment_t;
    current: segment_t;
  end;

  closing_record_t: record
    valid: boolean;
    written: boolean;
    tag: tag_t;
    lines: lines_t;
    head: segment_t;
    current: segment_t;
  end;

var
  -- receiver; class 0 is preemptable, class 1 express
  packet: packet_t;
  packet_class: class_t;
  preempt: preempt_t;
  next_code: code_t;

  -- staging
  stage: array [class_t] of stage_t;
  full_valid: boolean;
  full_class: class_t;
  full_tag: tag_t;
  full_line: line_t;
  full_last: boolean;
  full_open: boolean;

  -- tracker and buffer
  open: array [class_t] of open_record_t;
  closing: array [class_t] of closing_record_t;
  link: array [segment_t] of segment_t;
  memory: array [segment_t] of array [slot_t] of cell_t;
  free_head: segment_t;
  free_tail: segment_t;
  free_count: count_t;

  -- descriptor queue, overflow list and read path
  queue_valid: boolean;
  queue: descriptor_t;
  overflow_count: count_t;
  overflow_head: segment_t;
  overflow_tail: segment_t;
  reading: boolean;
  read: descriptor_t;
  read_line: lines_t;
  read_segment: segment_t;
  outstanding: ahead_t;

-- buffer

procedure splice(head: segment_t; tail: segment_t);
var
  segment: segment_t;
  done: boolean;
begin
  segment := head;
  done := false;
  while !done do
    undefine memory[segment];
    if segment = tail then
      done := true;
    else
      segment := link[segment];
    end;
    free_count := free_count + 1;
  end;
  link[free_tail] := head;
  free_tail := tail;
  undefine link[tail];
end;

function chain_length(head: segment_t; tail: segment_t): count_t;
var
  segment: segment_t;
  length: count_t;
begin
  segment := head;
  length := 1;
  while segment != tail do
    assert length < SEGMENTS "chain does not reach its tail";
    segment := link[segment];
    length := length + 1;
  end;
  return length;
end;

function holds(head: segment_t; tail: segment_t; wanted: segment_t): boolean;
var
  segment: segment_t;
  steps: count_t;
begin
  segment := head;
  steps := 0;
  while true do
    if segment = wanted then
      return true;
    end;
    if segment = tail then
      return false;
    end;
    assert steps < SEGMENTS "chain does not reach its tail";
    steps := steps + 1;
    segment := link[segment];
  end;
end;

function owners(wanted: segment_t): count_t;
var
  result: count_t;
  segment: segment_t;
  tail: segment_t;
begin
  result := 0;
  segment := free_head;
  for step: 1..SEGMENTS do
    if step <= free_count then
      if segment = wanted then
        result := result + 1;
      end;
      if step < free_count then
        segment := link[segment];
      end;
    end;
  end;
  for class: class_t do
    if open[class].state != NO_FRAME & open[class].segments then
      if holds(open[class].head, open[class].current, wanted) then
        result := result + 1;
      end;
    end;
    if closing[class].valid & !isundefined(closing[class].head) then
      if holds(closing[class].head, closing[class].current, wanted) then
        result := result + 1;
      end;
    end;
  end;
  if queue_valid then
    if holds(queue.head, queue.tail, wanted) then
      result := result + 1;
    end;
  end;
  if reading then
    if holds(read.head, read.tail, wanted) then
      result := result + 1;
    end;
  end;
  if overflow_count > 0 then
    segment := overflow_head;
    for step: 1..SEGMENTS do
      if step <= overflow_count then
        tail := memory[segment][1].tail;
        if holds(segment, tail, wanted) then
          result := result + 1;
        end;
        if step < overflow_count then
          segment := link[tail];
        end;
      end;
    end;
  end;
  return result;
end;

-- staging and tracker

procedure clear_full();
begin
  full_valid := false;
  undefine full_class;
  undefine full_tag;
  undefine full_line;
  undefine full_last;
  undefine full_open;
end;

-- drop the open frame of a class: its own lines are discarded, and the lines
-- of the frame before it, still in the request register or waiting to flush,
-- are kept.  The request register marks a line of the open frame for that.
procedure drop(class: class_t);
begin
  if open[class].state = LIVE then
    if open[class].segments then
      splice(open[class].head, open[class].current);
    end;
    open[class].state := DEAD;
    open[class].segments := false;
    undefine open[class].head;
    undefine open[class].current;
  end;
  if stage[class].live then
    stage[class].live := false;
    if !stage[class].flush then
      stage[class].fill := EMPTY;
      undefine stage[class].fill_tag;
      undefine stage[class].fill_line;
    end;
    if full_valid & full_class = class & full_open then
      clear_full();
    end;
  end;
end;

procedure start(class: class_t);
begin
  assert open[class].state != LIVE "frame start on a live context";
  stage[class].tag := (stage[class].tag + 1) % TAGS;
  stage[class].lines := 0;
  stage[class].live := true;
  open[class].state := LIVE;
  open[class].segments := false;
  undefine open[class].head;
  undefine open[class].current;
end;

-- the frame's bytes end on the held line or start a new line
function total_lines(class: class_t): lines_t;
begin
  if stage[class].fill = EMPTY | stage[class].flush then
    return stage[class].lines;
  end;
  return stage[class].lines + 1;
end;

procedure receive_error(class: class_t);
begin
  drop(class);
  if class = 0 then
    preempt := DISCARD;
  end;
end;

procedure clear_closing(class: class_t);
begin
  undefine closing[class];
  closing[class].valid := false;
end;

-- the frame moves to its closing record at its end rather than at the grant
-- of its last line, because the next frame of the class can start before
-- that grant.  Until the closing record is written, every line of the class
-- in the request register is the ended frame's.
procedure end_frame(class: class_t);
begin
  if open[class].state = LIVE then
    if closing[class].valid then
      -- the previous frame still waits for its commit
      drop(class);
    else
      closing[class].valid := true;
      closing[class].written := false;
      closing[class].tag := stage[class].tag;
      closing[class].lines := total_lines(class);
      if open[class].segments then
        closing[class].head := open[class].head;
        closing[class].current := open[class].current;
      else
        undefine closing[class].head;
        undefine closing[class].current;
      end;
      stage[class].flush := true;
      stage[class].live := false;
      if full_valid & full_class = class then
        full_open := false;
      end;
      open[class].state := NO_FRAME;
      open[class].segments := false;
      undefine open[class].head;
      undefine open[class].current;
    end;
  end;
end;

startstate
begin
  packet := NO_PACKET;
  undefine packet_class;
  preempt := IDLE;
  undefine next_code;
  for class: class_t do
    undefine stage[class];
    stage[class].tag := 0;
    stage[class].lines := 0;
    stage[class].live := false;
    stage[class].fill := EMPTY;
    stage[class].flush := false;
    undefine open[class];
    open[class].state := NO_FRAME;
    open[class].segments := false;
    clear_closing(class);
  end;
  clear_full();
  undefine memory;
  undefine link;
  free_count := 0;
  for segment: segment_t do
    if free_count = 0 then
      free_head := segment;
    else
      link[free_tail] := segment;
    end;
    free_tail := segment;
    free_count := free_count + 1;
  end;
  queue_valid := false;
  undefine queue;
  overflow_count := 0;
  undefine overflow_head;
  undefine overflow_tail;
  reading := false;
  undefine read;
  undefine read_line;
  undefine read_segment;
  outstanding := 0;
end;

-- link: SMD words

rule "sop, SMD-E"
  packet = NO_PACKET
==>
begin
  start(1);
  packet := LIVE_PACKET;
  packet_class := 1;
end;

rule "sop, SMD-S0"
  packet = NO_PACKET
==>
begin
  if preempt = ACTIVE then
    drop(0);
  end;
  start(0);
  preempt := ACTIVE;
  next_code := 0;
  packet := LIVE_PACKET;
  packet_class := 0;
end;

ruleset frame: number_t; code: code_t do
  rule "sop, SMD-C"
    packet = NO_PACKET
  ==>
  begin
    packet_class := 0;
    if preempt = ACTIVE & frame = 0 & code = next_code then
      next_code := (next_code + 1) % 4;
      packet := LIVE_PACKET;
    else
      if preempt = ACTIVE then
        receive_error(0);
      end;
      packet := IGNORED_PACKET;
    end;
  end;
end;

rule "sop while an mPacket is open"
  packet != NO_PACKET
==>
begin
  if packet = LIVE_PACKET then
    receive_error(packet_class);
  end;
  packet := NO_PACKET;
  undefine packet_class;
end;

-- link: bytes of a live mPacket

rule "bytes fill a line"
  packet = LIVE_PACKET & stage[packet_class].live & !stage[packet_class].flush
  & stage[packet_class].fill = EMPTY & stage[packet_class].lines < MAX_LINES
==>
begin
  stage[packet_class].fill := HELD;
  stage[packet_class].fill_tag := stage[packet_class].tag;
  stage[packet_class].fill_line := stage[packet_class].lines;
end;

rule "bytes after a held line"
  packet = LIVE_PACKET & stage[packet_class].live & !stage[packet_class].flush
  & stage[packet_class].fill = HELD & stage[packet_class].lines + 1 < MAX_LINES
==>
var
  class: class_t;
begin
  class := packet_class;
  if full_valid then
    -- staging overrun
    receive_error(class);
  else
    full_valid := true;
    full_class := class;
    full_tag := stage[class].tag;
    full_line := stage[class].fill_line;
    full_last := false;
    full_open := true;
    stage[class].lines := stage[class].lines + 1;
    stage[class].fill_line := stage[class].lines;
  end;
end;

-- a new frame's bytes while the last line of the frame before is still in
-- the fill line cannot be packed.
rule "bytes behind a pending flush"
  packet = LIVE_PACKET & stage[packet_class].live & stage[packet_class].flush
==>
begin
  receive_error(packet_class);
end;

rule "rx_err or oversize"
  packet = LIVE_PACKET
==>
begin
  receive_error(packet_class);
  packet := IGNORED_PACKET;
end;

-- link: eop

rule "eop, FCS residue"
  packet = LIVE_PACKET & (!stage[packet_class].live | total_lines(packet_class) > 0)
==>
begin
  if packet_class = 0 then
    preempt := IDLE;
      undefine next_code;
  end;
  end_frame(packet_class);
  packet := NO_PACKET;
  undefine packet_class;
end;

rule "eop, mCRC residue"
  packet = LIVE_PACKET & packet_class = 0
==>
begin
  packet := NO_PACKET;
  undefine packet_class;
end;

rule "eop, CRC error"
  packet = LIVE_PACKET
==>
begin
  receive_error(packet_class);
  packet := NO_PACKET;
  undefine packet_class;
end;

rule "eop of an ignored mPacket"
  packet = IGNORED_PACKET
==>
begin
  packet := NO_PACKET;
  undefine packet_class;
end;

rule "abandon timeout or reclaim"
  preempt = ACTIVE & !(packet != NO_PACKET & packet_class = 0)
==>
begin
  receive_error(0);
end;

-- staging: the last line moves to the request register

ruleset class: class_t do
  rule "flush the last line"
    stage[class].flush & !full_valid
  ==>
  begin
    full_valid := true;
    full_class := class;
    full_tag := stage[class].fill_tag;
    full_line := stage[class].fill_line;
    full_last := true;
    full_open := false;
    stage[class].flush := false;
    stage[class].fill := EMPTY;
    undefine stage[class].fill_tag;
    undefine stage[class].fill_line;
  end;
end;

-- write path and tracker: grant of the request register

rule "grant"
  full_valid
==>
var
  class: class_t;
  slot: 0..MAX_LINES;
  segment: segment_t;
  closing_frame: boolean;
begin
  class := full_class;
  if full_line = 0 then
    slot := 0;
  else
    slot := full_line + 1;
  end;
  closing_frame := !full_open;
  if closing_frame then
    assert closing[class].valid & !closing[class].written & closing[class].tag = full_tag
      "grant for a line of no ended frame";
  else
    assert open[class].state = LIVE & stage[class].tag = full_tag
      "grant for a line of no frame";
    assert !full_last "last line of a frame that has not ended";
  end;

  if slot % SLOTS = 0 & free_count < 2 then
    -- no buffer: the frame is dropped and its line discarded
    if closing_frame then
      if full_line > 0 then
        splice(closing[class].head, closing[class].current);
      end;
      clear_full();
      if stage[class].flush then
        stage[class].flush := false;
        stage[class].fill := EMPTY;
        undefine stage[class].fill_tag;
        undefine stage[class].fill_line;
      end;
      clear_closing(class);
    else
      clear_full();
      drop(class);
    end;
  else
    if slot % SLOTS = 0 then
      segment := free_head;
      free_head := link[segment];
      undefine link[segment];
      free_count := free_count - 1;
      if closing_frame then
        if full_line = 0 then
          closing[class].head := segment;
        else
          link[closing[class].current] := segment;
        end;
        closing[class].current := segment;
      else
        if full_line = 0 then
          open[class].head := segment;
          open[class].segments := true;
        else
          link[open[class].current] := segment;
        end;
        open[class].current := segment;
      end;
    elsif closing_frame then
      segment := closing[class].current;
    else
      segment := open[class].current;
    end;
    assert isundefined(memory[segment][slot % SLOTS].kind) "line written over a live line";
    memory[segment][slot % SLOTS].kind := DATA_LINE;
    memory[segment][slot % SLOTS].class := class;
    memory[segment][slot % SLOTS].tag := full_tag;
    memory[segment][slot % SLOTS].line := full_line;
    if full_last then
      closing[class].written := true;
    end;
    clear_full();
  end;
end;

-- tracker: commit or refusal from the closing record

ruleset class: class_t; accept: boolean do
  rule "policer verdict and commit"
    closing[class].valid & closing[class].written
  ==>
  var
    head: segment_t;
    tail: segment_t;
  begin
    head := closing[class].head;
    tail := closing[class].current;
    if !accept then
      splice(head, tail);
    elsif !queue_valid & overflow_count = 0 then
      queue_valid := true;
      queue.class := class;
      queue.tag := closing[class].tag;
      queue.lines := closing[class].lines;
      queue.head := head;
      queue.tail := tail;
      queue.ahead := outstanding;
      outstanding := outstanding + 1;
    else
      -- overflow: the descriptor line goes to slot 1 of the head segment
      assert isundefined(memory[head][1].kind) "descriptor line written over a live line";
      memory[head][1].kind := DESCRIPTOR_LINE;
      memory[head][1].class := class;
      memory[head][1].tag := closing[class].tag;
      memory[head][1].lines := closing[class].lines;
      memory[head][1].tail := tail;
      memory[head][1].ahead := outstanding;
      outstanding := outstanding + 1;
      if overflow_count = 0 then
        overflow_head := head;
      else
        link[overflow_tail] := head;
      end;
      overflow_tail := tail;
      overflow_count := overflow_count + 1;
    end;
    clear_closing(class);
  end;
end;

-- descriptor queue refill from the overflow list

rule "refill"
  !queue_valid & overflow_count > 0
==>
var
  head: segment_t;
  tail: segment_t;
begin
  head := overflow_head;
  assert memory[head][1].kind = DESCRIPTOR_LINE "refill read a data line";
  tail := memory[head][1].tail;
  queue_valid := true;
  queue.class := memory[head][1].class;
  queue.tag := memory[head][1].tag;
  queue.lines := memory[head][1].lines;
  queue.head := head;
  queue.tail := tail;
  queue.ahead := memory[head][1].ahead;
  undefine memory[head][1];
  overflow_count := overflow_count - 1;
  if overflow_count = 0 then
    undefine overflow_head;
    undefine overflow_tail;
  else
    overflow_head := link[tail];
    undefine link[tail];
  end;
end;

-- read path

rule "pop the queue"
  !reading & queue_valid
==>
begin
  reading := true;
  read := queue;
  read_line := 0;
  read_segment := queue.head;
  queue_valid := false;
  undefine queue;
  assert read.ahead = 0 "frames leave out of commit order";
  outstanding := outstanding - 1;
  for segment: segment_t do
    if !isundefined(memory[segment][1].kind) then
      if memory[segment][1].kind = DESCRIPTOR_LINE then
        memory[segment][1].ahead := memory[segment][1].ahead - 1;
      end;
    end;
  end;
end;

rule "read a line"
  reading
==>
var
  slot: 0..MAX_LINES;
begin
  if read_line = 0 then
    slot := 0;
  else
    slot := read_line + 1;
  end;
  if slot % SLOTS = 0 & read_line > 0 then
    assert read_segment != read.tail "chain ends before the frame's last line";
    read_segment := link[read_segment];
  end;
  assert memory[read_segment][slot % SLOTS].kind = DATA_LINE
       & memory[read_segment][slot % SLOTS].class = read.class
       & memory[read_segment][slot % SLOTS].tag = read.tag
       & memory[read_segment][slot % SLOTS].line = read_line
    "line read is not the frame's own";
  read_line := read_line + 1;
  if read_line = read.lines then
    assert read_segment = read.tail "frame's tail is not its last line's segment";
    splice(read.head, read.tail);
    reading := false;
    undefine read;
    undefine read_line;
    undefine read_segment;
  end;
end;

invariant "every segment has exactly one owner"
  forall segment: segment_t do owners(segment) = 1 end;

invariant "free count is the free list's length"
  free_count > 0 & chain_length(free_head, free_tail) = free_count;

liveness "the buffer can drain"
  free_count = SEGMENTS;
