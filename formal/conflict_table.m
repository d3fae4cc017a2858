-- SIZES
const
  SUBARRAYS: 2;
  GROUPS: 2;
  WINDOW: 2;
  TRC: 2;
  TRFC: 2;
  DEADLINE: TRFC + 2 * SUBARRAYS;        -- least that leaves accesses a cycle between refreshes
  LOOKAHEAD: 2;                          -- age sample to the access of the pick that its hold stops
  GUARDS: false;                         -- starvation guard
  GUARD_EXTRA: GUARDS ? SUBARRAYS - 1 : 0;   -- other subarrays that the guard can refresh
  INTERVAL: DEADLINE + TRC + SUBARRAYS - 1;
  READY_WAIT: SUBARRAYS - 1;
  COMPLETION_WAIT: 2 * (SUBARRAYS - 1) + GUARD_EXTRA;
  MARK_WAIT: 4 * (SUBARRAYS - 1) + GUARD_EXTRA;
  SUBARRAY_SETS: 1 << SUBARRAYS;
  REQUESTS: true;                        -- false checks the refresh events alone

-- TYPES
type
  subarray_t: 0..SUBARRAYS-1;
  mask_t: 0..SUBARRAY_SETS-1;            -- a set of subarrays, one bit each
  group_t: 0..GROUPS-1;
  window_t: 0..WINDOW-1;
  window_fill_t: 0..WINDOW;
  row_timer_t: 0..TRC-1;
  refresh_timer_t: 0..TRFC-1;
  since_t: 1..TRC;
  age_t: 0..INTERVAL+1;                  -- saturates one past the bound
  ready_wait_t: 1..READY_WAIT;
  mark_wait_t: 1..MARK_WAIT;
  refresh_t: enum { IDLE, DUE, REFRESHING };
  presence_t: array [subarray_t] of boolean;

  bits_r: record
    busy: boolean;
    due: boolean;
  end;

  update_r: record
    valid: boolean;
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
  -- refresh state of the channel
  refresh: array [subarray_t] of refresh_t;
  pointer: array [subarray_t] of group_t;
  age: array [subarray_t] of age_t;            -- cycles since the last refresh issue
  deadline_hold: array [subarray_t] of boolean;
  hold_seen: array [subarray_t] of boolean;    -- refresh hold of the last cycle, as the pick sees it
  refresh_timer: array [subarray_t] of refresh_timer_t;   -- while the die refreshes
  done_waiting: presence_t;
  done_turn: subarray_t;
  mark_pending: presence_t;
  mark_turn: subarray_t;
  guard: presence_t;                           -- subarrays of a starving request
  guard_seen: presence_t;                      -- guard of the last cycle
  realign: presence_t;                         -- guarded, and its guard refresh not yet chosen
  guarded: boolean;                            -- a guard has risen
  update: update_r;                            -- last cycle's event, written to the table now

  -- entry path and window
  row_timer: array [subarray_t] of row_timer_t;
  table: array [group_t] of array [subarray_t] of bits_r;
  read_stage: request_r;
  entry_register: request_r;
  window: array [window_t] of request_r;       -- entry 0 is the oldest
  window_fill: window_fill_t;

  -- for the checks
  since_access: array [subarray_t] of since_t;
  ready_wait: array [subarray_t] of ready_wait_t;
  mark_wait: array [subarray_t] of mark_wait_t;
  unheld: presence_t;                          -- seen without a hold since the last refresh issue
  quiet: boolean;                              -- no new requests or marks

-- HELPERS
-- True when the bits, with the pending update to (group, subarray) applied, match the flops.
function coherent(group: group_t; subarray: subarray_t; bits: bits_r): boolean;
var
  settled: bits_r;
begin
  settled := bits;
  if update.valid then
    if update.group = group & update.subarray = subarray then
      settled := update.bits;
    end;
  end;
  return settled.busy = (refresh[subarray] = REFRESHING & pointer[subarray] = group)
       & settled.due = (refresh[subarray] = DUE & pointer[subarray] = group);
end;

function hits(request: request_r; write: update_r): boolean;
begin
  return write.valid & request.group = write.group & request.subarray = write.subarray;
end;

function free(request: request_r): boolean;
var
  subarray: subarray_t;
begin
  subarray := request.subarray;
  return row_timer[subarray] = 0
       & !hold_seen[subarray]
       & !request.bits.busy
       & !request.bits.due;
end;

-- A held subarray refreshes from idle, and only once the pick has seen its hold.
function issue_ready(subarray: subarray_t): boolean;
begin
  return (refresh[subarray] = DUE
          | (refresh[subarray] = IDLE & (deadline_hold[subarray] | realign[subarray])))
       & row_timer[subarray] = 0
       & hold_seen[subarray];
end;

function in_mask(mask: mask_t; subarray: subarray_t): boolean;
begin
  return (mask >> subarray) % 2 = 1;
end;

function mask_of(set: presence_t): mask_t;
var
  mask: mask_t;
begin
  mask := 0;
  for s: subarray_t do
    if set[s] then
      mask := mask + (1 << s);
    end;
  end;
  return mask;
end;

-- The guard may rise at any time for the subarray of the oldest window entry, and it stays
-- until that entry leaves the window. Without requests it may rise for any set of subarrays,
-- as for the block of a 64-byte request, and fall at any time, but only once. The guards of
-- two requests lie at least the guard wait apart, longer than any wait checked here.
function guard_allowed(next_guard: mask_t): boolean;
var
  oldest: mask_t;
begin
  if !GUARDS then
    return next_guard = 0;
  end;
  if !REQUESTS then
    return next_guard = 0 | !guarded | next_guard = mask_of(guard);
  end;
  oldest := window_fill > 0 ? 1 << window[0].subarray : 0;
  if mask_of(guard) = 0 then
    return next_guard = 0 | next_guard = oldest;
  end;
  return next_guard = (oldest = mask_of(guard) ? oldest : 0);
end;

function any(candidates: presence_t): boolean;
begin
  return exists s: subarray_t do candidates[s] end;
end;

-- The lowest candidate above the last one served, or else the lowest of all.
function next_in_turn(candidates: presence_t; last: subarray_t): subarray_t;
begin
  for s: subarray_t do
    if candidates[s] & s > last then
      return s;
    end;
  end;
  for s: subarray_t do
    if candidates[s] then
      return s;
    end;
  end;
  error "turn with no candidate";
end;

function table_shows(subarray: subarray_t): boolean;
begin
  return exists g: group_t do table[g][subarray].busy | table[g][subarray].due end;
end;

procedure clear_request(var request: request_r);
begin
  request.valid := false;
  undefine request.group;
  undefine request.subarray;
  undefine request.bits;
end;

procedure set_update(var next_update: update_r; group: group_t; subarray: subarray_t;
                     busy: boolean; due: boolean);
begin
  next_update.valid := true;
  next_update.group := group;
  next_update.subarray := subarray;
  next_update.bits.busy := busy;
  next_update.bits.due := due;
end;

-- RESET
-- Ages start DEADLINE / SUBARRAYS apart, as the stagger at reset spreads them over the deadline.
startstate "reset"
begin
  for s: subarray_t do
    refresh[s] := IDLE;
    pointer[s] := 0;
    age[s] := s * (DEADLINE / SUBARRAYS);
    deadline_hold[s] := false;
    hold_seen[s] := false;
    undefine refresh_timer[s];
    done_waiting[s] := false;
    mark_pending[s] := false;
    row_timer[s] := 0;
    since_access[s] := TRC;
    undefine ready_wait[s];
    undefine mark_wait[s];
    unheld[s] := true;
  end;
  done_turn := SUBARRAYS - 1;
  mark_turn := SUBARRAYS - 1;
  for s: subarray_t do
    guard[s] := false;
    guard_seen[s] := false;
    realign[s] := false;
  end;
  guarded := false;
  undefine update;
  update.valid := false;
  for g: group_t do
    for s: subarray_t do
      table[g][s].busy := false;
      table[g][s].due := false;
    end;
  end;
  clear_request(read_stage);
  clear_request(entry_register);
  for w: window_t do
    clear_request(window[w]);
  end;
  window_fill := 0;
  quiet := false;
end;

-- ONE CORE CYCLE
-- Every decision in the cycle uses the registers as they were at its start. The order of issue
-- among ready subarrays is left free.
ruleset arrivals: 0..(REQUESTS ? 1 : 0); arrive_group: 0..(REQUESTS ? GROUPS - 1 : 0);
        arrive_subarray: 0..(REQUESTS ? SUBARRAYS - 1 : 0); issue_choice: subarray_t;
        guard_choice: 0..(GUARDS ? SUBARRAY_SETS - 1 : 0) do
rule "cycle"
  (arrivals = 1 | (arrive_group = 0 & arrive_subarray = 0))
  & (arrivals = 0 | (!quiet & window_fill + (read_stage.valid ? 1 : 0)
                              + (entry_register.valid ? 1 : 0) < WINDOW))
  & guard_allowed(guard_choice)
  & (issue_ready(issue_choice)
     | (issue_choice = 0 & !exists s: subarray_t do issue_ready(s) end))
==>
var
  write: update_r;
  next_update: update_r;
  next_read: request_r;
  next_entry: request_r;
  next_window: array [window_t] of request_r;
  next_window_fill: window_fill_t;
  next_refresh: array [subarray_t] of refresh_t;
  next_pointer: array [subarray_t] of group_t;
  next_refresh_timer: array [subarray_t] of refresh_timer_t;
  next_row_timer: array [subarray_t] of row_timer_t;
  next_done_waiting: presence_t;
  mark_candidates: presence_t;
  picked: boolean;
  picked_subarray: subarray_t;
  issuing: boolean;
  completing: boolean;
  marking: boolean;
  chosen: subarray_t;
begin
  next_refresh := refresh;
  next_pointer := pointer;
  next_refresh_timer := refresh_timer;
  next_row_timer := row_timer;
  next_done_waiting := done_waiting;

  -- table write of the last event
  write := update;

  -- table read at window entry
  -- The memory returns the old word when it is written in the same cycle, so that write is forwarded.
  if arrivals = 1 then
    next_read.valid := true;
    next_read.group := arrive_group;
    next_read.subarray := arrive_subarray;
    next_read.bits := table[arrive_group][arrive_subarray];
    if hits(next_read, write) then
      next_read.bits := write.bits;
    end;
  else
    clear_request(next_read);
  end;

  -- bypass on the read stage
  next_entry := read_stage;
  if read_stage.valid then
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
        for older: window_t do
          if older < w then
            assert "same row group picked out of order"
              window[older].group != window[w].group | window[older].subarray != window[w].subarray;
          end;
        end;
      else
        next_window[next_window_fill] := window[w];
        next_window_fill := next_window_fill + 1;
      end;
    end;
  end;
  -- The table still holds the state of the last cycle. A subarray marked in that cycle may
  -- take this pick, and its refresh then waits for the row cycle.
  if picked then
    assert "access to a subarray whose refresh is due or running"
      !table_shows(picked_subarray) & refresh[picked_subarray] != REFRESHING;
    assert "access within the row cycle" since_access[picked_subarray] = TRC;
    assert "access at the refresh deadline" age[picked_subarray] < DEADLINE;
    next_row_timer[picked_subarray] := TRC - 1;
  end;

  -- broadcast to the window
  for w: window_t do
    if w < next_window_fill then
      if hits(next_window[w], write) then
        next_window[w].bits := write.bits;
      end;
    end;
  end;

  -- bypass on the entry register
  if entry_register.valid then
    next_window[next_window_fill] := entry_register;
    if hits(entry_register, write) then
      next_window[next_window_fill].bits := write.bits;
    end;
    next_window_fill := next_window_fill + 1;
  end;

  -- one refresh event per cycle
  for s: subarray_t do
    mark_candidates[s] := mark_pending[s] & refresh[s] = IDLE & !guard[s];
  end;
  issuing := issue_ready(issue_choice);
  completing := !issuing & any(done_waiting);
  marking := !issuing & !completing & any(mark_candidates);
  undefine next_update;
  next_update.valid := false;
  undefine chosen;

  if issuing then
    chosen := issue_choice;
    assert "refresh within the row cycle of an access"
      since_access[chosen] = TRC & !(picked & picked_subarray = chosen);
    assert "no cycle for accesses between two refreshes"
      unheld[chosen] | refresh[chosen] = DUE | realign[chosen];
    set_update(next_update, pointer[chosen], chosen, true, false);
    next_refresh[chosen] := REFRESHING;
    next_refresh_timer[chosen] := TRFC - 1;
  end;

  if completing then
    chosen := next_in_turn(done_waiting, done_turn);
    assert "a completion waits more than 2(S - 1) cycles and one per other guarded subarray"
      age[chosen] <= TRFC + COMPLETION_WAIT;
    set_update(next_update, pointer[chosen], chosen, false, false);
    next_refresh[chosen] := IDLE;
    next_pointer[chosen] := (pointer[chosen] + 1) % GROUPS;
    next_done_waiting[chosen] := false;
    done_turn := chosen;
  end;

  if marking then
    chosen := next_in_turn(mark_candidates, mark_turn);
    set_update(next_update, pointer[chosen], chosen, false, true);
    next_refresh[chosen] := DUE;
    mark_turn := chosen;
  end;

  -- waiting refreshes and marks
  for s: subarray_t do
    if issue_ready(s) & !(issuing & chosen = s) then
      if isundefined(ready_wait[s]) then
        ready_wait[s] := 1;
      else
        assert "a ready refresh waits more than S - 1 cycles" ready_wait[s] < READY_WAIT;
        ready_wait[s] := ready_wait[s] + 1;
      end;
    else
      undefine ready_wait[s];
    end;

    if mark_candidates[s] & !((issuing | marking) & chosen = s) then
      if isundefined(mark_wait[s]) then
        mark_wait[s] := 1;
      else
        assert "a mark waits more than 4(S - 1) cycles and one per other guarded subarray"
          mark_wait[s] < MARK_WAIT;
        mark_wait[s] := mark_wait[s] + 1;
      end;
    else
      undefine mark_wait[s];
    end;
  end;

  -- completions from the die
  for s: subarray_t do
    if refresh[s] = REFRESHING & !done_waiting[s] then
      if refresh_timer[s] = 0 then
        next_done_waiting[s] := true;
        undefine next_refresh_timer[s];
      else
        next_refresh_timer[s] := refresh_timer[s] - 1;
      end;
    end;
  end;

  -- pending marks
  -- A pending mark is dropped when its subarray leaves idle, by its mark or by a forced refresh.
  for s: subarray_t do
    mark_pending[s] := mark_pending[s] & next_refresh[s] = IDLE;
  end;

  -- deadline hold and ages
  -- The hold is registered from the age two cycles before the pick that it stops, so it looks
  -- LOOKAHEAD cycles ahead. A value that no later cycle reads (the hold of a subarray just
  -- issued, the unheld bit of a due one) is cleared, so that such states merge.
  for s: subarray_t do
    if !hold_seen[s] then
      unheld[s] := true;
    end;
    if (issuing & chosen = s) | next_refresh[s] = DUE then
      unheld[s] := false;
    end;
    hold_seen[s] := refresh[s] != IDLE | deadline_hold[s] | realign[s];
    deadline_hold[s] := age[s] + LOOKAHEAD >= DEADLINE;
    if issuing & chosen = s then
      age[s] := 0;
      deadline_hold[s] := false;
    elsif age[s] <= INTERVAL then
      age[s] := age[s] + 1;
    end;
  end;

  -- guard refresh
  -- A guarded subarray takes no marks, and once after the guard rises it is held and refreshed
  -- from idle, behind a refresh already running. The guard of the last cycle is kept only
  -- while the guard stays, as nothing else reads it.
  for s: subarray_t do
    realign[s] := guard[s] & (!guard_seen[s] | (realign[s] & !(issuing & chosen = s)));
    guard_seen[s] := guard[s] & in_mask(guard_choice, s);
    guard[s] := in_mask(guard_choice, s);
  end;
  if guard_choice != 0 then
    guarded := true;
  end;

  -- row timers
  for s: subarray_t do
    if row_timer[s] > 0 then
      next_row_timer[s] := row_timer[s] - 1;
    end;
    if picked & picked_subarray = s then
      since_access[s] := 1;
    elsif since_access[s] < TRC then
      since_access[s] := since_access[s] + 1;
    end;
  end;

  -- register update
  refresh := next_refresh;
  pointer := next_pointer;
  refresh_timer := next_refresh_timer;
  done_waiting := next_done_waiting;
  row_timer := next_row_timer;
  if write.valid then
    table[write.group][write.subarray] := write.bits;
  end;
  -- Without requests nothing reads the table, so the event register is left idle.
  if REQUESTS then
    update := next_update;
  end;
  read_stage := next_read;
  entry_register := next_entry;
  window := next_window;
  window_fill := next_window_fill;
end;
end;

-- ENVIRONMENT
-- A mark from the stagger is taken between two cycles, which is the same as taking it at the
-- end of the cycle before. A mark that reaches a subarray that is not idle is dropped.
ruleset s: subarray_t do
rule "mark"
  !quiet & refresh[s] = IDLE & !mark_pending[s]
==>
begin
  mark_pending[s] := true;
end;
end;

-- Without requests a stop would only withhold marks, which every path may do anyway.
rule "requests and marks stop"
  REQUESTS & !quiet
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
  REQUESTS -> forall g: group_t do forall s: subarray_t do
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

-- The table bits are implied by the refresh hold, so they never decide a pick.
invariant "no table bit in the window without the hold"
  forall w: window_t do
    w < window_fill -> ((window[w].bits.busy | window[w].bits.due) -> hold_seen[window[w].subarray])
  end;

invariant "refresh interval within D + TRC + S - 1"
  forall s: subarray_t do age[s] <= INTERVAL end;

liveness "every request is picked"
  !REQUESTS | (quiet & window_fill = 0 & !read_stage.valid & !entry_register.valid);
