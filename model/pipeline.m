-- SIZES
const
  STREAM_COUNT: 2;
  LINE_COUNT: 4;
  JOB_CYCLES: 6;                           -- 28 in the design
  GHASH_CYCLES: 3;                         -- last ciphertext beat to S, 12 in the design
  COUNTER_MODULUS: 8;
  DRAIN_BOUND: 48;

-- DESIGN OPTIONS
  MOVE_CARRIED_MASK: false;                -- copy the carried mask into the line's buffer once both exist

-- BROKEN VARIANTS
  SKIP_MASK_STALL: false;                  -- an M job issues whatever the carried state
  EARLY_CARRY_DECISION: false;             -- the pop reads the carried state a cycle early

-- TYPES
type
  stream_t: scalarset(STREAM_COUNT);
  line_t: scalarset(LINE_COUNT);
  lane_slot_t: 0..1;                       -- engine slot, issuing on even or odd cycles
  buffer_t: 0..1;
  half_t: 0..1;
  counter_t: 0..COUNTER_MODULUS - 1;
  position_t: 0..LINE_COUNT - 1;
  depth_t: 0..LINE_COUNT;
  countdown_t: 0..JOB_CYCLES;
  ghash_t: 0..GHASH_CYCLES;
  drain_t: 0..DRAIN_BOUND;

  job_t: enum { D1, D2, M };
  line_state_t: enum { FREE, CLOSING, QUEUED, POPPED };
  carry_state_t: enum { EMPTY, PENDING, VALID };
  beat_t: enum { HEADER, CIPHER_LOW, CIPHER_HIGH, MAC };

  close_record: record
    valid: boolean;
    stream: stream_t;
    line: line_t;
  end;

  table_record: record
    state: line_state_t;
    stream: stream_t;
    counter: counter_t;
  end;

  lane_record: record
    busy: boolean;
    remaining: countdown_t;
    job: job_t;
    buffer: buffer_t;
  end;

  current_record: record
    active: boolean;
    buffer: buffer_t;
    next: job_t;
  end;

  carry_record: record
    state: carry_state_t;
    counter: counter_t;                    -- the counter the register is marked with
    mask: counter_t;                       -- the counter its J0 block was made from
  end;

  buffer_record: record
    busy: boolean;
    line: line_t;
    stream: stream_t;
    counter: counter_t;
    uses_carried: boolean;
    keystream: array [half_t] of boolean;
    own_mask: boolean;
    next_beat: beat_t;
    ghash: ghash_t;
  end;

  east_record: record
    valid: boolean;
    beat: beat_t;
    stream: stream_t;
    counter: counter_t;
  end;

  line_name_t: record
    stream: stream_t;
    counter: counter_t;
  end;

  block_t: record
    phase: lane_slot_t;                    -- engine slot whose issue cycle this is
    close_in: close_record;                -- close port register
    counters: array [stream_t] of counter_t;
    table: array [line_t] of table_record;
    queue: array [position_t] of line_t;
    queued: depth_t;
    lanes: array [lane_slot_t] of lane_record;
    current: current_record;
    carried: array [stream_t] of carry_record;
    carried_before: array [stream_t] of carry_record;  -- only kept for EARLY_CARRY_DECISION
    buffers: array [buffer_t] of buffer_record;
    head_buffer: buffer_t;
    tail_buffer: buffer_t;
    east: east_record;
    close_order: array [position_t] of line_name_t;  -- checker
    closed_lines: depth_t;                           -- checker
    east_next: beat_t;                               -- checker
  end;

var
  block: block_t;
  draining: boolean;                       -- the west has stopped and the east takes every beat
  drain_cycles: drain_t;

-- HELPERS
function next_counter(counter: counter_t): counter_t;
begin
  return (counter + 1) % COUNTER_MODULUS;
end;

function previous_counter(counter: counter_t): counter_t;
begin
  return (counter + COUNTER_MODULUS - 1) % COUNTER_MODULUS;
end;

function next_beat(beat: beat_t): beat_t;
begin
  switch beat
  case HEADER:
    return CIPHER_LOW;
  case CIPHER_LOW:
    return CIPHER_HIGH;
  case CIPHER_HIGH:
    return MAC;
  else
    return HEADER;
  end;
end;

function is_empty(b: block_t): boolean;
begin
  return !b.close_in.valid & b.queued = 0 & !b.current.active
       & !b.lanes[0].busy & !b.lanes[1].busy
       & !b.buffers[0].busy & !b.buffers[1].busy & !b.east.valid;
end;

-- Counters are kept relative to the next one the east expects of the stream, so the model does not
-- tell apart states that differ only by a counter offset. A header that leaves moves that origin.
procedure advance_stream(var b: block_t; stream: stream_t);
begin
  b.counters[stream] := previous_counter(b.counters[stream]);
  for line: line_t do
    if b.table[line].state = QUEUED | b.table[line].state = POPPED then
      if b.table[line].stream = stream then
        b.table[line].counter := previous_counter(b.table[line].counter);
      end;
    end;
  end;
  for buffer: buffer_t do
    if b.buffers[buffer].busy then
      if b.buffers[buffer].stream = stream then
        b.buffers[buffer].counter := previous_counter(b.buffers[buffer].counter);
      end;
    end;
  end;
  if b.carried[stream].state != EMPTY then
    b.carried[stream].counter := previous_counter(b.carried[stream].counter);
  end;
  if b.carried[stream].state = VALID then
    b.carried[stream].mask := previous_counter(b.carried[stream].mask);
  end;
  if EARLY_CARRY_DECISION then
    if b.carried_before[stream].state != EMPTY then
      b.carried_before[stream].counter := previous_counter(b.carried_before[stream].counter);
    end;
  end;
  for position: position_t do
    if position < b.closed_lines then
      if b.close_order[position].stream = stream then
        b.close_order[position].counter := previous_counter(b.close_order[position].counter);
      end;
    end;
  end;
  if b.east.valid then
    if b.east.stream = stream then
      b.east.counter := previous_counter(b.east.counter);
    end;
  end;
end;

-- ONE CLOCK CYCLE
-- Every unit reads the state at the start of the cycle (b) and writes the next state (n), as flops do.
procedure step(var b: block_t; east_ready: boolean);
var n: block_t;
    leaving: boolean;
    east_free: boolean;
    advanced: boolean;
    advanced_stream: stream_t;
    head: buffer_t;
    buffer: buffer_t;
    stream: stream_t;
    line: line_t;
    lane: lane_slot_t;
    mask_ready: boolean;
    carry_writes: array [stream_t] of 0..3;
begin
  n := b;
  advanced := false;
  for s: stream_t do
    carry_writes[s] := 0;
  end;

  -- EAST PORT REGISTER
  leaving := b.east.valid & east_ready;
  if leaving then
    if b.east.beat != b.east_next then
      error "beats of two packets interleave";
    end;
    if b.east.beat = HEADER then
      if b.closed_lines = 0 then
        error "packet with no closed line";
      end;
      if !(b.close_order[0].stream = b.east.stream & b.close_order[0].counter = b.east.counter) then
        error "line leaves out of close order";
      end;
      if b.east.counter != 0 then
        error "stream counter skipped or repeated";
      end;
      for position: position_t do
        if position + 1 < b.closed_lines then
          n.close_order[position] := b.close_order[position + 1];
        end;
      end;
      undefine n.close_order[b.closed_lines - 1];
      n.closed_lines := b.closed_lines - 1;
      advanced := true;
      advanced_stream := b.east.stream;
    end;
    n.east_next := next_beat(b.east.beat);
    undefine n.east;
    n.east.valid := false;
  end;

  -- PACKER
  -- A beat is loaded when the register is empty or its beat is taken in this cycle.
  east_free := !b.east.valid | leaving;
  head := b.head_buffer;
  if b.buffers[head].busy then
    stream := b.buffers[head].stream;
    if b.buffers[head].next_beat = MAC & b.buffers[head].ghash > 0 then
      n.buffers[head].ghash := b.buffers[head].ghash - 1;
    end;
    mask_ready := false;
    if b.buffers[head].next_beat = MAC & b.buffers[head].ghash = 0 then
      if b.buffers[head].uses_carried & !b.buffers[head].own_mask then
        if b.carried[stream].state = VALID & !MOVE_CARRIED_MASK then
          mask_ready := true;
        elsif !((b.carried[stream].state = PENDING | b.carried[stream].state = VALID)
                & b.carried[stream].counter = b.buffers[head].counter) then
          error "line that uses the carried mask finds it gone";
        end;
      else
        mask_ready := b.buffers[head].own_mask;
      end;
    end;
    if east_free
       & (b.buffers[head].next_beat = HEADER
          | (b.buffers[head].next_beat = CIPHER_LOW & b.buffers[head].keystream[0])
          | (b.buffers[head].next_beat = CIPHER_HIGH & b.buffers[head].keystream[1])
          | mask_ready) then
      n.east.valid := true;
      n.east.beat := b.buffers[head].next_beat;
      n.east.stream := stream;
      n.east.counter := b.buffers[head].counter;
      n.buffers[head].next_beat := next_beat(b.buffers[head].next_beat);
      switch b.buffers[head].next_beat
      case CIPHER_HIGH:
        line := b.buffers[head].line;
        if b.table[line].state != POPPED then
          error "line read from a slot it does not own";
        end;
        undefine n.table[line];
        n.table[line].state := FREE;
        undefine n.buffers[head].line;
        n.buffers[head].ghash := GHASH_CYCLES;
      case MAC:
        if b.buffers[head].uses_carried & !MOVE_CARRIED_MASK then
          if !(b.carried[stream].counter = b.buffers[head].counter
               & b.carried[stream].mask = b.buffers[head].counter) then
            error "MAC formed with the mask of another counter";
          end;
          undefine n.carried[stream];
          n.carried[stream].state := EMPTY;
          carry_writes[stream] := carry_writes[stream] + 1;
        end;
        undefine n.buffers[head];
        n.buffers[head].busy := false;
        n.head_buffer := 1 - head;
      end;
    end;
  end;

  -- LANES
  -- Lane 0 of an M job gives the line's own mask, lane 1 the mask carried for the next counter.
  for p: lane_slot_t do
    if b.lanes[p].busy then
      if b.lanes[p].remaining = 1 then
        buffer := b.lanes[p].buffer;
        if !n.buffers[buffer].busy then
          error "result written into a free buffer";
        end;
        stream := b.buffers[buffer].stream;
        switch b.lanes[p].job
        case D1:
          n.buffers[buffer].keystream[0] := true;
        case D2:
          n.buffers[buffer].keystream[1] := true;
        case M:
          n.buffers[buffer].own_mask := true;
          if !(b.carried[stream].state = PENDING
               & b.carried[stream].counter = next_counter(b.buffers[buffer].counter)) then
            error "carried mask result finds the register changed";
          end;
          n.carried[stream].state := VALID;
          n.carried[stream].mask := next_counter(b.buffers[buffer].counter);
          carry_writes[stream] := carry_writes[stream] + 1;
        end;
        undefine n.lanes[p];
        n.lanes[p].busy := false;
      else
        n.lanes[p].remaining := b.lanes[p].remaining - 1;
      end;
    end;
  end;

  -- CARRIED MASK COPY
  -- With MOVE_CARRIED_MASK the register is freed as soon as the line that uses it holds a buffer
  -- and the mask has arrived, rather than when that line's MAC beat is formed.
  if MOVE_CARRIED_MASK then
    for copy: buffer_t do
      if b.buffers[copy].busy then
        stream := b.buffers[copy].stream;
        if b.buffers[copy].uses_carried & !b.buffers[copy].own_mask & b.carried[stream].state = VALID then
          if !(b.carried[stream].counter = b.buffers[copy].counter
               & b.carried[stream].mask = b.buffers[copy].counter) then
            error "carried mask copied for another counter";
          end;
          n.buffers[copy].own_mask := true;
          undefine n.carried[stream];
          n.carried[stream].state := EMPTY;
          carry_writes[stream] := carry_writes[stream] + 1;
        end;
      end;
    end;
  end;

  -- SCHEDULER
  -- A line is popped only when its jobs are the next to issue and a buffer is free, and its first
  -- job issues in the pop cycle. An M job waits while its stream's carried mask is not EMPTY.
  lane := b.phase;
  if !b.lanes[lane].busy then
    if b.current.active then
      buffer := b.current.buffer;
      stream := b.buffers[buffer].stream;
      if b.current.next != M | b.carried[stream].state = EMPTY | SKIP_MASK_STALL then
        n.lanes[lane].busy := true;
        n.lanes[lane].remaining := JOB_CYCLES - 1;
        n.lanes[lane].job := b.current.next;
        n.lanes[lane].buffer := buffer;
        if b.current.next = M then
          n.carried[stream].state := PENDING;
          n.carried[stream].counter := next_counter(b.buffers[buffer].counter);
          undefine n.carried[stream].mask;
          carry_writes[stream] := carry_writes[stream] + 1;
          undefine n.current;
          n.current.active := false;
        elsif b.buffers[buffer].uses_carried then
          undefine n.current;
          n.current.active := false;
        else
          n.current.next := M;
        end;
      end;
    elsif b.queued > 0 & !b.buffers[b.tail_buffer].busy then
      line := b.queue[0];
      for position: position_t do
        if position + 1 < b.queued then
          n.queue[position] := b.queue[position + 1];
        end;
      end;
      undefine n.queue[b.queued - 1];
      n.queued := b.queued - 1;
      if b.table[line].state != QUEUED then
        error "pop of a slot that is not queued";
      end;
      n.table[line].state := POPPED;
      stream := b.table[line].stream;
      buffer := b.tail_buffer;
      undefine n.buffers[buffer];
      n.buffers[buffer].busy := true;
      n.buffers[buffer].line := line;
      n.buffers[buffer].stream := stream;
      n.buffers[buffer].counter := b.table[line].counter;
      n.buffers[buffer].uses_carried := false;
      if EARLY_CARRY_DECISION then
        if b.carried_before[stream].state != EMPTY then
          n.buffers[buffer].uses_carried := b.carried_before[stream].counter = b.table[line].counter;
        end;
      elsif b.carried[stream].state != EMPTY then
        n.buffers[buffer].uses_carried := b.carried[stream].counter = b.table[line].counter;
      end;
      n.buffers[buffer].keystream[0] := false;
      n.buffers[buffer].keystream[1] := false;
      n.buffers[buffer].own_mask := false;
      n.buffers[buffer].next_beat := HEADER;
      n.buffers[buffer].ghash := 0;
      n.tail_buffer := 1 - buffer;
      n.lanes[lane].busy := true;
      n.lanes[lane].remaining := JOB_CYCLES - 1;
      n.lanes[lane].job := D1;
      n.lanes[lane].buffer := buffer;
      n.current.active := true;
      n.current.buffer := buffer;
      n.current.next := D2;
    end;
  end;

  -- SEQUENCER
  -- The counter is read, incremented and written back in the cycle the close is taken.
  if b.close_in.valid then
    line := b.close_in.line;
    stream := b.close_in.stream;
    if b.table[line].state != CLOSING then
      error "close of a slot that is not closing";
    end;
    n.table[line].state := QUEUED;
    n.table[line].counter := b.counters[stream];
    n.counters[stream] := next_counter(b.counters[stream]);
    n.queue[n.queued] := line;
    n.queued := n.queued + 1;
    n.close_order[n.closed_lines].stream := stream;
    n.close_order[n.closed_lines].counter := b.counters[stream];
    n.closed_lines := n.closed_lines + 1;
    undefine n.close_in;
    n.close_in.valid := false;
  end;

  for s: stream_t do
    if carry_writes[s] > 1 then
      error "two writes to one carried mask in a cycle";
    end;
  end;

  if EARLY_CARRY_DECISION then
    n.carried_before := b.carried;
  end;
  n.phase := 1 - b.phase;
  if advanced then
    advance_stream(n, advanced_stream);
  end;
  b := n;
end;

-- STARTING STATE
startstate
begin
  undefine block;
  block.phase := 0;
  block.close_in.valid := false;
  for stream: stream_t do
    block.counters[stream] := 0;
    block.carried[stream].state := EMPTY;
    if EARLY_CARRY_DECISION then
      block.carried_before[stream].state := EMPTY;
    end;
  end;
  for line: line_t do
    block.table[line].state := FREE;
  end;
  block.queued := 0;
  for lane: lane_slot_t do
    block.lanes[lane].busy := false;
  end;
  block.current.active := false;
  for buffer: buffer_t do
    block.buffers[buffer].busy := false;
  end;
  block.head_buffer := 0;
  block.tail_buffer := 0;
  block.east.valid := false;
  block.closed_lines := 0;
  block.east_next := HEADER;
  draining := false;
  undefine drain_cycles;
end;

-- CLOCK
ruleset east_ready: boolean do
  rule "cycle"
    !draining
  ==>
  begin
    step(block, east_ready);
  end;
end;

-- The merger's close port is loaded at the end of the cycle and taken by the sequencer in the next.
ruleset east_ready: boolean; stream: stream_t; line: line_t do
  rule "cycle with a close"
    !draining & block.table[line].state = FREE
  ==>
  begin
    step(block, east_ready);
    block.close_in.valid := true;
    block.close_in.stream := stream;
    block.close_in.line := line;
    block.table[line].state := CLOSING;
    block.table[line].stream := stream;
  end;
end;

-- A key change or counter load clears the carried mask once the drain has emptied the block.
ruleset stream: stream_t do
  rule "drain clears the carried mask"
    !draining & is_empty(block) & block.carried[stream].state != EMPTY
  ==>
  begin
    undefine block.carried[stream];
    block.carried[stream].state := EMPTY;
  end;
end;

-- OWNERSHIP
function line_in_queue(line: line_t): 0..LINE_COUNT;
var count: 0..LINE_COUNT;
begin
  count := 0;
  for position: position_t do
    if position < block.queued then
      if block.queue[position] = line then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function line_in_buffers(line: line_t): 0..2;
var count: 0..2;
begin
  count := 0;
  for buffer: buffer_t do
    if block.buffers[buffer].busy then
      if block.buffers[buffer].next_beat = HEADER | block.buffers[buffer].next_beat = CIPHER_LOW
         | block.buffers[buffer].next_beat = CIPHER_HIGH then
        if block.buffers[buffer].line = line then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function line_in_port(line: line_t): boolean;
begin
  if !block.close_in.valid then
    return false;
  end;
  return block.close_in.line = line;
end;

invariant "a line slot has exactly one owner"
  forall line: line_t do
    (block.table[line].state = CLOSING) = line_in_port(line)
    & (block.table[line].state = QUEUED) = (line_in_queue(line) = 1)
    & (block.table[line].state != QUEUED) = (line_in_queue(line) = 0)
    & (block.table[line].state = POPPED) = (line_in_buffers(line) = 1)
    & (block.table[line].state != POPPED) = (line_in_buffers(line) = 0)
  end;

function lane_owner_busy(lane: lane_slot_t): boolean;
begin
  if !block.lanes[lane].busy then
    return true;
  end;
  return block.buffers[block.lanes[lane].buffer].busy;
end;

invariant "lanes and the scheduler only serve busy buffers"
  (!block.current.active | block.buffers[block.current.buffer].busy)
  & forall lane: lane_slot_t do lane_owner_busy(lane) end;

invariant "buffers are used in pop order"
  (block.buffers[0].busy = block.buffers[1].busy & block.head_buffer = block.tail_buffer)
  | (block.buffers[block.head_buffer].busy & !block.buffers[block.tail_buffer].busy
     & block.head_buffer != block.tail_buffer);

function mask_job_in_flight(stream: stream_t): boolean;
begin
  for lane: lane_slot_t do
    if block.lanes[lane].busy then
      if block.lanes[lane].job = M then
        if block.buffers[block.lanes[lane].buffer].stream = stream
           & next_counter(block.buffers[block.lanes[lane].buffer].counter) = block.carried[stream].counter then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

invariant "a pending carried mask has its M job in a lane"
  forall stream: stream_t do
    block.carried[stream].state != PENDING | mask_job_in_flight(stream)
  end;

-- DEADLOCK
-- From any state the west may stop for good while the east takes every beat. The block must then
-- empty within DRAIN_BOUND cycles, which also rules out a livelock.
rule "west stops"
  !draining & !is_empty(block)
==>
begin
  draining := true;
  drain_cycles := 0;
end;

rule "drain cycle"
  draining
==>
begin
  step(block, true);
  if is_empty(block) then
    draining := false;
    undefine drain_cycles;
  else
    drain_cycles := drain_cycles + 1;
  end;
end;

invariant "an idle west and a ready east empty the block"
  !draining | drain_cycles < DRAIN_BOUND;

-- SCENARIOS THAT MUST OCCUR
function mask_job_waits(): boolean;
var stream: stream_t;
begin
  if !block.current.active then
    return false;
  end;
  if block.current.next != M | block.lanes[block.phase].busy then
    return false;
  end;
  stream := block.buffers[block.current.buffer].stream;
  return block.carried[stream].state != EMPTY;
end;

-- Without the copy the stall must be reachable. With it the stall must never fire, because the M
-- job of the line after next cannot issue before the copy.
cover "an M job waits for an unused carried mask" MOVE_CARRIED_MASK | mask_job_waits();

invariant "with the carried mask copied, no M job waits"
  !MOVE_CARRIED_MASK | !mask_job_waits();

cover "both buffers hold lines of one stream"
  block.buffers[0].busy & block.buffers[1].busy & block.buffers[0].stream = block.buffers[1].stream;

cover "a line in the buffers takes a pending carried mask"
  exists buffer: buffer_t do
    block.buffers[buffer].busy & block.buffers[buffer].uses_carried
    & block.carried[block.buffers[buffer].stream].state = PENDING
  end;

cover "every line slot is in use"
  forall line: line_t do block.table[line].state != FREE end;
