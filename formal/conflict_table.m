-- SIZES
const
  SUBARRAYS: 2;
  GROUPS: 2;
  WINDOW: 2;
  TRC: 2;
  TRFC: 2;
  QUEUE_DEPTH: 2;
  MARK_SETS: 1 << SUBARRAYS;

-- TYPES
type
  subarray_t: 0..SUBARRAYS-1;
  group_t: 0..GROUPS-1;
  window_t: 0..WINDOW-1;
  window_fill_t: 0..WINDOW;
  queue_t: 0..QUEUE_DEPTH-1;
  queue_fill_t: 0..QUEUE_DEPTH;
  row_timer_t: 0..TRC-1;
  refresh_timer_t: 0..TRFC-1;
  since_t: 1..TRC;
  refresh_t: enum { IDLE, DUE, REFRESHING };

  bits_r: record
    busy: boolean;
    due: boolean;
  end;

  update_r: record
    group: group_t;
    subarray: subarray_t;
    bits: bits_r;
  end;

  request_r: record
    valid: boolean;
    group: group_t;
    subarray: subarray_t;
    bits: bits_r;
  end;

-- STATE
var
  refresh: array [subarray_t] of refresh_t;
  pointer: array [subarray_t] of group_t;
  row_timer: array [subarray_t] of row_timer_t;
  refresh_timer: array [subarray_t] of refresh_timer_t;
  table: array [group_t] of array [subarray_t] of bits_r;
  queue: array [queue_t] of update_r;
  queue_fill: queue_fill_t;
  read_stage: request_r;
  entry_register: request_r;
  window: array [window_t] of request_r;    -- entry 0 is the oldest
  window_fill: window_fill_t;
  since_access: array [subarray_t] of since_t;   -- cycles since the last access, for the checks
  quiet: boolean;                           -- no new requests or marks

-- HELPERS
-- True when the bits, with every queued update to (group, subarray) applied, match the flops.
function coherent(group: group_t; subarray: subarray_t; bits: bits_r): boolean;
var
  settled: bits_r;
begin
  settled := bits;
  for i: queue_t do
    if i < queue_fill then
      if queue[i].group = group & queue[i].subarray = subarray then
        settled := queue[i].bits;
      end;
    end;
  end;
  return settled.busy = (refresh[subarray] = REFRESHING & pointer[subarray] = group)
       & settled.due = (refresh[subarray] = DUE & pointer[subarray] = group);
end;

function hits(request: request_r; write: update_r): boolean;
begin
  return request.group = write.group & request.subarray = write.subarray;
end;

function free(request: request_r): boolean;
var
  subarray: subarray_t;
begin
  subarray := request.subarray;
  return row_timer[subarray] = 0
       & refresh[subarray] = IDLE
       & !request.bits.busy
       & !request.bits.due;
end;

function refresh_ready(subarray: subarray_t): boolean;
begin
  return refresh[subarray] = DUE & row_timer[subarray] = 0;
end;

procedure clear_request(var request: request_r);
begin
  request.valid := false;
  undefine request.group;
  undefine request.subarray;
  undefine request.bits;
end;

procedure push_update(var next_queue: array [queue_t] of update_r;
                      var next_fill: queue_fill_t;
                      group: group_t; subarray: subarray_t; busy: boolean; due: boolean);
begin
  assert "update queue overflow" next_fill < QUEUE_DEPTH;
  next_queue[next_fill].group := group;
  next_queue[next_fill].subarray := subarray;
  next_queue[next_fill].bits.busy := busy;
  next_queue[next_fill].bits.due := due;
  next_fill := next_fill + 1;
end;

-- RESET
startstate "reset"
begin
  for s: subarray_t do
    refresh[s] := IDLE;
    pointer[s] := 0;
    row_timer[s] := 0;
    undefine refresh_timer[s];
    since_access[s] := TRC;
  end;
  for g: group_t do
    for s: subarray_t do
      table[g][s].busy := false;
      table[g][s].due := false;
    end;
  end;
  undefine queue;
  queue_fill := 0;
  clear_request(read_stage);
  clear_request(entry_register);
  for w: window_t do
    clear_request(window[w]);
  end;
  window_fill := 0;
  quiet := false;
end;

-- ONE CORE CYCLE
-- Every decision in the cycle uses the registers as they were at its start.
ruleset arrive: boolean; arrive_group: group_t; arrive_subarray: subarray_t;
        mark_set: 0..MARK_SETS-1; refresh_choice: subarray_t do
rule "cycle"
  (arrive | (arrive_group = 0 & arrive_subarray = 0))
  & (!arrive | (!quiet & window_fill + (read_stage.valid ? 1 : 0)
                         + (entry_register.valid ? 1 : 0) < WINDOW))
  & (mark_set = 0 | !quiet)
==>
var
  writing: boolean;
  write: update_r;
  next_read: request_r;
  next_entry: request_r;
  next_window: array [window_t] of request_r;
  next_window_fill: window_fill_t;
  next_queue: array [queue_t] of update_r;
  next_fill: queue_fill_t;
  next_refresh: array [subarray_t] of refresh_t;
  next_pointer: array [subarray_t] of group_t;
  next_row_timer: array [subarray_t] of row_timer_t;
  next_refresh_timer: array [subarray_t] of refresh_timer_t;
  picked: boolean;
  picked_subarray: subarray_t;
  chosen: subarray_t;
  any_eligible: boolean;
begin
  next_refresh := refresh;
  next_pointer := pointer;
  next_row_timer := row_timer;
  next_refresh_timer := refresh_timer;

  -- table write from the queue head
  writing := queue_fill > 0;
  if writing then
    write := queue[0];
  else
    undefine write;
  end;
  undefine next_queue;
  next_fill := 0;
  for i: queue_t do
    if i > 0 & i < queue_fill then
      next_queue[next_fill] := queue[i];
      next_fill := next_fill + 1;
    end;
  end;

  -- table read at window entry
  -- The memory returns the old word when it is written in the same cycle, so that write is forwarded.
  if arrive then
    next_read.valid := true;
    next_read.group := arrive_group;
    next_read.subarray := arrive_subarray;
    next_read.bits := table[arrive_group][arrive_subarray];
    if writing then
      if hits(next_read, write) then
        next_read.bits := write.bits;
      end;
    end;
  else
    clear_request(next_read);
  end;

  -- bypass on the read stage
  next_entry := read_stage;
  if read_stage.valid & writing then
    if hits(read_stage, write) then
      next_entry.bits := write.bits;
    end;
  end;

  -- pick the oldest free entry
  picked := false;
  undefine picked_subarray;
  for w: window_t do
    clear_request(next_window[w]);
  end;
  next_window_fill := 0;
  for w: window_t do
    if w < window_fill then
      if !picked & free(window[w]) then
        picked := true;
        picked_subarray := window[w].subarray;
      else
        next_window[next_window_fill] := window[w];
        next_window_fill := next_window_fill + 1;
      end;
    end;
  end;
  if picked then
    assert "access to a due or refreshing subarray" refresh[picked_subarray] = IDLE;
    assert "access within the row cycle" since_access[picked_subarray] = TRC;
    next_row_timer[picked_subarray] := TRC - 1;
  end;

  -- broadcast to the window
  if writing then
    for w: window_t do
      if w < next_window_fill then
        if hits(next_window[w], write) then
          next_window[w].bits := write.bits;
        end;
      end;
    end;
  end;

  -- bypass on the entry register
  if entry_register.valid then
    next_window[next_window_fill] := entry_register;
    if writing then
      if hits(entry_register, write) then
        next_window[next_window_fill].bits := write.bits;
      end;
    end;
    next_window_fill := next_window_fill + 1;
  end;

  -- refresh completion
  for s: subarray_t do
    if refresh[s] = REFRESHING & refresh_timer[s] = 0 then
      push_update(next_queue, next_fill, pointer[s], s, false, false);
      next_refresh[s] := IDLE;
      next_pointer[s] := (pointer[s] + 1) % GROUPS;
      undefine next_refresh_timer[s];
    end;
  end;

  -- refresh issue, one per cycle
  -- An issue waits while the update queue is full, because its table update cannot be dropped.
  any_eligible := false;
  for s: subarray_t do
    if refresh_ready(s) then
      any_eligible := true;
    end;
  end;
  if any_eligible & next_fill < QUEUE_DEPTH then
    chosen := refresh_choice;
    if !refresh_ready(chosen) then
      for s: subarray_t do
        if refresh_ready(s) then
          chosen := s;
        end;
      end;
    end;
    assert "refresh within the row cycle" since_access[chosen] = TRC;
    push_update(next_queue, next_fill, pointer[chosen], chosen, true, false);
    next_refresh[chosen] := REFRESHING;
    next_refresh_timer[chosen] := TRFC - 1;
  end;

  -- stagger marks
  -- A mark waits while the update queue is full.
  for s: subarray_t do
    if (mark_set >> s) % 2 = 1 & refresh[s] = IDLE & next_fill < QUEUE_DEPTH then
      push_update(next_queue, next_fill, pointer[s], s, false, true);
      next_refresh[s] := DUE;
    end;
  end;

  -- timers
  for s: subarray_t do
    if row_timer[s] > 0 then
      next_row_timer[s] := row_timer[s] - 1;
    end;
    if refresh[s] = REFRESHING & refresh_timer[s] > 0 then
      next_refresh_timer[s] := refresh_timer[s] - 1;
    end;
    if picked then
      if picked_subarray = s then
        since_access[s] := 1;
      elsif since_access[s] < TRC then
        since_access[s] := since_access[s] + 1;
      end;
    elsif since_access[s] < TRC then
      since_access[s] := since_access[s] + 1;
    end;
  end;

  -- register update
  refresh := next_refresh;
  pointer := next_pointer;
  row_timer := next_row_timer;
  refresh_timer := next_refresh_timer;
  if writing then
    table[write.group][write.subarray] := write.bits;
  end;
  queue := next_queue;
  queue_fill := next_fill;
  read_stage := next_read;
  entry_register := next_entry;
  window := next_window;
  window_fill := next_window_fill;
end;
end;

-- ENVIRONMENT
rule "requests and marks stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "requests and marks resume"
  quiet & window_fill = 0 & !read_stage.valid & !entry_register.valid
==>
begin
  quiet := false;
end;

-- PROPERTIES
invariant "table matches the refresh state"
  forall g: group_t do forall s: subarray_t do
    coherent(g, s, table[g][s])
  end end;

invariant "no stale bit in the read stage"
  read_stage.valid -> coherent(read_stage.group, read_stage.subarray, read_stage.bits);

invariant "no stale bit in the entry register"
  entry_register.valid
    -> coherent(entry_register.group, entry_register.subarray, entry_register.bits);

invariant "no stale bit in the window"
  forall w: window_t do
    w < window_fill -> coherent(window[w].group, window[w].subarray, window[w].bits)
  end;

liveness "every request is picked"
  quiet & window_fill = 0 & !read_stage.valid & !entry_register.valid;

liveness "every due subarray is refreshed"
  quiet & forall s: subarray_t do refresh[s] != DUE end;
