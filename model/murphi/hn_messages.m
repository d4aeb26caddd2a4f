const
  ENTRIES: 2;
  BLOCKS: 2;
  GRANULES: 1;
  TAG_CODES: 2;
  SNOOPS: 1;
  REQUESTS: 2;
  WRITES: 1;
  FLUSHES: 1;
  PRESENT_AT_START: false;

  LOOKUP_SLOTS: 1;
  WRITE_SLOTS: 1;
  TRACKER_SLOTS: 1;
  OUTPUT_SLOTS: 1;
  EVENT_SLOTS: 1;
  TRACKER_FIFO: 1;
  REQUEST_FIFO: 2;
  WRITEBACK_SLOTS: 1;
  MEMORY_SLOTS: 2;
  RESPONSE_SLOTS: 1;
  FIFO_MAX: 5;

  -- adopted rules, each of which reproduces a counterexample when false
  SHARE_FETCH: true;
  HOLD_WRITE_MERGE: true;
  RESPONSE_INTO_ENTRY: true;
  MERGE_BEFORE_LINE: true;
  HOLD_SNOOP_MERGE: true;

  -- proposed rules, each of which reproduces a counterexample when false
  PASS_HELD_MERGE: true;
  LISTED_MERGE_INTO_FILL: true;
  KEPT_ON_MISS: true;

  -- where a fill's write-back room is set aside: a slot of hn_xfer at the fill (adopted), a mesh_req_out
  -- credit at the FETCH (first specification) or a mesh_req_out credit at the fill
  SLOT_IN_XFER: 0;
  CREDIT_AT_FETCH: 1;
  CREDIT_AT_FILL: 2;
  SLOT_RULE: SLOT_IN_XFER;

  -- the first specification's race rules for a masked write against a fetch, used only without the hold
  RACE_REFETCH: false;

type
  entry_t: scalarset(ENTRIES);
  block_t: scalarset(BLOCKS);
  granule_t: 0..GRANULES - 1;
  tag_t: 0..1;
  tag_code_t: 0..TAG_CODES - 1;
  tags_t: array[granule_t] of tag_t;
  mask_t: array[granule_t] of boolean;
  index_t: 0..FIFO_MAX - 1;
  count_t: 0..FIFO_MAX;

  kind_t: enum {
    LOOKUP, WRITE_MERGE, FILL, MERGE, REPLAY,
    MISS, MASKED_WRITE, BLOCK_WRITE, FILL_DONE,
    FETCH, WRITE_MASKED, WRITE_BLOCK,
    RESPONSE
  };

  message_t: record
    kind: kind_t;
    entry: entry_t;
    block: block_t;
    tags: tags_t;
    mask: mask_t;
    snoop: boolean;
    victim: boolean;
    first: boolean;
  end;

  fifo_t: record
    count: count_t;
    item: array[index_t] of message_t;
  end;

  phase_t: enum { LOOKING, SHARING, WAITING, REPLAY_READY, FETCHING, TAGGED };
  fetch_t: enum { NO_FETCH, FETCH_QUEUED, FETCH_SENT, REFETCH_READY, FILL_READY, FILLING };
  merge_t: enum { NO_MERGE, MERGE_READY, MERGE_QUEUED, MERGE_SENT };

  entry_rec: record
    busy: boolean;
    check: boolean;
    block: block_t;
    phase: phase_t;
    tags: tags_t;
    owner: entry_t;
    fetch: fetch_t;
    fill_owner: boolean;
    refetch: boolean;
    held: tags_t;
    line: boolean;
    snoops: 0..SNOOPS;
    received: 0..SNOOPS;
    snoop_tags: tags_t;
    snoop_mask: mask_t;
    kept_tags: tags_t;
    kept_mask: mask_t;
    done: boolean;
    merge: merge_t;
    allowed: array[granule_t] of array[tag_t] of boolean;
  end;

  way_rec: record
    valid: boolean;
    dirty: boolean;
    block: block_t;
    tags: tags_t;
  end;

var
  requests_left: 0..REQUESTS;
  writes_left: 0..WRITES;
  flushes_left: 0..FLUSHES;
  architecture: array[block_t] of tags_t;
  window: array[entry_t] of array[entry_t] of boolean;

  slice_in: fifo_t;
  slice_out: fifo_t;

  -- one set of one way, so that the two blocks evict each other
  way: way_rec;
  listed: array[block_t] of boolean;
  listed_mask: array[block_t] of mask_t;
  listed_tags: array[block_t] of tags_t;
  flushing: boolean;

  entries: array[entry_t] of entry_rec;
  events: fifo_t;
  tracker_out: fifo_t;
  requests: fifo_t;
  slots: 0..WRITEBACK_SLOTS;
  credits: 0..MEMORY_SLOTS;
  reserved: 0..MEMORY_SLOTS;

  memory_in: fifo_t;
  memory: array[block_t] of tags_t;
  responses: fifo_t;

-- fifo handling
procedure push(var q: fifo_t; m: message_t);
begin
  assert q.count < FIFO_MAX "fifo overflow";
  q.item[q.count] := m;
  q.count := q.count + 1;
end;

procedure remove(var q: fifo_t; i: index_t);
begin
  for j: index_t do
    if j >= i & j + 1 < q.count then
      q.item[j] := q.item[j + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

function count_kind(q: fifo_t; k: kind_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < q.count then
      if q.item[i].kind = k then n := n + 1; end;
    end;
  end;
  return n;
end;

function tag_of(code: tag_code_t; g: granule_t): tag_t;
var c: tag_code_t;
begin
  c := code;
  for h: granule_t do
    if h < g then c := c / 2; end;
  end;
  return c % 2;
end;

function all_granules(): mask_t;
var m: mask_t;
begin
  for g: granule_t do m[g] := true; end;
  return m;
end;

function any_granule(m: mask_t): boolean;
begin
  return exists g: granule_t do m[g] end;
end;

-- queue room
function slice_trackers(): count_t;
begin
  return count_kind(slice_in, FILL) + count_kind(slice_in, MERGE) + count_kind(slice_in, REPLAY);
end;

function tracker_room(): boolean;
begin
  return tracker_out.count < TRACKER_FIFO;
end;

function fill_owner(e: entry_t; b: block_t): boolean;
begin
  return entries[e].busy & entries[e].fill_owner & entries[e].fetch != NO_FETCH & entries[e].block = b;
end;

function owned(b: block_t): boolean;
begin
  return exists e: entry_t do fill_owner(e, b) end;
end;

-- architectural tags and the data check
procedure commit_snoop(e: entry_t);
begin
  for g: granule_t do
    if entries[e].snoop_mask[g] then
      architecture[entries[e].block][g] := entries[e].snoop_tags[g];
    end;
  end;
end;

procedure check_data(e: entry_t);
begin
  for g: granule_t do
    if !entries[e].snoop_mask[g] then
      assert entries[e].allowed[g][entries[e].tags[g]]
        "data: tags differ from the architectural tags at the ordering point";
    end;
  end;
end;

procedure release(e: entry_t);
begin
  if entries[e].busy & entries[e].done & entries[e].fetch = NO_FETCH
     & (entries[e].merge = NO_MERGE | entries[e].merge = MERGE_SENT) then
    undefine entries[e];
    entries[e].busy := false;
    for f: entry_t do
      window[e][f] := false;
      window[f][e] := false;
    end;
  end;
end;

function home_tag(b: block_t; g: granule_t): tag_t;
begin
  if way.valid & way.block = b then return way.tags[g]; end;
  return memory[b][g];
end;

function quiescent(): boolean;
begin
  return (forall e: entry_t do !entries[e].busy end)
    & slice_in.count = 0 & slice_out.count = 0 & events.count = 0 & tracker_out.count = 0
    & requests.count = 0 & memory_in.count = 0 & responses.count = 0 & !flushing;
end;

function present(b: block_t): boolean;
begin
  return way.valid & way.block = b;
end;

-- a write merge of an absent block whose fetch is outstanding stays at the head of its queue
function held(m: message_t): boolean;
begin
  return HOLD_WRITE_MERGE & m.kind = WRITE_MERGE & !present(m.block) & listed[m.block];
end;

-- write merges stay in order, so all of them wait behind a held one
function write_queue_held(y: message_t): boolean;
begin
  if y.kind != WRITE_MERGE then return false; end;
  for i: index_t do
    if i < slice_in.count then
      if slice_in.item[i].kind = WRITE_MERGE then return held(slice_in.item[i]); end;
    end;
  end;
  return false;
end;

-- slice operations in the order of arrival, with three exceptions: a lookup may go ahead of a replayed
-- lookup or of a write merge of another line, a tracker operation may go ahead of a lookup of another
-- line (a fill of any), and a held write merge lets through all but write merges and its own line
function passes(x: message_t; y: message_t): boolean;
begin
  if write_queue_held(y) & PASS_HELD_MERGE & x.kind != WRITE_MERGE & (x.kind = FILL | x.block != y.block) then
    return true;
  end;
  if x.kind = FILL | x.kind = MERGE then
    return (y.kind = LOOKUP | y.kind = REPLAY) & (x.kind = FILL | y.block != x.block);
  end;
  if x.kind = LOOKUP | x.kind = REPLAY then
    return y.kind = REPLAY | y.kind = WRITE_MERGE & y.block != x.block;
  end;
  return false;
end;

function pickable(i: index_t): boolean;
begin
  if i >= slice_in.count then return false; end;
  if held(slice_in.item[i]) then return false; end;
  for j: index_t do
    if j < i then
      if !passes(slice_in.item[i], slice_in.item[j]) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- a snoop merge sent while the block's MISS is still on its way to hn_xfer is kept with the listed block
function into_fill(m: message_t): boolean;
begin
  return LISTED_MERGE_INTO_FILL & m.kind = MERGE & !present(m.block) & listed[m.block];
end;

function sends_message(m: message_t): boolean;
begin
  switch m.kind
  case LOOKUP, REPLAY, WRITE_MERGE:
    return !present(m.block);
  case MERGE:
    return !present(m.block) & !into_fill(m);
  else
    return true;
  end;
end;

procedure slice_operation(m: message_t);
var out: message_t;
begin
  undefine out;
  switch m.kind
  case LOOKUP, REPLAY:
    if present(m.block) then
      alias x: entries[m.entry] do
        assert x.busy & x.phase = LOOKING & x.block = m.block "unexpected lookup result";
        x.tags := way.tags;
        x.phase := TAGGED;
      end;
    else
      if !listed[m.block] then
        listed[m.block] := true;
        for g: granule_t do listed_mask[m.block][g] := false; end;
      end;
      out.kind := MISS;
      out.entry := m.entry;
      out.block := m.block;
      out.mask := listed_mask[m.block];
      for g: granule_t do
        if out.mask[g] then out.tags[g] := listed_tags[m.block][g]; end;
      end;
      push(slice_out, out);
    end;

  case WRITE_MERGE, MERGE:
    if present(m.block) then
      for g: granule_t do
        if m.mask[g] then way.tags[g] := m.tags[g]; end;
      end;
      way.dirty := true;
    elsif into_fill(m) then
      for g: granule_t do
        if m.mask[g] then
          listed_mask[m.block][g] := true;
          listed_tags[m.block][g] := m.tags[g];
        end;
      end;
    else
      out.kind := MASKED_WRITE;
      out.block := m.block;
      out.mask := m.mask;
      for g: granule_t do
        if m.mask[g] then out.tags[g] := m.tags[g]; end;
      end;
      push(slice_out, out);
    end;

  case FILL:
    assert !present(m.block) "ownership: block filled into a second way";
    assert listed[m.block] & entries[m.entry].busy & entries[m.entry].fetch = FILLING "unexpected fill";
    out.kind := FILL_DONE;
    out.entry := m.entry;
    out.victim := way.valid & way.dirty;
    if out.victim then
      out.block := way.block;
      out.tags := way.tags;
    end;
    push(slice_out, out);
    way.valid := true;
    way.dirty := any_granule(listed_mask[m.block]);
    way.block := m.block;
    way.tags := m.tags;
    for g: granule_t do
      if listed_mask[m.block][g] then way.tags[g] := listed_tags[m.block][g]; end;
    end;
    listed[m.block] := false;
    undefine listed_mask[m.block];
    undefine listed_tags[m.block];

  else
    error "unexpected slice operation";
  end;
end;

-- requests at the mesh port
ruleset e: entry_t; check: boolean; b: block_t; n: 0..SNOOPS do
  rule "request at ingress"
    requests_left > 0 & !entries[e].busy & count_kind(slice_in, LOOKUP) < LOOKUP_SLOTS & (check -> n = 0)
  ==>
  var m: message_t;
  begin
    requests_left := requests_left - 1;
    alias x: entries[e] do
      undefine x;
      x.busy := true;
      x.check := check;
      x.block := b;
      x.phase := LOOKING;
      x.fetch := NO_FETCH;
      x.fill_owner := false;
      x.refetch := false;
      x.line := false;
      x.snoops := n;
      x.received := 0;
      for g: granule_t do
        x.snoop_mask[g] := false;
        for t: tag_t do
          x.allowed[g][t] := t = architecture[b][g];
        end;
      end;
      x.done := false;
      x.merge := NO_MERGE;
    end;
    for f: entry_t do
      window[e][f] := f != e & entries[f].busy & !entries[f].check & entries[f].block = b & !entries[f].done;
      if window[e][f] then
        for g: granule_t do
          if entries[f].snoop_mask[g] then entries[e].allowed[g][entries[f].snoop_tags[g]] := true; end;
        end;
      end;
    end;
    undefine m;
    m.kind := LOOKUP;
    m.entry := e;
    m.block := b;
    push(slice_in, m);
  end;
end;

-- the home's controller sends no WRITE of a line between a READ's snoops and that READ's line
function snooped_read(b: block_t): boolean;
begin
  return exists e: entry_t do
    entries[e].busy & !entries[e].check & entries[e].block = b & entries[e].snoops > 0 & !entries[e].done
  end;
end;

ruleset b: block_t; code: tag_code_t do
  rule "write at ingress"
    writes_left > 0 & count_kind(slice_in, WRITE_MERGE) < WRITE_SLOTS & !snooped_read(b)
    & exists g: granule_t do tag_of(code, g) != architecture[b][g] end
  ==>
  var m: message_t;
  begin
    writes_left := writes_left - 1;
    undefine m;
    m.kind := WRITE_MERGE;
    m.block := b;
    m.mask := all_granules();
    for g: granule_t do
      m.tags[g] := tag_of(code, g);
      architecture[b][g] := tag_of(code, g);
    end;
    push(slice_in, m);
  end;
end;

-- the l3 and the snooped cores
ruleset e: entry_t do
  rule "line from the l3"
    entries[e].busy & !entries[e].check & !entries[e].line
  ==>
  begin
    entries[e].line := true;
  end;
end;

ruleset e: entry_t; mask_code: tag_code_t; code: tag_code_t do
  rule "snoop response"
    entries[e].busy & !entries[e].check & entries[e].received < entries[e].snoops & mask_code != 0
    & (forall g: granule_t do tag_of(mask_code, g) = 1 | tag_of(code, g) = 0 end)
  ==>
  begin
    alias x: entries[e] do
      for g: granule_t do
        if tag_of(mask_code, g) = 1 then
          x.snoop_mask[g] := true;
          x.snoop_tags[g] := tag_of(code, g);
          for f: entry_t do
            if window[f][e] then entries[f].allowed[g][tag_of(code, g)] := true; end;
          end;
        end;
      end;
      x.received := x.received + 1;
    end;
  end;
end;

-- tag slice
ruleset i: index_t do
  rule "slice operation"
    pickable(i) & (!sends_message(slice_in.item[i]) | slice_out.count < OUTPUT_SLOTS)
  ==>
  var m: message_t;
  begin
    m := slice_in.item[i];
    remove(slice_in, i);
    slice_operation(m);
  end;
end;

rule "flush start"
  flushes_left > 0 & !flushing
==>
begin
  flushes_left := flushes_left - 1;
  flushing := true;
end;

rule "flush walk"
  flushing & slice_in.count = 0 & slice_out.count < OUTPUT_SLOTS
==>
var m: message_t;
begin
  if way.valid & way.dirty then
    undefine m;
    m.kind := BLOCK_WRITE;
    m.block := way.block;
    m.tags := way.tags;
    push(slice_out, m);
    way.dirty := false;
  end;
  flushing := false;
end;

-- slice to hn_xfer message bus
function credited(m: message_t): boolean;
begin
  return m.kind = MISS | m.kind = MASKED_WRITE | m.kind = BLOCK_WRITE;
end;

function credits_in_use(): count_t;
begin
  return events.count - count_kind(events, FILL_DONE);
end;

function victims(): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < requests.count then
      if requests.item[i].kind = WRITE_BLOCK & requests.item[i].victim then n := n + 1; end;
    end;
  end;
  return n;
end;

function filling(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].busy & entries[e].fetch = FILLING then n := n + 1; end;
  end;
  return n;
end;

-- victim write-backs have room of their own, set aside with their slot
function request_room(k: count_t): boolean;
begin
  return requests.count - victims() + k <= REQUEST_FIFO;
end;

function event_ready(m: message_t): boolean;
begin
  switch m.kind
  case MISS:
    if owned(m.block) then return true; end;
    return request_room(1);
  case MASKED_WRITE:
    if RACE_REFETCH then
      for o: entry_t do
        if fill_owner(o, m.block) then
          if entries[o].fetch = FILLING & !tracker_room() then return false; end;
        end;
      end;
    end;
    return request_room(1);
  case BLOCK_WRITE:
    return request_room(1);
  else
    return true;
  end;
end;

-- a shared miss takes the fetched tags with the granules of MERGEs kept for its block laid over them
procedure take_tags(e: entry_t; tags: tags_t);
begin
  entries[e].tags := tags;
  for g: granule_t do
    if KEPT_ON_MISS & entries[e].kept_mask[g] then entries[e].tags[g] := entries[e].kept_tags[g]; end;
  end;
  undefine entries[e].kept_tags;
  undefine entries[e].kept_mask;
  entries[e].phase := TAGGED;
end;

procedure tracker_event(m: message_t);
var r: message_t;
    first: boolean;
begin
  undefine r;
  switch m.kind
  case MISS:
    alias x: entries[m.entry] do
      assert x.busy & x.phase = LOOKING & x.block = m.block "unexpected MISS";
      first := !owned(m.block);
      x.kept_mask := m.mask;
      for g: granule_t do
        if m.mask[g] then x.kept_tags[g] := m.tags[g]; end;
      end;
      if first then
        x.phase := FETCHING;
        x.fetch := FETCH_QUEUED;
        x.fill_owner := true;
        r.kind := FETCH;
        r.entry := m.entry;
        r.block := m.block;
        r.first := true;
        push(requests, r);
      else
        for o: entry_t do
          if fill_owner(o, m.block) then x.owner := o; end;
        end;
        if SHARE_FETCH then
          x.phase := SHARING;
          switch entries[x.owner].fetch
          case FILL_READY, FILLING:
            take_tags(m.entry, entries[x.owner].held);
            undefine x.owner;
          else
          end;
        else
          x.phase := WAITING;
        end;
      end;
    end;

  case MASKED_WRITE:
    r.kind := WRITE_MASKED;
    r.block := m.block;
    r.tags := m.tags;
    r.mask := m.mask;
    r.victim := false;
    push(requests, r);
    for o: entry_t do
      if fill_owner(o, m.block) & RACE_REFETCH then
        alias x: entries[o] do
          switch x.fetch
          case FETCH_QUEUED, FETCH_SENT:
            x.refetch := true;
          case FILL_READY:
            for g: granule_t do
              if m.mask[g] then x.held[g] := m.tags[g]; end;
            end;
          case FILLING:
            undefine r;
            r.kind := MERGE;
            r.block := m.block;
            r.tags := m.tags;
            r.mask := m.mask;
            r.snoop := false;
            push(tracker_out, r);
          else
          end;
        end;
      end;
    end;

  case BLOCK_WRITE:
    r.kind := WRITE_BLOCK;
    r.block := m.block;
    r.tags := m.tags;
    r.victim := false;
    push(requests, r);

  case FILL_DONE:
    alias x: entries[m.entry] do
      assert x.busy & x.fill_owner & x.fetch = FILLING "unexpected FILL_DONE";
      if m.victim then
        r.kind := WRITE_BLOCK;
        r.block := m.block;
        r.tags := m.tags;
        r.victim := true;
        push(requests, r);
      elsif SLOT_RULE = SLOT_IN_XFER then
        slots := slots + 1;
      else
        reserved := reserved - 1;
      end;
      x.fetch := NO_FETCH;
      x.fill_owner := false;
      undefine x.held;
      for w: entry_t do
        if entries[w].busy & entries[w].phase = WAITING then
          if entries[w].owner = m.entry then
            entries[w].phase := REPLAY_READY;
            undefine entries[w].owner;
          end;
        end;
      end;
    end;
    release(m.entry);

  else
    error "unexpected message at the tracker";
  end;
end;

rule "slice message"
  slice_out.count > 0
  & (!credited(slice_out.item[0]) | credits_in_use() < EVENT_SLOTS)
==>
begin
  push(events, slice_out.item[0]);
  remove(slice_out, 0);
end;

rule "tracker event"
  events.count > 0 & event_ready(events.item[0])
==>
var m: message_t;
begin
  m := events.item[0];
  remove(events, 0);
  tracker_event(m);
end;

-- fetch responses from memory
function fill_slot(): boolean;
begin
  switch SLOT_RULE
  case SLOT_IN_XFER:
    return slots > 0;
  case CREDIT_AT_FILL:
    return credits >= reserved + 2;
  else
    return true;
  end;
end;

function response_ready(m: message_t): boolean;
begin
  if RESPONSE_INTO_ENTRY | !entries[m.entry].busy then return true; end;
  if !entries[m.entry].fill_owner then return true; end;
  if entries[m.entry].refetch then return request_room(1); end;
  return tracker_room() & fill_slot();
end;

procedure send_fill(e: entry_t);
var r: message_t;
begin
  undefine r;
  r.kind := FILL;
  r.entry := e;
  r.block := entries[e].block;
  r.tags := entries[e].held;
  push(tracker_out, r);
  entries[e].fetch := FILLING;
  if SLOT_RULE = SLOT_IN_XFER then
    slots := slots - 1;
  elsif SLOT_RULE = CREDIT_AT_FILL then
    reserved := reserved + 1;
  end;
end;

procedure send_fetch(e: entry_t);
var r: message_t;
begin
  undefine r;
  r.kind := FETCH;
  r.entry := e;
  r.block := entries[e].block;
  r.first := false;
  push(requests, r);
  entries[e].fetch := FETCH_QUEUED;
end;

rule "fetch response"
  responses.count > 0 & response_ready(responses.item[0])
==>
var m: message_t;
begin
  m := responses.item[0];
  remove(responses, 0);
  alias x: entries[m.entry] do
    assert x.busy & x.fetch = FETCH_SENT "unexpected fetch response";
    if x.phase = FETCHING then
      take_tags(m.entry, m.tags);
    end;
    for w: entry_t do
      if entries[w].busy & entries[w].phase = SHARING then
        if entries[w].owner = m.entry then
          take_tags(w, m.tags);
          undefine entries[w].owner;
        end;
      end;
    end;
    if x.refetch then
      x.refetch := false;
      if RESPONSE_INTO_ENTRY then
        x.fetch := REFETCH_READY;
      else
        send_fetch(m.entry);
      end;
    else
      x.held := m.tags;
      if RESPONSE_INTO_ENTRY then
        x.fetch := FILL_READY;
      else
        send_fill(m.entry);
      end;
    end;
  end;
end;

-- tracker entries
ruleset e: entry_t do
  rule "refetch"
    entries[e].busy & entries[e].fetch = REFETCH_READY & request_room(1)
  ==>
  begin
    send_fetch(e);
  end;

  rule "fill"
    entries[e].busy & entries[e].fetch = FILL_READY & tracker_room() & fill_slot()
  ==>
  begin
    send_fill(e);
  end;

  rule "replay lookup"
    entries[e].busy & entries[e].phase = REPLAY_READY & tracker_room()
  ==>
  var r: message_t;
  begin
    undefine r;
    r.kind := REPLAY;
    r.entry := e;
    r.block := entries[e].block;
    push(tracker_out, r);
    entries[e].phase := LOOKING;
  end;

  rule "snoop merge"
    entries[e].busy & tracker_room() & (HOLD_SNOOP_MERGE -> !owned(entries[e].block))
    & (entries[e].merge = MERGE_READY
       | MERGE_BEFORE_LINE & entries[e].merge = NO_MERGE & entries[e].line & entries[e].phase = TAGGED
         & entries[e].received = entries[e].snoops & any_granule(entries[e].snoop_mask))
  ==>
  var r: message_t;
  begin
    undefine r;
    r.kind := MERGE;
    r.entry := e;
    r.block := entries[e].block;
    r.mask := entries[e].snoop_mask;
    for g: granule_t do
      if r.mask[g] then r.tags[g] := entries[e].snoop_tags[g]; end;
    end;
    r.snoop := true;
    push(tracker_out, r);
    entries[e].merge := MERGE_QUEUED;
  end;

  rule "line leaves"
    entries[e].busy & !entries[e].check & !entries[e].done & entries[e].line
    & entries[e].phase = TAGGED & entries[e].received = entries[e].snoops
    & (!MERGE_BEFORE_LINE | !any_granule(entries[e].snoop_mask) | entries[e].merge = MERGE_SENT)
  ==>
  begin
    check_data(e);
    entries[e].done := true;
    if !MERGE_BEFORE_LINE & any_granule(entries[e].snoop_mask) then
      commit_snoop(e);
      entries[e].merge := MERGE_READY;
    end;
    for f: entry_t do
      window[f][e] := false;
    end;
    release(e);
  end;

  rule "check answer"
    entries[e].busy & entries[e].check & !entries[e].done & entries[e].phase = TAGGED
  ==>
  begin
    check_data(e);
    entries[e].done := true;
    release(e);
  end;
end;

rule "tracker operation to slice"
  tracker_out.count > 0 & slice_trackers() < TRACKER_SLOTS
==>
var m: message_t;
begin
  m := tracker_out.item[0];
  remove(tracker_out, 0);
  push(slice_in, m);
  if m.kind = MERGE then
    if m.snoop then
      entries[m.entry].merge := MERGE_SENT;
      if MERGE_BEFORE_LINE then commit_snoop(m.entry); end;
      release(m.entry);
    end;
  end;
end;

-- mesh_req_out with its credits, in the order of the queue
function request_credit(m: message_t): boolean;
begin
  if m.kind = WRITE_BLOCK & m.victim & SLOT_RULE != SLOT_IN_XFER then return true; end;
  if m.kind = FETCH & m.first & SLOT_RULE = CREDIT_AT_FETCH then return credits >= reserved + 2; end;
  return credits >= reserved + 1;
end;

rule "request out"
  requests.count > 0 & request_credit(requests.item[0])
==>
var m: message_t;
begin
  m := requests.item[0];
  remove(requests, 0);
  if m.kind = WRITE_BLOCK & m.victim then
    if SLOT_RULE = SLOT_IN_XFER then
      slots := slots + 1;
    else
      assert reserved > 0 "write-back without a set-aside credit";
      reserved := reserved - 1;
    end;
  elsif m.kind = FETCH & m.first & SLOT_RULE = CREDIT_AT_FETCH then
    reserved := reserved + 1;
  end;
  if m.kind = FETCH then
    assert entries[m.entry].busy & entries[m.entry].fetch = FETCH_QUEUED "unexpected FETCH";
    entries[m.entry].fetch := FETCH_SENT;
  end;
  credits := credits - 1;
  push(memory_in, m);
end;

-- the memory keeps a request until it can send the response
rule "memory"
  memory_in.count > 0 & (memory_in.item[0].kind != FETCH | responses.count < RESPONSE_SLOTS)
==>
var m: message_t;
    r: message_t;
begin
  m := memory_in.item[0];
  remove(memory_in, 0);
  switch m.kind
  case FETCH:
    undefine r;
    r.kind := RESPONSE;
    r.entry := m.entry;
    r.tags := memory[m.block];
    push(responses, r);
  case WRITE_MASKED:
    for g: granule_t do
      if m.mask[g] then memory[m.block][g] := m.tags[g]; end;
    end;
  case WRITE_BLOCK:
    memory[m.block] := m.tags;
  else
    error "unexpected request at the memory";
  end;
  credits := credits + 1;
end;

-- with the budgets spent every run ends, so a state without a move that has not drained is a deadlock
rule "drained"
  quiescent() & requests_left = 0 & writes_left = 0 & flushes_left = 0
==>
begin
end;

ruleset b: block_t do
  startstate "reset"
  begin
    for c: block_t do
      for g: granule_t do
        architecture[c][g] := 0;
        memory[c][g] := 0;
      end;
      listed[c] := false;
      undefine listed_mask[c];
      undefine listed_tags[c];
    end;
    for e: entry_t do
      undefine entries[e];
      entries[e].busy := false;
      for f: entry_t do window[e][f] := false; end;
    end;
    undefine slice_in;
    undefine slice_out;
    undefine events;
    undefine tracker_out;
    undefine requests;
    undefine memory_in;
    undefine responses;
    slice_in.count := 0;
    slice_out.count := 0;
    events.count := 0;
    tracker_out.count := 0;
    requests.count := 0;
    memory_in.count := 0;
    responses.count := 0;

    -- a run may start with one clean block present, which saves the requests that would fill it
    undefine way;
    way.valid := PRESENT_AT_START;
    way.dirty := false;
    if PRESENT_AT_START then
      way.block := b;
      way.tags := memory[b];
    end;

    flushing := false;
    slots := WRITEBACK_SLOTS;
    credits := MEMORY_SLOTS;
    reserved := 0;
    requests_left := REQUESTS;
    writes_left := WRITES;
    flushes_left := FLUSHES;
  end;
end;

-- ownership
invariant "ownership: one fill owner per block"
  forall b: block_t do
    forall e: entry_t do
      forall f: entry_t do
        (e != f & entries[e].busy & entries[f].busy & entries[e].fill_owner & entries[f].fill_owner
         & entries[e].fetch != NO_FETCH & entries[f].fetch != NO_FETCH)
        -> entries[e].block != entries[f].block
      end
    end
  end;

invariant "ownership: a listed block is absent and has its fetch"
  forall b: block_t do listed[b] -> !present(b) end;

invariant "credits: every memory slot is accounted for"
  credits + memory_in.count = MEMORY_SLOTS & reserved <= credits;

invariant "slots: every write-back slot is accounted for"
  SLOT_RULE != SLOT_IN_XFER | slots + filling() + victims() = WRITEBACK_SLOTS;

-- data and order when everything has drained
invariant "order: home tags equal the architectural tags"
  quiescent() -> forall b: block_t do forall g: granule_t do home_tag(b, g) = architecture[b][g] end end;

cover "second miss shares a fetch"
  exists e: entry_t do entries[e].busy & entries[e].phase = SHARING end;

cover "write merge held for a fill"
  exists i: index_t do i < slice_in.count & held(slice_in.item[i]) end;

-- a run that starts with a block present has no two fills at once and no memory that waits
cover "fill waits for a write-back slot"
  PRESENT_AT_START | SLOT_RULE != SLOT_IN_XFER | slots = 0 & exists e: entry_t do entries[e].busy & entries[e].fetch = FILL_READY end;

cover "dirty victim written back"
  exists i: index_t do i < requests.count & requests.item[i].kind = WRITE_BLOCK & requests.item[i].victim end;

cover "snoop merge reaches the slice"
  exists i: index_t do i < slice_in.count & slice_in.item[i].kind = MERGE end;

cover "write merge to an absent block"
  exists i: index_t do i < requests.count & requests.item[i].kind = WRITE_MASKED end;

cover "flush writes a block back"
  FLUSHES = 0
  | exists i: index_t do i < requests.count & requests.item[i].kind = WRITE_BLOCK & !requests.item[i].victim end;

cover "snoop merge kept for a block whose MISS is on its way"
  !PRESENT_AT_START | exists b: block_t do listed[b] & any_granule(listed_mask[b]) end;

cover "memory holds a fetch for want of a response slot"
  PRESENT_AT_START | memory_in.count > 0 & memory_in.item[0].kind = FETCH & responses.count = RESPONSE_SLOTS;
