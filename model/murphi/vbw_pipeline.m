-- Slice pipeline Q1 to Q8, one rule firing per core clock cycle

const
  -- With DEEP every block has a cache index of its own, so three quads fit in
  -- Q2 to Q5 and a fourth waits in Q1. Without it blocks 0 and 2 share an
  -- index, and tag misses evict.
  DEEP : false;

  BLOCK_COUNT : 3;
  INDEX_COUNT : DEEP ? 3 : 2;
  ENTRY_COUNT : DEEP ? 2 : 1;
  REPLAY_SIZE : 4;
  VISIBLE_LIMIT : 8;

  -- A lazy buffer may hold back the drain of a bank pair, as it would behind
  -- a record for a bank or set that the model leaves out, but never while Q1
  -- or the miss unit waits for it. The deep run drains eagerly to stay under
  -- five minutes.
  LAZY_DRAIN : !DEEP;
  HOLD_LIMIT : LAZY_DRAIN ? 1 : 0;

  -- The design has ten entries. Three still fill up with records and
  -- reservations, so Q1 waits for an entry.
  BUFFER_SIZE : 3;

type
  BlockId : 0..BLOCK_COUNT-1;
  IndexId : 0..INDEX_COUNT-1;
  BankId : 0..2;
  PairId : 0..1;
  EntryId : 0..ENTRY_COUNT-1;
  BufferCount : 0..BUFFER_SIZE;
  ReplayCount : 0..REPLAY_SIZE;
  Age : 0..VISIBLE_LIMIT;
  Ahead : 0..REPLAY_SIZE+1;

  RecordState : enum { Invalid, Uniform, Refined };
  Choice : enum { RejectChoice, SummaryChoice, SampleChoice };
  Outcome : enum { Reject, Rewrite, Allocate, Collapse, PerSample, TagMiss };
  MissState : enum { NoMiss, Draining };

  -- One bit of data a copy: current until a quad changes the block elsewhere
  Summary : record
    state : RecordState;
    tag : BlockId;
    dirty : boolean;
    ptr : EntryId;
    current : boolean;
  end;

  Quad : record
    valid : boolean;
    block : BlockId;
    ahead : Ahead;
    probed : boolean;
    probe : Summary;
    captured : boolean;
    rec : Summary;
    outcome : Outcome;
    age : Age;
  end;

  RowWrite : record
    valid : boolean;
    entry : EntryId;
    block : BlockId;
  end;

  Memory : record
    state : RecordState;
    record_current : boolean;
    row_current : boolean;
  end;

var
  even : boolean;
  q1 : Quad;
  q2 : Quad;
  q3 : Quad;
  q4 : Quad;
  q5 : Quad;
  q6 : RowWrite;
  q7 : RowWrite;
  q8 : RowWrite;

  cache : array [IndexId] of Summary;
  read_data : Summary;
  read_index : IndexId;

  buffer_count : BufferCount;
  buffer : array [0..BUFFER_SIZE-1] of Summary;
  buffer_free : BufferCount;

  free : array [EntryId] of boolean;
  owner : array [EntryId] of BlockId;
  row_current : array [EntryId] of boolean;

  replay_count : ReplayCount;
  replay : array [0..REPLAY_SIZE-1] of Quad;
  miss : MissState;
  miss_block : BlockId;
  miss_tag : boolean;

  memory : array [BlockId] of Memory;
  latest_state : array [BlockId] of RecordState;

-- Block placement

-- Blocks 0 and 2 share bank 0, in one set without DEEP and in two with it
function index_of(b : BlockId) : IndexId;
begin
  if DEEP then
    return b;
  end;
  if b = 1 then
    return 1;
  end;
  return 0;
end;

-- Block 1 has bank 1 without DEEP, which shares the drain of bank 0, and
-- bank 2 with DEEP, which has the other drain
function bank_of(i : IndexId) : BankId;
begin
  if i = 1 then
    return DEEP ? 2 : 1;
  end;
  return 0;
end;

function pair_of(i : IndexId) : PairId;
begin
  return bank_of(i) / 2;
end;

-- Pipeline state queries

function slot_user(o : Outcome) : boolean;
begin
  return o = Allocate | o = Collapse | o = PerSample;
end;

function free_entries() : 0..ENTRY_COUNT;
var n : 0..ENTRY_COUNT;
begin
  n := 0;
  for e : EntryId do
    if free[e] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Allocation at Q4 counts the pick that Q5 makes in the same cycle
function exhausted() : boolean;
var picks : 0..1;
begin
  if !q4.valid then
    return false;
  end;
  if q4.outcome != Allocate then
    return false;
  end;
  picks := 0;
  if q5.valid then
    if q5.outcome = Allocate then
      picks := 1;
    end;
  end;
  return free_entries() <= picks;
end;

function miss_at_q4() : boolean;
begin
  if !q4.valid then
    return false;
  end;
  return q4.outcome = TagMiss | exhausted();
end;

-- A slot user enters Q5 only in an even cycle
function q4_holds() : boolean;
begin
  if !q4.valid then
    return false;
  end;
  return slot_user(q4.outcome) & even;
end;

function reservations() : 0..4;
var n : 0..4;
begin
  n := 0;
  if q2.valid then n := n + 1; end;
  if q3.valid then n := n + 1; end;
  if q4.valid then n := n + 1; end;
  if q5.valid then n := n + 1; end;
  return n;
end;

function same_index_in_flight(i : IndexId) : boolean;
begin
  return (q2.valid & index_of(q2.block) = i) | (q3.valid & index_of(q3.block) = i)
       | (q4.valid & index_of(q4.block) = i);
end;

function q1_moves() : boolean;
begin
  if !q1.valid | miss_at_q4() | q4_holds() then
    return false;
  end;
  if same_index_in_flight(index_of(q1.block)) then
    return false;
  end;
  return buffer_free > 0;
end;

function q1_accepts() : boolean;
begin
  return miss = NoMiss & !miss_at_q4() & (!q1.valid | q1_moves());
end;

function buffer_waited() : boolean;
begin
  return miss = Draining | (q1.valid & buffer_free = 0);
end;

function q3_enters_q4() : boolean;
begin
  return q3.valid & !miss_at_q4() & !q4_holds();
end;

-- Write buffer lookup and drain pick

-- A record replaces the buffered one of its index, so at most one matches
function probe_buffer(i : IndexId; var found : Summary) : boolean;
begin
  for slot := 0 to BUFFER_SIZE-1 do
    if slot < buffer_count then
      if index_of(buffer[slot].tag) = i then
        found := buffer[slot];
        return true;
      end;
    end;
  end;
  return false;
end;

function q2_reads(k : BankId) : boolean;
begin
  return q2.valid & bank_of(index_of(q2.block)) = k;
end;

-- Lowest slot of pair p whose bank Q2 is not reading, BUFFER_SIZE if none
function drain_pick(p : PairId) : BufferCount;
begin
  for slot := 0 to BUFFER_SIZE-1 do
    if slot < buffer_count then
      if pair_of(index_of(buffer[slot].tag)) = p & !q2_reads(bank_of(index_of(buffer[slot].tag))) then
        return slot;
      end;
    end;
  end;
  return BUFFER_SIZE;
end;

function can_drain(p : PairId) : boolean;
begin
  return drain_pick(p) < BUFFER_SIZE;
end;

-- Copies held by the pipeline, for the properties

function visible_record(b : BlockId; var found : Summary) : boolean;
begin
  for i := BUFFER_SIZE-1 to 0 by -1 do
    if i < buffer_count then
      if buffer[i].tag = b then
        found := buffer[i];
        return true;
      end;
    end;
  end;
  if cache[index_of(b)].state != Invalid then
    if cache[index_of(b)].tag = b then
      found := cache[index_of(b)];
      return true;
    end;
  end;
  return false;
end;

function visible_refined(b : BlockId; e : EntryId) : boolean;
var found : Summary;
begin
  undefine found;
  if !visible_record(b, found) then
    return false;
  end;
  if found.state != Refined then
    return false;
  end;
  return found.ptr = e;
end;

function has_current_record(b : BlockId) : boolean;
begin
  if memory[b].record_current then
    return true;
  end;
  if cache[index_of(b)].state != Invalid then
    if cache[index_of(b)].tag = b & cache[index_of(b)].current then
      return true;
    end;
  end;
  for i := 0 to BUFFER_SIZE-1 do
    if i < buffer_count then
      if buffer[i].tag = b & buffer[i].current then
        return true;
      end;
    end;
  end;
  return false;
end;

function has_current_row(b : BlockId) : boolean;
begin
  if !isundefined(memory[b].row_current) then
    if memory[b].row_current then
      return true;
    end;
  end;
  for e : EntryId do
    if !free[e] then
      if owner[e] = b & row_current[e] then
        return true;
      end;
    end;
  end;
  return (q6.valid & q6.block = b) | (q7.valid & q7.block = b) | (q8.valid & q8.block = b);
end;

-- A quad changed the record of b, so every other copy of it is old
procedure supersede_record(b : BlockId);
begin
  memory[b].record_current := false;
  if cache[index_of(b)].state != Invalid then
    if cache[index_of(b)].tag = b then
      cache[index_of(b)].current := false;
    end;
  end;
  for i := 0 to BUFFER_SIZE-1 do
    if i < buffer_count then
      if buffer[i].tag = b then
        buffer[i].current := false;
      end;
    end;
  end;
end;

procedure clear_quad(var q : Quad);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_row_write(var w : RowWrite);
begin
  undefine w;
  w.valid := false;
end;

-- A record for an index already buffered replaces that entry and gives back
-- its reservation. The cycle's drains are done first, so an entry that drains
-- in this cycle is not replaced.
procedure push_record(b : BlockId; state : RecordState; ptr : EntryId);
var slot : BufferCount;
begin
  supersede_record(b);
  slot := buffer_count;
  for i := 0 to BUFFER_SIZE-1 do
    if i < buffer_count then
      if index_of(buffer[i].tag) = index_of(b) then
        slot := i;
      end;
    end;
  end;
  if slot < buffer_count then
    buffer_free := buffer_free + 1;
  else
    assert buffer_count < BUFFER_SIZE "write buffer overflow";
    buffer_count := buffer_count + 1;
  end;
  alias r : buffer[slot] do
    r.state := state;
    r.tag := b;
    r.dirty := true;
    if state = Refined then
      r.ptr := ptr;
    else
      undefine r.ptr;
    end;
    r.current := true;
  end;
end;

-- Miss unit

procedure write_back(b : BlockId);
begin
  alias r : cache[index_of(b)] do
    assert r.state != Invalid & r.tag = b "victim is not in the bank";
    if r.dirty then
      memory[b].state := r.state;
      memory[b].record_current := r.current;
    end;
    if r.state = Refined then
      assert !free[r.ptr] & owner[r.ptr] = b "victim row owned by another block";
      if r.dirty then
        memory[b].row_current := row_current[r.ptr];
      end;
      free[r.ptr] := true;
      undefine owner[r.ptr];
      undefine row_current[r.ptr];
    end;
    undefine r;
    r.state := Invalid;
  end;
end;

function lowest_used() : EntryId;
begin
  for e : EntryId do
    if !free[e] then
      return e;
    end;
  end;
  error "no entry in use";
end;

function lowest_free() : EntryId;
begin
  for e : EntryId do
    if free[e] then
      return e;
    end;
  end;
  error "no free entry";
end;

procedure fill(b : BlockId);
var e : EntryId;
begin
  assert memory[b].record_current "fill returns a stale record";
  alias r : cache[index_of(b)] do
    r.state := memory[b].state;
    r.tag := b;
    r.dirty := false;
    r.current := true;
    undefine r.ptr;
    if memory[b].state = Refined then
      -- A refined fill needs an entry of its own, so it may evict a second block
      if free_entries() = 0 then
        write_back(owner[lowest_used()]);
      end;
      e := lowest_free();
      assert !isundefined(memory[b].row_current) & memory[b].row_current "fill returns a stale row";
      free[e] := false;
      owner[e] := b;
      row_current[e] := true;
      r.ptr := e;
    end;
  end;
end;

-- The pipeline is empty and the buffer drained, so no quad names the victim
procedure resolve_miss(b : BlockId; tag_miss : boolean);
begin
  if tag_miss then
    if cache[index_of(b)].state != Invalid then
      write_back(cache[index_of(b)].tag);
    end;
    fill(b);
  elsif free_entries() = 0 then
    write_back(owner[lowest_used()]);
  end;
end;

procedure restart_quad(var q : Quad);
begin
  undefine q.probed;
  undefine q.probe;
  undefine q.captured;
  undefine q.rec;
  undefine q.outcome;
  undefine q.age;
end;

procedure add_replay(q : Quad);
begin
  if q.valid then
    assert replay_count < REPLAY_SIZE "replay buffer overflow";
    replay[replay_count] := q;
    restart_quad(replay[replay_count]);
    replay_count := replay_count + 1;
  end;
end;

procedure age_quad(var q : Quad);
begin
  if q.valid then
    if q.age < VISIBLE_LIMIT then
      q.age := q.age + 1;
    end;
  end;
end;

function pick_outcome(q : Quad; choice : Choice) : Outcome;
begin
  if q.rec.state = Invalid then
    return TagMiss;
  end;
  if q.rec.tag != q.block then
    return TagMiss;
  end;
  if choice = RejectChoice then
    return Reject;
  end;
  if q.rec.state = Uniform then
    if choice = SummaryChoice then
      return Rewrite;
    end;
    return Allocate;
  end;
  if choice = SummaryChoice then
    return Collapse;
  end;
  return PerSample;
end;

function same_block_count(b : BlockId; x2 : Quad; x3 : Quad; x4 : Quad; x5 : Quad) : Ahead;
var n : Ahead;
begin
  n := 0;
  if x2.valid then if x2.block = b then n := n + 1; end; end;
  if x3.valid then if x3.block = b then n := n + 1; end; end;
  if x4.valid then if x4.block = b then n := n + 1; end; end;
  if x5.valid then if x5.block = b then n := n + 1; end; end;
  return n;
end;

procedure finish_quad(var q : Quad; b : BlockId);
begin
  if q.valid then
    if q.block = b then
      q.ahead := q.ahead - 1;
    end;
  end;
end;

-- Q5 outcome: the new record goes into the write buffer
procedure take_effect(var row_op : RowWrite);
begin
  alias q : q5 do
    assert q.ahead = 0 "quad takes effect ahead of an older quad of its block";
    if q.outcome != Reject then
      assert q.rec.current & q.rec.state = latest_state[q.block] "outcome taken on an old record";
      assert q.age < VISIBLE_LIMIT "record visible too late";
    end;
    if slot_user(q.outcome) then
      assert even "row slot taken in an odd cycle";
    end;
    switch q.outcome
    case Reject:
      buffer_free := buffer_free + 1;
    case Rewrite:
      push_record(q.block, Uniform, 0);
      latest_state[q.block] := Uniform;
    case Allocate:
      assert free_entries() > 0 "allocation finds no free entry";
      row_op.valid := true;
      row_op.entry := lowest_free();
      row_op.block := q.block;
      free[row_op.entry] := false;
      owner[row_op.entry] := q.block;
      row_current[row_op.entry] := false;
      memory[q.block].row_current := false;
      push_record(q.block, Refined, row_op.entry);
      latest_state[q.block] := Refined;
    case Collapse:
      assert !free[q.rec.ptr] & owner[q.rec.ptr] = q.block "collapse of an entry the block does not own";
      free[q.rec.ptr] := true;
      undefine owner[q.rec.ptr];
      undefine row_current[q.rec.ptr];
      push_record(q.block, Uniform, 0);
      latest_state[q.block] := Uniform;
    case PerSample:
      assert !free[q.rec.ptr] & owner[q.rec.ptr] = q.block "merge into an entry the block does not own";
      assert row_current[q.rec.ptr] "row read before an older write of its block";
      row_current[q.rec.ptr] := false;
      row_op.valid := true;
      row_op.entry := q.rec.ptr;
      row_op.block := q.block;
      memory[q.block].row_current := false;
      push_record(q.block, Refined, q.rec.ptr);
    else
      error "miss reached Q5";
    end;
  end;
end;

-- One core clock cycle

ruleset arrival : 0..BLOCK_COUNT; choice : Choice; hold01 : 0..HOLD_LIMIT; hold23 : 0..HOLD_LIMIT do
  rule "cycle"
    (hold01 = 1 -> (can_drain(0) & !buffer_waited()))
    & (hold23 = 1 -> (can_drain(1) & !buffer_waited()))
    & (choice = RejectChoice | q3_enters_q4())
    & (arrival = BLOCK_COUNT | (replay_count = 0 & q1_accepts()))
  ==>
  var
    flush : boolean;
    hold4 : boolean;
    move1 : boolean;
    found : Summary;
    picks : array [PairId] of BufferCount;
    kept : BufferCount;
    remaining : array [0..BUFFER_SIZE-1] of Summary;
    n1 : Quad;
    n2 : Quad;
    n3 : Quad;
    n4 : Quad;
    n5 : Quad;
    n6 : RowWrite;
    older : ReplayCount;
    older_quads : array [0..REPLAY_SIZE-1] of Quad;
  begin
    flush := miss_at_q4();
    hold4 := q4_holds();
    move1 := q1_moves();
    picks[0] := BUFFER_SIZE;
    picks[1] := BUFFER_SIZE;
    if hold01 = 0 then
      picks[0] := drain_pick(0);
    end;
    if hold23 = 0 then
      picks[1] := drain_pick(1);
    end;
    clear_quad(n1);
    clear_quad(n2);
    clear_quad(n3);
    clear_quad(n4);
    clear_quad(n5);
    clear_row_write(n6);

    -- Q3 record from the lookup or from the previous cycle's read
    if q3.valid & !q3.captured then
      if q3.probed then
        q3.rec := q3.probe;
      else
        assert !isundefined(read_index) "record taken without a read in the cycle before";
        assert !isundefined(read_data.state) "record taken from read data after a write cycle";
        assert read_index = index_of(q3.block) "record taken from another read";
        q3.rec := read_data;
      end;
      q3.captured := true;
      undefine q3.probe;
      undefine q3.probed;
    end;

    -- Row write at Q8
    if q8.valid then
      assert !free[q8.entry] & owner[q8.entry] = q8.block "row write into an entry the block does not own";
      row_current[q8.entry] := true;
    end;

    -- Q2 bank read and buffer lookup, in every cycle it holds a quad. The
    -- read data can be used only in the next cycle.
    undefine read_data;
    undefine read_index;
    if q2.valid then
      read_index := index_of(q2.block);
      read_data := cache[read_index];
      undefine found;
      q2.probed := probe_buffer(read_index, found);
      if q2.probed then
        q2.probe := found;
      else
        undefine q2.probe;
      end;
    end;

    -- Drains, one a bank pair. A drain takes the port of its bank, so a read
    -- of that bank in the same cycle returns nothing.
    for p : PairId do
      if picks[p] < BUFFER_SIZE then
        cache[index_of(buffer[picks[p]].tag)] := buffer[picks[p]];
        if !isundefined(read_index) then
          if bank_of(read_index) = bank_of(index_of(buffer[picks[p]].tag)) then
            undefine read_data;
          end;
        end;
        buffer_free := buffer_free + 1;
      end;
    end;

    -- Records keep their arrival order, so the lowest slot is the oldest
    undefine remaining;
    kept := 0;
    for slot := 0 to BUFFER_SIZE-1 do
      if slot < buffer_count & slot != picks[0] & slot != picks[1] then
        remaining[kept] := buffer[slot];
        kept := kept + 1;
      end;
    end;
    buffer := remaining;
    buffer_count := kept;

    if q5.valid then
      take_effect(n6);
    end;

    -- Stage moves
    if flush then
      miss := Draining;
      miss_block := q4.block;
      miss_tag := q4.outcome = TagMiss;
      if q2.valid then buffer_free := buffer_free + 1; end;
      if q3.valid then buffer_free := buffer_free + 1; end;
      if q4.valid then buffer_free := buffer_free + 1; end;
      older := replay_count;
      older_quads := replay;
      replay_count := 0;
      undefine replay;
      n1 := q4;
      add_replay(n1);
      n1 := q3;
      add_replay(n1);
      n1 := q2;
      add_replay(n1);
      n1 := q1;
      add_replay(n1);
      for i := 0 to REPLAY_SIZE-1 do
        if i < older then
          add_replay(older_quads[i]);
        end;
      end;
      clear_quad(n1);
    elsif hold4 then
      n4 := q4;
      n3 := q3;
      n2 := q2;
      if !move1 then
        n1 := q1;
      end;
    else
      if q4.valid then
        n5 := q4;
      end;
      if q3.valid then
        n4 := q3;
        n4.outcome := pick_outcome(q3, choice);
      end;
      n3 := q2;
      if move1 then
        n2 := q1;
        n2.captured := false;
        n2.age := 0;
        buffer_free := buffer_free - 1;
      else
        n1 := q1;
      end;
    end;
    age_quad(n3);
    age_quad(n4);
    age_quad(n5);
    if hold4 & !flush then
      age_quad(n2);
    end;

    -- Younger quads of the finished block move up
    if q5.valid then
      finish_quad(n1, q5.block);
      finish_quad(n2, q5.block);
      finish_quad(n3, q5.block);
      finish_quad(n4, q5.block);
      finish_quad(n5, q5.block);
      for i := 0 to REPLAY_SIZE-1 do
        if i < replay_count then
          finish_quad(replay[i], q5.block);
        end;
      end;
    end;

    -- Q1 input: the replay buffer first, then the input FIFO
    if !flush & !n1.valid & miss = NoMiss then
      if replay_count > 0 then
        n1 := replay[0];
        for i := 0 to REPLAY_SIZE-2 do
          replay[i] := replay[i+1];
        end;
        undefine replay[REPLAY_SIZE-1];
        replay_count := replay_count - 1;
      elsif arrival != BLOCK_COUNT then
        n1.valid := true;
        n1.block := arrival;
        n1.ahead := same_block_count(arrival, n2, n3, n4, n5);
      end;
    end;

    -- Miss unit, once Q5 to Q8 and the buffer are empty
    if miss = Draining & !flush & !q5.valid & !q6.valid & !q7.valid & !q8.valid & buffer_count = 0 then
      resolve_miss(miss_block, miss_tag);
      miss := NoMiss;
      undefine miss_block;
      undefine miss_tag;
    end;

    q1 := n1;
    q2 := n2;
    q3 := n3;
    q4 := n4;
    q5 := n5;
    q8 := q7;
    q7 := q6;
    q6 := n6;
    even := !even;
  end;
end;

-- Reset: banks cleared to invalid, L2 holds the cleared image

startstate "after clear"
begin
  even := true;
  clear_quad(q1);
  clear_quad(q2);
  clear_quad(q3);
  clear_quad(q4);
  clear_quad(q5);
  clear_row_write(q6);
  clear_row_write(q7);
  clear_row_write(q8);
  for i : IndexId do
    undefine cache[i];
    cache[i].state := Invalid;
  end;
  undefine read_data;
  undefine read_index;
  buffer_count := 0;
  undefine buffer;
  buffer_free := BUFFER_SIZE;
  for e : EntryId do
    free[e] := true;
    undefine owner[e];
    undefine row_current[e];
  end;
  replay_count := 0;
  undefine replay;
  miss := NoMiss;
  undefine miss_block;
  undefine miss_tag;
  for b : BlockId do
    memory[b].state := Uniform;
    memory[b].record_current := true;
    undefine memory[b].row_current;
    latest_state[b] := Uniform;
  end;
end;

-- Properties

invariant "entry owned by its record's block"
  forall b : BlockId do
    forall e : EntryId do
      visible_refined(b, e) -> (!free[e] & owner[e] = b)
    end
  end;

invariant "free count equals the entries neither buffered nor reserved"
  buffer_free + buffer_count + reservations() = BUFFER_SIZE;

invariant "a current copy of every block"
  forall b : BlockId do
    has_current_record(b) & (latest_state[b] = Refined -> has_current_row(b))
  end;

-- Progress: from every state some quad can still leave Q5, or the pipeline
-- can empty. A stall or a replay loop fails it.
liveness "quads keep leaving Q5"
  q5.valid |
  (!q1.valid & !q2.valid & !q3.valid & !q4.valid
   & !q6.valid & !q7.valid & !q8.valid
   & replay_count = 0 & miss = NoMiss & buffer_count = 0);
