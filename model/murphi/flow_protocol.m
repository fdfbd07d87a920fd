-- Flow state machine of one context slot, with its network and driver

-- The TCP stream is cut into units. A record header fills one unit, and a
-- segment carries two units. The record layout repeats every eight units
-- (headers at 0, 3 and 5, lengths 3, 2 and 3), and sequence numbers wrap at
-- sixteen units, so record numbers wrap at six.

const
  SEQ_UNITS: 16;
  PERIOD: 8;
  SEGMENT_UNITS: 2;
  SEGMENTS: 8;
  RECORD_NUMBERS: 6;
  MAX_RECORD: 3;
  WINDOW: 2;
  CHANNEL: 2;
  MEMORY: 2;

  -- Fixes found by this model. Setting one to false brings back the
  -- counterexample that it resolves.
  DRIVER_REJECTS: true;
  DRIVER_FORGETS_ON_EVICT: true;

type
  Position: 0..SEQ_UNITS-1;
  Offset: 0..SEGMENT_UNITS;
  SegmentIndex: 0..SEGMENTS-1;
  RecordNumber: 0..RECORD_NUMBERS-1;
  Length: 0..MAX_RECORD;
  Flow: enum { FLOW_A, FLOW_B };
  Layout: 0..3;
  State: enum { NONE, OFFLOAD, SEARCH, CONFIRM, WAIT };
  Span: 0..WINDOW;
  ChannelCount: 0..CHANNEL;
  MemoryCount: 0..MEMORY;

  Slot: record
    state: State;
    flow: Flow;
    expected: SegmentIndex;
    header: Position;
    number: RecordNumber;
    candidate: Position;
  end;

  Request: record
    sequence: Position;
    flow: Flow;
  end;

var
  layout: Layout;
  slot: Slot;

  -- sender, host receiver and the network between them
  next_send: SegmentIndex;
  acked: SegmentIndex;
  received: array [0..WINDOW-1] of boolean;
  channel: array [0..CHANNEL-1] of SegmentIndex;
  in_flight: ChannelCount;
  calm: boolean;

  -- requests that the driver has seen in status words, newest first
  memory: array [0..MEMORY-1] of Request;
  remembered: MemoryCount;

-- stream contents

function record_length(x: Position): Length;
var p: 0..PERIOD-1;
begin
  p := x % PERIOD;
  if p = 0 then return 3; end;
  if p = 3 then return 2; end;
  if p = 5 then return 3; end;
  return 0;
end;

function is_record_start(x: Position): boolean;
begin
  return record_length(x) > 0;
end;

-- Length that the header pattern at x claims, 0 when x holds no plausible
-- header. Layouts 1 to 3 add header patterns inside ciphertext.
function plausible_length(x: Position): Length;
var p: 0..PERIOD-1;
begin
  if is_record_start(x) then return record_length(x); end;
  p := x % PERIOD;
  switch layout
  case 0:
    return 0;
  case 1:
    if p = 6 then return 2; end;
  case 2:
    if p = 6 then return 3; end;
  case 3:
    if p = 6 then return 3; end;
    if p = 1 then return 2; end;
  end;
  return 0;
end;

function true_number(f: Flow; x: Position): RecordNumber;
var index: 0..RECORD_NUMBERS-1;
begin
  assert is_record_start(x) "true_number of a position inside a record";
  index := 3 * (x / PERIOD);
  if x % PERIOD = 3 then index := index + 1; end;
  if x % PERIOD = 5 then index := index + 2; end;
  if f = FLOW_B then return (index + 1) % RECORD_NUMBERS; end;
  return index;
end;

function ahead(x: Position; base: Position): Position;
begin
  return (x + SEQ_UNITS - base) % SEQ_UNITS;
end;

-- slot

procedure clear_tracking();
begin
  undefine slot.header;
  undefine slot.number;
  undefine slot.candidate;
end;

procedure free_slot();
begin
  slot.state := NONE;
  undefine slot.flow;
  undefine slot.expected;
  clear_tracking();
end;

procedure forget_requests();
begin
  for i: 0..MEMORY-1 do
    undefine memory[i];
  end;
  remembered := 0;
end;

procedure remember_request(x: Position);
begin
  memory[1] := memory[0];
  memory[0].sequence := x;
  memory[0].flow := slot.flow;
  if remembered < MEMORY then remembered := remembered + 1; end;
end;

-- One segment of the flow, handled from its first unit to its last. The
-- search position only lives inside a segment: a flow in search starts each
-- segment from offset 0.
procedure handle_segment(index: SegmentIndex);
var
  start: Position;
  search_from: Offset;
  progress: boolean;
  offset: Offset;
  found: boolean;
  length: Length;
begin
  start := index * SEGMENT_UNITS;
  search_from := 0;

  switch slot.state
  case NONE:
    return;
  case OFFLOAD, SEARCH, CONFIRM, WAIT:
    if index != slot.expected then
      slot.state := SEARCH;
      clear_tracking();
    end;
  else
    error "segment in an unknown state";
  end;
  slot.expected := (index + 1) % SEGMENTS;

  progress := true;
  while progress do
    progress := false;
    switch slot.state
    case SEARCH:
      found := false;
      offset := search_from;
      while !found & offset < SEGMENT_UNITS do
        if plausible_length((start + offset) % SEQ_UNITS) > 0 then
          found := true;
        else
          offset := offset + 1;
        end;
      end;
      if found then
        slot.candidate := (start + offset) % SEQ_UNITS;
        slot.header := (slot.candidate + plausible_length(slot.candidate)) % SEQ_UNITS;
        slot.state := CONFIRM;
        progress := true;
      end;

    case CONFIRM:
      if ahead(slot.header, start) < SEGMENT_UNITS then
        length := plausible_length(slot.header);
        if length > 0 then
          remember_request(slot.candidate);
          slot.header := (slot.header + length) % SEQ_UNITS;
          slot.number := 2;
          slot.state := WAIT;
          progress := true;
        else
          search_from := ahead(slot.header, start) + 1;
          clear_tracking();
          slot.state := SEARCH;
          progress := true;
        end;
      end;

    case WAIT:
      -- number counts records from the candidate, which is record 0
      if ahead(slot.header, start) < SEGMENT_UNITS then
        length := plausible_length(slot.header);
        if length > 0 then
          slot.header := (slot.header + length) % SEQ_UNITS;
          slot.number := (slot.number + 1) % RECORD_NUMBERS;
          progress := true;
        else
          search_from := ahead(slot.header, start) + 1;
          clear_tracking();
          slot.state := SEARCH;
          progress := true;
        end;
      end;

    case OFFLOAD:
      if ahead(slot.header, start) < SEGMENT_UNITS then
        length := plausible_length(slot.header);
        if length > 0 then
          assert is_record_start(slot.header) "offload decrypts from a position that is not a record start";
          assert slot.number = true_number(slot.flow, slot.header) "offload decrypts with a wrong record number";
          slot.header := (slot.header + length) % SEQ_UNITS;
          slot.number := (slot.number + 1) % RECORD_NUMBERS;
          progress := true;
        else
          search_from := ahead(slot.header, start) + 1;
          clear_tracking();
          slot.state := SEARCH;
          progress := true;
        end;
      end;

    else
      error "segment walk in an unknown state";
    end;
  end;

  if slot.state = OFFLOAD | slot.state = CONFIRM | slot.state = WAIT then
    assert ahead(slot.header, slot.expected * SEGMENT_UNITS) < MAX_RECORD "tracker fell behind the expected sequence";
  end;
end;

procedure handle_answer(sequence: Position; number: RecordNumber; reject: boolean; origin: Flow);
begin
  switch slot.state
  case NONE, OFFLOAD, SEARCH, CONFIRM:
    -- stale, no change
  case WAIT:
    if sequence = slot.candidate then
      assert origin = slot.flow "answer of an evicted flow applied to its successor";
      if reject then
        slot.state := SEARCH;
        clear_tracking();
      else
        slot.number := (number + slot.number) % RECORD_NUMBERS;
        undefine slot.candidate;
        slot.state := OFFLOAD;
      end;
    end;
  else
    error "answer in an unknown state";
  end;
end;

-- host side

procedure host_receive(index: SegmentIndex);
var distance: 0..SEGMENTS-1;
begin
  distance := (index + SEGMENTS - acked) % SEGMENTS;
  if distance < WINDOW then
    received[distance] := true;
  end;
  while received[0] do
    for i: 0..WINDOW-2 do
      received[i] := received[i+1];
    end;
    received[WINDOW-1] := false;
    acked := (acked + 1) % SEGMENTS;
  end;
end;

function outstanding(): Span;
begin
  return (next_send + SEGMENTS - acked) % SEGMENTS;
end;

function in_channel(index: SegmentIndex): boolean;
begin
  for i: 0..CHANNEL-1 do
    if i < in_flight then
      if channel[i] = index then return true; end;
    end;
  end;
  return false;
end;

procedure channel_remove(position: 0..CHANNEL-1);
begin
  for i: 0..CHANNEL-2 do
    if i >= position & i + 1 < in_flight then
      channel[i] := channel[i+1];
    end;
  end;
  in_flight := in_flight - 1;
  undefine channel[in_flight];
end;

procedure channel_add(index: SegmentIndex);
begin
  channel[in_flight] := index;
  in_flight := in_flight + 1;
end;

startstate "layout"
  begin
    layout := 0;
    free_slot();
    next_send := 0;
    acked := 0;
    for i: 0..WINDOW-1 do received[i] := false; end;
    for i: 0..CHANNEL-1 do undefine channel[i]; end;
    in_flight := 0;
    calm := false;
    forget_requests();
  end;

ruleset l: 1..3 do
  startstate "layout with header patterns in ciphertext"
  begin
    layout := l;
    free_slot();
    next_send := 0;
    acked := 0;
    for i: 0..WINDOW-1 do received[i] := false; end;
    for i: 0..CHANNEL-1 do undefine channel[i]; end;
    in_flight := 0;
    calm := false;
    forget_requests();
  end;
end;

-- network

rule "send new segment"
  outstanding() < WINDOW & in_flight < CHANNEL
==>
begin
  channel_add(next_send);
  next_send := (next_send + 1) % SEGMENTS;
end;

ruleset d: 0..WINDOW-1 do
  rule "retransmit"
    d < outstanding() & in_flight < CHANNEL
    & !in_channel((acked + d) % SEGMENTS)
    & (!calm | !received[d])
  ==>
  begin
    channel_add((acked + d) % SEGMENTS);
  end;
end;

ruleset c: 0..CHANNEL-1 do
  rule "deliver"
    c < in_flight & (!calm | c = 0)
  ==>
  var index: SegmentIndex;
  begin
    index := channel[c];
    channel_remove(c);
    host_receive(index);
    handle_segment(index);
  end;

  rule "lose"
    c < in_flight & !calm
  ==>
  begin
    channel_remove(c);
  end;
end;

rule "network stops losing"
  !calm
==>
begin
  calm := true;
end;

-- driver

ruleset f: Flow do
  ruleset at: 0..1 do
    rule "install"
      !calm
    ==>
    begin
      if DRIVER_FORGETS_ON_EVICT then forget_requests(); end;
      slot.state := OFFLOAD;
      slot.flow := f;
      slot.expected := at * (PERIOD / SEGMENT_UNITS);
      slot.header := at * PERIOD;
      slot.number := true_number(f, at * PERIOD);
      undefine slot.candidate;
    end;
  end;
end;

rule "evict"
  !calm
==>
begin
  if DRIVER_FORGETS_ON_EVICT then forget_requests(); end;
  free_slot();
end;

-- The driver answers a request only for a record start that it knows. For
-- any other sequence it can only reject, and without DRIVER_REJECTS it stays
-- silent.
ruleset k: 0..MEMORY-1 do
  rule "answer"
    k < remembered
    & (is_record_start(memory[k].sequence) | DRIVER_REJECTS)
  ==>
  begin
    if is_record_start(memory[k].sequence) then
      handle_answer(memory[k].sequence, true_number(memory[k].flow, memory[k].sequence), false, memory[k].flow);
    else
      handle_answer(memory[k].sequence, 0, true, memory[k].flow);
    end;
  end;
end;

-- properties

invariant "tracking fields defined while tracking"
  (slot.state = NONE | slot.state = SEARCH) ->
    (isundefined(slot.header) & isundefined(slot.candidate));

liveness "offload resumes once the network stops losing"
  !calm | slot.state = OFFLOAD | slot.state = NONE;
