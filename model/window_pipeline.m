-- Source window, one bank pair cycle by cycle

const
  PORTS: 2;
  ROWS: 4;
  SLOTS: 3;
  TOP_VALUE: 1;

type
  port_t: 0..PORTS-1;
  row_t: scalarset(ROWS);
  half_t: 0..1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..1;
  value_t: 0..TOP_VALUE;
  line_t: array [half_t] of value_t;
  kind_t: enum { CHECK, READ, WRITE };


  head_t: record
    valid: boolean;
    row: row_t;
    half: half_t;
  end;

  csr_t: record
    pending: boolean;
    write: boolean;
    row: row_t;
    half: half_t;
  end;

  slot_state_t: record
    valid: boolean;
    dirty: boolean;
    tag: row_t;
    data: line_t;
  end;

  read_stage_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    half: half_t;
    slot: slot_t;
    hit: boolean;
    bank: bank_t;
    expect: value_t;
  end;

  decide_stage_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    half: half_t;
    slot: slot_t;
    line: line_t;
    expect: value_t;
  end;

  location_update_t: record
    valid: boolean;
    row: row_t;
    bank: bank_t;
  end;

var
  head: array [port_t] of head_t;
  csr: csr_t;
  csr_busy: boolean;
  last_port: port_t;

  cache: array [slot_t] of slot_state_t;
  victim_pointer: slot_t;
  location: array [row_t] of bank_t;
  location_update: location_update_t;
  bank: array [bank_t] of array [row_t] of line_t;
  read_data: array [bank_t] of line_t;
  read_stage: read_stage_t;
  decide_stage: decide_stage_t;

  sweep_count: 0..ROWS;
  tracked: row_t;

  -- reference table, updated in grant order
  reference: array [row_t] of line_t;

-- Abstract check update. Every check writes its entry, but only the
-- tracked source (half 0 of the tracked row) carries a value, which it flips. The pipeline treats
-- every source alike, so a lost or stale update of any source can be
-- driven onto source 0, and its next check sees the wrong value.
function after_check(row: row_t; half: half_t; value: value_t): value_t;
begin
  if row = tracked & half = 0 then
    return TOP_VALUE - value;
  endif;
  return value;
end;

procedure reset_all();
begin
  for p: port_t do
    head[p].valid := false;
    undefine head[p].row;
    undefine head[p].half;
  endfor;
  csr.pending := false;
  undefine csr.write;
  undefine csr.row;
  undefine csr.half;
  csr_busy := false;
  last_port := PORTS-1;
  for s: slot_t do
    cache[s].valid := false;
    cache[s].dirty := false;
    undefine cache[s].tag;
    undefine cache[s].data;
  endfor;
  victim_pointer := 0;
  undefine location;
  location_update.valid := false;
  undefine location_update.row;
  undefine location_update.bank;
  for r: row_t do
    for h: half_t do
      reference[r][h] := 0;
    endfor;
  endfor;
  undefine bank;
  undefine read_data;
  undefine read_stage;
  read_stage.valid := false;
  undefine decide_stage;
  decide_stage.valid := false;
  sweep_count := 0;
end;

function in_cache(row: row_t): boolean;
begin
  return exists s: slot_t do cache[s].valid & cache[s].tag = row endexists;
end;

-- location of a row, with the update that is still on its way
function where(row: row_t): bank_t;
begin
  if location_update.valid & location_update.row = row then
    return location_update.bank;
  endif;
  return location[row];
end;

function in_pipeline(row: row_t): boolean;
begin
  return (read_stage.valid & read_stage.row = row)
       | (decide_stage.valid & decide_stage.row = row);
end;

-- A core reset from any state leads to this same state, with the banks
-- and location bits left as garbage, so no separate reset rule is needed.
ruleset r: row_t do
  startstate "reset"
  begin
    reset_all();
    tracked := r;
  end;
endruleset;

-- One clock edge. The choices are what the ports and the register path
-- present for the next cycle, taken where there is room. Port 0 checks
-- half 0 of any row, port 1 checks half 1 of the tracked row, and the
-- register path reads or writes the tracked source.
ruleset row0: row_t; new0: boolean; new1: boolean; new_csr: 0..2 do
  rule "clock"
    new_csr = 0 | !csr_busy
  ==>
  var before: array [slot_t] of slot_state_t;
  var line: line_t;
  var new_line: line_t;
  var value: value_t;
  var changed: boolean;
  var granted: boolean;
  var grant_csr: boolean;
  var grant_port: port_t;
  var next_port: port_t;
  var candidate: slot_t;
  var found: boolean;
  var row: row_t;
  var half: half_t;
  var kind: kind_t;
  var hit: boolean;
  var slot: slot_t;
  var victim: slot_t;
  var near: bank_t;
  var far: bank_t;
  var victim_home: bank_t;
  var next_read_stage: read_stage_t;
  var next_decide_stage: decide_stage_t;
  var next_update: location_update_t;
  var next_read: array [bank_t] of line_t;
  var initialized: boolean;
  var pending_before: boolean;
  begin
    before := cache;
    initialized := sweep_count = ROWS;
    pending_before := csr.pending | head[0].valid | head[1].valid;
    undefine next_read;
    undefine next_read_stage;
    next_read_stage.valid := false;
    undefine next_decide_stage;
    next_decide_stage.valid := false;
    undefine next_update;
    next_update.valid := false;

    -- decide stage: update the row and write it back to its slot
    if decide_stage.valid then
      new_line := decide_stage.line;
      value := new_line[decide_stage.half];
      if value != decide_stage.expect then
        error "decide stage saw a stale entry";
      endif;
      changed := false;
      if decide_stage.kind = CHECK then
        new_line[decide_stage.half] := after_check(decide_stage.row, decide_stage.half, value);
        changed := true;
      elsif decide_stage.kind = WRITE then
        new_line[decide_stage.half] := 0;
        changed := true;
      endif;
      cache[decide_stage.slot].data := new_line;
      cache[decide_stage.slot].dirty := cache[decide_stage.slot].dirty | changed;
      -- the bank copy of a dirty row is dead until the write-back
      if changed then
        undefine bank[where(decide_stage.row)][decide_stage.row];
      endif;
      if decide_stage.kind != CHECK then
        csr_busy := false;
      endif;
    endif;

    -- read stage: bank read for a miss, the decide stage's row for the
    -- same slot, else the cache
    if read_stage.valid then
      if !read_stage.hit then
        line := read_data[read_stage.bank];
      elsif decide_stage.valid & decide_stage.slot = read_stage.slot then
        line := new_line;
      else
        line := before[read_stage.slot].data;
      endif;
      next_decide_stage.valid := true;
      next_decide_stage.kind := read_stage.kind;
      next_decide_stage.row := read_stage.row;
      next_decide_stage.half := read_stage.half;
      next_decide_stage.slot := read_stage.slot;
      next_decide_stage.line := line;
      next_decide_stage.expect := read_stage.expect;
    endif;

    -- grant stage: register access first, then round robin
    granted := false;
    grant_csr := false;
    if initialized then
      if csr.pending then
        granted := true;
        grant_csr := true;
        row := csr.row;
        half := csr.half;
        if csr.write then
          kind := WRITE;
        else
          kind := READ;
        endif;
      else
        for i: 1..PORTS do
          next_port := (last_port + i) % PORTS;
          if !granted & head[next_port].valid then
            granted := true;
            grant_port := next_port;
          endif;
        endfor;
        if granted then
          row := head[grant_port].row;
          half := head[grant_port].half;
          kind := CHECK;
          last_port := grant_port;
        endif;
      endif;
    endif;

    if initialized & pending_before & !granted then
      error "request waiting while the pair is idle";
    endif;

    if granted then
      hit := false;
      for s: slot_t do
        if before[s].valid & before[s].tag = row then
          hit := true;
          slot := s;
        endif;
      endfor;
      near := where(row);
      far := 1 - near;

      if !hit then
        -- the victim skips the slots of the read and decide stages
        found := false;
        for i: 0..2 do
          candidate := (victim_pointer + i) % SLOTS;
          if !found
             & !(read_stage.valid & read_stage.slot = candidate)
             & !(decide_stage.valid & decide_stage.slot = candidate) then
            victim := candidate;
            found := true;
          endif;
        endfor;
        if !found then
          error "no victim outside the pipeline";
        endif;
        if before[victim].valid & before[victim].dirty then
          victim_home := where(before[victim].tag);
          bank[far][before[victim].tag] := before[victim].data;
          if victim_home = near then
            undefine bank[near][before[victim].tag];
          endif;
          next_update.valid := true;
          next_update.row := before[victim].tag;
          next_update.bank := far;
        endif;
        next_read[near] := bank[near][row];
        cache[victim].valid := true;
        cache[victim].dirty := false;
        cache[victim].tag := row;
        undefine cache[victim].data;
        victim_pointer := (victim + 1) % SLOTS;
        slot := victim;
      endif;

      next_read_stage.valid := true;
      next_read_stage.kind := kind;
      next_read_stage.row := row;
      next_read_stage.half := half;
      next_read_stage.slot := slot;
      next_read_stage.hit := hit;
      if !hit then
        next_read_stage.bank := near;
      endif;
      next_read_stage.expect := reference[row][half];

      if kind = CHECK then
        reference[row][half] := after_check(row, half, reference[row][half]);
        head[grant_port].valid := false;
        undefine head[grant_port].row;
        undefine head[grant_port].half;
      elsif kind = WRITE then
        reference[row][half] := 0;
      endif;
      if grant_csr then
        csr.pending := false;
        undefine csr.write;
        undefine csr.row;
        undefine csr.half;
      endif;
    endif;

    -- location bit of the last eviction, a cycle late
    if location_update.valid then
      location[location_update.row] := location_update.bank;
    endif;
    location_update := next_update;

    -- The sweep writes one row of both banks a cycle. Nothing reads the
    -- banks until it ends, so the model writes every row in its last cycle.
    -- Every location bit then names bank 0, so the bank 1 copies are dead
    -- and stay undefined, as every copy that a location bit does not name.
    if !initialized then
      sweep_count := sweep_count + 1;
      if sweep_count = ROWS then
        for r: row_t do
          for h: half_t do
            bank[0][r][h] := 0;
          endfor;
          undefine bank[1][r];
          location[r] := 0;
        endfor;
      endif;
    endif;

    read_stage := next_read_stage;
    decide_stage := next_decide_stage;
    read_data := next_read;

    -- new requests for the next cycle
    if new0 & !head[0].valid then
      head[0].valid := true;
      head[0].row := row0;
      head[0].half := 0;
    endif;
    if new1 & !head[1].valid then
      head[1].valid := true;
      head[1].row := tracked;
      head[1].half := 1;
    endif;
    if new_csr != 0 then
      csr.pending := true;
      csr_busy := true;
      csr.write := new_csr = 2;
      csr.row := tracked;
      csr.half := 0;
    endif;
  end;
endruleset;

-- every row outside the pipeline holds its reference value in one place
invariant "rows match the reference"
  sweep_count = ROWS ->
    forall r: row_t do
      in_pipeline(r)
      | (in_cache(r) ->
           exists s: slot_t do
             cache[s].valid & cache[s].tag = r & cache[s].data = reference[r]
           endexists)
      & (!in_cache(r) -> bank[where(r)][r] = reference[r])
    endforall;

invariant "one copy of a row in the cache"
  forall s: slot_t do
    forall t: slot_t do
      s >= t | !cache[s].valid | !cache[t].valid | cache[s].tag != cache[t].tag
    endforall
  endforall;
