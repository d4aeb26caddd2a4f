const
  SETS: 1;
  WAYS: 2;
  BLOCKS: 3;
  LINES: 2;
  LOOKUP_SLOTS: 2;
  WRITE_SLOTS: 2;
  TRACKER_SLOTS: 1;
  PENDING_MAX: 5;
  BUFFER_SLOTS: 3;
  TABLE_SLOTS: 1;
  OPERATIONS: 4;
  FLUSHES: 1;

  -- stated and proposed stalls and bypasses, each of which reproduces its counterexample when false
  SET_BYPASS: true;
  WRITE_SPACING: true;
  OLDER_IN_ALL_QUEUES: true;
  PASS_HELD_MERGE: true;
  LOOKUP_SPACING: true;
  TABLE_ROOM_IN_FLIGHT: true;

type
  set_t: 0..SETS - 1;
  way_t: 0..WAYS - 1;
  block_t: scalarset(BLOCKS);
  line_t: scalarset(LINES);
  tag_t: scalarset(2);
  lines_t: array[line_t] of tag_t;
  pending_index: 0..PENDING_MAX - 1;
  pending_count: 0..PENDING_MAX;
  buffer_index: 0..BUFFER_SLOTS - 1;
  buffer_count: 0..BUFFER_SLOTS;

  kind_t: enum { LOOKUP, WRITE_MERGE, MERGE, FILL, FLUSH };
  table_t: array[block_t] of boolean;

  operation_t: record
    kind: kind_t;
    set: set_t;
    block: block_t;
    line: line_t;
    tag: tag_t;
    fill: lines_t;
    fresh: boolean;
    alone: boolean;
  end;

  set_rec: record
    address: array[way_t] of block_t;
    memory: array[way_t] of lines_t;
    valid: array[way_t] of boolean;
    dirty: array[way_t] of boolean;
    pointer: way_t;
  end;

  write_rec: record
    set: set_t;
    address_valid: boolean;
    address: array[way_t] of block_t;
    memory_valid: array[way_t] of boolean;
    memory: array[way_t] of lines_t;
    state_valid: boolean;
    valid: array[way_t] of boolean;
    dirty: array[way_t] of boolean;
    pointer: way_t;
  end;

  stage_rec: record
    busy: boolean;
    operation: operation_t;
    data: set_rec;
    before: set_rec;
    listed: boolean;
    passed: boolean;
  end;

var
  sram: array[set_t] of set_rec;
  reference: array[set_t] of set_rec;
  table: table_t;
  reference_table: table_t;
  placed: array[block_t] of boolean;
  home: array[block_t] of set_t;
  pending: array[pending_index] of operation_t;
  pending_used: pending_count;
  edge4: stage_rec;
  edge5: stage_rec;
  buffer: array[buffer_index] of write_rec;
  buffer_used: buffer_count;
  arriving_lookup: operation_t;
  arriving_write: operation_t;
  arriving_tracker: operation_t;
  flushing: boolean;
  flush_set: set_t;
  operations_left: 0..OPERATIONS;
  flushes_left: 0..FLUSHES;

-- replacement and the effect of one operation on a set
function hit(s: set_rec; b: block_t): boolean;
begin
  return exists w: way_t do s.valid[w] & s.address[w] = b end;
end;

function hit_way(s: set_rec; b: block_t): way_t;
begin
  for w: way_t do
    if s.valid[w] & s.address[w] = b then return w; end;
  end;
  error "no hit";
end;

function victim(s: set_rec): way_t;
begin
  for w: way_t do
    if !s.valid[w] then return w; end;
  end;
  return s.pointer;
end;

function writes(o: operation_t): boolean;
begin
  return o.kind = WRITE_MERGE | o.kind = MERGE | o.kind = FILL | o.kind = FLUSH;
end;

function is_lookup(o: operation_t): boolean;
begin
  return o.kind = LOOKUP;
end;

function is_tracker(o: operation_t): boolean;
begin
  return o.kind = MERGE | o.kind = FILL;
end;

function table_used(): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for b: block_t do
    if table[b] then n := n + 1; end;
  end;
  return n;
end;

-- a write merge of a block in the pending-miss table stays at the head of its queue until the fill
function held(o: operation_t): boolean;
begin
  return o.kind = WRITE_MERGE & table[o.block];
end;

function apply(o: operation_t; s: set_rec): set_rec;
var n: set_rec;
    w: way_t;
begin
  n := s;
  switch o.kind
  case WRITE_MERGE, MERGE:
    if hit(s, o.block) then
      w := hit_way(s, o.block);
      n.memory[w][o.line] := o.tag;
      n.dirty[w] := true;
    end;
  case FILL:
    w := victim(s);
    n.address[w] := o.block;
    n.memory[w] := o.fill;
    n.valid[w] := true;
    n.dirty[w] := false;
    n.pointer := (w + 1) % WAYS;
  case FLUSH:
    for v: way_t do
      n.dirty[v] := false;
    end;
  else
  end;
  return n;
end;

-- lookup result, hit and the tag of its line
function same_result(o: operation_t; a: set_rec; b: set_rec): boolean;
begin
  if hit(a, o.block) != hit(b, o.block) then return false; end;
  if !hit(a, o.block) then return true; end;
  return a.memory[hit_way(a, o.block)][o.line] = b.memory[hit_way(b, o.block)][o.line];
end;

function same_set(a: set_rec; b: set_rec): boolean;
begin
  return a.pointer = b.pointer & forall w: way_t do
    a.valid[w] = b.valid[w] & a.dirty[w] = b.dirty[w]
    & (a.valid[w] -> a.address[w] = b.address[w] & forall l: line_t do a.memory[w][l] = b.memory[w][l] end)
  end;
end;

function apply_entry(e: write_rec; s: set_rec): set_rec;
var n: set_rec;
begin
  n := s;
  if e.address_valid then n.address := e.address; end;
  for w: way_t do
    if e.memory_valid[w] then n.memory[w] := e.memory[w]; end;
  end;
  if e.state_valid then
    n.valid := e.valid;
    n.dirty := e.dirty;
    n.pointer := e.pointer;
  end;
  return n;
end;

function buffered(s: set_t; read: set_rec): set_rec;
var n: set_rec;
begin
  n := read;
  for i: buffer_index do
    if i < buffer_used then
      if buffer[i].set = s then n := apply_entry(buffer[i], n); end;
    end;
  end;
  return n;
end;

-- set bypass, the newest buffered word of each sram replaces the sram word
function forward(s: set_t; read: set_rec): set_rec;
begin
  if SET_BYPASS then return buffered(s, read); end;
  return read;
end;

function write_entry(o: operation_t; old: set_rec; new: set_rec): write_rec;
var e: write_rec;
begin
  undefine e;
  e.set := o.set;
  e.address_valid := o.kind = FILL;
  if e.address_valid then e.address := new.address; end;
  e.state_valid := o.kind = FILL | o.kind = FLUSH;
  for w: way_t do
    e.memory_valid[w] := false;
    if o.kind = FILL then
      e.memory_valid[w] := w = victim(old);
    elsif o.kind = WRITE_MERGE | o.kind = MERGE then
      if hit(old, o.block) then e.memory_valid[w] := w = hit_way(old, o.block); end;
    end;
    if e.memory_valid[w] then
      e.memory[w] := new.memory[w];
      e.state_valid := true;
    end;
  end;
  if e.state_valid then
    e.valid := new.valid;
    e.dirty := new.dirty;
    e.pointer := new.pointer;
  end;
  return e;
end;

function empty_entry(e: write_rec): boolean;
begin
  return !e.address_valid & !e.state_valid & forall w: way_t do !e.memory_valid[w] end;
end;

-- the oldest write merge is held, so every write merge waits behind it
function write_queue_held(y: operation_t): boolean;
begin
  if y.kind != WRITE_MERGE then return false; end;
  for i: pending_index do
    if i < pending_used then
      if pending[i].kind = WRITE_MERGE then return held(pending[i]); end;
    end;
  end;
  return false;
end;

-- a lookup may go ahead of an older lookup or of an older write merge of another line. A fill may go
-- ahead of every lookup and write merge, because they may be waiting for it, and a tracker MERGE ahead
-- of those of another line and of write merges held behind a block that waits for its fill
function other_line(x: operation_t; y: operation_t): boolean;
begin
  return y.block != x.block | y.line != x.line;
end;

function passes(x: operation_t; y: operation_t): boolean;
begin
  if is_lookup(x) then
    return is_lookup(y) | y.kind = WRITE_MERGE & other_line(x, y);
  end;
  if is_tracker(x) then
    if is_lookup(y) then return x.kind = FILL | other_line(x, y); end;
    if y.kind != WRITE_MERGE then return false; end;
    if PASS_HELD_MERGE & (x.kind = FILL | write_queue_held(y)) then return true; end;
    return x.kind = MERGE & other_line(x, y);
  end;
  return false;
end;

function same_queue(x: operation_t; y: operation_t): boolean;
begin
  return x.kind = LOOKUP & y.kind = LOOKUP
    | x.kind = WRITE_MERGE & y.kind = WRITE_MERGE
    | is_tracker(x) & is_tracker(y);
end;

function spec_older_blocks(i: pending_index): boolean;
begin
  for j: pending_index do
    if j < i then
      if pending[j].set = pending[i].set & !passes(pending[i], pending[j]) then return true; end;
    end;
  end;
  return false;
end;

function older_blocks(i: pending_index): boolean;
begin
  for j: pending_index do
    if j < i then
      if pending[j].set = pending[i].set & !passes(pending[i], pending[j])
         & (OLDER_IN_ALL_QUEUES | same_queue(pending[i], pending[j])) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a write captured at the last edge reaches the buffer one edge too late for a read captured now, so
-- that read is dropped and issued again
function behind_write(x: operation_t): boolean;
begin
  if !edge4.busy | !WRITE_SPACING then return false; end;
  return writes(edge4.operation) & edge4.operation.set = x.set;
end;

-- a lookup in flight may still add its block to the table, so a write merge of its set waits for it
function behind_lookup(x: operation_t): boolean;
begin
  if x.kind != WRITE_MERGE | !LOOKUP_SPACING then return false; end;
  return edge4.busy & is_lookup(edge4.operation) & edge4.operation.set = x.set
    | edge5.busy & is_lookup(edge5.operation) & edge5.operation.set = x.set;
end;

function lookups_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if edge4.busy then
    if is_lookup(edge4.operation) then n := n + 1; end;
  end;
  if edge5.busy then
    if is_lookup(edge5.operation) then n := n + 1; end;
  end;
  return n;
end;

function table_room(): boolean;
begin
  if TABLE_ROOM_IN_FLIGHT then return table_used() + lookups_in_flight() < TABLE_SLOTS; end;
  return table_used() < TABLE_SLOTS;
end;

-- merges, fills and flush steps issue only while the write buffer is empty
function buffer_room(): boolean;
begin
  return buffer_used = 0;
end;

function first_of(k1: kind_t; k2: kind_t): pending_count;
begin
  for i: pending_index do
    if i < pending_used then
      if pending[i].kind = k1 | pending[i].kind = k2 then return i; end;
    end;
  end;
  return PENDING_MAX;
end;

function first_tracker(): pending_count;
begin
  for i: pending_index do
    if i < pending_used then
      if is_tracker(pending[i]) then return i; end;
    end;
  end;
  return PENDING_MAX;
end;

function eligible(i: pending_count): boolean;
begin
  if i = PENDING_MAX then return false; end;
  if older_blocks(i) | held(pending[i]) | behind_lookup(pending[i]) then return false; end;
  if is_lookup(pending[i]) then return table_room(); end;
  return !writes(pending[i]) | buffer_room();
end;

function flush_operation(): operation_t;
var o: operation_t;
begin
  undefine o;
  o.kind := FLUSH;
  o.set := flush_set;
  o.fresh := false;
  o.alone := false;
  return o;
end;

function count_queue(lookups: boolean; tracker: boolean): pending_count;
var n: pending_count;
begin
  n := 0;
  for i: pending_index do
    if i < pending_used then
      if pending[i].kind = LOOKUP & lookups
         | is_tracker(pending[i]) & tracker
         | pending[i].kind = WRITE_MERGE & !lookups & !tracker then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure take(i: pending_index);
begin
  for j: pending_index do
    if j >= i & j + 1 < pending_used then pending[j] := pending[j + 1]; end;
  end;
  pending_used := pending_used - 1;
  undefine pending[pending_used];
end;

procedure capture(o: operation_t; passed: boolean);
begin
  edge4.busy := true;
  edge4.passed := passed;
  edge4.operation := o;
  edge4.data := sram[o.set];
  edge4.before := reference[o.set];
  edge4.listed := o.kind != FLUSH & reference_table[o.block];
  if is_lookup(o) & !hit(reference[o.set], o.block) then
    reference_table[o.block] := true;
  elsif o.kind = FILL then
    reference_table[o.block] := false;
  end;
  reference[o.set] := apply(o, reference[o.set]);
end;

procedure arrive(var o: operation_t);
begin
  if !isundefined(o.kind) then
    o.fresh := true;
    o.alone := o.kind = LOOKUP & count_queue(true, false) = 0;
    pending[pending_used] := o;
    pending_used := pending_used + 1;
    undefine o;
  end;
end;

function fill_pending(s: set_t; b: block_t): boolean;
begin
  for i: pending_index do
    if i < pending_used then
      if pending[i].kind = FILL & pending[i].set = s & pending[i].block = b then return true; end;
    end;
  end;
  if edge4.busy then
    if edge4.operation.kind = FILL & edge4.operation.set = s & edge4.operation.block = b then return true; end;
  end;
  if edge5.busy then
    if edge5.operation.kind = FILL & edge5.operation.set = s & edge5.operation.block = b then return true; end;
  end;
  return false;
end;

function fill_owed(): boolean;
begin
  return !isundefined(arriving_tracker.kind) | exists b: block_t do table[b] & !fill_pending(home[b], b) end;
end;

-- one firing is one rising edge of clk
rule "clock"
  true
==>
var view: set_rec;
    next: write_rec;
    chosen: pending_count;
    lookup: pending_count;
    tracker: pending_count;
    write: pending_count;
    full: boolean;
    flush: boolean;
    drop: boolean;
    drain: boolean;
begin
  -- edge 5, compare with the set bypass, which sees the buffer as it was before this edge
  if edge4.busy then
    view := forward(edge4.operation.set, edge4.data);
    if is_lookup(edge4.operation) then
      assert same_result(edge4.operation, view, edge4.before)
        "order: lookup misses an older operation on its set";
    else
      assert same_set(view, edge4.before) "order: write misses an older operation on its set";
    end;
    if edge4.operation.kind = WRITE_MERGE then
      assert !edge4.listed "order: write merge performed while its block waits for its fill";
    end;
  end;

  -- edge 4, one read or one buffered write, chosen from the state before this edge
  full := buffer_used = BUFFER_SLOTS;
  lookup := first_of(LOOKUP, LOOKUP);
  tracker := first_tracker();
  write := first_of(WRITE_MERGE, WRITE_MERGE);
  chosen := PENDING_MAX;
  if !full then
    if eligible(lookup) then
      chosen := lookup;
    elsif eligible(tracker) then
      chosen := tracker;
    elsif eligible(write) then
      chosen := write;
    end;
  end;
  flush := !full & chosen = PENDING_MAX & flushing & pending_used = 0 & buffer_room();
  drain := chosen = PENDING_MAX & !flush & buffer_used > 0;
  drop := false;
  if chosen != PENDING_MAX then
    drop := behind_write(pending[chosen]);
  elsif flush then
    drop := behind_write(flush_operation());
  end;

  if lookup != PENDING_MAX then
    if pending[lookup].fresh & pending[lookup].alone & !full & table_room()
       & !spec_older_blocks(lookup) & !behind_write(pending[lookup]) then
      assert chosen = lookup & !drop "timing: a lookup without conflict is not captured at edge 4";
    end;
  end;
  if chosen != PENDING_MAX then
    assert !spec_older_blocks(chosen) "order: an operation passes an older one on its set";
  end;

  -- work is finite and an operation in flight leaves within two edges, so this rules out a deadlock
  assert chosen != PENDING_MAX | flush | drain | edge4.busy | edge5.busy | fill_owed()
         | pending_used = 0 & !flushing "deadlock: work waits with the pipeline empty";

  if drain then
    sram[buffer[0].set] := apply_entry(buffer[0], sram[buffer[0].set]);
    for i: buffer_index do
      if i + 1 < buffer_used then buffer[i] := buffer[i + 1]; end;
    end;
    buffer_used := buffer_used - 1;
    undefine buffer[buffer_used];
  end;

  -- edge 6, result register, pending-miss table and write buffer
  if edge5.busy then
    if is_lookup(edge5.operation) & !hit(edge5.data, edge5.operation.block) then
      if !table[edge5.operation.block] then
        assert table_used() < TABLE_SLOTS "pending-miss table overflow";
        table[edge5.operation.block] := true;
      end;
    end;
    if edge5.operation.kind = FILL then
      table[edge5.operation.block] := false;
    end;
    if writes(edge5.operation) then
      next := write_entry(edge5.operation, edge5.data, apply(edge5.operation, edge5.data));
      if !empty_entry(next) then
        assert buffer_used < BUFFER_SLOTS "write buffer overflow";
        buffer[buffer_used] := next;
        buffer_used := buffer_used + 1;
      end;
    end;
  end;

  undefine edge5;
  edge5.busy := false;
  if edge4.busy then
    edge5.busy := true;
    edge5.operation := edge4.operation;
    edge5.data := view;
  end;

  undefine edge4;
  edge4.busy := false;
  for i: pending_index do
    if i < pending_used then pending[i].fresh := false; end;
  end;
  if drop then
  elsif chosen != PENDING_MAX then
    capture(pending[chosen], exists i: pending_index do
      i < chosen & pending[i].kind = WRITE_MERGE & pending[i].set = pending[chosen].set end);
    take(chosen);
  elsif flush then
    capture(flush_operation(), false);
    if flush_set = SETS - 1 then
      flushing := false;
      flush_set := 0;
    else
      flush_set := flush_set + 1;
    end;
  end;

  -- edge 3, input registers
  arrive(arriving_write);
  arrive(arriving_lookup);
  arrive(arriving_tracker);
end;

-- a block lives in one set, which is chosen when the block is first named
function at_home(s: set_t; b: block_t): boolean;
begin
  return !placed[b] | home[b] = s;
end;

procedure place(s: set_t; b: block_t);
begin
  placed[b] := true;
  home[b] := s;
end;

-- operations arriving at the input registers before the next edge
ruleset s: set_t; b: block_t; l: line_t do
  rule "lookup arrives"
    operations_left > 0 & isundefined(arriving_lookup.kind) & count_queue(true, false) < LOOKUP_SLOTS
    & at_home(s, b)
  ==>
  var o: operation_t;
  begin
    undefine o;
    o.kind := LOOKUP;
    o.set := s;
    o.block := b;
    o.line := l;
    arriving_lookup := o;
    place(s, b);
    operations_left := operations_left - 1;
  end;
end;

-- hn_xfer sends no MERGE for a block whose fetch is outstanding
ruleset s: set_t; b: block_t; l: line_t; t: tag_t; tracker: boolean do
  rule "merge arrives"
    operations_left > 0
    & (tracker -> isundefined(arriving_tracker.kind) & count_queue(false, true) < TRACKER_SLOTS
                  & !reference_table[b])
    & (!tracker -> isundefined(arriving_write.kind) & count_queue(false, false) < WRITE_SLOTS)
    & at_home(s, b)
  ==>
  var o: operation_t;
  begin
    undefine o;
    if tracker then o.kind := MERGE; else o.kind := WRITE_MERGE; end;
    o.set := s;
    o.block := b;
    o.line := l;
    o.tag := t;
    if tracker then arriving_tracker := o; else arriving_write := o; end;
    place(s, b);
    operations_left := operations_left - 1;
  end;
end;

-- every miss is answered by one fill, outside the budget of operations
ruleset s: set_t; b: block_t; t: tag_t do
  rule "fill arrives"
    isundefined(arriving_tracker.kind) & count_queue(false, true) < TRACKER_SLOTS
    & table[b] & home[b] = s & !fill_pending(s, b)
  ==>
  var o: operation_t;
  begin
    undefine o;
    o.kind := FILL;
    o.set := s;
    o.block := b;
    for l: line_t do o.fill[l] := t; end;
    arriving_tracker := o;
  end;
end;

rule "flush starts"
  flushes_left > 0 & !flushing
==>
begin
  flushing := true;
  flushes_left := flushes_left - 1;
end;

startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      undefine sram[s].address[w];
      undefine sram[s].memory[w];
      sram[s].valid[w] := false;
      sram[s].dirty[w] := false;
    end;
    sram[s].pointer := 0;
  end;
  reference := sram;
  for b: block_t do
    table[b] := false;
    placed[b] := false;
    undefine home[b];
  end;
  reference_table := table;
  undefine pending;
  pending_used := 0;
  undefine edge4;
  edge4.busy := false;
  undefine edge5;
  edge5.busy := false;
  undefine buffer;
  buffer_used := 0;
  undefine arriving_lookup;
  undefine arriving_write;
  undefine arriving_tracker;
  flushing := false;
  flush_set := 0;
  operations_left := OPERATIONS;
  flushes_left := FLUSHES;
end;

function bypassed_state_ok(): boolean;
var view: set_rec;
begin
  for s: set_t do
    view := buffered(s, sram[s]);
    if !same_set(view, reference[s]) then return false; end;
  end;
  return true;
end;

invariant "order: the sram and its buffer hold the reference state when idle"
  pending_used = 0 & !edge4.busy & !edge5.busy -> bypassed_state_ok();

invariant "order: the pending-miss table holds the reference blocks when idle"
  pending_used = 0 & !edge4.busy & !edge5.busy -> forall b: block_t do table[b] = reference_table[b] end;

invariant "order: the sram holds the reference state when drained"
  pending_used = 0 & !edge4.busy & !edge5.busy & buffer_used = 0
  -> forall s: set_t do same_set(sram[s], reference[s]) end;

-- with one set at most two writes are in flight, so only the run with two sets fills the buffer
cover "write buffer full"
  SETS = 1 | buffer_used = BUFFER_SLOTS;

cover "write merge held for a fill"
  exists i: pending_index do i < pending_used & held(pending[i]) end;

cover "fill goes ahead of a held write merge"
  edge4.busy & edge4.operation.kind = FILL
  & exists i: pending_index do i < pending_used & held(pending[i]) & pending[i].block = edge4.operation.block end;

cover "lookup passes an older write merge on its set"
  edge4.busy & edge4.passed;
