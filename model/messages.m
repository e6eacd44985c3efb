-- SIZES
const
  STREAM_COUNT: 2;
  ADDRESS_COUNT: 2;
  ENTRY_COUNT: 1;
  SLOT_COUNT: 2;
  TAG_COUNT: 1;
  COUNTER_MODULUS: 8;
  ORDER_DEPTH: SLOT_COUNT + 1;             -- the east port register holds one line whose slot is free

-- BROKEN VARIANTS
  LAZY_FENCE: false;                       -- a fence retires at once and leaves its lines to time out
  SKIP_MASK_STALL: false;                  -- an M job issues whatever the carried state

-- TYPES
type
  stream_t: scalarset(STREAM_COUNT);
  address_t: scalarset(ADDRESS_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  tag_t: scalarset(TAG_COUNT);
  half_t: 0..1;
  buffer_t: 0..1;
  counter_t: 0..COUNTER_MODULUS - 1;
  age_t: 0..ENTRY_COUNT - 1;
  position_t: 0..SLOT_COUNT - 1;
  depth_t: 0..SLOT_COUNT;
  order_position_t: 0..ORDER_DEPTH - 1;
  order_depth_t: 0..ORDER_DEPTH;
  job_position_t: 0..1;
  job_depth_t: 0..2;

  opcode_t: enum { STORE, FENCE, KEY, ENABLE, DISABLE, LOAD_COUNTER };

  transfer_t: record
    opcode: opcode_t;
    stream: stream_t;
    address: address_t;
    half: half_t;
    tracked: boolean;                      -- the store carries a tag for the data checks
    tag: tag_t;
  end;

  phase_t: enum { IDLE, FENCING, DRAINING, WAITING_EMPTY, WAITING_KEY };

  entry_record: record
    valid: boolean;
    stream: stream_t;
    address: address_t;
    slot: slot_t;
    written: array [half_t] of boolean;
    age: age_t;                            -- 0 is the oldest
    fenced: boolean;                       -- a fence of its stream came after it opened
  end;

  slot_state_t: enum { FREE, OPEN, CLOSING, QUEUED, POPPED };

  cell_record: record
    tracked: boolean;
    tag: tag_t;
  end;

  slot_record: record
    state: slot_state_t;
    stream: stream_t;
    address: address_t;
    counter: counter_t;
    stale: boolean;                        -- its key was replaced after it closed
    data: array [half_t] of cell_record;   -- line data macros, one store a half
    valid: array [half_t] of boolean;      -- byte-valid macro
  end;

  port_record: record
    full: boolean;
    load: boolean;                         -- counter load rather than a close
    slot: slot_t;
    stream: stream_t;
  end;

  job_kind_t: enum { DATA, MASK, HASH };                -- DATA stands for both data jobs

  job_record: record
    kind: job_kind_t;
    buffer: buffer_t;
    stream: stream_t;
  end;

  current_record: record
    active: boolean;
    buffer: buffer_t;
    next: job_kind_t;
  end;

  carry_state_t: enum { EMPTY, PENDING, VALID };

  carry_record: record
    state: carry_state_t;
    counter: counter_t;
    stale: boolean;
  end;

  beat_t: enum { LINE_BEATS, MAC_BEAT };                -- header and ciphertext, then the MAC

  buffer_record: record
    busy: boolean;
    slot: slot_t;
    stream: stream_t;
    counter: counter_t;
    stale: boolean;
    uses_carried: boolean;
    keystream: boolean;
    own_mask: boolean;
    next_beat: beat_t;
  end;

  east_record: record
    full: boolean;
    beat: beat_t;
    stream: stream_t;
    counter: counter_t;
  end;

  key_phase_t: enum { KEY_IDLE, KEY_EXPANDING, KEY_HASHING, KEY_DONE };

  tag_state_t: enum { TAG_FREE, TAG_WEST, TAG_LINE };

  tag_record: record
    state: tag_state_t;
    slot: slot_t;
    half: half_t;
  end;

  line_name_t: record
    stream: stream_t;
    counter: counter_t;
  end;

-- STATE
var
  west: record full: boolean; transfer: transfer_t; end;

  phase: phase_t;
  enabled: array [stream_t] of boolean;
  keyed: array [stream_t] of boolean;
  entries: array [entry_t] of entry_record;
  slots: array [slot_t] of slot_record;
  close_port: port_record;

  counters: array [stream_t] of counter_t;
  queue: array [position_t] of slot_t;
  queued: depth_t;

  current: current_record;
  jobs: array [job_position_t] of job_record;
  job_count: job_depth_t;
  carried: array [stream_t] of carry_record;

  buffers: array [buffer_t] of buffer_record;
  head_buffer: buffer_t;
  tail_buffer: buffer_t;
  east: east_record;

  key_phase: key_phase_t;
  key_stream: stream_t;
  hash_stale: array [stream_t] of boolean;

  -- checker state
  tags: array [tag_t] of tag_record;
  close_order: array [order_position_t] of line_name_t;
  closed_lines: order_depth_t;
  east_next: beat_t;

-- HELPERS
function next_counter(counter: counter_t): counter_t;
begin
  return (counter + 1) % COUNTER_MODULUS;
end;

function previous_counter(counter: counter_t): counter_t;
begin
  return (counter + COUNTER_MODULUS - 1) % COUNTER_MODULUS;
end;

function other_buffer(buffer: buffer_t): buffer_t;
begin
  return 1 - buffer;
end;

function line_in_block(stream: stream_t): boolean;
begin
  if close_port.full & !close_port.load then
    if slots[close_port.slot].stream = stream then
      return true;
    end;
  end;
  for position: position_t do
    if position < queued then
      if slots[queue[position]].stream = stream then
        return true;
      end;
    end;
  end;
  for buffer: buffer_t do
    if buffers[buffer].busy then
      if buffers[buffer].stream = stream then
        return true;
      end;
    end;
  end;
  if east.full then
    if east.stream = stream then
      return true;
    end;
  end;
  return false;
end;

function job_of_stream(stream: stream_t): boolean;
begin
  for position: job_position_t do
    if position < job_count then
      if jobs[position].stream = stream then
        return true;
      end;
    end;
  end;
  return false;
end;

function block_empty(): boolean;
begin
  return !close_port.full & queued = 0 & !current.active & job_count = 0
       & !buffers[0].busy & !buffers[1].busy & !east.full;
end;

function matches(entry: entry_t; stream: stream_t; address: address_t): boolean;
begin
  if !entries[entry].valid then
    return false;
  end;
  return entries[entry].stream = stream & entries[entry].address = address;
end;

function match_count(stream: stream_t; address: address_t): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for entry: entry_t do
    if matches(entry, stream, address) then
      count := count + 1;
    end;
  end;
  return count;
end;

function open_count(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for entry: entry_t do
    if entries[entry].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function of_stream(entry: entry_t; stream: stream_t): boolean;
begin
  if !entries[entry].valid then
    return false;
  end;
  return entries[entry].stream = stream;
end;

function stream_has_entry(stream: stream_t): boolean;
begin
  return exists entry: entry_t do of_stream(entry, stream) end;
end;

function oldest_of_stream(stream: stream_t; entry: entry_t): boolean;
begin
  if !of_stream(entry, stream) then
    return false;
  end;
  return forall other: entry_t do
           !of_stream(other, stream) | entries[other].age >= entries[entry].age
         end;
end;

-- MERGER ACTIONS
procedure retire_transfer();
begin
  undefine west;
  west.full := false;
  phase := IDLE;
end;

procedure fence_entries(stream: stream_t);
begin
  for entry: entry_t do
    if of_stream(entry, stream) then
      entries[entry].fenced := true;
    end;
  end;
end;

-- The entry leaves the CAM in the cycle the close is decided.
procedure close_entry(entry: entry_t);
var slot: slot_t;
begin
  assert !close_port.full "two closes in one cycle";
  slot := entries[entry].slot;
  assert slots[slot].state = OPEN "close of a slot that is not open";
  slots[slot].state := CLOSING;
  undefine close_port;
  close_port.full := true;
  close_port.load := false;
  close_port.slot := slot;
  for other: entry_t do
    if entries[other].valid then
      if entries[other].age > entries[entry].age then
        entries[other].age := entries[other].age - 1;
      end;
    end;
  end;
  undefine entries[entry];
  entries[entry].valid := false;
end;

-- The whole byte-valid word is written with every store, so a reused slot keeps no old valid bit.
procedure write_line(entry: entry_t);
var slot: slot_t;
    half: half_t;
    tag: tag_t;
begin
  slot := entries[entry].slot;
  half := west.transfer.half;
  assert slots[slot].state = OPEN "store written into a slot that is not open";
  if entries[entry].written[half] then
    cover "a store overwrites a byte" true;
    if slots[slot].data[half].tracked then
      tag := slots[slot].data[half].tag;
      assert tags[tag].state = TAG_LINE "overwritten byte has no store";
      undefine tags[tag];
      tags[tag].state := TAG_FREE;
    end;
  end;
  entries[entry].written[half] := true;
  undefine slots[slot].data[half];
  slots[slot].data[half].tracked := west.transfer.tracked;
  for other: half_t do
    slots[slot].valid[other] := entries[entry].written[other];
  end;
  if west.transfer.tracked then
    tag := west.transfer.tag;
    slots[slot].data[half].tag := tag;
    tags[tag].state := TAG_LINE;
    tags[tag].slot := slot;
    tags[tag].half := half;
  end;
end;

procedure clear_carried(stream: stream_t);
begin
  assert !job_of_stream(stream) & !line_in_block(stream) "carried mask cleared under a running line";
  undefine carried[stream];
  carried[stream].state := EMPTY;
end;

-- Keys are counted relative to the current one, so a key change marks everything made under the old key.
procedure replace_key(stream: stream_t);
begin
  hash_stale[stream] := true;
  if carried[stream].state = VALID then
    carried[stream].stale := true;
  end;
  for slot: slot_t do
    if slots[slot].state != FREE & slots[slot].state != OPEN then
      if slots[slot].stream = stream then
        slots[slot].stale := true;
      end;
    end;
  end;
  for buffer: buffer_t do
    if buffers[buffer].busy then
      if buffers[buffer].stream = stream then
        buffers[buffer].stale := true;
      end;
    end;
  end;
end;

-- Counters are kept relative to the next one the east expects of the stream, so the model does not
-- tell apart states that differ only by a counter offset. A header that leaves moves that origin.
procedure advance_stream(stream: stream_t);
begin
  counters[stream] := previous_counter(counters[stream]);
  for slot: slot_t do
    if slots[slot].state = QUEUED | slots[slot].state = POPPED then
      if slots[slot].stream = stream then
        slots[slot].counter := previous_counter(slots[slot].counter);
      end;
    end;
  end;
  for buffer: buffer_t do
    if buffers[buffer].busy then
      if buffers[buffer].stream = stream then
        buffers[buffer].counter := previous_counter(buffers[buffer].counter);
      end;
    end;
  end;
  if carried[stream].state != EMPTY then
    carried[stream].counter := previous_counter(carried[stream].counter);
  end;
  for position: order_position_t do
    if position < closed_lines then
      if close_order[position].stream = stream then
        close_order[position].counter := previous_counter(close_order[position].counter);
      end;
    end;
  end;
end;

-- STARTING STATE
startstate
begin
  undefine west;
  west.full := false;
  phase := IDLE;
  for stream: stream_t do
    enabled[stream] := false;
    keyed[stream] := false;
    counters[stream] := 0;
    undefine carried[stream];
    carried[stream].state := EMPTY;
    hash_stale[stream] := true;
  end;
  for entry: entry_t do
    undefine entries[entry];
    entries[entry].valid := false;
  end;
  for slot: slot_t do
    undefine slots[slot];
    slots[slot].state := FREE;
  end;
  undefine close_port;
  close_port.full := false;
  undefine queue;
  queued := 0;
  undefine current;
  current.active := false;
  undefine jobs;
  job_count := 0;
  for buffer: buffer_t do
    undefine buffers[buffer];
    buffers[buffer].busy := false;
  end;
  head_buffer := 0;
  tail_buffer := 0;
  undefine east;
  east.full := false;
  key_phase := KEY_IDLE;
  undefine key_stream;
  for tag: tag_t do
    undefine tags[tag];
    tags[tag].state := TAG_FREE;
  end;
  undefine close_order;
  closed_lines := 0;
  east_next := LINE_BEATS;
end;

-- WEST TRANSFERS
ruleset stream: stream_t; address: address_t; half: half_t; tag: tag_t do
  rule "west sends a store"
    !west.full & tags[tag].state = TAG_FREE
  ==>
  begin
    west.full := true;
    west.transfer.opcode := STORE;
    west.transfer.stream := stream;
    west.transfer.address := address;
    west.transfer.half := half;
    west.transfer.tracked := true;
    west.transfer.tag := tag;
    tags[tag].state := TAG_WEST;
  end;
end;

-- Tags only serve the data checks. When every tag is in use a store goes untracked, so the
-- checker does not limit how many lines are open or queued.
ruleset stream: stream_t; address: address_t; half: half_t do
  rule "west sends an untracked store"
    !west.full & forall tag: tag_t do tags[tag].state != TAG_FREE end
  ==>
  begin
    west.full := true;
    west.transfer.opcode := STORE;
    west.transfer.stream := stream;
    west.transfer.address := address;
    west.transfer.half := half;
    west.transfer.tracked := false;
  end;
end;

ruleset stream: stream_t; opcode: opcode_t do
  rule "west sends a configuration packet"
    !west.full & opcode != STORE
  ==>
  begin
    west.full := true;
    west.transfer.opcode := opcode;
    west.transfer.stream := stream;
  end;
end;

-- MERGER: STORES
rule "merger drops a store to an inactive stream"
  west.full & phase = IDLE & west.transfer.opcode = STORE
  & !(enabled[west.transfer.stream] & keyed[west.transfer.stream])
==>
begin
  cover "a store is dropped" true;
  if west.transfer.tracked then
    undefine tags[west.transfer.tag];
    tags[west.transfer.tag].state := TAG_FREE;
  end;
  retire_transfer();
end;

ruleset entry: entry_t do
  rule "merger merges a store into an open line"
    west.full & phase = IDLE & west.transfer.opcode = STORE
    & enabled[west.transfer.stream] & keyed[west.transfer.stream]
    & matches(entry, west.transfer.stream, west.transfer.address)
    & (!close_port.full | !entries[entry].written[1 - west.transfer.half])
  ==>
  begin
    assert !entries[entry].fenced "store after a fence merged into a line from before it";
    write_line(entry);
    if entries[entry].written[0] & entries[entry].written[1] then
      cover "a full line closes" true;
      close_entry(entry);
    end;
    retire_transfer();
  end;
end;

-- A miss with every entry open closes the oldest and reuses its entry. It waits for a free slot first,
-- so the eviction and the allocation happen together.
ruleset entry: entry_t; slot: slot_t do
  rule "merger opens a line"
    west.full & phase = IDLE & west.transfer.opcode = STORE
    & enabled[west.transfer.stream] & keyed[west.transfer.stream]
    & match_count(west.transfer.stream, west.transfer.address) = 0
    & slots[slot].state = FREE
    & (!entries[entry].valid
       | (open_count() = ENTRY_COUNT & entries[entry].age = 0 & !close_port.full))
  ==>
  var age: age_t;
  begin
    if entries[entry].valid then
      cover "a capacity close" true;
      close_entry(entry);
    end;
    age := open_count();
    undefine slots[slot];
    slots[slot].state := OPEN;
    slots[slot].stream := west.transfer.stream;
    slots[slot].address := west.transfer.address;
    undefine entries[entry];
    entries[entry].valid := true;
    entries[entry].stream := west.transfer.stream;
    entries[entry].address := west.transfer.address;
    entries[entry].slot := slot;
    entries[entry].written[0] := false;
    entries[entry].written[1] := false;
    entries[entry].age := age;
    entries[entry].fenced := false;
    write_line(entry);
    retire_transfer();
  end;
end;

-- MERGER: TIMEOUT
ruleset entry: entry_t do
  rule "line times out"
    entries[entry].valid & phase = IDLE & !close_port.full
  ==>
  begin
    cover "a line times out" true;
    close_entry(entry);
  end;
end;

-- MERGER: CONFIGURATION PACKETS
rule "merger takes a configuration packet"
  west.full & phase = IDLE & west.transfer.opcode != STORE
==>
var stream: stream_t;
begin
  stream := west.transfer.stream;
  switch west.transfer.opcode
  case ENABLE:
    enabled[stream] := true;
    retire_transfer();
  case FENCE:
    fence_entries(stream);
    if LAZY_FENCE then
      retire_transfer();
    else
      phase := FENCING;
    end;
  else
    fence_entries(stream);
    phase := DRAINING;
  end;
end;

ruleset entry: entry_t do
  rule "fence or drain closes the oldest line of its stream"
    (phase = FENCING | phase = DRAINING) & !close_port.full
    & oldest_of_stream(west.transfer.stream, entry)
  ==>
  begin
    cover "a fence closes a line" phase = FENCING;
    cover "a drain closes a line" phase = DRAINING;
    close_entry(entry);
  end;
end;

rule "fence retires"
  phase = FENCING & !stream_has_entry(west.transfer.stream)
==>
begin
  retire_transfer();
end;

rule "drain has closed its lines"
  phase = DRAINING & !stream_has_entry(west.transfer.stream)
==>
begin
  phase := WAITING_EMPTY;
end;

rule "drain finds the block empty"
  phase = WAITING_EMPTY & block_empty()
==>
var stream: stream_t;
begin
  stream := west.transfer.stream;
  switch west.transfer.opcode
  case DISABLE:
    enabled[stream] := false;
    retire_transfer();
  case LOAD_COUNTER:
    close_port.full := true;
    close_port.load := true;
    close_port.stream := stream;
    clear_carried(stream);
    retire_transfer();
  case KEY:
    assert key_phase = KEY_IDLE "key change while a key is being expanded";
    key_phase := KEY_EXPANDING;
    key_stream := stream;
    replace_key(stream);
    clear_carried(stream);
    phase := WAITING_KEY;
  else
    error "unexpected packet in a drain";
  end;
end;

rule "merger takes key done"
  key_phase = KEY_DONE
==>
begin
  if !(phase = WAITING_KEY & west.transfer.opcode = KEY & west.transfer.stream = key_stream) then
    error "key done while no key change is waiting";
  end;
  keyed[key_stream] := true;
  key_phase := KEY_IDLE;
  undefine key_stream;
  retire_transfer();
end;

-- SEQUENCER
rule "sequencer takes a close"
  close_port.full & !close_port.load
==>
var slot: slot_t;
    stream: stream_t;
begin
  slot := close_port.slot;
  if slots[slot].state != CLOSING then
    error "close of a slot that is not closing";
  end;
  stream := slots[slot].stream;
  slots[slot].state := QUEUED;
  slots[slot].counter := counters[stream];
  slots[slot].stale := false;
  counters[stream] := next_counter(counters[stream]);
  queue[queued] := slot;
  queued := queued + 1;
  close_order[closed_lines].stream := stream;
  close_order[closed_lines].counter := slots[slot].counter;
  closed_lines := closed_lines + 1;
  undefine close_port;
  close_port.full := false;
end;

-- The loaded value becomes the origin of the stream's counters, so it reads as 0 here.
rule "sequencer takes a counter load"
  close_port.full & close_port.load
==>
begin
  if line_in_block(close_port.stream) then
    error "counter load while a line of the stream is in the block";
  end;
  counters[close_port.stream] := 0;
  undefine close_port;
  close_port.full := false;
end;

-- ENGINE
-- A line is popped only when the previous line's jobs have all issued and a keystream buffer is free.
-- Its data jobs issue in the same cycle.
rule "engine pops a line"
  !current.active & queued > 0 & !buffers[tail_buffer].busy & job_count < 2
==>
var slot: slot_t;
    stream: stream_t;
    counter: counter_t;
begin
  slot := queue[0];
  for position: position_t do
    if position + 1 < queued then
      queue[position] := queue[position + 1];
    end;
  end;
  undefine queue[queued - 1];
  queued := queued - 1;
  assert slots[slot].state = QUEUED "pop of a slot that is not queued";
  slots[slot].state := POPPED;
  stream := slots[slot].stream;
  counter := slots[slot].counter;
  undefine buffers[tail_buffer];
  buffers[tail_buffer].busy := true;
  buffers[tail_buffer].slot := slot;
  buffers[tail_buffer].stream := stream;
  buffers[tail_buffer].counter := counter;
  buffers[tail_buffer].stale := slots[slot].stale;
  buffers[tail_buffer].uses_carried := false;
  if carried[stream].state != EMPTY then
    buffers[tail_buffer].uses_carried := carried[stream].counter = counter;
  end;
  cover "a line takes a pending carried mask" buffers[tail_buffer].uses_carried & carried[stream].state = PENDING;
  buffers[tail_buffer].keystream := false;
  buffers[tail_buffer].own_mask := false;
  buffers[tail_buffer].next_beat := LINE_BEATS;
  jobs[job_count].kind := DATA;
  jobs[job_count].buffer := tail_buffer;
  jobs[job_count].stream := stream;
  job_count := job_count + 1;
  if !buffers[tail_buffer].uses_carried then
    current.active := true;
    current.buffer := tail_buffer;
    current.next := MASK;
  end;
  tail_buffer := other_buffer(tail_buffer);
end;

-- An M job waits while its stream's carried mask is not EMPTY, so that no unused mask is overwritten.
rule "engine issues a job"
  current.active & job_count < 2
  & (current.next != MASK | carried[buffers[current.buffer].stream].state = EMPTY | SKIP_MASK_STALL)
==>
var buffer: buffer_t;
    stream: stream_t;
begin
  buffer := current.buffer;
  stream := buffers[buffer].stream;
  jobs[job_count].kind := current.next;
  jobs[job_count].buffer := buffer;
  jobs[job_count].stream := stream;
  job_count := job_count + 1;
  switch current.next
  case MASK:
    undefine carried[stream];
    carried[stream].state := PENDING;
    carried[stream].counter := next_counter(buffers[buffer].counter);
    undefine current;
    current.active := false;
  else
    error "unexpected job kind";
  end;
end;

-- Lanes have a fixed latency, so jobs finish in issue order.
rule "engine finishes a job"
  job_count > 0
==>
var job: job_record;
    buffer: buffer_t;
begin
  job := jobs[0];
  jobs[0] := jobs[1];
  undefine jobs[1];
  job_count := job_count - 1;
  switch job.kind
  case DATA:
    buffer := job.buffer;
    if !buffers[buffer].busy then
      error "keystream written into a free buffer";
    end;
    if buffers[buffer].stale then
      error "keystream under another key than the line's";
    end;
    buffers[buffer].keystream := true;
  case MASK:
    buffer := job.buffer;
    if !buffers[buffer].busy then
      error "tag mask written into a free buffer";
    end;
    buffers[buffer].own_mask := true;
    if !(carried[job.stream].state = PENDING
         & carried[job.stream].counter = next_counter(buffers[buffer].counter)) then
      error "carried mask result finds the carried state changed";
    end;
    carried[job.stream].state := VALID;
    carried[job.stream].stale := false;
  case HASH:
    if key_phase != KEY_HASHING | line_in_block(job.stream) then
      error "hash subkey written while the stream is busy";
    end;
    hash_stale[job.stream] := false;
    key_phase := KEY_DONE;
  end;
end;

-- KEY UNIT
rule "key expansion asks for the hash-subkey job"
  key_phase = KEY_EXPANDING
==>
begin
  if !block_empty() then
    error "hash-subkey job while the engine is busy";
  end;
  jobs[0].kind := HASH;
  jobs[0].stream := key_stream;
  job_count := 1;
  key_phase := KEY_HASHING;
end;

-- PACKER
function beat_ready(buffer: buffer_t): boolean;
var stream: stream_t;
begin
  if !buffers[buffer].busy then
    return false;
  end;
  if buffers[buffer].next_beat = LINE_BEATS then
    return buffers[buffer].keystream;
  end;
  if !buffers[buffer].uses_carried then
    return buffers[buffer].own_mask;
  end;
  stream := buffers[buffer].stream;
  if carried[stream].state = PENDING then
    return carried[stream].counter != buffers[buffer].counter;
  end;
  return true;
end;

procedure read_half(slot: slot_t; half: half_t);
var tag: tag_t;
begin
  if slots[slot].valid[half] then
    if isundefined(slots[slot].data[half].tracked) then
      error "valid byte with no store behind it";
    end;
    if slots[slot].data[half].tracked then
      tag := slots[slot].data[half].tag;
      if !(tags[tag].state = TAG_LINE & tags[tag].slot = slot & tags[tag].half = half) then
        error "byte of another store leaves in this packet";
      end;
      undefine tags[tag];
      tags[tag].state := TAG_FREE;
    end;
  end;
  for other: tag_t do
    if tags[other].state = TAG_LINE then
      if tags[other].slot = slot & tags[other].half = half then
        error "store byte missing from its packet";
      end;
    end;
  end;
end;

-- The header and the two ciphertext beats go as one step here. The slot goes back to the merger
-- with the last data read, before the MAC beat.
rule "packer forms a beat"
  !east.full & beat_ready(head_buffer)
==>
var buffer: buffer_t;
    slot: slot_t;
    stream: stream_t;
begin
  buffer := head_buffer;
  stream := buffers[buffer].stream;
  east.full := true;
  east.beat := buffers[buffer].next_beat;
  east.stream := stream;
  east.counter := buffers[buffer].counter;
  if buffers[buffer].next_beat = LINE_BEATS then
    slot := buffers[buffer].slot;
    assert slots[slot].state = POPPED "line read from a slot it does not own";
    if isundefined(slots[slot].valid[0]) | isundefined(slots[slot].valid[1]) then
      error "byte mask read from a slot that no store of the line wrote";
    end;
    read_half(slot, 0);
    read_half(slot, 1);
    undefine slots[slot];
    slots[slot].state := FREE;
    undefine buffers[buffer].slot;
    buffers[buffer].next_beat := MAC_BEAT;
  else
    if hash_stale[stream] | buffers[buffer].stale then
      error "MAC under a key that is not the line's";
    end;
    if buffers[buffer].uses_carried then
      if !(carried[stream].state = VALID & carried[stream].counter = buffers[buffer].counter) then
        error "carried mask is not the line's own";
      end;
      if carried[stream].stale then
        error "carried mask of an old key";
      end;
      undefine carried[stream];
      carried[stream].state := EMPTY;
    end;
    undefine buffers[buffer];
    buffers[buffer].busy := false;
    head_buffer := other_buffer(head_buffer);
  end;
end;

-- EAST
rule "east takes a beat"
  east.full
==>
begin
  if east.beat != east_next then
    error "beats of two packets interleave";
  end;
  if east.beat = LINE_BEATS then
    if closed_lines = 0 then
      error "packet with no closed line";
    end;
    if !(close_order[0].stream = east.stream & close_order[0].counter = east.counter) then
      error "line leaves out of close order";
    end;
    if east.counter != 0 then
      error "stream counter skipped or repeated";
    end;
    for position: order_position_t do
      if position + 1 < closed_lines then
        close_order[position] := close_order[position + 1];
      end;
    end;
    undefine close_order[closed_lines - 1];
    closed_lines := closed_lines - 1;
    advance_stream(east.stream);
    east_next := MAC_BEAT;
  else
    east_next := LINE_BEATS;
  end;
  undefine east;
  east.full := false;
end;

-- OWNERSHIP
function slot_in_queue(slot: slot_t): boolean;
begin
  return exists position: position_t do position < queued & queue[position] = slot end;
end;

function slot_in_buffer(slot: slot_t): boolean;
begin
  for buffer: buffer_t do
    if buffers[buffer].busy then
      if buffers[buffer].next_beat = LINE_BEATS then
        if buffers[buffer].slot = slot then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function slot_in_entry(slot: slot_t): boolean;
begin
  for entry: entry_t do
    if entries[entry].valid then
      if entries[entry].slot = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

function slot_in_port(slot: slot_t): boolean;
begin
  if close_port.full & !close_port.load then
    return close_port.slot = slot;
  end;
  return false;
end;

invariant "a slot has exactly one owner"
  forall slot: slot_t do
    (slots[slot].state = OPEN) = slot_in_entry(slot)
    & (slots[slot].state = CLOSING) = slot_in_port(slot)
    & (slots[slot].state = QUEUED) = slot_in_queue(slot)
    & (slots[slot].state = POPPED) = slot_in_buffer(slot)
  end;

invariant "two entries never hold one slot"
  forall entry: entry_t do forall other: entry_t do
    entry = other | !entries[entry].valid | !entries[other].valid | entries[entry].slot != entries[other].slot
  end end;

invariant "a line sits at most once in the queue"
  forall position: position_t do forall other: position_t do
    position = other | position >= queued | other >= queued | queue[position] != queue[other]
  end end;

invariant "an address matches at most one entry"
  forall stream: stream_t do forall address: address_t do
    match_count(stream, address) <= 1
  end end;

function job_buffer_busy(position: job_position_t): boolean;
begin
  if position >= job_count then
    return true;
  end;
  if jobs[position].kind = HASH then
    return true;
  end;
  return buffers[jobs[position].buffer].busy;
end;

invariant "jobs and the scheduler only use busy buffers"
  (!current.active | buffers[current.buffer].busy)
  & forall position: job_position_t do job_buffer_busy(position) end;

invariant "buffers are used in pop order"
  (buffers[0].busy = buffers[1].busy & head_buffer = tail_buffer)
  | (buffers[head_buffer].busy & !buffers[tail_buffer].busy & head_buffer != tail_buffer);

-- A line that uses the carried mask never waits for it at its MAC, because the previous line of its
-- stream needs the same M job for its own mask and leaves first.
function carried_mask_ready(buffer: buffer_t): boolean;
var stream: stream_t;
begin
  if !buffers[buffer].busy then
    return true;
  end;
  if buffers[buffer].next_beat = LINE_BEATS | !buffers[buffer].uses_carried then
    return true;
  end;
  stream := buffers[buffer].stream;
  return carried[stream].state = VALID & carried[stream].counter = buffers[buffer].counter;
end;

invariant "a line that uses the carried mask finds it VALID when its MAC is due"
  carried_mask_ready(head_buffer);

-- DATA
function tag_held(tag: tag_t): boolean;
var slot: slot_t;
    half: half_t;
begin
  if tags[tag].state != TAG_LINE then
    return true;
  end;
  slot := tags[tag].slot;
  half := tags[tag].half;
  if slots[slot].state = FREE then
    return false;
  end;
  if !slots[slot].valid[half] then
    return false;
  end;
  if !slots[slot].data[half].tracked then
    return false;
  end;
  return slots[slot].data[half].tag = tag;
end;

invariant "every merged byte is held in its line"
  forall tag: tag_t do tag_held(tag) end;

function tag_in_west(tag: tag_t): boolean;
begin
  if !west.full then
    return false;
  end;
  if west.transfer.opcode != STORE then
    return false;
  end;
  if !west.transfer.tracked then
    return false;
  end;
  return west.transfer.tag = tag;
end;

invariant "a store waits in the west register only"
  forall tag: tag_t do (tags[tag].state = TAG_WEST) = tag_in_west(tag) end;

-- SCENARIOS THAT MUST OCCUR
cover "an M job waits for an unused carried mask"
  current.active & current.next = MASK & carried[buffers[current.buffer].stream].state != EMPTY;


cover "a store waits for a free slot"
  west.full & phase = IDLE & west.transfer.opcode = STORE & match_count(west.transfer.stream, west.transfer.address) = 0
  & forall slot: slot_t do slots[slot].state != FREE end;

cover "both buffers hold lines of one stream"
  buffers[0].busy & buffers[1].busy & buffers[0].stream = buffers[1].stream;

cover "the hash-subkey job runs" job_count = 1 & jobs[0].kind = HASH;

cover "a drain waits for another stream's line"
  phase = WAITING_EMPTY & !block_empty() & !line_in_block(west.transfer.stream);

-- DEADLOCK
liveness "every closed line leaves"
  closed_lines = 0;
