-- Context pipeline of one slice, cycle by cycle

-- Items reach the scheduler through the descriptor queue in arrival order.
-- A segment's context read puts it in the scoreboard. The tracker writes the
-- state word back (state SRAM 0) in item order, and the datapath writes the
-- accumulator and carry word back (state SRAM 1) in item order, later. Both
-- SRAMs are single port, so a cycle in which a write-back lands is lost to
-- reads of that SRAM. Word contents are abstracted to the flow that owns
-- them and a version that every item of the slot advances by one.

const
  SLOTS: 3;
  ITEMS: 5;
  QUEUE: 3;
  ENTRIES: 3;
  VERSIONS: 8;
  FLOWS: 8;

  -- Fixes found by this model. Setting one to false brings back the
  -- counterexample that it resolves.
  SCOREBOARD_ALL_ENTRIES: true;
  COMMANDS_WAIT_FOR_SLOT: true;

type
  SlotIndex: 0..SLOTS-1;
  Kind: enum { SEGMENT, INSTALL, EVICT, ANSWER };
  Version: 0..VERSIONS-1;
  FlowId: 0..FLOWS-1;
  WordIndex: 0..1;
  QueueCount: 0..QUEUE;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  ArrivalCount: 0..ITEMS;
  Choice: 0..SLOTS*4;

  Value: record
    flow: FlowId;
    version: Version;
  end;

  Descriptor: record
    kind: Kind;
    slot: SlotIndex;
  end;

  Entry: record
    kind: Kind;
    slot: SlotIndex;
    flow: FlowId;
    expected: array [WordIndex] of Version;
    pending: array [WordIndex] of boolean;
    data_ready: boolean;
  end;

  Context: record
    valid: boolean;
    flow: FlowId;
    version: array [WordIndex] of Version;
  end;

var
  queue: array [0..QUEUE-1] of Descriptor;
  queued: QueueCount;
  entries: array [EntryIndex] of Entry;
  used: EntryCount;

  sram: array [SlotIndex] of array [WordIndex] of Value;
  valid: array [SlotIndex] of boolean;

  -- what sequential execution in arrival order gives
  reference: array [SlotIndex] of Context;
  next_flow: FlowId;
  arrivals: ArrivalCount;

-- word 0 is the state word, word 1 the accumulator and carry word

procedure initialize();
begin
  for i: 0..QUEUE-1 do undefine queue[i]; end;
  queued := 0;
  for e: EntryIndex do undefine entries[e]; end;
  used := 0;
  for s: SlotIndex do
    valid[s] := true;
    reference[s].valid := true;
    reference[s].flow := s;
    for w: WordIndex do
      sram[s][w].flow := s;
      sram[s][w].version := 0;
      reference[s].version[w] := 0;
    end;
  end;
  next_flow := SLOTS;
  arrivals := 0;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE-2 do
    if i + 1 < queued then queue[i] := queue[i+1]; end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

procedure remove_entry(position: EntryIndex);
begin
  for e: 0..ENTRIES-2 do
    if e >= position & e + 1 < used then entries[e] := entries[e+1]; end;
  end;
  used := used - 1;
  undefine entries[used];
end;

function slot_busy(s: SlotIndex): boolean;
begin
  for e: EntryIndex do
    if e < used then
      if entries[e].slot = s then return true; end;
    end;
  end;
  return false;
end;

-- Youngest scoreboard entry of slot s with word w pending, or -1. The
-- adjacent-only variant looks at the youngest entry alone.
function youngest_pending(s: SlotIndex; w: WordIndex): -1..ENTRIES-1;
begin
  if !SCOREBOARD_ALL_ENTRIES then
    if used > 0 then
      if entries[used-1].slot = s & entries[used-1].pending[w] then return used - 1; end;
    end;
    return -1;
  end;
  for i: 0..ENTRIES-1 do
    if ENTRIES - 1 - i < used then
      if entries[ENTRIES-1-i].slot = s & entries[ENTRIES-1-i].pending[w] then
        return ENTRIES - 1 - i;
      end;
    end;
  end;
  return -1;
end;

-- Oldest entry with word w pending: the head of the tracker (w = 0) or of the
-- datapath (w = 1).
function unit_head(w: WordIndex): -1..ENTRIES-1;
begin
  for e: EntryIndex do
    if e < used then
      if entries[e].pending[w] then return e; end;
    end;
  end;
  return -1;
end;

function head_can_land(w: WordIndex): boolean;
var h: -1..ENTRIES-1;
begin
  h := unit_head(w);
  if h < 0 then return false; end;
  if w = 1 then
    return !entries[h].pending[0] & entries[h].data_ready;
  end;
  return true;
end;

procedure check_value(v: Value; e: Entry; w: WordIndex);
begin
  assert v.flow = e.flow "context read sees another flow's word";
  assert v.version = e.expected[w] "context read sees a stale word";
end;

-- one clock cycle

procedure cycle(land_state: boolean; land_data: boolean; arrival: Choice);
var
  landing: array [WordIndex] of boolean;
  lander: array [WordIndex] of -1..ENTRIES-1;
  port_busy: array [WordIndex] of boolean;
  head: Descriptor;
  s: SlotIndex;
  source: -1..ENTRIES-1;
  take: boolean;
  fresh: Entry;
  value: Value;
  w: WordIndex;
  capture: -1..ENTRIES-1;
begin
  landing[0] := land_state;
  landing[1] := land_data;
  for x: WordIndex do
    if landing[x] then lander[x] := unit_head(x); else lander[x] := -1; end;
    port_busy[x] := landing[x];
  end;
  take := false;
  undefine fresh;

  -- scheduler
  if queued > 0 then
    head := queue[0];
    s := head.slot;
    switch head.kind
    case SEGMENT:
      if !valid[s] then
        assert !reference[s].valid "segment of an installed flow passed as free";
        pop_queue();
      else
        assert reference[s].valid "segment of an evicted flow reached the pipeline";
        if used < ENTRIES then
          fresh.kind := SEGMENT;
          fresh.slot := s;
          fresh.flow := reference[s].flow;
          fresh.expected[0] := reference[s].version[0];
          fresh.expected[1] := reference[s].version[1];
          fresh.pending[0] := true;
          fresh.pending[1] := true;
          fresh.data_ready := false;

          -- state word: wait for a pending write-back unless it lands now
          source := youngest_pending(s, 0);
          if source >= 0 then
            if lander[0] = source then
              value.flow := entries[source].flow;
              value.version := (entries[source].expected[0] + 1) % VERSIONS;
              check_value(value, fresh, 0);
              take := true;
            end;
          elsif !port_busy[0] then
            check_value(sram[s][0], fresh, 0);
            port_busy[0] := true;
            take := true;
          end;

          -- data word: capture a pending write-back when it lands
          if take then
            source := youngest_pending(s, 1);
            if source >= 0 then
              if lander[1] = source then
                value.flow := entries[source].flow;
                value.version := (entries[source].expected[1] + 1) % VERSIONS;
                check_value(value, fresh, 1);
                fresh.data_ready := true;
              end;
            elsif !port_busy[1] then
              check_value(sram[s][1], fresh, 1);
              port_busy[1] := true;
              fresh.data_ready := true;
            else
              take := false;
            end;
          end;

          if take then
            reference[s].version[0] := (reference[s].version[0] + 1) % VERSIONS;
            reference[s].version[1] := (reference[s].version[1] + 1) % VERSIONS;
            pop_queue();
          end;
        end;
      end;

    case INSTALL:
      if (!COMMANDS_WAIT_FOR_SLOT | !slot_busy(s)) & !port_busy[0] & !port_busy[1] then
        for x: WordIndex do
          sram[s][x].flow := next_flow;
          sram[s][x].version := 0;
          reference[s].version[x] := 0;
          port_busy[x] := true;
        end;
        valid[s] := true;
        reference[s].valid := true;
        reference[s].flow := next_flow;
        next_flow := (next_flow + 1) % FLOWS;
        pop_queue();
      end;

    case EVICT:
      if !COMMANDS_WAIT_FOR_SLOT | !slot_busy(s) then
        valid[s] := false;
        reference[s].valid := false;
        pop_queue();
      end;

    case ANSWER:
      -- read, decide and write the state word through the tracker
      if !valid[s] then
        assert !reference[s].valid "answer to an installed flow taken as stale";
        pop_queue();
      elsif (!COMMANDS_WAIT_FOR_SLOT | !slot_busy(s)) & !port_busy[0] & used < ENTRIES then
        fresh.kind := ANSWER;
        fresh.slot := s;
        fresh.flow := reference[s].flow;
        fresh.expected[0] := reference[s].version[0];
        fresh.expected[1] := reference[s].version[1];
        fresh.pending[0] := true;
        fresh.pending[1] := false;
        fresh.data_ready := true;
        if COMMANDS_WAIT_FOR_SLOT then
          check_value(sram[s][0], fresh, 0);
        end;
        port_busy[0] := true;
        take := true;
        reference[s].version[0] := (reference[s].version[0] + 1) % VERSIONS;
        pop_queue();
      end;

    else
      error "descriptor of an unknown kind";
    end;
  end;

  -- write-backs land at the end of the cycle
  for x: WordIndex do
    if landing[x] then
      assert lander[x] >= 0 "write-back without an item";
      s := entries[lander[x]].slot;
      assert sram[s][x].flow = entries[lander[x]].flow "write-back of an evicted flow lands on its successor";
      sram[s][x].version := (entries[lander[x]].expected[x] + 1) % VERSIONS;
      entries[lander[x]].pending[x] := false;

      -- hand the accumulator to the next segment of the slot that waits for it
      if x = 1 then
        capture := -1;
        for e: EntryIndex do
          if capture < 0 & e > lander[x] & e < used then
            if entries[e].slot = s & !entries[e].data_ready then capture := e; end;
          end;
        end;
        if capture >= 0 then
          value := sram[s][1];
          check_value(value, entries[capture], 1);
          entries[capture].data_ready := true;
        end;
      end;
    end;
  end;

  for i: EntryIndex do
    if ENTRIES - 1 - i < used then
      if !entries[ENTRIES-1-i].pending[0] & !entries[ENTRIES-1-i].pending[1] then
        remove_entry(ENTRIES - 1 - i);
      end;
    end;
  end;

  if take then
    entries[used] := fresh;
    used := used + 1;
  end;

  -- arrival
  if arrival > 0 then
    queue[queued].slot := (arrival - 1) % SLOTS;
    switch (arrival - 1) / SLOTS
    case 0: queue[queued].kind := SEGMENT;
    case 1: queue[queued].kind := INSTALL;
    case 2: queue[queued].kind := EVICT;
    case 3: queue[queued].kind := ANSWER;
    end;
    queued := queued + 1;
    arrivals := arrivals + 1;
  end;
end;

startstate
begin
  initialize();
end;

ruleset land_state: boolean; land_data: boolean; arrival: Choice do
  rule "cycle"
    (queued > 0 | used > 0 | arrival > 0)
    & (!land_state | head_can_land(0))
    & (!land_data | head_can_land(1))
    & (arrival = 0 | (arrivals < ITEMS & queued < QUEUE))
  ==>
  begin
    cycle(land_state, land_data, arrival);
  end;
end;

rule "all items done, start again"
  arrivals = ITEMS & queued = 0 & used = 0
==>
begin
  initialize();
end;

invariant "scoreboard holds every item between read and write-back"
  forall e: EntryIndex do
    e < used -> (entries[e].pending[0] | entries[e].pending[1])
  end;

liveness "pipeline drains"
  queued = 0 & used = 0;
