const
  SLICE_COUNT: 2;
  RAYS_PER_SLICE: 2;
  RAY_COUNT: SLICE_COUNT * RAYS_PER_SLICE;
  ENTRY_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  LINE_CREDITS: 1;
  CHANNEL_DEPTH: 2 * RAYS_PER_SLICE;
  LOOKUPS_PER_RAY: 1;

  -- design choices, each of which can be turned off to see its failure
  IN_ORDER_TO_SLICE: true;
  INSTALL_RECHECK: true;
  WAKE_WHILE_FREE: true;
  STOP_AT_SLICE: true;

type
  slice_t: 0 .. SLICE_COUNT - 1;
  ray_t: 0 .. RAY_COUNT - 1;
  entry_t: scalarset(ENTRY_COUNT);
  line_t: scalarset(LINE_COUNT);
  way_t: 0 .. WAY_COUNT - 1;
  version_t: 0 .. 1;
  credit_t: 0 .. LINE_CREDITS;
  waiter_count_t: 0 .. RAY_COUNT;
  lookup_count_t: 0 .. LOOKUPS_PER_RAY;

  ray_state_t: enum { IDLE, LOOKUP, WAITING, PARKED, WOKEN, BOXTEST };
  ray_record_t: record
    state: ray_state_t;
    line: line_t;
    entry: entry_t;
  end;

  message_kind_t: enum { HIT, WAIT, PARK, WAKE, DATA, FAIL };
  message_t: record
    kind: message_kind_t;
    ray: ray_t;
    entry: entry_t;
    line: line_t;
    version: version_t;
  end;
  channel_t: record
    count: 0 .. CHANNEL_DEPTH;
    slot: array [0 .. CHANNEL_DEPTH - 1] of message_t;
  end;

  line_message_t: record
    pending: boolean;
    line: line_t;
  end;
  install_message_t: record
    pending: boolean;
    line: line_t;
    version: version_t;
  end;

  entry_state_t: enum { FREE, FETCH, FILLED, FAILED };
  entry_record_t: record
    state: entry_state_t;
    line: line_t;
    version: version_t;
    waiters: array [slice_t] of waiter_count_t;
  end;

  way_record_t: record
    valid: boolean;
    line: line_t;
    version: version_t;
  end;

  invalidate_t: enum { RUNNING, DRAINING };

var
  -- slices
  ray: array [ray_t] of ray_record_t;
  issued: array [ray_t] of lookup_count_t;
  line_credits: array [slice_t] of credit_t;
  granted: array [slice_t] of credit_t;

  -- links
  lookup: array [ray_t] of line_message_t;
  miss: array [ray_t] of line_message_t;
  to_slice: array [slice_t] of channel_t;
  install: array [entry_t] of install_message_t;
  read_address: array [entry_t] of line_message_t;

  -- home bank
  ways: array [way_t] of way_record_t;
  lru: way_t;

  -- top
  entry: array [entry_t] of entry_record_t;
  delivery_credits: array [slice_t] of credit_t;
  parked_count: 0 .. RAY_COUNT;
  parked: array [0 .. RAY_COUNT - 1] of ray_t;
  invalidate: invalidate_t;

  -- memory and host
  memory: array [line_t] of version_t;
  host_hold: boolean;
  host_invalidated: boolean;
  host_rewrote: boolean;

  -- for checks only, set while p is parked ahead of q
  parked_before: array [ray_t] of array [ray_t] of boolean;

-- rays 0 and 1 sit in slice 0, rays 2 and 3 in slice 1, and every line
-- maps to one set of the same home bank
function slice_of(r: ray_t): slice_t;
begin
  return r / RAYS_PER_SLICE;
end;

function other_way(w: way_t): way_t;
begin
  return WAY_COUNT - 1 - w;
end;

function waiting_rays(s: slice_t): waiter_count_t;
var
  count: waiter_count_t;
begin
  count := 0;
  for r: ray_t do
    if slice_of(r) = s & ray[r].state = WAITING then
      count := count + 1;
    end;
  end;
  return count;
end;

function all_rays_idle(): boolean;
begin
  return forall r: ray_t do ray[r].state = IDLE end;
end;

function entries_in_use(): boolean;
begin
  return exists e: entry_t do entry[e].state != FREE end;
end;

function all_work_done(): boolean;
begin
  return invalidate = RUNNING & parked_count = 0
    & (forall r: ray_t do
         ray[r].state = IDLE & issued[r] = LOOKUPS_PER_RAY
         & !lookup[r].pending & !miss[r].pending
       end)
    & (forall s: slice_t do to_slice[s].count = 0 end)
    & (forall e: entry_t do
         entry[e].state = FREE & !install[e].pending & !read_address[e].pending
       end);
end;

procedure send(s: slice_t; m: message_t);
begin
  assert to_slice[s].count < CHANNEL_DEPTH "slice channel overflow";
  to_slice[s].slot[to_slice[s].count] := m;
  to_slice[s].count := to_slice[s].count + 1;
end;

procedure send_to_ray(kind: message_kind_t; r: ray_t);
var
  m: message_t;
begin
  undefine m;
  m.kind := kind;
  m.ray := r;
  send(slice_of(r), m);
end;

procedure check_data(r: ray_t; l: line_t; v: version_t);
begin
  assert l = ray[r].line "ray received another line";
  assert v = memory[l] "ray received a stale copy of its line";
end;

procedure finish_lookup(r: ray_t);
begin
  ray[r].state := BOXTEST;
  undefine ray[r].line;
  undefine ray[r].entry;
end;

procedure wake_oldest();
var
  h: ray_t;
begin
  h := parked[0];
  for p: ray_t do
    if p != h then
      assert !parked_before[p][h] "a parked ray was woken ahead of an older one";
    end;
  end;
  for i: 0 .. RAY_COUNT - 2 do
    if i + 1 < parked_count then
      parked[i] := parked[i + 1];
    end;
  end;
  parked_count := parked_count - 1;
  undefine parked[parked_count];
  for p: ray_t do
    parked_before[p][h] := false;
    parked_before[h][p] := false;
  end;
  send_to_ray(WAKE, h);
end;

procedure try_free(e: entry_t);
begin
  if ((entry[e].state = FILLED & !install[e].pending) | entry[e].state = FAILED)
     & forall s: slice_t do entry[e].waiters[s] = 0 end
  then
    entry[e].state := FREE;
    undefine entry[e].line;
    undefine entry[e].version;
    if !WAKE_WHILE_FREE & parked_count > 0 then
      wake_oldest();
    end;
  end;
end;

procedure reset_model();
begin
  for r: ray_t do
    ray[r].state := IDLE;
    undefine ray[r].line;
    undefine ray[r].entry;
    issued[r] := 0;
    lookup[r].pending := false;
    undefine lookup[r].line;
    miss[r].pending := false;
    undefine miss[r].line;
    for p: ray_t do
      parked_before[r][p] := false;
    end;
  end;
  for s: slice_t do
    line_credits[s] := LINE_CREDITS;
    granted[s] := 0;
    delivery_credits[s] := 0;
    to_slice[s].count := 0;
    undefine to_slice[s].slot;
  end;
  for e: entry_t do
    entry[e].state := FREE;
    undefine entry[e].line;
    undefine entry[e].version;
    for s: slice_t do
      entry[e].waiters[s] := 0;
    end;
    install[e].pending := false;
    undefine install[e].line;
    undefine install[e].version;
    read_address[e].pending := false;
    undefine read_address[e].line;
  end;
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].line;
    undefine ways[w].version;
  end;
  lru := 0;
  parked_count := 0;
  undefine parked;
  invalidate := RUNNING;
  for l: line_t do
    memory[l] := 0;
  end;
  host_hold := false;
  host_invalidated := false;
  host_rewrote := false;
end;

startstate
begin
  reset_model();
end;

-- slice requests and credits

ruleset r: ray_t; l: line_t do
  rule "ray issues a lookup"
    ray[r].state = IDLE & issued[r] < LOOKUPS_PER_RAY & !host_hold
    & line_credits[slice_of(r)] > 0
    & (invalidate = RUNNING | !STOP_AT_SLICE)
  ==>
  begin
    line_credits[slice_of(r)] := line_credits[slice_of(r)] - 1;
    issued[r] := issued[r] + 1;
    ray[r].state := LOOKUP;
    ray[r].line := l;
    lookup[r].pending := true;
    lookup[r].line := l;
  end;
end;

ruleset r: ray_t do
  rule "woken ray issues its lookup again"
    ray[r].state = WOKEN & line_credits[slice_of(r)] > 0
    & (invalidate = RUNNING | !STOP_AT_SLICE)
  ==>
  begin
    line_credits[slice_of(r)] := line_credits[slice_of(r)] - 1;
    ray[r].state := LOOKUP;
    lookup[r].pending := true;
    lookup[r].line := ray[r].line;
  end;

  rule "box test returns the line credit"
    ray[r].state = BOXTEST
  ==>
  begin
    ray[r].state := IDLE;
    line_credits[slice_of(r)] := line_credits[slice_of(r)] + 1;
  end;
end;

-- a slice grants no more delivery credits than it has rays waiting on
-- fills, because a credit that the top holds unused starves its lookups
ruleset s: slice_t do
  rule "slice grants a delivery credit"
    line_credits[s] > 0 & granted[s] < waiting_rays(s)
  ==>
  begin
    line_credits[s] := line_credits[s] - 1;
    granted[s] := granted[s] + 1;
    delivery_credits[s] := delivery_credits[s] + 1;
  end;
end;

-- slice receive

ruleset s: slice_t; i: 0 .. CHANNEL_DEPTH - 1 do
  rule "slice takes a message"
    i < to_slice[s].count & (i = 0 | !IN_ORDER_TO_SLICE)
  ==>
  var
    m: message_t;
    found: boolean;
    r: ray_t;
  begin
    m := to_slice[s].slot[i];
    for j: 0 .. CHANNEL_DEPTH - 2 do
      if j >= i then
        to_slice[s].slot[j] := to_slice[s].slot[j + 1];
      end;
    end;
    undefine to_slice[s].slot[CHANNEL_DEPTH - 1];
    to_slice[s].count := to_slice[s].count - 1;

    switch m.kind
    case HIT:
      r := m.ray;
      if ray[r].state != LOOKUP then
        error "hit line for a ray with no lookup";
      end;
      check_data(r, m.line, m.version);
      finish_lookup(r);

    case WAIT:
      r := m.ray;
      if ray[r].state != LOOKUP then
        error "wait answer for a ray with no lookup";
      end;
      ray[r].state := WAITING;
      ray[r].entry := m.entry;
      line_credits[s] := line_credits[s] + 1;

    case PARK:
      r := m.ray;
      if ray[r].state != LOOKUP then
        error "park answer for a ray with no lookup";
      end;
      ray[r].state := PARKED;
      line_credits[s] := line_credits[s] + 1;

    case WAKE:
      r := m.ray;
      if ray[r].state != PARKED then
        error "wake for a ray that is not parked";
      end;
      ray[r].state := WOKEN;

    case DATA, FAIL:
      found := false;
      for q: ray_t do
        if !found & slice_of(q) = s & ray[q].state = WAITING then
          if ray[q].entry = m.entry then
            found := true;
            r := q;
          end;
        end;
      end;
      if !found then
        error "delivery for an entry that no ray of the slice waits on";
      end;
      granted[s] := granted[s] - 1;
      if m.kind = DATA then
        check_data(r, m.line, m.version);
        finish_lookup(r);
      else
        -- the ray ends with an error status, so its credit goes back at once
        ray[r].state := IDLE;
        undefine ray[r].line;
        undefine ray[r].entry;
        line_credits[s] := line_credits[s] + 1;
      end;
    end;
  end;
end;

-- home bank

ruleset r: ray_t do
  rule "bank reads the tags"
    lookup[r].pending & (STOP_AT_SLICE | invalidate = RUNNING)
  ==>
  var
    l: line_t;
    hit: boolean;
    w: way_t;
    m: message_t;
  begin
    l := lookup[r].line;
    lookup[r].pending := false;
    undefine lookup[r].line;
    hit := false;
    for i: way_t do
      if ways[i].valid then
        if ways[i].line = l then
          hit := true;
          w := i;
        end;
      end;
    end;
    if hit then
      lru := other_way(w);
      undefine m;
      m.kind := HIT;
      m.ray := r;
      m.line := l;
      m.version := ways[w].version;
      send(slice_of(r), m);
    else
      miss[r].pending := true;
      miss[r].line := l;
    end;
  end;
end;

ruleset e: entry_t do
  rule "bank installs a line"
    install[e].pending
  ==>
  var
    l: line_t;
    present: boolean;
    w: way_t;
  begin
    l := install[e].line;
    present := false;
    for i: way_t do
      if ways[i].valid then
        if ways[i].line = l then
          present := true;
        end;
      end;
    end;
    cover "an install finds its line already present" present;
    if !present | !INSTALL_RECHECK then
      w := lru;
      for i: way_t do
        if !ways[i].valid then
          w := i;
        end;
      end;
      cover "an install replaces the LRU way" ways[w].valid;
      ways[w].valid := true;
      ways[w].line := l;
      ways[w].version := install[e].version;
      lru := other_way(w);
    end;
    install[e].pending := false;
    undefine install[e].line;
    undefine install[e].version;
    try_free(e);
  end;
end;

-- miss queue and fill buffer

ruleset r: ray_t do
  rule "miss queue looks up the line"
    miss[r].pending
  ==>
  var
    l: line_t;
    s: slice_t;
    matched: boolean;
    allocated: boolean;
    k: entry_t;
    m: message_t;
  begin
    l := miss[r].line;
    s := slice_of(r);
    miss[r].pending := false;
    undefine miss[r].line;

    matched := false;
    for e: entry_t do
      if entry[e].state != FREE then
        if entry[e].line = l then
          matched := true;
          k := e;
        end;
      end;
    end;
    if matched then
      cover "a miss joins an entry whose beat has returned" entry[k].state != FETCH;
    end;

    allocated := false;
    if !matched then
      for e: entry_t do
        if !allocated & entry[e].state = FREE then
          allocated := true;
          k := e;
        end;
      end;
      if allocated then
        entry[k].state := FETCH;
        entry[k].line := l;
        read_address[k].pending := true;
        read_address[k].line := l;
      end;
    end;

    if matched | allocated then
      assert entry[k].line = l "waiter added to an entry that holds another line";
      entry[k].waiters[s] := entry[k].waiters[s] + 1;
      undefine m;
      m.kind := WAIT;
      m.ray := r;
      m.entry := k;
      send(s, m);
    else
      for p: ray_t do
        for i: 0 .. RAY_COUNT - 1 do
          if i < parked_count then
            if parked[i] = p then
              parked_before[p][r] := true;
            end;
          end;
        end;
      end;
      parked[parked_count] := r;
      parked_count := parked_count + 1;
      cover "two rays are parked" parked_count = 2;
      send_to_ray(PARK, r);
    end;
  end;
end;

rule "miss queue wakes the oldest parked ray"
  WAKE_WHILE_FREE & parked_count > 0
  & exists e: entry_t do entry[e].state = FREE end
==>
begin
  wake_oldest();
end;

-- R beats return in any order, and any of them may carry an error
ruleset e: entry_t; failed: boolean do
  rule "R beat returns"
    read_address[e].pending
  ==>
  var
    l: line_t;
  begin
    l := read_address[e].line;
    read_address[e].pending := false;
    undefine read_address[e].line;
    if entry[e].state != FETCH then
      error "R beat for an entry that is not fetching";
    end;
    if entry[e].line != l then
      error "R beat for an entry that holds another line";
    end;
    cover "an error reaches two waiters"
      failed & entry[e].waiters[0] + entry[e].waiters[1] >= 2;
    if failed then
      entry[e].state := FAILED;
    else
      entry[e].state := FILLED;
      entry[e].version := memory[l];
      install[e].pending := true;
      install[e].line := l;
      install[e].version := memory[l];
    end;
  end;
end;

ruleset e: entry_t; s: slice_t do
  rule "top sends a delivery"
    (entry[e].state = FILLED | entry[e].state = FAILED)
    & entry[e].waiters[s] > 0 & delivery_credits[s] > 0
  ==>
  var
    m: message_t;
  begin
    delivery_credits[s] := delivery_credits[s] - 1;
    entry[e].waiters[s] := entry[e].waiters[s] - 1;
    undefine m;
    m.entry := e;
    if entry[e].state = FILLED then
      m.kind := DATA;
      m.line := entry[e].line;
      m.version := entry[e].version;
    else
      m.kind := FAIL;
    end;
    send(s, m);
    try_free(e);
  end;
end;

-- host invalidate and memory rewrite

rule "host starts an invalidate"
  invalidate = RUNNING & !host_invalidated
==>
begin
  cover "an invalidate waits for fill entries" entries_in_use();
  host_invalidated := true;
  invalidate := DRAINING;
end;

ruleset l: line_t do
  rule "host rewrites a line and invalidates"
    invalidate = RUNNING & !host_rewrote & all_rays_idle()
  ==>
  begin
    host_rewrote := true;
    memory[l] := 1 - memory[l];
    host_hold := true;
    invalidate := DRAINING;
  end;
end;

rule "bank sweeps the valid bits"
  invalidate = DRAINING & !entries_in_use()
==>
begin
  cover "the sweep removes a stale copy"
    exists w: way_t do
      ways[w].valid & ways[w].version != memory[ways[w].line]
    end;
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].line;
    undefine ways[w].version;
  end;
  invalidate := RUNNING;
  host_hold := false;
end;

-- the workload is finite, so a ray that is never answered leaves a state
-- with no successor, and a finished workload starts again instead
rule "all work done"
  all_work_done()
==>
begin
  reset_model();
end;

-- checks

invariant "a line in at most one way"
  forall i: way_t do forall j: way_t do
    (i != j & ways[i].valid & ways[j].valid) -> ways[i].line != ways[j].line
  end end;

invariant "a line in at most one fill entry"
  forall i: entry_t do forall j: entry_t do
    (i != j & entry[i].state != FREE & entry[j].state != FREE)
    -> entry[i].line != entry[j].line
  end end;

invariant "a waiting ray waits on an entry that holds its line"
  forall r: ray_t do
    ray[r].state = WAITING
    -> ((entry[ray[r].entry].state != FREE
         & entry[ray[r].entry].line = ray[r].line)
        | exists i: 0 .. CHANNEL_DEPTH - 1 do
            i < to_slice[slice_of(r)].count
            & (to_slice[slice_of(r)].slot[i].kind = DATA
               | to_slice[slice_of(r)].slot[i].kind = FAIL)
            & to_slice[slice_of(r)].slot[i].entry = ray[r].entry
          end)
  end;

invariant "a cached copy is current while rays run"
  host_hold | invalidate = DRAINING
  | forall w: way_t do ways[w].valid -> ways[w].version = memory[ways[w].line] end;
