-- Vertex fill protocol messages

const
  SLOT_COUNT: 2;
  VERTEX_COUNT: 3;
  ENTRY_COUNT: 2;
  READ_LIMIT: 2;
  BEAT_COUNT: 2;
  QUAD_SIZE: 2;

type
  Slot: scalarset(SLOT_COUNT);
  Vertex: scalarset(VERTEX_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Position: 0..QUAD_SIZE - 1;
  Size: 1..QUAD_SIZE;
  PinCount: 0..ENTRY_COUNT + 1;
  BeatCount: 0..BEAT_COUNT;
  ReadCount: 0..READ_LIMIT;
  SlotCount: 0..SLOT_COUNT;
  EntryCount: 0..ENTRY_COUNT;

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
    mask: array[Slot] of boolean;
  end;

  GatherPhase: enum {GatherIdle, GatherLookup, GatherWrite};
  EntryPhase: enum {EntryFree, EntryWaiting, EntryIssued};
  IndexPhase: enum {IndexIdle, IndexRequest, IndexOutstanding};
  ReaderPhase: enum {ReaderRead, ReaderUnpin};

  Address: record
    valid: boolean;
    id: 0..1;
    vertex: Vertex;
  end;

  Response: record
    valid: boolean;
    id: 0..1;
    last: boolean;
    failed: boolean;
    vertex: Vertex;
  end;

  Completion: record
    valid: boolean;
    slot: Slot;
    failed: boolean;
    vertex: Vertex;
  end;

  Wake: record
    valid: boolean;
    slot: Slot;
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
  assembly_count: BeatCount;
  assembly_error: boolean;
  index_phase: IndexPhase;

  address_channel: Address;
  read_channel: Response;
  completion: Completion;
  wake: Wake;

  memory_queue: array[0..READ_LIMIT - 1] of Vertex;
  memory_count: ReadCount;
  memory_beat: BeatCount;
  memory_index: boolean;

  entries: array[Entry] of EntryState;
  issue_queue: array[0..ENTRY_COUNT - 1] of Entry;
  issue_count: EntryCount;
  reader_phase: ReaderPhase;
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

function cached(v: Vertex): boolean;
begin
  return exists s: Slot do matches(s, v) endexists;
end;

function mask_empty(q: Quad): boolean;
begin
  return forall s: Slot do !q.mask[s] endforall;
end;

function free_entries(): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: Entry do
    if entries[e].phase = EntryFree then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_quad(var q: Quad);
begin
  undefine q;
  for s: Slot do
    q.mask[s] := false;
  end;
end;

procedure advance_gather();
begin
  if gather_position = gather_quad.size - 1 then
    gather_phase := GatherWrite;
    gather_position := 0;
  else
    gather_position := gather_position + 1;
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
  assembly_count := 0;
  assembly_error := false;
  index_phase := IndexIdle;

  undefine address_channel;
  address_channel.valid := false;
  undefine read_channel;
  read_channel.valid := false;
  undefine completion;
  completion.valid := false;
  undefine wake;
  wake.valid := false;

  undefine memory_queue;
  memory_count := 0;
  memory_beat := 0;
  memory_index := false;

  for e: Entry do
    entries[e].phase := EntryFree;
    clear_quad(entries[e].quad);
  end;
  undefine issue_queue;
  issue_count := 0;
  reader_phase := ReaderRead;
  reader_position := 0;
end;

-- walker

ruleset a: Vertex do
  rule "walker sends a quad of one vertex"
    gather_phase = GatherIdle
  ==>
  begin
    gather_quad.size := 1;
    gather_quad.vertex[0] := a;
    gather_phase := GatherLookup;
  end;
end;

ruleset a: Vertex; b: Vertex do
  rule "walker sends a quad of two vertices"
    gather_phase = GatherIdle & a != b
  ==>
  begin
    gather_quad.size := 2;
    gather_quad.vertex[0] := a;
    gather_quad.vertex[1] := b;
    gather_phase := GatherLookup;
  end;
end;

rule "walker misses in the index cache"
  index_phase = IndexIdle
==>
begin
  index_phase := IndexRequest;
end;

-- gather

ruleset s: Slot do
  rule "lookup hits"
    gather_phase = GatherLookup & matches(s, gather_quad.vertex[gather_position])
  ==>
  begin
    slots[s].pins := slots[s].pins + 1;
    gather_quad.slot[gather_position] := s;
    if slots[s].pending then
      gather_quad.mask[s] := true;
    end;
    advance_gather();
  end;

  rule "lookup misses and allocates"
    gather_phase = GatherLookup
    & !cached(gather_quad.vertex[gather_position])
    & slots[s].pins = 0
    & !slots[s].pending
  ==>
  begin
    slots[s].tag := gather_quad.vertex[gather_position];
    slots[s].valid := false;
    slots[s].pending := true;
    slots[s].pins := 1;
    request_queue[request_count] := s;
    request_count := request_count + 1;
    gather_quad.slot[gather_position] := s;
    gather_quad.mask[s] := true;
    advance_gather();
  end;
end;

ruleset e: Entry do
  rule "gather writes a reorder entry"
    gather_phase = GatherWrite & entries[e].phase = EntryFree
  ==>
  begin
    entries[e].phase := EntryWaiting;
    entries[e].quad := gather_quad;
    gather_phase := GatherIdle;
    clear_quad(gather_quad);
  end;
end;

-- fetch unit requests

rule "fetch sends a vertex read"
  !address_channel.valid & request_count > 0 & outstanding_count < READ_LIMIT
==>
var s: Slot;
begin
  s := request_queue[0];
  address_channel.valid := true;
  address_channel.id := 0;
  address_channel.vertex := slots[s].tag;
  outstanding[outstanding_count] := s;
  outstanding_count := outstanding_count + 1;
  for i := 1 to SLOT_COUNT - 1 do
    if i < request_count then
      request_queue[i - 1] := request_queue[i];
    end;
  end;
  undefine request_queue[request_count - 1];
  request_count := request_count - 1;
end;

rule "fetch sends an index read"
  !address_channel.valid & index_phase = IndexRequest
==>
begin
  address_channel.valid := true;
  address_channel.id := 1;
  undefine address_channel.vertex;
  index_phase := IndexOutstanding;
end;

-- memory

rule "memory accepts a read"
  address_channel.valid
==>
begin
  if address_channel.id = 0 then
    memory_queue[memory_count] := address_channel.vertex;
    memory_count := memory_count + 1;
  else
    assert !memory_index "second index read outstanding";
    memory_index := true;
  end;
  undefine address_channel;
  address_channel.valid := false;
end;

ruleset failed: boolean do
  rule "memory sends a vertex beat"
    !read_channel.valid & memory_count > 0
  ==>
  begin
    read_channel.valid := true;
    read_channel.id := 0;
    read_channel.failed := failed;
    read_channel.vertex := memory_queue[0];
    memory_beat := memory_beat + 1;
    read_channel.last := memory_beat = BEAT_COUNT;
    if read_channel.last then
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
end;

rule "memory sends an index beat"
  !read_channel.valid & memory_index
==>
begin
  read_channel.valid := true;
  read_channel.id := 1;
  read_channel.last := true;
  read_channel.failed := false;
  undefine read_channel.vertex;
  memory_index := false;
end;

-- fetch unit responses

rule "fetch takes an index beat"
  read_channel.valid & read_channel.id = 1
==>
begin
  if index_phase != IndexOutstanding then
    error "index beat without an index read";
  end;
  index_phase := IndexIdle;
  undefine read_channel;
  read_channel.valid := false;
end;

rule "fetch takes a vertex beat"
  read_channel.valid & read_channel.id = 0 & (!read_channel.last | !completion.valid)
==>
var s: Slot;
begin
  if outstanding_count = 0 then
    error "vertex beat without a vertex read";
  end;
  s := outstanding[0];
  assert slots[s].pending "vertex beat for a slot that is not pending";
  assert read_channel.vertex = slots[s].tag "burst returned out of request order";

  assembly_count := assembly_count + 1;
  assembly_error := assembly_error | read_channel.failed;
  if read_channel.last != (assembly_count = BEAT_COUNT) then
    error "burst length differs from the request";
  end;

  if read_channel.last then
    completion.valid := true;
    completion.slot := s;
    completion.failed := assembly_error;
    completion.vertex := read_channel.vertex;
    assembly_count := 0;
    assembly_error := false;
    for i := 1 to READ_LIMIT - 1 do
      if i < outstanding_count then
        outstanding[i - 1] := outstanding[i];
      end;
    end;
    undefine outstanding[outstanding_count - 1];
    outstanding_count := outstanding_count - 1;
  end;

  undefine read_channel;
  read_channel.valid := false;
end;

-- vertex tags

rule "tags complete a fill"
  completion.valid & !wake.valid
==>
var s: Slot;
begin
  s := completion.slot;
  if !slots[s].pending then
    error "fill completion for a slot that is not pending";
  end;
  slots[s].data := completion.vertex;
  slots[s].pending := false;
  slots[s].valid := !completion.failed;
  wake.valid := true;
  wake.slot := s;
  undefine completion;
  completion.valid := false;
end;

-- reorder buffer

rule "reorder buffer takes a wake"
  wake.valid
==>
begin
  if slots[wake.slot].pending then
    error "wake for a slot that is pending again";
  end;
  for e: Entry do
    if entries[e].phase != EntryFree then
      entries[e].quad.mask[wake.slot] := false;
    end;
  end;
  if gather_phase != GatherIdle then
    gather_quad.mask[wake.slot] := false;
  end;
  undefine wake;
  wake.valid := false;
end;

ruleset e: Entry do
  rule "reorder buffer issues an entry"
    entries[e].phase = EntryWaiting & mask_empty(entries[e].quad)
  ==>
  begin
    entries[e].phase := EntryIssued;
    issue_queue[issue_count] := e;
    issue_count := issue_count + 1;
  end;
end;

-- vertex reader

rule "reader reads a slot"
  issue_count > 0 & reader_phase = ReaderRead
==>
var e: Entry;
    s: Slot;
    v: Vertex;
begin
  e := issue_queue[0];
  if entries[e].phase != EntryIssued then
    error "read of an entry that has not issued";
  end;
  s := entries[e].quad.slot[reader_position];
  v := entries[e].quad.vertex[reader_position];
  if slots[s].pending | isundefined(slots[s].data) then
    error "read of a slot before its fill completed";
  end;
  assert slots[s].tag = v & slots[s].data = v "read of a slot that holds another vertex";

  if reader_position = entries[e].quad.size - 1 then
    reader_phase := ReaderUnpin;
    reader_position := 0;
  else
    reader_position := reader_position + 1;
  end;
end;

rule "reader unpins the slots"
  issue_count > 0 & reader_phase = ReaderUnpin
==>
var e: Entry;
    s: Slot;
begin
  e := issue_queue[0];
  for p := 0 to QUAD_SIZE - 1 do
    if p < entries[e].quad.size then
      s := entries[e].quad.slot[p];
      if slots[s].pins = 0 then
        error "unpin of a slot that no quad pins";
      end;
      slots[s].pins := slots[s].pins - 1;
    end;
  end;

  entries[e].phase := EntryFree;
  clear_quad(entries[e].quad);
  for i := 1 to ENTRY_COUNT - 1 do
    if i < issue_count then
      issue_queue[i - 1] := issue_queue[i];
    end;
  end;
  undefine issue_queue[issue_count - 1];
  issue_count := issue_count - 1;
  reader_phase := ReaderRead;
end;

-- ownership

function holds(q: Quad; count: 0..QUAD_SIZE; s: Slot): boolean;
begin
  return exists p: Position do p < count & q.slot[p] = s endexists;
end;

function gathered(): 0..QUAD_SIZE;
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
  if completion.valid then
    if completion.slot = s then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "pin count equals the quads that hold the slot"
  forall s: Slot do slots[s].pins = holders(s) endforall;

invariant "a pending slot has exactly one fill in flight"
  forall s: Slot do
    fills_in_flight(s) = (slots[s].pending ? 1 : 0)
  endforall;

invariant "a held slot keeps the vertex of its quad"
  forall e: Entry do
    entries[e].phase != EntryFree ->
      forall p: Position do
        p < entries[e].quad.size -> slots[entries[e].quad.slot[p]].tag = entries[e].quad.vertex[p]
      endforall
  endforall
  & forall p: Position do
      p < gathered() -> slots[gather_quad.slot[p]].tag = gather_quad.vertex[p]
    endforall;

invariant "a vertex is live in at most one slot"
  forall s: Slot do
    forall t: Slot do
      (s != t & live(s) & live(t)) -> slots[s].tag != slots[t].tag
    endforall
  endforall;

invariant "a waited slot is pending or its wake is in flight"
  forall e: Entry do
    forall s: Slot do
      (entries[e].phase != EntryFree & entries[e].quad.mask[s]) ->
        (slots[s].pending | (wake.valid & wake.slot = s))
    endforall
  endforall;

-- progress

liveness "every quad drains"
  gather_phase = GatherIdle & free_entries() = ENTRY_COUNT & index_phase = IndexIdle;
