-- Source window, message level

const
  PORTS: 2;
  SOURCES: 2;
  FRAMES: 2;
  SEQ_SPACE: 8;
  FIRST_SEQ: 7;
  WINDOW: 2;
  RECORDS: 2;
  TAGS: 2;
  REQUEST_DEPTH: 1;
  REPLAYS: 2;
  LOCAL_DROPS: 1;
  RESETS: 1;

type
  port_t: scalarset(PORTS);
  source_t: scalarset(SOURCES);
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  seq_t: 0..SEQ_SPACE-1;
  offset_t: 1..WINDOW;
  tag_t: 0..TAGS-1;

  entry_t: record
    enable: boolean;
    base: seq_t;
    map: array [offset_t] of boolean;
    seen: boolean;
  end;

  record_state_t: enum { WAIT_SEND, SENT, DECIDED };

  frame_record_t: record
    state: record_state_t;
    tag: tag_t;
    source: source_t;
    frame: frame_t;
    accept: boolean;
  end;

  records_t: record
    count: 0..RECORDS;
    slot: array [0..RECORDS-1] of frame_record_t;
  end;

  request_t: record
    tag: tag_t;
    source: source_t;
    seq: seq_t;
  end;

  requests_t: record
    count: 0..REQUEST_DEPTH;
    slot: array [0..REQUEST_DEPTH-1] of request_t;
  end;

  verdict_t: record
    tag: tag_t;
    accept: boolean;
  end;

  verdicts_t: record
    count: 0..RECORDS;
    slot: array [0..RECORDS-1] of verdict_t;
  end;

  register_write_t: record
    source: source_t;
    base: seq_t;
    epoch: frame_count_t;
  end;

var
  -- sources
  next_frame: array [source_t] of frame_count_t;
  stopped: array [source_t] of boolean;
  replays_left: 0..REPLAYS;
  drops_left: 0..LOCAL_DROPS;
  resets_left: 0..RESETS;

  -- partition side
  records: array [port_t] of records_t;
  next_tag: array [port_t] of tag_t;

  -- window unit
  requests: array [port_t] of requests_t;
  verdicts: array [port_t] of verdicts_t;
  table: array [source_t] of entry_t;
  sweeping: boolean;

  -- register path
  write_pending: boolean;
  write_request: register_write_t;
  write_in_flight: boolean;
  write_acked: boolean;

  -- reference, never read by the design
  executed: array [source_t] of array [frame_t] of boolean;
  epoch_start: array [source_t] of frame_count_t;
  enabled_by_software: array [source_t] of boolean;

function seq_of(frame: frame_count_t): seq_t;
begin
  return (FIRST_SEQ + frame) % SEQ_SPACE;
end;

function distance(seq: seq_t; base: seq_t): seq_t;
begin
  return (seq + SEQ_SPACE - base) % SEQ_SPACE;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.enable := false;
  undefine entry.base;
  undefine entry.map;
  entry.seen := false;
end;

procedure pop_request(port: port_t);
begin
  undefine requests[port].slot;
  requests[port].count := 0;
end;

procedure pop_verdict(port: port_t);
begin
  for i: 0..RECORDS-2 do
    verdicts[port].slot[i] := verdicts[port].slot[i+1];
  endfor;
  undefine verdicts[port].slot[RECORDS-1];
  verdicts[port].count := verdicts[port].count - 1;
end;

procedure pop_record(port: port_t);
begin
  for i: 0..RECORDS-2 do
    records[port].slot[i] := records[port].slot[i+1];
  endfor;
  undefine records[port].slot[RECORDS-1];
  records[port].count := records[port].count - 1;
end;

-- window rule for one check
function decide(var entry: entry_t; seq: seq_t): boolean;
var d: seq_t;
var run: 0..WINDOW;
var stop: boolean;
begin
  if !entry.enable then
    if !entry.seen then
      entry.seen := true;
      entry.base := seq;
    endif;
    return false;
  endif;

  d := distance(seq, entry.base);
  if d = 0 then
    run := 0;
    stop := false;
    for i: offset_t do
      if !stop & entry.map[i] then
        run := run + 1;
      else
        stop := true;
      endif;
    endfor;
    entry.base := (entry.base + 1 + run) % SEQ_SPACE;
    for i: offset_t do
      if i + 1 + run <= WINDOW then
        entry.map[i] := entry.map[i + 1 + run];
      else
        entry.map[i] := false;
      endif;
    endfor;
    return true;
  elsif d <= WINDOW then
    if entry.map[d] then
      return false;
    endif;
    entry.map[d] := true;
    return true;
  else
    return false;
  endif;
end;

function quiet(): boolean;
begin
  return !sweeping & !write_pending & !write_in_flight & !write_acked
    & forall p: port_t do
        records[p].count = 0
        & requests[p].count = 0 & verdicts[p].count = 0
      endforall;
end;

-- the entry must describe exactly the executed frames of its epoch
function entry_matches(source: source_t): boolean;
var base_offset: seq_t;
var offset: seq_t;
var expect: boolean;
begin
  base_offset := distance(table[source].base, seq_of(epoch_start[source]));
  for f: frame_t do
    if f >= epoch_start[source] & f < next_frame[source] then
      offset := distance(seq_of(f), seq_of(epoch_start[source]));
      if offset < base_offset then
        expect := true;
      elsif offset > base_offset & offset - base_offset <= WINDOW then
        expect := table[source].map[offset - base_offset];
      else
        expect := false;
      endif;
      if expect != executed[source][f] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

startstate "after the first reset"
begin
  for s: source_t do
    next_frame[s] := 0;
    stopped[s] := false;
    clear_entry(table[s]);
    epoch_start[s] := 0;
    enabled_by_software[s] := false;
    for f: frame_t do
      executed[s][f] := false;
    endfor;
  endfor;
  for p: port_t do
    records[p].count := 0;
    undefine records[p].slot;
    next_tag[p] := 0;
    requests[p].count := 0;
    undefine requests[p].slot;
    verdicts[p].count := 0;
    undefine verdicts[p].slot;
  endfor;
  replays_left := REPLAYS;
  drops_left := LOCAL_DROPS;
  resets_left := RESETS;
  sweeping := false;
  write_pending := false;
  undefine write_request;
  write_in_flight := false;
  write_acked := false;
end;

-- frame end at a partition, new or replayed, which allocates a record
procedure frame_end(p: port_t; s: source_t; f: frame_t; local_ok: boolean);
var slot: 0..RECORDS-1;
begin
  slot := records[p].count;
  records[p].slot[slot].tag := next_tag[p];
  records[p].slot[slot].source := s;
  records[p].slot[slot].frame := f;
  if local_ok then
    records[p].slot[slot].state := WAIT_SEND;
    undefine records[p].slot[slot].accept;
  else
    records[p].slot[slot].state := DECIDED;
    records[p].slot[slot].accept := false;
    drops_left := drops_left - 1;
  endif;
  records[p].count := records[p].count + 1;
  next_tag[p] := (next_tag[p] + 1) % TAGS;
end;

ruleset s: source_t; p: port_t; local_ok: boolean do
  rule "new frame"
    next_frame[s] < FRAMES & !stopped[s] & records[p].count < RECORDS
    & (local_ok | drops_left > 0)
  ==>
  begin
    frame_end(p, s, next_frame[s], local_ok);
    next_frame[s] := next_frame[s] + 1;
  end;
endruleset;

-- link layer replays an earlier frame, possibly on another port
ruleset s: source_t; f: frame_t; p: port_t; local_ok: boolean do
  rule "replayed frame"
    f < next_frame[s] & replays_left > 0 & records[p].count < RECORDS
    & (local_ok | drops_left > 0)
  ==>
  begin
    frame_end(p, s, f, local_ok);
    replays_left := replays_left - 1;
  end;
endruleset;

-- partition sends its oldest unsent record to the window
ruleset p: port_t; i: 0..RECORDS-1 do
  rule "window request"
    i < records[p].count & records[p].slot[i].state = WAIT_SEND
    & (forall j: 0..RECORDS-1 do
         j >= i | records[p].slot[j].state != WAIT_SEND
       endforall)
    & requests[p].count < REQUEST_DEPTH
  ==>
  var slot: 0..REQUEST_DEPTH-1;
  begin
    slot := requests[p].count;
    requests[p].slot[slot].tag := records[p].slot[i].tag;
    requests[p].slot[slot].source := records[p].slot[i].source;
    requests[p].slot[slot].seq := seq_of(records[p].slot[i].frame);
    requests[p].count := requests[p].count + 1;
    records[p].slot[i].state := SENT;
  end;
endruleset;

-- window grants one port's oldest request
ruleset p: port_t do
  rule "window check"
    !sweeping & requests[p].count > 0
  ==>
  var request: request_t;
  var accept: boolean;
  begin
    request := requests[p].slot[0];
    accept := decide(table[request.source], request.seq);
    if verdicts[p].count = RECORDS then
      error "verdict with no room at the partition";
    endif;
    verdicts[p].slot[verdicts[p].count].tag := request.tag;
    verdicts[p].slot[verdicts[p].count].accept := accept;
    verdicts[p].count := verdicts[p].count + 1;
    pop_request(p);
  end;
endruleset;

-- partition takes a verdict
ruleset p: port_t do
  rule "window verdict"
    verdicts[p].count > 0
  ==>
  var found: boolean;
  var oldest: boolean;
  begin
    found := false;
    oldest := true;
    for i: 0..RECORDS-1 do
      if i < records[p].count & !found then
        if records[p].slot[i].state = SENT
           & records[p].slot[i].tag = verdicts[p].slot[0].tag then
          records[p].slot[i].state := DECIDED;
          records[p].slot[i].accept := verdicts[p].slot[0].accept;
          found := true;
        elsif records[p].slot[i].state = SENT then
          oldest := false;
        endif;
      endif;
    endfor;
    if !found then
      error "verdict for no waiting record";
    endif;
    if !oldest then
      error "verdict out of request order";
    endif;
    pop_verdict(p);
  end;
endruleset;

-- oldest record retires
ruleset p: port_t do
  rule "retire"
    records[p].count > 0 & records[p].slot[0].state = DECIDED
  ==>
  var source: source_t;
  var frame: frame_t;
  begin
    source := records[p].slot[0].source;
    frame := records[p].slot[0].frame;
    if records[p].slot[0].accept then
      if executed[source][frame] then
        error "frame executed twice";
      endif;
      if frame < epoch_start[source] then
        error "frame of an earlier epoch executed";
      endif;
      executed[source][frame] := true;
    endif;
    pop_record(p);
  end;
endruleset;

-- software stops the source and writes a fresh entry
ruleset s: source_t do
  rule "software enable"
    !enabled_by_software[s] & !write_pending & !write_in_flight
    & !write_acked & next_frame[s] < FRAMES
  ==>
  begin
    stopped[s] := true;
    write_pending := true;
    write_request.source := s;
    write_request.base := seq_of(next_frame[s]);
    write_request.epoch := next_frame[s];
  end;
endruleset;

rule "register write granted"
  write_pending & !sweeping
==>
begin
  table[write_request.source].enable := true;
  table[write_request.source].base := write_request.base;
  for i: offset_t do
    table[write_request.source].map[i] := false;
  endfor;
  table[write_request.source].seen := false;
  epoch_start[write_request.source] := write_request.epoch;
  write_pending := false;
  write_in_flight := true;
end;

rule "register write acknowledged"
  write_in_flight
==>
begin
  write_in_flight := false;
  write_acked := true;
end;

rule "software sees acknowledge"
  write_acked
==>
begin
  if !stopped[write_request.source] then
    error "acknowledge for no register write";
  endif;
  enabled_by_software[write_request.source] := true;
  stopped[write_request.source] := false;
  write_acked := false;
  undefine write_request;
end;

-- post-reset sweep
rule "sweep"
  sweeping
==>
begin
  for s: source_t do
    clear_entry(table[s]);
  endfor;
  sweeping := false;
end;

-- core reset, after which the table keeps its contents until the sweep
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for p: port_t do
    records[p].count := 0;
    undefine records[p].slot;
    next_tag[p] := 0;
    requests[p].count := 0;
    undefine requests[p].slot;
    verdicts[p].count := 0;
    undefine verdicts[p].slot;
  endfor;
  for s: source_t do
    stopped[s] := false;
    enabled_by_software[s] := false;
  endfor;
  write_pending := false;
  write_in_flight := false;
  write_acked := false;
  undefine write_request;
  sweeping := true;
end;

-- nothing left to do
rule "idle"
  quiet()
==>
begin
end;

invariant "entry matches executed frames when quiet"
  quiet() ->
    forall s: source_t do
      !(table[s].enable & enabled_by_software[s]) | entry_matches(s)
    endforall;

invariant "every tag in flight is unique per port"
  forall p: port_t do
    forall i: 0..RECORDS-1 do
      forall j: 0..RECORDS-1 do
        i >= j | j >= records[p].count | i >= records[p].count
        | records[p].slot[i].tag != records[p].slot[j].tag
      endforall
    endforall
  endforall;
