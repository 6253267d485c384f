-- Store pipeline of the filter path, one rule firing per core cycle

-- The grant and fill skids, the slot arbiter with its replays, the bank address
-- registers, the SRAM and the result credits follow the RTL equations. Stages
-- after the SRAM only carry the marker of a finished sample. One texel word
-- is watched (chosen at the start), which is enough to catch any access out
-- of acceptance order, since every word behaves alike.

const
  TAPS: 3;
  -- bank 0 has words 0 to 2, bank 1 has word 0
  LOCATIONS: 4;
  RESULTS: 3;
  IDS: 8;
  -- taps 0 and 1 read, tap 2 reads or is missing
  PATTERNS: 80;

  -- 0: the arbiter as specified
  -- 1: a grant wins over a fill accepted in the same cycle
  -- 2: gnt_ready ignores the conflicts of the grant just accepted
  -- 3: credits count the result FIFO only, not results in flight
  -- 4: fill_ready ignores the replays of an older grant
  -- 5: gnt_ready waits for the grant skid to be empty
  -- 6: a result taken with nothing behind it returns no credit
  -- 7: a result takes the head while older results wait behind it
  VARIANT: 0;

type
  tap_t: 0..TAPS-1;
  location_t: 0..LOCATIONS-1;
  tap_input_t: 0..LOCATIONS;
  value_t: 0..1;
  id_t: 0..IDS-1;
  credit_t: 0..IDS;
  storage_index_t: 0..RESULTS-2;
  storage_count_t: 0..RESULTS-1;
  mask_t: array [tap_t] of boolean;
  tap_inputs_t: array [tap_t] of tap_input_t;
  pattern_t: 0..PATTERNS;

  grant_t: record
    valid: boolean;
    location: array [tap_t] of location_t;
    pending: mask_t;
    expected: value_t;
    id: id_t;
    started: boolean;
    waited: boolean;
  end;

  fill_t: record
    valid: boolean;
    hits: boolean;
    value: value_t;
  end;

  access_t: record
    read: boolean;
    write: boolean;
    hits: boolean;
    value: value_t;
    last: boolean;
    id: id_t;
  end;

  marker_t: record
    valid: boolean;
    id: id_t;
  end;

var
  watched: location_t;
  reference: value_t;
  sram: value_t;

  gnt_ready: boolean;
  fill_ready: boolean;
  grant: grant_t;
  fill: fill_t;
  grant_first: boolean;
  credits: credit_t;

  access: access_t;
  sram_out: marker_t;
  crossbar: marker_t;

  head: marker_t;
  storage: array [storage_index_t] of id_t;
  storage_count: storage_count_t;

  next_id: id_t;
  after_reset: boolean;

function bank(l: location_t): 0..1;
begin
  if l >= 3 then
    return 1;
  end;
  return 0;
end;

function conflict(p: location_t; q: location_t): boolean;
begin
  return bank(p) = bank(q) & p != q;
end;

-- Taps read in the grant's next slot: per bank, the word of the lowest
-- pending tap, shared by every pending tap with the same slot.
function select(): mask_t;
var
  first: mask_t;
  chosen: mask_t;
begin
  for i: tap_t do
    first[i] := grant.pending[i];
    chosen[i] := false;
    for j: tap_t do
      if j < i & grant.pending[j] & grant.pending[i] then
        if bank(grant.location[j]) = bank(grant.location[i]) then
          first[i] := false;
        end;
      end;
    end;
  end;
  for i: tap_t do
    if first[i] then
      chosen[i] := true;
    end;
    for j: tap_t do
      if j < i & first[j] & grant.pending[i] then
        if grant.location[j] = grant.location[i] then
          chosen[i] := true;
        end;
      end;
    end;
  end;
  return chosen;
end;

function single_slot(m: mask_t): boolean;
begin
  for i: tap_t do
    for j: tap_t do
      if i < j & m[i] & m[j] then
        if conflict(grant.location[i], grant.location[j]) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Pattern p > 0 is decoded as digits of p - 1: one location for each tap
-- but the last, then the last tap's input (0 when missing)
procedure pattern_taps(p: pattern_t; var t: tap_inputs_t);
var
  code: 0..PATTERNS;
begin
  if p = 0 then
    for i: tap_t do
      t[i] := 0;
    end;
    return;
  end;
  code := p - 1;
  for i: tap_t do
    if i < TAPS - 1 then
      t[i] := code % LOCATIONS + 1;
      code := code / LOCATIONS;
    else
      t[i] := code;
    end;
  end;
end;

function pin_collision(t: tap_inputs_t): boolean;
begin
  for i: tap_t do
    for j: tap_t do
      if i < j & t[i] != 0 & t[j] != 0 then
        if conflict(t[i] - 1, t[j] - 1) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function empty_mask(m: mask_t): boolean;
begin
  for i: tap_t do
    if m[i] then
      return false;
    end;
  end;
  return true;
end;

function reads_watched(m: mask_t): boolean;
begin
  for i: tap_t do
    if m[i] then
      if grant.location[i] = watched then
        return true;
      end;
    end;
  end;
  return false;
end;

function issue_fill(): boolean;
begin
  return fill.valid & !(grant.valid & grant_first);
end;

function issue_grant(): boolean;
begin
  return grant.valid & !issue_fill();
end;

-- Pending taps left after this cycle
function rest(): mask_t;
var
  chosen: mask_t;
  left: mask_t;
  issue: boolean;
begin
  issue := issue_grant();
  if issue then
    chosen := select();
  end;
  for i: tap_t do
    left[i] := grant.pending[i];
    if issue then
      if chosen[i] then
        left[i] := false;
      end;
    end;
  end;
  return left;
end;

function grant_last(): boolean;
begin
  if !issue_grant() then
    return false;
  end;
  return empty_mask(rest());
end;

function in_flight(): 0..RESULTS*4;
var
  count: 0..RESULTS*4;
begin
  count := storage_count;
  if grant.valid then
    count := count + 1;
  end;
  if access.read & access.last then
    count := count + 1;
  end;
  if sram_out.valid then
    count := count + 1;
  end;
  if crossbar.valid then
    count := count + 1;
  end;
  if head.valid then
    count := count + 1;
  end;
  return count;
end;

procedure clear_pipeline();
begin
  gnt_ready := false;
  fill_ready := false;
  grant.valid := false;
  for i: tap_t do
    undefine grant.location[i];
    grant.pending[i] := false;
  end;
  undefine grant.expected;
  undefine grant.id;
  grant.started := false;
  grant.waited := false;
  fill.valid := false;
  fill.hits := false;
  undefine fill.value;
  grant_first := false;
  credits := 0;
  access.read := false;
  access.write := false;
  access.hits := false;
  undefine access.value;
  access.last := false;
  undefine access.id;
  sram_out.valid := false;
  undefine sram_out.id;
  crossbar.valid := false;
  undefine crossbar.id;
  head.valid := false;
  undefine head.id;
  for i: storage_index_t do
    undefine storage[i];
  end;
  storage_count := 0;
  next_id := 0;
end;

-- Identities count from the oldest result owed, which keeps them small
function older(m: marker_t): marker_t;
var
  r: marker_t;
begin
  r := m;
  if m.valid then
    if m.id = 0 then
      error "a result is lost or repeated";
    end;
    r.id := m.id - 1;
  end;
  return r;
end;

procedure renumber();
begin
  if grant.valid then
    if grant.id = 0 then
      error "a result is lost or repeated";
    end;
    grant.id := grant.id - 1;
  end;
  if access.read & access.last then
    if access.id = 0 then
      error "a result is lost or repeated";
    end;
    access.id := access.id - 1;
  end;
  sram_out := older(sram_out);
  if head.valid then
    if head.id = 0 then
      error "a result is lost or repeated";
    end;
    head.id := head.id - 1;
  end;
  crossbar := older(crossbar);
  for i: storage_index_t do
    if i < storage_count then
      if storage[i] = 0 then
        error "a result is lost or repeated";
      end;
      storage[i] := storage[i] - 1;
    end;
  end;
  if next_id = 0 then
    error "a result is lost or repeated";
  end;
  next_id := next_id - 1;
end;

-- Bank access at the edge that closes the cycle
procedure sram_access();
begin
  if access.read & access.hits then
    if access.value != sram then
      error "a read misses the latest fill accepted before or with its grant";
    end;
  end;
  if access.write & access.hits then
    sram := access.value;
  end;
end;

ruleset w: location_t do
startstate "empty"
begin
  watched := w;
  reference := 0;
  sram := 0;
  clear_pipeline();
  after_reset := true;
end;
end;

-- The core reset clears every valid, ready and credit; the SRAM keeps its
-- words. A fill already in the address registers is still written.
rule "core reset"
  true
==>
begin
  sram_access();
  clear_pipeline();
  reference := sram;
  after_reset := true;
end;

-- A grant or fill offered while its ready is low changes nothing, so only
-- accepted offers are enumerated: pattern 0 is no grant, fill 0 no fill,
-- fill 1 a fill of another word, fills 2 and 3 the watched word with value 0 or 1.
ruleset pattern: pattern_t; fill_option: 0..3; res_ready: boolean do
rule "cycle"
  (pattern = 0 | gnt_ready) & (fill_option = 0 | fill_ready) & (!res_ready | head.valid)
==>
var
  chosen: mask_t;
  left: mask_t;
  do_fill: boolean;
  do_grant: boolean;
  last: boolean;
  grant_stays: boolean;
  fill_hold: boolean;
  accept_g: boolean;
  accept_f: boolean;
  pop: boolean;
  collide: boolean;
  fill_next: boolean;
  credit_next: 0..IDS+1;
  fifo_count: 0..RESULTS+1;
  ready_next: boolean;
  pushed: marker_t;
  taps: tap_inputs_t;
  fill_hits: boolean;
  fill_value: value_t;
begin
  after_reset := false;
  accept_g := pattern != 0;
  accept_f := fill_option != 0;
  fill_hits := fill_option >= 2;
  fill_value := fill_option = 3 ? 1 : 0;
  pattern_taps(pattern, taps);

  -- slot arbiter
  do_fill := issue_fill();
  do_grant := grant.valid & !do_fill;
  if do_grant then
    chosen := select();
  end;
  for i: tap_t do
    left[i] := grant.pending[i];
    if do_grant then
      if chosen[i] then
        left[i] := false;
      end;
    end;
  end;
  last := do_grant & empty_mask(left);
  grant_stays := grant.valid & !last;
  fill_hold := fill.valid & !do_fill;
  if accept_g & grant_stays then
    error "grant skid overwritten";
  end;
  if accept_f & fill_hold then
    error "fill skid overwritten";
  end;
  if grant.valid & !do_grant then
    if grant.started then
      error "a fill splits the slots of a grant";
    end;
    if grant.waited then
      error "a grant waits a second cycle";
    end;
  end;

  -- SRAM access of the registered addresses, then the new addresses
  sram_access();
  pushed := crossbar;
  crossbar := sram_out;
  sram_out.valid := access.read & access.last;
  if sram_out.valid then
    sram_out.id := access.id;
  else
    undefine sram_out.id;
  end;
  access.read := do_grant;
  access.write := do_fill;
  access.last := last;
  if do_fill then
    access.hits := fill.hits;
    if fill.hits then
      access.value := fill.value;
    else
      undefine access.value;
    end;
    undefine access.id;
  elsif do_grant then
    access.hits := reads_watched(chosen);
    if access.hits then
      access.value := grant.expected;
    else
      undefine access.value;
    end;
    if last then
      access.id := grant.id;
    else
      undefine access.id;
    end;
  else
    access.hits := false;
    undefine access.value;
    undefine access.id;
  end;

  -- result FIFO: head register, storage behind it, bypass when empty
  pop := head.valid & res_ready;
  if pop then
    if head.id != 0 then
      error "results leave out of grant order";
    end;
  end;
  if head.valid & !pop then
    if pushed.valid then
      if storage_count = RESULTS - 1 then
        error "result FIFO overflow";
      end;
      storage[storage_count] := pushed.id;
      storage_count := storage_count + 1;
    end;
  elsif VARIANT = 7 & pushed.valid then
    head := pushed;
  elsif storage_count > 0 then
    head.valid := true;
    head.id := storage[0];
    for i: storage_index_t do
      if i < storage_count - 1 then
        storage[i] := storage[i + 1];
      end;
    end;
    storage_count := storage_count - 1;
    undefine storage[storage_count];
    if pushed.valid then
      storage[storage_count] := pushed.id;
      storage_count := storage_count + 1;
    end;
  elsif pushed.valid then
    head := pushed;
  else
    head.valid := false;
    undefine head.id;
  end;

  -- readies for the next cycle
  collide := pin_collision(taps);
  fill_next := fill_hold | accept_f;
  credit_next := credits - (pop ? 1 : 0) + (accept_g ? 1 : 0);
  if VARIANT = 6 & pop & storage_count = 0 & !pushed.valid then
    credit_next := credit_next + 1;
  end;
  fifo_count := storage_count + (head.valid ? 1 : 0);
  if accept_g & VARIANT = 1 then
    ready_next := !collide & !fill_hold;
  elsif accept_g then
    ready_next := (VARIANT = 2 | !collide) & !fill_next;
  elsif grant_stays then
    ready_next := VARIANT != 5 & single_slot(left);
  else
    ready_next := VARIANT != 5 | !grant.valid;
  end;
  if VARIANT = 3 then
    gnt_ready := ready_next & fifo_count < RESULTS;
  else
    gnt_ready := ready_next & credit_next < RESULTS;
  end;
  if VARIANT = 4 then
    fill_ready := !fill_hold;
  elsif VARIANT = 1 then
    fill_ready := !(fill_next & (grant_stays | (accept_g & !fill_hold)));
  else
    fill_ready := !(fill_next & grant_stays);
  end;
  grant_first := grant_stays & (accept_f | (grant_first & fill_hold));
  if VARIANT = 1 & accept_g & accept_f then
    grant_first := true;
  end;
  credits := credit_next;

  -- reference store: a fill counts from its acceptance, before a grant of the same cycle
  if accept_f & fill_hits then
    reference := fill_value;
  end;

  -- skids
  if accept_g then
    grant.valid := true;
    for i: tap_t do
      grant.pending[i] := taps[i] != 0;
      if taps[i] != 0 then
        grant.location[i] := taps[i] - 1;
      else
        undefine grant.location[i];
      end;
    end;
    if reads_watched(grant.pending) then
      grant.expected := reference;
    else
      undefine grant.expected;
    end;
    grant.id := next_id;
    next_id := next_id + 1;
    grant.started := false;
    grant.waited := false;
  elsif grant_stays then
    if do_grant then
      grant.started := true;
    else
      grant.waited := true;
    end;
    for i: tap_t do
      grant.pending[i] := left[i];
      if !left[i] then
        undefine grant.location[i];
      end;
    end;
    if !reads_watched(left) then
      undefine grant.expected;
    end;
  else
    grant.valid := false;
    for i: tap_t do
      grant.pending[i] := false;
      undefine grant.location[i];
    end;
    undefine grant.expected;
    undefine grant.id;
    grant.started := false;
    grant.waited := false;
  end;
  if accept_f then
    fill.valid := true;
    fill.hits := fill_hits;
    if fill_hits then
      fill.value := fill_value;
    else
      undefine fill.value;
    end;
  elsif !fill_hold then
    fill.valid := false;
    fill.hits := false;
    undefine fill.value;
  end;
  if !grant.valid | !fill.valid then
    grant_first := false;
  end;
  if pop then
    renumber();
  end;
end;
end;

invariant "credits equal the results owed"
  VARIANT = 3 | credits = in_flight();

-- Variants 2 to 4 skip the exactness checks so that their own failure shows
invariant "gnt_ready is high exactly when the grant skid frees and a result entry is free"
  (VARIANT >= 2 & VARIANT <= 4) | after_reset |
  gnt_ready = ((!grant.valid | grant_last()) & credits < RESULTS);

invariant "fill_ready is high exactly when the fill skid frees"
  (VARIANT >= 2 & VARIANT <= 4) | after_reset |
  fill_ready = (!fill.valid | issue_fill());

invariant "a fill that waits has an older grant ahead of it"
  !fill.valid | issue_fill() | (grant.valid & grant_first);

liveness "the pipeline drains and both ports accept again"
  !grant.valid & !fill.valid & !access.read & !access.write & !sram_out.valid &
  !crossbar.valid & !head.valid & gnt_ready & fill_ready;
