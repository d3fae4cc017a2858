-- SIZES
const
  CHANNELS: 2;
  QUARTERS: 2;                 -- one quarter per channel with 16-byte interleave
  ADDRESSES: 2;
  LOCATIONS: 2;                -- quarter locations per channel
  SLOTS: 4;
  OUTAGE_SLOTS: 3;             -- slots in use when lanes may go down
  WINDOW: 3;
  WBUF_ENTRIES: 2;             -- per channel
  EITHER: 2;                   -- expected data that may be either value

-- TYPES
type
  channel_t: 0..CHANNELS-1;
  quarter_t: 0..QUARTERS-1;
  address_t: 0..ADDRESSES-1;
  location_t: 0..LOCATIONS-1;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  span_t: 1..QUARTERS;
  entry_t: 0..WBUF_ENTRIES-1;
  data_t: 0..1;
  expect_t: 0..EITHER;
  interleave_t: enum { INTERLEAVE_16, INTERLEAVE_64 };
  lane_t: enum { LANE_UP, LANE_DOWN };
  part_t: enum { UNUSED, PENDING, WAITING, DONE };
  phase_t: enum { IN_WINDOW, ISSUING, ISSUED };

  -- The request fields are held in the first slot of each request.
  slot_r: record
    used: boolean;
    first: boolean;
    part: array [channel_t] of part_t;
    data: array [channel_t] of data_t;
    failed: array [channel_t] of boolean;
    phase: phase_t;
    write: boolean;
    address: address_t;
    span: span_t;
    next: quarter_t;           -- next quarter to issue with 64-byte interleave
    entry: array [quarter_t] of entry_t;
  end;

  buffer_r: record
    used: boolean;
    owner: slot_t;
    data: data_t;
  end;

  expected_r: record
    write: boolean;
    address: address_t;
    value: array [quarter_t] of expect_t;
    previous: expect_t;        -- tracked location before this write
    lane_down: boolean;        -- a lane of this request was down while it was outstanding
  end;

-- STATE
var
  interleave: interleave_t;
  lane: array [channel_t] of lane_t;
  memory: array [channel_t] of array [location_t] of data_t;
  write_buffer: array [channel_t] of array [entry_t] of buffer_r;
  slot: array [slot_t] of slot_r;          -- slot 0 is the oldest
  allocated: slot_count_t;
  reserved: array [channel_t] of boolean;
  reserved_by: array [channel_t] of slot_t;
  tags: array [channel_t] of array [slot_t] of slot_t;     -- reads in issue order
  tag_count: array [channel_t] of slot_count_t;
  beats: array [channel_t] of array [slot_t] of data_t;    -- read data from the die
  beat_count: array [channel_t] of slot_count_t;

  -- cluster side
  tracked_location: location_t;
  reference: expect_t;
  expected: array [slot_t] of expected_r;                  -- in request order
  expected_count: slot_count_t;
  frozen: boolean;                                         -- no requests or lane changes
  outages: boolean;                                        -- lanes may go down

-- ADDRESS MAP
function channel_of(address: address_t; quarter: quarter_t): channel_t;
begin
  if interleave = INTERLEAVE_16 then
    return quarter;
  else
    return address % CHANNELS;
  end;
end;

function location_of(address: address_t; quarter: quarter_t): location_t;
begin
  if interleave = INTERLEAVE_16 then
    return address;
  else
    return (address / CHANNELS) * QUARTERS + quarter;
  end;
end;

function span_of(): span_t;
begin
  if interleave = INTERLEAVE_16 then
    return 1;
  else
    return QUARTERS;
  end;
end;

function slot_of(first: slot_t; quarter: quarter_t): slot_t;
begin
  if interleave = INTERLEAVE_16 then
    return first;
  else
    return first + quarter;
  end;
end;

function tracked(address: address_t; quarter: quarter_t): boolean;
begin
  return channel_of(address, quarter) = 0
       & location_of(address, quarter) = tracked_location;
end;

function touches_tracked(address: address_t): boolean;
begin
  return exists q: quarter_t do tracked(address, q) end;
end;

-- SCHEDULER
function is_request(index: slot_t): boolean;
begin
  return slot[index].used & slot[index].first;
end;

function window_count(): slot_count_t;
var
  count: slot_count_t;
begin
  count := 0;
  for s: slot_t do
    if is_request(s) then
      if slot[s].phase = IN_WINDOW then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function quarters_on(address: address_t; channel: channel_t): 0..QUARTERS;
var
  count: 0..QUARTERS;
begin
  count := 0;
  for q: quarter_t do
    if channel_of(address, q) = channel then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_entries(channel: channel_t): 0..WBUF_ENTRIES;
var
  count: 0..WBUF_ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if !write_buffer[channel][e].used then
      count := count + 1;
    end;
  end;
  return count;
end;

-- An entry waits for every older entry in the window to the same address unless both are reads.
function blocked(index: slot_t): boolean;
begin
  return exists o: slot_t do
    o < index & is_request(o)
    & slot[o].phase = IN_WINDOW
    & slot[o].address = slot[index].address
    & (slot[o].write | slot[index].write)
  end;
end;

procedure issue(first: slot_t; quarter: quarter_t);
var
  channel: channel_t;
  location: location_t;
  target: slot_t;
  entry: entry_t;
begin
  channel := channel_of(slot[first].address, quarter);
  location := location_of(slot[first].address, quarter);
  target := slot_of(first, quarter);
  assert "quarter issued twice" slot[target].part[channel] = PENDING;

  if slot[first].write then
    -- write completes at issue
    entry := slot[first].entry[quarter];
    assert "write-buffer entry not held by its write"
      write_buffer[channel][entry].used & write_buffer[channel][entry].owner = first;
    if lane[channel] = LANE_UP then
      memory[channel][location] := write_buffer[channel][entry].data;
      slot[target].failed[channel] := false;
    else
      slot[target].failed[channel] := true;
    end;
    undefine write_buffer[channel][entry];
    write_buffer[channel][entry].used := false;
    slot[target].part[channel] := DONE;

  elsif lane[channel] = LANE_UP then
    -- read goes to the die, which answers in order
    tags[channel][tag_count[channel]] := target;
    tag_count[channel] := tag_count[channel] + 1;
    beats[channel][beat_count[channel]] := memory[channel][location];
    beat_count[channel] := beat_count[channel] + 1;
    slot[target].part[channel] := WAITING;

  else
    slot[target].part[channel] := DONE;
    slot[target].failed[channel] := true;
  end;
end;

-- CLUSTER CHECKS
function merge(a: expect_t; b: expect_t): expect_t;
begin
  if a = b then
    return a;
  else
    return EITHER;
  end;
end;

-- A write that responded with an error leaves the tracked location holding either its data or
-- the data before it, up to the next write there.
procedure write_failed();
var
  allowed: expect_t;
  searching: boolean;
begin
  if touches_tracked(expected[0].address) then
    allowed := EITHER;
    for q: quarter_t do
      if tracked(expected[0].address, q) then
        allowed := merge(expected[0].value[q], expected[0].previous);
      end;
    end;
    searching := true;
    for i: slot_t do
      if searching & i > 0 & i < expected_count then
        if touches_tracked(expected[i].address) then
          if expected[i].write then
            expected[i].previous := allowed;
            searching := false;
          else
            for q: quarter_t do
              if tracked(expected[i].address, q) then
                expected[i].value[q] := allowed;
              end;
            end;
          end;
        end;
      end;
    end;
    if searching then
      reference := allowed;
    end;
  end;
end;

-- RESET
-- The cluster follows the data of one location on channel 0, chosen here, and writes 0
-- everywhere else. Channel 1 is the mirror image of channel 0 in both interleaves.
-- Lane outages are checked with one address and three slots, and ordering with four slots and
-- the lanes up, to keep the run within minutes.
ruleset location: location_t; lane_outages: boolean do
startstate "reset"
begin
  interleave := INTERLEAVE_16;
  for c: channel_t do
    lane[c] := LANE_UP;
    for l: location_t do
      memory[c][l] := 0;
    end;
    for e: entry_t do
      undefine write_buffer[c][e];
      write_buffer[c][e].used := false;
    end;
    reserved[c] := false;
    undefine reserved_by[c];
    undefine tags[c];
    tag_count[c] := 0;
    undefine beats[c];
    beat_count[c] := 0;
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].used := false;
    slot[s].first := false;
  end;
  allocated := 0;
  tracked_location := location;
  outages := lane_outages;
  reference := 0;
  undefine expected;
  expected_count := 0;
  frozen := false;
end;
end;

-- REQUEST ACCEPTED
ruleset write: boolean; address: address_t; data: data_t do
rule "request"
  !frozen
  & (data = 0 | (write & touches_tracked(address)))
  & window_count() < WINDOW
  & allocated + span_of() <= (outages ? OUTAGE_SLOTS : SLOTS)
  & (!outages | address = 0)
  & (!write | forall c: channel_t do quarters_on(address, c) <= free_entries(c) end)
==>
var
  first: slot_t;
  target: slot_t;
  channel: channel_t;
  value: data_t;
  found: boolean;
begin
  first := allocated;

  -- reorder slots in request order
  for i: slot_t do
    if i < span_of() then
      target := first + i;
      assert "slot allocated twice" !slot[target].used;
      slot[target].used := true;
      slot[target].first := i = 0;
      for c: channel_t do
        slot[target].part[c] := UNUSED;
      end;
    end;
  end;
  allocated := allocated + span_of();
  slot[first].phase := IN_WINDOW;
  slot[first].write := write;
  slot[first].address := address;
  slot[first].span := span_of();

  expected[expected_count].write := write;
  expected[expected_count].address := address;
  expected[expected_count].lane_down := false;
  if write then
    expected[expected_count].previous := reference;
  end;

  for q: quarter_t do
    channel := channel_of(address, q);
    target := slot_of(first, q);
    slot[target].part[channel] := PENDING;
    if lane[channel] = LANE_DOWN then
      expected[expected_count].lane_down := true;
    end;
    value := tracked(address, q) ? data : 0;

    if write then
      -- write-buffer entry, lowest free
      found := false;
      for e: entry_t do
        if !found & !write_buffer[channel][e].used then
          found := true;
          write_buffer[channel][e].used := true;
          write_buffer[channel][e].owner := first;
          write_buffer[channel][e].data := value;
          slot[first].entry[q] := e;
        end;
      end;
      assert "no free write-buffer entry" found;
      expected[expected_count].value[q] := value;
      if tracked(address, q) then
        reference := value;
      end;
    elsif tracked(address, q) then
      expected[expected_count].value[q] := reference;
    else
      expected[expected_count].value[q] := 0;
    end;
  end;
  expected_count := expected_count + 1;
end;
end;

-- PICK FROM THE WINDOW
-- The conflict tables and timers are left out, so any entry that the order rule allows may be picked.
ruleset index: slot_t do
rule "pick"
  is_request(index)
  & slot[index].phase = IN_WINDOW
  & !blocked(index)
  & (interleave = INTERLEAVE_16 | !reserved[channel_of(slot[index].address, 0)])
==>
var
  channel: channel_t;
begin
  if interleave = INTERLEAVE_16 then
    for q: quarter_t do
      issue(index, q);
    end;
    slot[index].phase := ISSUED;
  else
    channel := channel_of(slot[index].address, 0);
    reserved[channel] := true;
    reserved_by[channel] := index;
    slot[index].phase := ISSUING;
    slot[index].next := 0;
  end;
end;
end;

-- 64-BYTE QUARTERS, ONE PER CYCLE
ruleset channel: channel_t do
rule "issue quarter"
  reserved[channel]
==>
var
  first: slot_t;
  quarter: quarter_t;
begin
  first := reserved_by[channel];
  quarter := slot[first].next;
  issue(first, quarter);
  if quarter = QUARTERS - 1 then
    reserved[channel] := false;
    undefine reserved_by[channel];
    slot[first].phase := ISSUED;
    undefine slot[first].next;
  else
    slot[first].next := quarter + 1;
  end;
end;
end;

-- READ RETURN
ruleset channel: channel_t do
rule "beat"
  beat_count[channel] > 0
==>
var
  data: data_t;
  target: slot_t;
begin
  data := beats[channel][0];
  for i: slot_t do
    if i + 1 < beat_count[channel] then
      beats[channel][i] := beats[channel][i + 1];
    end;
  end;
  beat_count[channel] := beat_count[channel] - 1;
  undefine beats[channel][beat_count[channel]];

  -- beats are dropped while the lane is down
  if lane[channel] = LANE_UP then
    assert "read beat with no outstanding read" tag_count[channel] > 0;
    target := tags[channel][0];
    for i: slot_t do
      if i + 1 < tag_count[channel] then
        tags[channel][i] := tags[channel][i + 1];
      end;
    end;
    tag_count[channel] := tag_count[channel] - 1;
    undefine tags[channel][tag_count[channel]];
    assert "read beat for a slot that is not waiting"
      slot[target].used & slot[target].part[channel] = WAITING;
    slot[target].part[channel] := DONE;
    slot[target].data[channel] := data;
    slot[target].failed[channel] := false;
  end;
end;
end;

-- LANE DOWN AND UP
ruleset channel: channel_t do
rule "lane down"
  outages & !frozen & lane[channel] = LANE_UP
==>
var
  target: slot_t;
begin
  lane[channel] := LANE_DOWN;
  for i: slot_t do
    if i < tag_count[channel] then
      target := tags[channel][i];
      assert "error completion for a slot that is not waiting"
        slot[target].used & slot[target].part[channel] = WAITING;
      slot[target].part[channel] := DONE;
      slot[target].failed[channel] := true;
    end;
  end;
  undefine tags[channel];
  tag_count[channel] := 0;

  for i: slot_t do
    if i < expected_count then
      if quarters_on(expected[i].address, channel) > 0 then
        expected[i].lane_down := true;
      end;
    end;
  end;
end;

-- The drain time covers the longest round trip, so no beat of an earlier read is still on its way.
rule "lane up"
  !frozen & lane[channel] = LANE_DOWN & beat_count[channel] = 0
==>
begin
  lane[channel] := LANE_UP;
end;
end;

-- RELEASE IN REQUEST ORDER
-- Slots are renumbered from the oldest after each release, which stands for the ring pointer.
rule "response"
  allocated > 0
  & forall i: slot_t do
      i >= slot[0].span
      | forall c: channel_t do slot[i].part[c] = UNUSED | slot[i].part[c] = DONE end
    end
==>
var
  span: span_t;
  target: slot_t;
  channel: channel_t;
  failed: boolean;
  data: array [quarter_t] of data_t;
begin
  span := slot[0].span;

  -- response from the slots
  failed := false;
  for q: quarter_t do
    channel := channel_of(slot[0].address, q);
    target := slot_of(0, q);
    if slot[target].failed[channel] then
      failed := true;
    elsif slot[0].write then
      data[q] := 0;
    else
      data[q] := slot[target].data[channel];
    end;
  end;

  -- cluster check, oldest request first
  assert "response with no request outstanding" expected_count > 0;
  if failed then
    assert "error response with every lane up" expected[0].lane_down;
    if expected[0].write then
      write_failed();
    end;
  else
    for q: quarter_t do
      if expected[0].write then
        assert "data in a write response" data[q] = 0;
      else
        assert "read data is not the latest write"
          expected[0].value[q] = EITHER | expected[0].value[q] = data[q];
      end;
    end;
  end;
  for i: slot_t do
    if i + 1 < expected_count then
      expected[i] := expected[i + 1];
    end;
  end;
  expected_count := expected_count - 1;
  undefine expected[expected_count];

  -- slots released and renumbered
  for i: slot_t do
    if i + span < SLOTS then
      slot[i] := slot[i + span];
    else
      undefine slot[i];
      slot[i].used := false;
      slot[i].first := false;
    end;
  end;
  allocated := allocated - span;
  for c: channel_t do
    for i: slot_t do
      if i < tag_count[c] then
        tags[c][i] := tags[c][i] - span;
      end;
    end;
    if reserved[c] then
      reserved_by[c] := reserved_by[c] - span;
    end;
    for e: entry_t do
      if write_buffer[c][e].used then
        write_buffer[c][e].owner := write_buffer[c][e].owner - span;
      end;
    end;
  end;
end;

-- INTERLEAVE CHANGE WHILE IDLE
rule "interleave change"
  !frozen & allocated = 0
==>
begin
  if interleave = INTERLEAVE_16 then
    interleave := INTERLEAVE_64;
  else
    interleave := INTERLEAVE_16;
  end;
end;

-- ENVIRONMENT
rule "cluster and lanes stop"
  !frozen
==>
begin
  frozen := true;
end;

rule "cluster and lanes resume"
  frozen & allocated = 0
==>
begin
  frozen := false;
end;

-- PROPERTIES
-- Requests lie back to back from slot 0, each a first slot followed by the rest of its span.
function slots_owned(): boolean;
var
  remaining: slot_count_t;
begin
  remaining := 0;
  for s: slot_t do
    if s < allocated then
      if !slot[s].used | (slot[s].first != (remaining = 0)) then
        return false;
      end;
      if remaining = 0 then
        remaining := slot[s].span - 1;
      else
        remaining := remaining - 1;
      end;
    elsif slot[s].used then
      return false;
    end;
  end;
  return remaining = 0;
end;

function pending_writes(channel: channel_t): slot_count_t;
var
  count: slot_count_t;
begin
  count := 0;
  for f: slot_t do
    if is_request(f) then
      if slot[f].write then
        for q: quarter_t do
          if channel_of(slot[f].address, q) = channel then
            if slot[slot_of(f, q)].part[channel] = PENDING then
              count := count + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  return count;
end;

function waiting_reads(channel: channel_t): slot_count_t;
var
  count: slot_count_t;
begin
  count := 0;
  for s: slot_t do
    if slot[s].used then
      if slot[s].part[channel] = WAITING then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function request_count(): slot_count_t;
var
  count: slot_count_t;
begin
  count := 0;
  for f: slot_t do
    if is_request(f) then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "every slot in use is owned by exactly one request"
  slots_owned();

-- Which write holds an entry, and which slot a tag names, is checked where they are used.
invariant "every write-buffer entry is held by one write"
  forall c: channel_t do
    WBUF_ENTRIES - free_entries(c) = pending_writes(c)
  end;

invariant "every waiting quarter has one tag"
  forall c: channel_t do
    tag_count[c] = waiting_reads(c)
  end;

invariant "tags and beats pair while the lane is up"
  forall c: channel_t do
    lane[c] = LANE_UP -> beat_count[c] = tag_count[c]
  end;

invariant "one expected response per request"
  expected_count = request_count();

liveness "every request responds"
  frozen & allocated = 0;
