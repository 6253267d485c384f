-- Tap, grant and fill messages between the unit and the cache controller

-- Each rule firing is one core cycle. The controller keeps tags, pins and the
-- replacement of a line; the unit keeps the texel store, the samples whose taps
-- it has sent and the result credits. Two addresses compete for one line, so
-- every second miss replaces a line that earlier samples may still read.

const
  ADDRESSES: 3;
  LINES: 2;
  BLOCKS: 2;
  SAMPLES: 3;
  RESULTS: 1;

  -- 0: the rules as specified
  -- 1: the controller unpins a line when it first offers the grant
  -- 2: a replacing fill may be offered in the cycle its last old grant is accepted
  -- 3: the unit serves a grant before a fill accepted in the same cycle
  -- 4: a tap may pin a line's old content while the line is being replaced
  VARIANT: 0;

type
  address_t: 0..ADDRESSES-1;
  line_t: 0..LINES-1;
  block_t: 0..BLOCKS-1;
  fill_count_t: 0..BLOCKS;
  sample_count_t: 0..SAMPLES;
  sample_index_t: 0..SAMPLES-1;
  result_count_t: 0..RESULTS;

  sample_t: record
    address: address_t;
    line: line_t;
    allocated: boolean;
    new_content: boolean;
    offered: boolean;
  end;

  line_state_t: record
    tag: address_t;
    valid: boolean;
    pins: sample_count_t;
    next_tag: address_t;
    next_pins: sample_count_t;
    fetched: boolean;
    filled: fill_count_t;
  end;

var
  -- unit
  store: array [line_t] of array [block_t] of address_t;
  outstanding: array [sample_index_t] of address_t;
  outstanding_count: sample_count_t;
  results: result_count_t;

  -- controller
  queue: array [sample_index_t] of sample_t;
  queue_count: sample_count_t;
  lines: array [line_t] of line_state_t;

function replacing(l: line_t): boolean;
begin
  return !isundefined(lines[l].next_tag);
end;

function holds(l: line_t; a: address_t): boolean;
begin
  return !isundefined(lines[l].tag) & lines[l].tag = a;
end;

-- Head grant on content that is already whole
function old_grant_offer(): boolean;
begin
  if queue_count = 0 then
    return false;
  end;
  if !queue[0].allocated | queue[0].new_content then
    return false;
  end;
  return lines[queue[0].line].valid;
end;

-- Replacement rule for the controller
function fill_allowed(l: line_t; gnt_ready: boolean): boolean;
begin
  if lines[l].pins = 0 then
    return true;
  end;
  if VARIANT = 2 & lines[l].pins = 1 & old_grant_offer() & gnt_ready then
    return queue[0].line = l;
  end;
  return false;
end;

procedure write_fill(l: line_t);
begin
  store[l][lines[l].filled] := lines[l].next_tag;
end;

procedure read_grant(l: line_t);
begin
  if outstanding_count = 0 then
    error "grant with no tap outstanding";
  end;
  for b: block_t do
    if isundefined(store[l][b]) then
      error "grant reads a block never filled";
    end;
    if store[l][b] != outstanding[0] then
      error "grant reads texels of another address";
    end;
  end;
  for i: sample_index_t do
    if i < outstanding_count - 1 then
      outstanding[i] := outstanding[i + 1];
    end;
  end;
  outstanding_count := outstanding_count - 1;
  undefine outstanding[outstanding_count];
  assert results < RESULTS "result entry overflow";
  results := results + 1;
end;

procedure pop_queue();
begin
  for i: sample_index_t do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Oldest unallocated sample takes its line: a hit pins the content, a miss
-- starts a replacement of the victim line.
procedure allocate(victim: line_t);
var
  index: sample_index_t;
  found: boolean;
  a: address_t;
begin
  found := false;
  for i: sample_index_t do
    if !found & i < queue_count then
      if !queue[i].allocated then
        index := i;
        found := true;
      end;
    end;
  end;
  if !found then
    return;
  end;
  a := queue[index].address;

  -- hit on whole or filling content, or on a replacement under way
  for l: line_t do
    if !queue[index].allocated then
      if replacing(l) & lines[l].next_tag = a then
        queue[index].allocated := true;
        queue[index].line := l;
        queue[index].new_content := true;
        lines[l].next_pins := lines[l].next_pins + 1;
      elsif holds(l, a) & (!replacing(l) | VARIANT = 4) then
        queue[index].allocated := true;
        queue[index].line := l;
        queue[index].new_content := false;
        lines[l].pins := lines[l].pins + 1;
      end;
    end;
  end;
  if queue[index].allocated then
    return;
  end;

  -- miss: a line with a replacement under way waits for it to end
  if replacing(victim) then
    return;
  end;
  if holds(victim, a) then
    return;
  end;
  lines[victim].next_tag := a;
  lines[victim].next_pins := 1;
  lines[victim].fetched := false;
  lines[victim].filled := 0;
  queue[index].allocated := true;
  queue[index].line := victim;
  queue[index].new_content := true;
end;

startstate "empty"
begin
  for l: line_t do
    for b: block_t do
      undefine store[l][b];
    end;
    undefine lines[l].tag;
    lines[l].valid := false;
    lines[l].pins := 0;
    undefine lines[l].next_tag;
    lines[l].next_pins := 0;
    lines[l].fetched := false;
    lines[l].filled := 0;
  end;
  for i: sample_index_t do
    undefine outstanding[i];
    undefine queue[i];
  end;
  outstanding_count := 0;
  results := 0;
  queue_count := 0;
end;

ruleset tap_valid: boolean; tap_address: address_t; gnt_choice: boolean;
        fill_ready: boolean; res_ready: boolean; memory: line_t; memory_valid: boolean;
        victim: line_t do
rule "cycle"
  (tap_valid | tap_address = 0) & (memory_valid | memory = 0)
==>
var
  gnt_ready: boolean;
  fill_line: line_t;
  fill_offer: boolean;
  fill_accept: boolean;
  fill_completes: boolean;
  gnt_offer: boolean;
  gnt_accept: boolean;
  grant_line: line_t;
begin
  -- readies: a grant needs a result entry, either may be low for other reasons
  gnt_ready := gnt_choice & results < RESULTS;

  -- one fill port: the lowest line with fetched data that may be written
  fill_offer := false;
  for l: line_t do
    if !fill_offer & replacing(l) then
      if lines[l].fetched & fill_allowed(l, gnt_ready) then
        fill_offer := true;
        fill_line := l;
      end;
    end;
  end;
  fill_accept := fill_offer & fill_ready;
  fill_completes := fill_accept & lines[fill_line].filled = BLOCKS - 1;

  -- head grant, on whole content or with the last fill of its content
  gnt_offer := old_grant_offer();
  if queue_count > 0 then
    if queue[0].allocated & queue[0].new_content & fill_completes then
      gnt_offer := queue[0].line = fill_line;
    end;
    if gnt_offer then
      grant_line := queue[0].line;
    end;
  end;
  gnt_accept := gnt_offer & gnt_ready;

  -- unit: store accesses in acceptance order
  if VARIANT = 3 then
    if gnt_accept then
      read_grant(grant_line);
    end;
    if fill_accept then
      write_fill(fill_line);
    end;
  else
    if fill_accept then
      write_fill(fill_line);
    end;
    if gnt_accept then
      read_grant(grant_line);
    end;
  end;
  if res_ready & results > 0 then
    results := results - 1;
  end;

  -- controller: fill progress
  if fill_accept then
    lines[fill_line].valid := false;
    lines[fill_line].filled := lines[fill_line].filled + 1;
    if lines[fill_line].filled = BLOCKS then
      lines[fill_line].tag := lines[fill_line].next_tag;
      lines[fill_line].valid := true;
      lines[fill_line].pins := lines[fill_line].next_pins;
      undefine lines[fill_line].next_tag;
      lines[fill_line].next_pins := 0;
      lines[fill_line].fetched := false;
      lines[fill_line].filled := 0;
      for i: sample_index_t do
        if i < queue_count then
          if queue[i].allocated & queue[i].line = fill_line & queue[i].new_content then
            queue[i].new_content := false;
          end;
        end;
      end;
    end;
  end;

  -- controller: grant bookkeeping
  if gnt_offer & VARIANT = 1 then
    if !queue[0].offered then
      queue[0].offered := true;
      lines[grant_line].pins := lines[grant_line].pins - 1;
    end;
  end;
  if gnt_accept then
    if VARIANT != 1 then
      lines[grant_line].pins := lines[grant_line].pins - 1;
    end;
    pop_queue();
  end;

  -- memory answers a fetch
  if memory_valid then
    if replacing(memory) & !lines[memory].fetched then
      lines[memory].fetched := true;
    end;
  end;

  -- tap request
  if tap_valid & queue_count < SAMPLES then
    queue[queue_count].address := tap_address;
    queue[queue_count].allocated := false;
    queue[queue_count].new_content := false;
    queue[queue_count].offered := false;
    undefine queue[queue_count].line;
    queue_count := queue_count + 1;
    outstanding[outstanding_count] := tap_address;
    outstanding_count := outstanding_count + 1;
  end;

  allocate(victim);
end;
end;

invariant "unit and controller agree on the samples in flight"
  outstanding_count = queue_count;

liveness "every sample is granted"
  queue_count = 0;
