const
  SLICE_COUNT: 2;
  RAYS_PER_SLICE: 2;
  RAY_COUNT: SLICE_COUNT * RAYS_PER_SLICE;
  ENTRY_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  LOOKUPS_PER_RAY: 1;

  -- design choices, each of which can be turned off to see its failure
  REQUALIFY: true;
  BYPASS: true;
  BYPASS_THIRD: true;
  HOLD: true;
  PICK_WITHOUT_TAKEN: true;
  WAKE_WHILE_FREE: true;

  -- off only to show the install race without the shorter error case
  ERROR_BEATS: true;

  -- bank operation input, where n from 1 is a lookup by ray n - 1
  OP_NONE: 0;
  OP_INSTALL: RAY_COUNT + 1;

type
  slice_t: 0 .. SLICE_COUNT - 1;
  ray_t: 0 .. RAY_COUNT - 1;
  entry_t: 0 .. ENTRY_COUNT - 1;
  line_t: scalarset(LINE_COUNT);
  way_t: 0 .. WAY_COUNT - 1;
  version_t: 0 .. 1;
  waiter_count_t: 0 .. RAY_COUNT;
  lookup_count_t: 0 .. LOOKUPS_PER_RAY;
  operation_t: 0 .. RAY_COUNT + 1;
  beat_t: 0 .. 2 * ENTRY_COUNT;

  ray_state_t: enum { IDLE, REQUEST, BUSY, WAITING, PARKED, WOKEN };
  ray_record_t: record
    state: ray_state_t;
    line: line_t;
    entry: entry_t;
  end;

  way_record_t: record
    valid: boolean;
    line: line_t;
    version: version_t;
  end;

  compare_stage_t: record
    valid: boolean;
    ray: ray_t;
    line: line_t;
    hit: boolean;
    version: version_t;
  end;

  install_stage_t: record
    valid: boolean;
    entry: entry_t;
    write: boolean;
    way: way_t;
  end;

  miss_t: record
    ray: ray_t;
    line: line_t;
  end;

  cam_stage_t: record
    valid: boolean;
    ray: ray_t;
    line: line_t;
    match: array [entry_t] of boolean;
  end;

  third_stage_t: record
    valid: boolean;
    ray: ray_t;
    line: line_t;
    join: boolean;
    entry: entry_t;
  end;

  free_pick_t: record
    any: boolean;
    entry: entry_t;
  end;

  allocation_t: record
    valid: boolean;
    entry: entry_t;
    line: line_t;
  end;

  fill_state_t: enum { FETCH, FILLED, FAILED };
  entry_record_t: record
    valid: boolean;
    line: line_t;
    state: fill_state_t;
    version: version_t;
    installed: boolean;
    waiters: array [slice_t] of waiter_count_t;
  end;

  invalidate_t: enum { RUNNING, DRAINING };

var
  -- slices
  ray: array [ray_t] of ray_record_t;
  issued: array [ray_t] of lookup_count_t;

  -- home bank
  ways: array [way_t] of way_record_t;
  lru: way_t;
  compare_stage: compare_stage_t;
  install_stage: install_stage_t;

  -- miss queue, CAM and fill buffer
  miss_count: 0 .. RAY_COUNT;
  miss_queue: array [0 .. RAY_COUNT - 1] of miss_t;
  cam_stage: cam_stage_t;
  third_stage: third_stage_t;
  free_pick: free_pick_t;
  last_allocation: allocation_t;
  entry: array [entry_t] of entry_record_t;
  parked_count: 0 .. RAY_COUNT;
  parked: array [0 .. RAY_COUNT - 1] of ray_t;
  invalidate: invalidate_t;

  -- memory and host
  memory: array [line_t] of version_t;
  host_hold: boolean;
  host_done: boolean;

  -- for checks only, set while p is parked ahead of q
  parked_before: array [ray_t] of array [ray_t] of boolean;

-- rays 0 and 1 sit in slice 0, rays 2 and 3 in slice 1, and every line
-- maps to one set of the home bank
function slice_of(r: ray_t): slice_t;
begin
  return r / RAYS_PER_SLICE;
end;

function other_way(w: way_t): way_t;
begin
  return WAY_COUNT - 1 - w;
end;

function deliverable(k: entry_t; s: slice_t): boolean;
begin
  return entry[k].valid
    & (entry[k].state = FILLED | entry[k].state = FAILED)
    & entry[k].waiters[s] > 0;
end;

function install_waiting(k: entry_t): boolean;
begin
  return entry[k].valid & entry[k].state = FILLED & !entry[k].installed
    & !(install_stage.valid & install_stage.entry = k);
end;

function sweep_due(): boolean;
begin
  return invalidate = DRAINING & !install_stage.valid
    & forall k: entry_t do !entry[k].valid end;
end;

function waiter_counts_match(): boolean;
var
  count: array [entry_t] of array [slice_t] of waiter_count_t;
begin
  for k: entry_t do
    for s: slice_t do
      count[k][s] := 0;
    end;
  end;
  for r: ray_t do
    if ray[r].state = WAITING then
      count[ray[r].entry][slice_of(r)] := count[ray[r].entry][slice_of(r)] + 1;
    end;
  end;
  return forall k: entry_t do forall s: slice_t do
    entry[k].waiters[s] = count[k][s]
  end end;
end;

function all_rays_idle(): boolean;
begin
  return forall r: ray_t do ray[r].state = IDLE end;
end;

function all_work_done(): boolean;
begin
  return invalidate = RUNNING & all_rays_idle()
    & (forall r: ray_t do issued[r] = LOOKUPS_PER_RAY end)
    & (forall k: entry_t do !entry[k].valid end)
    & !compare_stage.valid & !install_stage.valid & !cam_stage.valid
    & !third_stage.valid
    & miss_count = 0 & parked_count = 0;
end;

procedure check_data(r: ray_t; l: line_t; v: version_t);
begin
  assert l = ray[r].line "ray received another line";
  assert v = memory[l] "ray received a stale copy of its line";
end;

procedure answer(r: ray_t);
begin
  ray[r].state := IDLE;
  undefine ray[r].line;
  undefine ray[r].entry;
end;

procedure clear_entry(k: entry_t);
begin
  entry[k].valid := false;
  undefine entry[k].line;
  undefine entry[k].state;
  undefine entry[k].version;
  undefine entry[k].installed;
  for s: slice_t do
    entry[k].waiters[s] := 0;
  end;
end;

procedure clear_allocation();
begin
  last_allocation.valid := false;
  undefine last_allocation.entry;
  undefine last_allocation.line;
end;

procedure clear_cam_stage();
begin
  cam_stage.valid := false;
  undefine cam_stage.ray;
  undefine cam_stage.line;
  undefine cam_stage.match;
end;

procedure clear_third_stage();
begin
  third_stage.valid := false;
  undefine third_stage.ray;
  undefine third_stage.line;
  undefine third_stage.join;
  undefine third_stage.entry;
end;

-- a ray between its tag read and its miss answer is in exactly one place
function places_of(r: ray_t): 0 .. RAY_COUNT + 3;
var
  n: 0 .. RAY_COUNT + 3;
begin
  n := 0;
  if compare_stage.valid then
    if compare_stage.ray = r then
      n := n + 1;
    end;
  end;
  for i: 0 .. RAY_COUNT - 1 do
    if i < miss_count then
      if miss_queue[i].ray = r then
        n := n + 1;
      end;
    end;
  end;
  if cam_stage.valid then
    if cam_stage.ray = r then
      n := n + 1;
    end;
  end;
  if third_stage.valid then
    if third_stage.ray = r then
      n := n + 1;
    end;
  end;
  return n;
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
  if ray[h].state != PARKED then
    error "wake for a ray that is not parked";
  end;
  ray[h].state := WOKEN;
end;

procedure reset_model();
begin
  for r: ray_t do
    ray[r].state := IDLE;
    undefine ray[r].line;
    undefine ray[r].entry;
    issued[r] := 0;
    for p: ray_t do
      parked_before[r][p] := false;
    end;
  end;
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].line;
    undefine ways[w].version;
  end;
  lru := 0;
  compare_stage.valid := false;
  undefine compare_stage.ray;
  undefine compare_stage.line;
  undefine compare_stage.hit;
  undefine compare_stage.version;
  install_stage.valid := false;
  undefine install_stage.entry;
  undefine install_stage.write;
  undefine install_stage.way;
  miss_count := 0;
  undefine miss_queue;
  clear_cam_stage();
  clear_third_stage();
  free_pick.any := false;
  undefine free_pick.entry;
  clear_allocation();
  for k: entry_t do
    clear_entry(k);
  end;
  parked_count := 0;
  undefine parked;
  invalidate := RUNNING;
  for l: line_t do
    memory[l] := 0;
  end;
  host_hold := false;
  host_done := false;
end;

startstate
begin
  reset_model();
end;

-- slices

ruleset r: ray_t; l: line_t do
  rule "ray issues a lookup"
    ray[r].state = IDLE & issued[r] < LOOKUPS_PER_RAY
    & !host_hold & invalidate = RUNNING
  ==>
  begin
    issued[r] := issued[r] + 1;
    ray[r].state := REQUEST;
    ray[r].line := l;
  end;
end;

ruleset r: ray_t do
  rule "woken ray issues its lookup again"
    ray[r].state = WOKEN & invalidate = RUNNING
  ==>
  begin
    ray[r].state := REQUEST;
  end;
end;

-- host, one invalidate or one rewrite of memory while no ray is in flight

rule "host starts an invalidate"
  invalidate = RUNNING & !host_done
==>
begin
  host_done := true;
  invalidate := DRAINING;
end;

ruleset l: line_t do
  rule "host rewrites a line and invalidates"
    invalidate = RUNNING & !host_done & all_rays_idle()
  ==>
  begin
    host_done := true;
    memory[l] := 1 - memory[l];
    host_hold := true;
    invalidate := DRAINING;
  end;
end;

-- clock

ruleset op: operation_t; beat: beat_t; stall: boolean;
        deliver_0: boolean; deliver_1: boolean do
  rule "clock"
    (op = OP_NONE
     | (op = OP_INSTALL & !install_stage.valid & !sweep_due()
        & exists k: entry_t do install_waiting(k) end)
     | (op != OP_INSTALL & !install_stage.valid & !sweep_due()
        & ray[op - 1].state = REQUEST))
    & (beat = 0
       | (beat <= ENTRY_COUNT
          & entry[beat - 1].valid & entry[beat - 1].state = FETCH)
       | (ERROR_BEATS & beat > ENTRY_COUNT
          & entry[beat - ENTRY_COUNT - 1].valid
          & entry[beat - ENTRY_COUNT - 1].state = FETCH))
    & (!stall | miss_count > 0)
    & (!deliver_0 | exists k: entry_t do deliverable(k, 0) end)
    & (!deliver_1 | exists k: entry_t do deliverable(k, 1) end)
  ==>
  var
    deliver: array [slice_t] of boolean;
    was_parked: 0 .. RAY_COUNT;
    was_free: boolean;
    was_valid: array [entry_t] of boolean;
    acting: boolean;
    third_join: boolean;
    third_allocate: boolean;
    third_wake: boolean;
    outcomes: 0 .. 3;
    join: boolean;
    target: entry_t;
    held: array [entry_t] of boolean;
    next_cam: cam_stage_t;
    next_third: third_stage_t;
    next_pick: free_pick_t;
    next_compare: compare_stage_t;
    next_install: install_stage_t;
    next_allocation: allocation_t;
    miss_ray: ray_t;
    miss_line: line_t;
    found: boolean;
    k: entry_t;
    r: ray_t;
    q: ray_t;
    s: slice_t;
    w: way_t;
    present: boolean;
    allocated: array [entry_t] of boolean;
    parking: boolean;
    freed: 0 .. ENTRY_COUNT;
    wakes: 0 .. ENTRY_COUNT;
  begin
    deliver[0] := deliver_0;
    deliver[1] := deliver_1;
    was_parked := parked_count;
    was_free := exists e: entry_t do !entry[e].valid end;
    for e: entry_t do
      was_valid[e] := entry[e].valid;
      held[e] := false;
    end;
    undefine next_cam;
    next_cam.valid := false;
    undefine next_third;
    next_third.valid := false;
    undefine next_pick;
    next_pick.any := false;
    undefine next_compare;
    next_compare.valid := false;
    undefine next_install;
    next_install.valid := false;
    undefine next_allocation;
    next_allocation.valid := false;
    for e: entry_t do
      allocated[e] := false;
    end;

    -- CAM stage 3 decision, from its registers
    acting := third_stage.valid;
    third_join := false;
    third_allocate := false;
    third_wake := false;
    if acting then
      if third_stage.join then
        if HOLD then
          third_join := true;
        elsif entry[third_stage.entry].valid then
          third_join := true;
        else
          -- without the hold, a third requalification answers a lost match
          -- with a wake
          third_wake := true;
        end;
      elsif free_pick.any then
        third_allocate := true;
      end;
    end;

    -- CAM stage 2: requalify, compare with the allocations in flight
    if cam_stage.valid then
      join := false;
      for e: entry_t do
        if !join & cam_stage.match[e] then
          if !REQUALIFY then
            join := true;
            target := e;
          elsif entry[e].valid then
            if entry[e].line = cam_stage.line then
              join := true;
              target := e;
            end;
          end;
          cover "stage 2 drops a match on a freed entry" !join;
        end;
      end;
      if BYPASS & !join & last_allocation.valid then
        if last_allocation.line = cam_stage.line then
          join := true;
          target := last_allocation.entry;
          cover "stage 2 joins the entry allocated in the previous cycle" true;
        end;
      end;
      if BYPASS_THIRD & !join & third_allocate then
        if third_stage.line = cam_stage.line then
          join := true;
          target := free_pick.entry;
          cover "stage 2 joins the entry that stage 3 allocates" true;
        end;
      end;
      next_third.valid := true;
      next_third.ray := cam_stage.ray;
      next_third.line := cam_stage.line;
      next_third.join := join;
      if join then
        next_third.entry := target;
        if HOLD then
          held[target] := true;
        end;
      end;
    end;

    -- CAM stage 1
    if miss_count > 0 & !stall then
      next_cam.valid := true;
      next_cam.ray := miss_queue[0].ray;
      next_cam.line := miss_queue[0].line;
      for e: entry_t do
        next_cam.match[e] := false;
        if entry[e].valid then
          if entry[e].line = miss_queue[0].line then
            next_cam.match[e] := true;
          end;
        end;
      end;
      for i: 0 .. RAY_COUNT - 2 do
        if i + 1 < miss_count then
          miss_queue[i] := miss_queue[i + 1];
        end;
      end;
      miss_count := miss_count - 1;
      undefine miss_queue[miss_count];
    end;

    -- deliveries, one per slice, lowest ready entry first
    for t: slice_t do
      if deliver[t] then
        found := false;
        for e: entry_t do
          if !found & deliverable(e, t) then
            found := true;
            k := e;
          end;
        end;
        entry[k].waiters[t] := entry[k].waiters[t] - 1;
        found := false;
        for p: ray_t do
          if !found & slice_of(p) = t & ray[p].state = WAITING then
            if ray[p].entry = k then
              found := true;
              q := p;
            end;
          end;
        end;
        if !found then
          error "delivery for an entry that no ray of the slice waits on";
        end;
        if entry[k].state = FILLED then
          check_data(q, entry[k].line, entry[k].version);
        end;
        answer(q);
      end;
    end;

    -- bank operation
    if install_stage.valid then
      k := install_stage.entry;
      if install_stage.write then
        w := install_stage.way;
        ways[w].valid := true;
        ways[w].line := entry[k].line;
        ways[w].version := entry[k].version;
        lru := other_way(w);
      end;
      entry[k].installed := true;
    elsif sweep_due() then
      cover "the sweep removes a stale copy"
        exists i: way_t do
          ways[i].valid & ways[i].version != memory[ways[i].line]
        end;
      for i: way_t do
        ways[i].valid := false;
        undefine ways[i].line;
        undefine ways[i].version;
      end;
      invalidate := RUNNING;
      host_hold := false;
    elsif op = OP_INSTALL then
      found := false;
      for e: entry_t do
        if !found & install_waiting(e) then
          found := true;
          k := e;
        end;
      end;
      present := false;
      w := lru;
      for i: way_t do
        if ways[i].valid then
          if ways[i].line = entry[k].line then
            present := true;
          end;
        end;
      end;
      for i: way_t do
        if !ways[i].valid then
          w := i;
        end;
      end;
      cover "an install finds its line already present" present;
      cover "an install replaces the LRU way" !present & ways[w].valid;
      next_install.valid := true;
      next_install.entry := k;
      next_install.write := !present;
      next_install.way := w;
    elsif op != OP_NONE then
      r := op - 1;
      ray[r].state := BUSY;
      next_compare.valid := true;
      next_compare.ray := r;
      next_compare.line := ray[r].line;
      next_compare.hit := false;
      for i: way_t do
        if ways[i].valid then
          if ways[i].line = ray[r].line then
            next_compare.hit := true;
            next_compare.version := ways[i].version;
            lru := other_way(i);
          end;
        end;
      end;
    end;

    -- R beat, in any order, possibly with an error
    if beat > 0 then
      cover "an R beat returns while another read is outstanding"
        exists e: entry_t do
          entry[e].valid & entry[e].state = FETCH & e != (beat - 1) % ENTRY_COUNT
        end;
      if beat <= ENTRY_COUNT then
        k := beat - 1;
        entry[k].state := FILLED;
        entry[k].version := memory[entry[k].line];
        entry[k].installed := false;
      else
        k := beat - ENTRY_COUNT - 1;
        entry[k].state := FAILED;
      end;
    end;

    -- CAM stage 3 result
    parking := false;
    if acting then
      miss_ray := third_stage.ray;
      miss_line := third_stage.line;
      s := slice_of(miss_ray);
      outcomes := 0;
      if third_join then
        target := third_stage.entry;
        assert entry[target].valid "waiter added to a free entry";
        assert entry[target].line = miss_line "waiter added to an entry that holds another line";
        entry[target].waiters[s] := entry[target].waiters[s] + 1;
        ray[miss_ray].state := WAITING;
        ray[miss_ray].entry := target;
        outcomes := outcomes + 1;
      elsif third_allocate then
        target := free_pick.entry;
        assert !entry[target].valid "entry allocated while valid";
        allocated[target] := true;
        entry[target].valid := true;
        entry[target].line := miss_line;
        entry[target].state := FETCH;
        entry[target].waiters[s] := 1;
        next_allocation.valid := true;
        next_allocation.entry := target;
        next_allocation.line := miss_line;
        ray[miss_ray].state := WAITING;
        ray[miss_ray].entry := target;
        outcomes := outcomes + 1;
      elsif third_wake then
        ray[miss_ray].state := WOKEN;
      else
        for p: ray_t do
          for i: 0 .. RAY_COUNT - 1 do
            if i < parked_count then
              if parked[i] = p then
                parked_before[p][miss_ray] := true;
              end;
            end;
          end;
        end;
        parked[parked_count] := miss_ray;
        parked_count := parked_count + 1;
        ray[miss_ray].state := PARKED;
        parking := true;
        outcomes := outcomes + 1;
        cover "two rays are parked" parked_count = 2;
      end;
      assert outcomes = 1 "a miss ends in exactly one outcome";
    end;

    -- free entries whose install and deliveries are done
    freed := 0;
    for e: entry_t do
      if entry[e].valid & !allocated[e] then
        if ((entry[e].state = FILLED & entry[e].installed)
            | entry[e].state = FAILED)
           & forall t: slice_t do entry[e].waiters[t] = 0 end
        then
          if held[e] then
            cover "a match held in stage 2 defers a free" true;
          else
            cover "stage 1 matches an entry freed after its install in that cycle"
              next_cam.valid & next_cam.match[e] & entry[e].state = FILLED;
            clear_entry(e);
            freed := freed + 1;
          end;
        end;
      end;
    end;

    cover "a miss parks in the cycle in which an entry is freed"
      parking & freed > 0;

    -- wake from the parked queue as it stood at the start of the cycle
    wakes := 0;
    if WAKE_WHILE_FREE then
      if was_parked > 0 & was_free then
        wakes := 1;
      end;
    else
      wakes := freed;
      if wakes > was_parked then
        wakes := was_parked;
      end;
    end;
    for i: 1 .. ENTRY_COUNT do
      if i <= wakes then
        wake_oldest();
      end;
    end;

    -- free pick for stage 3 in the next cycle, from the valid bits at the
    -- start of this one
    for e: entry_t do
      if !next_pick.any & !was_valid[e] then
        if !(PICK_WITHOUT_TAKEN & third_allocate) then
          next_pick.any := true;
          next_pick.entry := e;
        elsif e != free_pick.entry then
          next_pick.any := true;
          next_pick.entry := e;
        end;
      end;
    end;

    -- compare stage
    if compare_stage.valid then
      r := compare_stage.ray;
      if compare_stage.hit then
        check_data(r, compare_stage.line, compare_stage.version);
        answer(r);
      else
        miss_queue[miss_count].ray := r;
        miss_queue[miss_count].line := compare_stage.line;
        miss_count := miss_count + 1;
      end;
    end;

    -- pipeline registers
    compare_stage := next_compare;
    install_stage := next_install;
    cam_stage := next_cam;
    third_stage := next_third;
    free_pick := next_pick;
    last_allocation := next_allocation;
  end;
end;

-- the workload is finite, so a hang shows as a state in which every cycle
-- repeats the same state, and a finished workload starts again instead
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
    (i != j & entry[i].valid & entry[j].valid) -> entry[i].line != entry[j].line
  end end;

invariant "a waiting ray waits on an entry that holds its line"
  forall r: ray_t do
    ray[r].state = WAITING
    -> (entry[ray[r].entry].valid & entry[ray[r].entry].line = ray[r].line)
  end;

invariant "waiter counts match the waiting rays"
  waiter_counts_match();

invariant "a cached copy is current while rays run"
  host_hold | invalidate = DRAINING
  | forall w: way_t do ways[w].valid -> ways[w].version = memory[ways[w].line] end;

invariant "a ray is in one place from its tag read to its miss answer"
  forall r: ray_t do
    places_of(r) = (ray[r].state = BUSY ? 1 : 0)
  end;
