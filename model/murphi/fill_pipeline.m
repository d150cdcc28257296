-- Vertex fill and reorder pipeline, cycle by cycle

const
  SLOT_COUNT: 2;
  VERTEX_COUNT: 3;
  ENTRY_COUNT: 2;
  READ_LIMIT: 2;
  BEAT_COUNT: 2;
  QUAD_SIZE: 2;

type
  Slot: 0..SLOT_COUNT - 1;
  Vertex: scalarset(VERTEX_COUNT);
  Entry: 0..ENTRY_COUNT - 1;
  Position: 0..QUAD_SIZE - 1;
  Size: 0..QUAD_SIZE;
  PinCount: 0..ENTRY_COUNT + 1;
  BeatCount: 0..BEAT_COUNT;
  ReadCount: 0..READ_LIMIT;
  SlotCount: 0..SLOT_COUNT;
  EntryCount: 0..ENTRY_COUNT;
  Mask: array[Slot] of boolean;

  SlotState: record
    tag: Vertex;
    valid: boolean;
    pending: boolean;
    pins: PinCount;
    data: Vertex;
  end;

  Quad: record
    size: Size;
    vertex: array[Position] of Vertex;
    slot: array[Position] of Slot;
    mask: Mask;
  end;

  GatherPhase: enum {GatherIdle, GatherLookup, GatherWrite};
  EntryPhase: enum {EntryFree, EntryWaiting, EntryIssued};

  Beat: record
    valid: boolean;
    last: boolean;
    failed: boolean;
    vertex: Vertex;
  end;

  FillEvent: record
    valid: boolean;
    slot: Slot;
    failed: boolean;
    vertex: Vertex;
  end;

  EntryState: record
    phase: EntryPhase;
    quad: Quad;
  end;

var
  slots: array[Slot] of SlotState;

  gather_phase: GatherPhase;
  gather_position: Position;
  gather_quad: Quad;

  request_queue: array[0..SLOT_COUNT - 1] of Slot;
  request_count: SlotCount;
  outstanding: array[0..READ_LIMIT - 1] of Slot;
  outstanding_count: ReadCount;
  read_register: Beat;
  assembly_count: BeatCount;
  assembly_failed: boolean;
  fill: FillEvent;

  memory_queue: array[0..READ_LIMIT - 1] of Vertex;
  memory_count: ReadCount;
  memory_beat: BeatCount;

  entries: array[Entry] of EntryState;
  older: array[Entry] of array[Entry] of boolean;
  issue_queue: array[0..ENTRY_COUNT - 1] of Entry;
  issue_count: EntryCount;
  reader_position: Position;

-- helpers

function live(s: Slot): boolean;
begin
  return slots[s].valid | slots[s].pending;
end;

function matches(s: Slot; v: Vertex): boolean;
begin
  if !live(s) then
    return false;
  end;
  return slots[s].tag = v;
end;

function mask_empty(m: Mask): boolean;
begin
  return forall s: Slot do !m[s] endforall;
end;

procedure clear_quad(var q: Quad);
begin
  undefine q;
  q.size := 0;
  for s: Slot do
    q.mask[s] := false;
  end;
end;

-- reset

startstate "reset"
begin
  for s: Slot do
    undefine slots[s].tag;
    undefine slots[s].data;
    slots[s].valid := false;
    slots[s].pending := false;
    slots[s].pins := 0;
  end;

  gather_phase := GatherIdle;
  gather_position := 0;
  clear_quad(gather_quad);

  undefine request_queue;
  request_count := 0;
  undefine outstanding;
  outstanding_count := 0;
  undefine read_register;
  read_register.valid := false;
  assembly_count := 0;
  assembly_failed := false;
  undefine fill;
  fill.valid := false;

  undefine memory_queue;
  memory_count := 0;
  memory_beat := 0;

  for e: Entry do
    entries[e].phase := EntryFree;
    clear_quad(entries[e].quad);
    for f: Entry do
      older[e][f] := false;
    end;
  end;
  undefine issue_queue;
  issue_count := 0;
  reader_position := 0;
end;

-- one clock cycle
--
-- Inputs: beat (memory drives a beat of the oldest burst), failed (its response is an
-- error), ready (axi_arready), hold (the operand store is full), and a new quad of
-- size vertices a and b for an idle gather.

ruleset beat: boolean; failed: boolean; ready: boolean; hold: boolean;
        size: Size; a: Vertex; b: Vertex do
  rule "cycle"
    (beat -> memory_count > 0)
    & (failed -> beat)
    & (ready -> (request_count > 0 & outstanding_count < READ_LIMIT))
    & (hold -> issue_count > 0)
    & (size > 0 -> gather_phase = GatherIdle)
    & (size = 2 -> a != b)
    & (size < 2 -> a = b)
  ==>
  var
    event: FillEvent;
    masks_seen: array[Entry] of Mask;
    issue_now: boolean;
    issue_entry: Entry;
    check_slot: Slot;
    read_entry: Entry;
    read_slot: Slot;
    read_vertex: Vertex;
    read_now: boolean;
    read_done: boolean;
    lookup_now: boolean;
    lookup_vertex: Vertex;
    lookup_hit: boolean;
    lookup_slot: Slot;
    lookup_wait: boolean;
    allocate: boolean;
    write_now: boolean;
    write_entry: Entry;
    write_mask: Mask;
    found: boolean;
    request_now: boolean;
    request_slot: Slot;
    next_fill: FillEvent;
  begin
    -- registered fill event of this cycle
    event := fill;

    -- wake: the event clears its slot in every entry
    for e: Entry do
      masks_seen[e] := entries[e].quad.mask;
      if event.valid & entries[e].phase = EntryWaiting then
        masks_seen[e][event.slot] := false;
      end;
    end;

    -- select the oldest entry whose mask is empty
    issue_now := false;
    for e: Entry do
      if entries[e].phase = EntryWaiting & mask_empty(masks_seen[e]) then
        found := true;
        for f: Entry do
          if f != e & entries[f].phase = EntryWaiting & mask_empty(masks_seen[f]) & older[f][e] then
            found := false;
          end;
        end;
        if found then
          issue_now := true;
          issue_entry := e;
        end;
      end;
    end;

    if issue_now then
      for p: Position do
        if p < entries[issue_entry].quad.size then
          check_slot := entries[issue_entry].quad.slot[p];
          assert (!slots[check_slot].pending
                  & !isundefined(slots[check_slot].data)
                  & slots[check_slot].data = entries[issue_entry].quad.vertex[p])
                 | (event.valid & event.slot = check_slot
                    & event.vertex = entries[issue_entry].quad.vertex[p])
            "entry issued before all its fills completed";
        end;
      end;
    end;

    -- vertex reader at the head of the issue queue; a fill write wins the SRAM
    read_now := false;
    read_done := false;
    if issue_count > 0 & !hold & !event.valid then
      read_now := true;
      read_entry := issue_queue[0];
      assert entries[read_entry].phase = EntryIssued "read of an entry that has not issued";
      read_slot := entries[read_entry].quad.slot[reader_position];
      read_vertex := entries[read_entry].quad.vertex[reader_position];
      assert !(event.valid & event.slot = read_slot) "read of a slot in the cycle its fill writes";
      assert !slots[read_slot].pending & !isundefined(slots[read_slot].data)
        "read of a slot before its fill completed";
      assert slots[read_slot].data = read_vertex "read of a slot that holds another vertex";
      read_done := reader_position = entries[read_entry].quad.size - 1;
    end;

    -- gather lookup, one vertex a cycle
    lookup_now := false;
    lookup_wait := false;
    allocate := false;
    if gather_phase = GatherLookup then
      lookup_vertex := gather_quad.vertex[gather_position];
      lookup_hit := false;
      for s: Slot do
        if matches(s, lookup_vertex) then
          lookup_hit := true;
          lookup_slot := s;
        end;
      end;
      if lookup_hit then
        lookup_now := true;
        lookup_wait := slots[lookup_slot].pending & !(event.valid & event.slot = lookup_slot);
      else
        found := false;
        for s: Slot do
          if !found & slots[s].pins = 0 & !slots[s].pending then
            found := true;
            lookup_slot := s;
          end;
        end;
        if found then
          lookup_now := true;
          lookup_wait := true;
          allocate := true;
        end;
      end;
    end;

    -- gather write of a reorder entry
    write_now := false;
    if gather_phase = GatherWrite then
      found := false;
      for e: Entry do
        if !found & entries[e].phase = EntryFree then
          found := true;
          write_entry := e;
        end;
      end;
      if found then
        write_now := true;
        write_mask := gather_quad.mask;
        if event.valid then
          write_mask[event.slot] := false;
        end;
      end;
    end;

    -- address request at the head of the queue
    request_now := ready;
    if request_now then
      request_slot := request_queue[0];
    end;

    -- fetch unit on the registered read channel
    undefine next_fill;
    next_fill.valid := false;
    if read_register.valid then
      assert outstanding_count > 0 "vertex beat without a vertex read";
      assert slots[outstanding[0]].pending "vertex beat for a slot that is not pending";
      assert read_register.vertex = slots[outstanding[0]].tag "burst returned out of request order";
      assert read_register.last = (assembly_count + 1 = BEAT_COUNT) "burst length differs from the request";
      if read_register.last then
        next_fill.valid := true;
        next_fill.slot := outstanding[0];
        next_fill.failed := assembly_failed | read_register.failed;
        next_fill.vertex := read_register.vertex;
      end;
    end;

    -- apply: fill event
    if event.valid then
      slots[event.slot].pending := false;
      slots[event.slot].valid := !event.failed;
      slots[event.slot].data := event.vertex;
    end;
    for e: Entry do
      if entries[e].phase = EntryWaiting then
        entries[e].quad.mask := masks_seen[e];
      end;
    end;

    -- apply: issue
    if issue_now then
      entries[issue_entry].phase := EntryIssued;
    end;

    -- apply: reader and unpin
    if read_done then
      for p: Position do
        if p < entries[read_entry].quad.size then
          slots[entries[read_entry].quad.slot[p]].pins := slots[entries[read_entry].quad.slot[p]].pins - 1;
        end;
      end;
      entries[read_entry].phase := EntryFree;
      clear_quad(entries[read_entry].quad);
      for f: Entry do
        older[read_entry][f] := false;
        older[f][read_entry] := false;
      end;
      for i := 1 to ENTRY_COUNT - 1 do
        if i < issue_count then
          issue_queue[i - 1] := issue_queue[i];
        end;
      end;
      undefine issue_queue[issue_count - 1];
      issue_count := issue_count - 1;
      reader_position := 0;
    elsif read_now then
      reader_position := reader_position + 1;
    end;
    if issue_now then
      issue_queue[issue_count] := issue_entry;
      issue_count := issue_count + 1;
    end;

    -- apply: gather mask sees the fill of a lookup already made
    if event.valid & gather_phase != GatherIdle then
      gather_quad.mask[event.slot] := false;
    end;

    -- apply: lookup
    if lookup_now then
      if allocate then
        slots[lookup_slot].tag := lookup_vertex;
        slots[lookup_slot].valid := false;
        slots[lookup_slot].pending := true;
        request_queue[request_count] := lookup_slot;
        request_count := request_count + 1;
      end;
      slots[lookup_slot].pins := slots[lookup_slot].pins + 1;
      gather_quad.slot[gather_position] := lookup_slot;
      if lookup_wait then
        gather_quad.mask[lookup_slot] := true;
      end;
      if gather_position = gather_quad.size - 1 then
        gather_phase := GatherWrite;
        gather_position := 0;
      else
        gather_position := gather_position + 1;
      end;
    end;

    -- apply: entry write, youngest entry
    if write_now then
      entries[write_entry].phase := EntryWaiting;
      entries[write_entry].quad := gather_quad;
      entries[write_entry].quad.mask := write_mask;
      for f: Entry do
        older[write_entry][f] := false;
        older[f][write_entry] := f != write_entry & entries[f].phase != EntryFree;
      end;
      gather_phase := GatherIdle;
      clear_quad(gather_quad);
    end;

    -- apply: new quad from the walker
    if size > 0 then
      gather_quad.size := size;
      gather_quad.vertex[0] := a;
      if size = 2 then
        gather_quad.vertex[1] := b;
      end;
      gather_phase := GatherLookup;
      gather_position := 0;
    end;

    -- apply: fetch unit
    if read_register.valid then
      assembly_count := assembly_count + 1;
      assembly_failed := assembly_failed | read_register.failed;
      if read_register.last then
        assembly_count := 0;
        assembly_failed := false;
        for i := 1 to READ_LIMIT - 1 do
          if i < outstanding_count then
            outstanding[i - 1] := outstanding[i];
          end;
        end;
        undefine outstanding[outstanding_count - 1];
        outstanding_count := outstanding_count - 1;
      end;
    end;
    fill := next_fill;

    -- apply: memory drives the next beat into the port register
    undefine read_register;
    read_register.valid := false;
    if beat then
      read_register.valid := true;
      read_register.failed := failed;
      read_register.vertex := memory_queue[0];
      memory_beat := memory_beat + 1;
      read_register.last := memory_beat = BEAT_COUNT;
      if read_register.last then
        memory_beat := 0;
        for i := 1 to READ_LIMIT - 1 do
          if i < memory_count then
            memory_queue[i - 1] := memory_queue[i];
          end;
        end;
        undefine memory_queue[memory_count - 1];
        memory_count := memory_count - 1;
      end;
    end;

    -- apply: address handshake
    if request_now then
      memory_queue[memory_count] := slots[request_slot].tag;
      memory_count := memory_count + 1;
      outstanding[outstanding_count] := request_slot;
      outstanding_count := outstanding_count + 1;
      for i := 1 to SLOT_COUNT - 1 do
        if i < request_count then
          request_queue[i - 1] := request_queue[i];
        end;
      end;
      undefine request_queue[request_count - 1];
      request_count := request_count - 1;
    end;
  end;
end;

-- ownership and wake-up

function holds(q: Quad; count: Size; s: Slot): boolean;
begin
  for p: Position do
    if p < count then
      if q.slot[p] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function gathered(): Size;
begin
  if gather_phase = GatherLookup then
    return gather_position;
  elsif gather_phase = GatherWrite then
    return gather_quad.size;
  end;
  return 0;
end;

function holders(s: Slot): PinCount;
var count: PinCount;
begin
  count := 0;
  for e: Entry do
    if entries[e].phase != EntryFree then
      if holds(entries[e].quad, entries[e].quad.size, s) then
        count := count + 1;
      end;
    end;
  end;
  if holds(gather_quad, gathered(), s) then
    count := count + 1;
  end;
  return count;
end;

function fills_in_flight(s: Slot): 0..SLOT_COUNT + READ_LIMIT + 1;
var count: 0..SLOT_COUNT + READ_LIMIT + 1;
begin
  count := 0;
  for i := 0 to SLOT_COUNT - 1 do
    if i < request_count then
      if request_queue[i] = s then
        count := count + 1;
      end;
    end;
  end;
  for i := 0 to READ_LIMIT - 1 do
    if i < outstanding_count then
      if outstanding[i] = s then
        count := count + 1;
      end;
    end;
  end;
  if fill.valid then
    if fill.slot = s then
      count := count + 1;
    end;
  end;
  return count;
end;

function held_vertex_kept(q: Quad; count: Size): boolean;
begin
  for p: Position do
    if p < count then
      if slots[q.slot[p]].tag != q.vertex[p] then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "pin count equals the quads that hold the slot"
  forall s: Slot do slots[s].pins = holders(s) endforall;

invariant "a pending slot has exactly one fill in flight"
  forall s: Slot do
    fills_in_flight(s) = (slots[s].pending ? 1 : 0)
  endforall;

invariant "a held slot keeps the vertex of its quad"
  (forall e: Entry do
     entries[e].phase != EntryFree -> held_vertex_kept(entries[e].quad, entries[e].quad.size)
   endforall)
  & held_vertex_kept(gather_quad, gathered());

invariant "a vertex is live in at most one slot"
  forall s: Slot do
    forall t: Slot do
      (s != t & live(s) & live(t)) -> slots[s].tag != slots[t].tag
    endforall
  endforall;

invariant "a waited slot is pending"
  (forall e: Entry do
     forall s: Slot do
       (entries[e].phase = EntryWaiting & entries[e].quad.mask[s]) -> slots[s].pending
     endforall
   endforall)
  & (forall s: Slot do gather_quad.mask[s] -> slots[s].pending endforall);

-- progress

ruleset e: Entry do
  liveness "every entry leaves the reorder buffer"
    entries[e].phase = EntryFree;
end;

liveness "the gather finishes its quad"
  gather_phase = GatherIdle;
