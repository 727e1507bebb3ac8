const
  TRACKER_DEPTH: 3;
  LINES: 3;
  HASHES: 2;
  QUEUE_LATENCY: 2;
  DRAIN_LIMIT: 7;
  RELEASE_DELAY: 0;
  FAULT: 0;

  QUEUES: 2;
  READ_QUEUE: 0;
  WRITE_QUEUE: 1;

type
  entry_t: scalarset(TRACKER_DEPTH);
  line_t: scalarset(LINES);
  hash_t: scalarset(HASHES);
  beat_t: enum { REQUEST, BEAT0, BEAT1 };
  offer_t: enum { NONE, READ, FENCE, WRITE, SECOND };
  pick_t: enum { NO_GRANT, READ_HEAD, WRITE_HEAD };
  queue_t: 0..QUEUES-1;

  header_t: record
    write: boolean;
    fence: boolean;
    line: line_t;
  end;

  transfer_t: record
    valid: boolean;
    beat: beat_t;
    actual: header_t;
  end;

  queue_entry_t: record
    entry: entry_t;
    delay: 0..QUEUE_LATENCY;
  end;

  fifo_t: record
    count: 0..TRACKER_DEPTH;
    slot: array [0..TRACKER_DEPTH-1] of queue_entry_t;
  end;

var
  hash_of: array [line_t] of hash_t;
  port: transfer_t;
  port_header: header_t;
  skid: transfer_t;
  skid_header: header_t;
  held: boolean;
  pin_header: header_t;
  beat1_owed: boolean;

  valid: array [entry_t] of boolean;
  stored: array [entry_t] of header_t;
  row: array [entry_t] of array [entry_t] of boolean;
  queue: array [queue_t] of fifo_t;
  release_valid: boolean;
  release_entry: entry_t;

  -- reference only: headers as sent and the order of arrival
  sent_header: header_t;
  actual: array [entry_t] of header_t;
  older: array [entry_t] of array [entry_t] of boolean;
  draining: boolean;
  drain_cycles: 0..DRAIN_LIMIT;

function conflict(a: header_t; b: header_t): boolean;
begin
  if a.fence | b.fence then
    return true;
  endif;
  return a.line = b.line & (a.write | b.write);
end;

-- the tracker keeps only the hash, so lines that share one also order
function hash_conflict(a: header_t; b: header_t): boolean;
begin
  if a.fence | b.fence then
    return true;
  endif;
  return hash_of[a.line] = hash_of[b.line] & (a.write | b.write);
end;

function hashed(): boolean;
begin
  return forall l: line_t do !isundefined(hash_of[l]) endforall;
end;

function ready(e: entry_t): boolean;
begin
  return forall j: entry_t do !row[e][j] endforall;
end;

function head_eligible(q: queue_t): boolean;
begin
  return queue[q].count > 0 & queue[q].slot[0].delay = 0 & ready(queue[q].slot[0].entry);
end;

function has_free(): boolean;
begin
  return exists e: entry_t do !valid[e] endexists;
end;

-- free entries hold nothing, so any one stands for all of them
function first_free(): entry_t;
begin
  for e: entry_t do
    if !valid[e] then
      return e;
    endif;
  endfor;
  error "tracker full";
end;

function drained(): boolean;
begin
  return !port.valid & !skid.valid & !held & !beat1_owed & !release_valid
    & forall e: entry_t do !valid[e] endforall;
end;

function oldest_pick(): pick_t;
begin
  if head_eligible(READ_QUEUE) & head_eligible(WRITE_QUEUE) then
    if older[queue[READ_QUEUE].slot[0].entry][queue[WRITE_QUEUE].slot[0].entry] then
      return READ_HEAD;
    endif;
    return WRITE_HEAD;
  elsif head_eligible(READ_QUEUE) then
    return READ_HEAD;
  elsif head_eligible(WRITE_QUEUE) then
    return WRITE_HEAD;
  endif;
  return NO_GRANT;
end;

function offer_allowed(offer: offer_t): boolean;
begin
  if beat1_owed then
    return offer = NONE | offer = SECOND;
  endif;
  return offer != SECOND;
end;

procedure clear_entry(e: entry_t);
begin
  valid[e] := false;
  undefine stored[e];
  undefine actual[e];
  undefine row[e];
  for j: entry_t do
    if valid[j] then
      row[j][e] := false;
    endif;
    older[j][e] := false;
    older[e][j] := false;
  endfor;
end;

-- one clock cycle
procedure cycle(offer: offer_t; line: line_t; room: boolean; pick: pick_t);
var
  granting: boolean;
  granted: entry_t;
  releasing: boolean;
  released: entry_t;
  fire: boolean;
  allocating: boolean;
  new_entry: entry_t;
  new_header: header_t;
  new_actual: header_t;
  new_row: array [entry_t] of boolean;
  new_older: array [entry_t] of boolean;
  incoming: transfer_t;
  incoming_header: header_t;
  accepted: boolean;
  target: queue_t;
  n: 0..TRACKER_DEPTH;
begin
  -- arbiter
  granting := pick != NO_GRANT;
  if granting then
    if pick = READ_HEAD then
      granted := queue[READ_QUEUE].slot[0].entry;
    else
      granted := queue[WRITE_QUEUE].slot[0].entry;
    endif;
    for j: entry_t do
      if valid[j] & j != granted then
        assert !(older[j][granted] & conflict(actual[j], actual[granted]))
          "entry granted ahead of an older conflicting entry";
      endif;
    endfor;
  endif;

  -- the entry leaves the tracker at the grant edge or, from the grant
  -- register, one edge later
  if RELEASE_DELAY = 0 then
    releasing := granting;
    if granting then
      released := granted;
    endif;
  else
    releasing := release_valid;
    if release_valid then
      released := release_entry;
    endif;
  endif;

  -- enqueue from the port register
  fire := false;
  allocating := false;
  if port.valid & room then
    if port.beat = BEAT0 then
      fire := true;
    elsif has_free() | (FAULT = 3 & releasing) then
      fire := true;
      allocating := true;
      if FAULT = 3 & releasing & !has_free() then
        new_entry := released;
      else
        new_entry := first_free();
      endif;
      if FAULT = 4 & port.beat = BEAT1 then
        new_header := pin_header;
      else
        new_header := port_header;
      endif;
      new_actual := port.actual;
    endif;
  endif;

  -- ingress registers
  accepted := offer != NONE & !skid.valid;
  if accepted then
    incoming.valid := true;
    undefine incoming_header;
    switch offer
    case READ:
      incoming.beat := REQUEST;
      incoming_header.write := false;
      incoming_header.fence := false;
      incoming_header.line := line;
    case FENCE:
      incoming.beat := REQUEST;
      incoming_header.write := false;
      incoming_header.fence := true;
    case WRITE:
      incoming.beat := BEAT0;
      incoming_header.write := true;
      incoming_header.fence := false;
      incoming_header.line := line;
      sent_header := incoming_header;
      if FAULT = 4 then
        pin_header := incoming_header;
      endif;
      beat1_owed := true;
    case SECOND:
      incoming.beat := BEAT1;
      -- the header field of beat 1 carries no meaning
      incoming_header.write := false;
      incoming_header.fence := false;
      incoming_header.line := line;
      beat1_owed := false;
    endswitch;
    if offer = SECOND then
      incoming.actual := sent_header;
    else
      incoming.actual := incoming_header;
    endif;
  endif;

  if fire & port.beat = BEAT0 then
    held := true;
  endif;
  if fire & port.beat = BEAT1 then
    held := false;
  endif;

  if !port.valid | fire then
    if skid.valid then
      port := skid;
      if skid.beat != BEAT1 | FAULT = 2 then
        port_header := skid_header;
      endif;
      if accepted then
        skid := incoming;
        skid_header := incoming_header;
      else
        skid.valid := false;
        undefine skid.beat;
        undefine skid.actual;
        undefine skid_header;
      endif;
    elsif accepted then
      port := incoming;
      if incoming.beat != BEAT1 | FAULT = 2 then
        port_header := incoming_header;
      endif;
    else
      port.valid := false;
      undefine port.beat;
      undefine port.actual;
    endif;
  elsif accepted then
    skid := incoming;
    skid_header := incoming_header;
  endif;
  if skid.valid & skid.beat = BEAT1 & FAULT != 2 then
    undefine skid_header;
  endif;
  if !port.valid & !held then
    undefine port_header;
  endif;
  if !beat1_owed then
    undefine sent_header;
  endif;
  if !held & !beat1_owed & !(port.valid & port.beat != REQUEST)
     & !(skid.valid & skid.beat != REQUEST) then
    undefine pin_header;
  endif;

  -- head buffers advance
  for q: queue_t do
    for k := 0 to TRACKER_DEPTH - 1 do
      if k < queue[q].count then
        if queue[q].slot[k].delay > 0 then
          queue[q].slot[k].delay := queue[q].slot[k].delay - 1;
        endif;
      endif;
    endfor;
  endfor;
  if granting then
    if pick = READ_HEAD then
      target := READ_QUEUE;
    else
      target := WRITE_QUEUE;
    endif;
    for k := 0 to TRACKER_DEPTH - 1 do
      if k + 1 < TRACKER_DEPTH then
        queue[target].slot[k] := queue[target].slot[k + 1];
      endif;
    endfor;
    undefine queue[target].slot[TRACKER_DEPTH - 1];
    queue[target].count := queue[target].count - 1;
  endif;

  -- tracker row write, from the registered rows of this cycle
  if allocating then
    for j: entry_t do
      if j = new_entry then
        new_row[j] := false;
      else
        new_row[j] := valid[j] & (FAULT = 1 | !releasing | j != released)
          & hash_conflict(new_header, stored[j]);
      endif;
      new_older[j] := valid[j] & j != new_entry & !(releasing & j = released);
    endfor;
  endif;

  -- release frees the entry and clears its column
  if releasing then
    clear_entry(released);
  endif;
  if RELEASE_DELAY = 1 then
    release_valid := granting;
    if granting then
      release_entry := granted;
    else
      undefine release_entry;
    endif;
  endif;

  if allocating then
    valid[new_entry] := true;
    stored[new_entry] := new_header;
    actual[new_entry] := new_actual;
    row[new_entry] := new_row;
    for j: entry_t do
      older[j][new_entry] := new_older[j];
      older[new_entry][j] := false;
    endfor;
    if new_header.write then
      target := WRITE_QUEUE;
    else
      target := READ_QUEUE;
    endif;
    n := queue[target].count;
    queue[target].slot[n].entry := new_entry;
    queue[target].slot[n].delay := QUEUE_LATENCY;
    queue[target].count := n + 1;
    -- the free of a same-cycle release wins over the allocation
    if FAULT = 3 & releasing & new_entry = released then
      clear_entry(released);
    endif;
  endif;

  if draining then
    assert drain_cycles < DRAIN_LIMIT "an entry waited past the drain limit";
    drain_cycles := drain_cycles + 1;
  endif;
end;

startstate
begin
  undefine hash_of;
  port.valid := false;
  undefine port.beat;
  undefine port.actual;
  undefine port_header;
  skid.valid := false;
  undefine skid.beat;
  undefine skid.actual;
  undefine skid_header;
  held := false;
  undefine pin_header;
  beat1_owed := false;
  for e: entry_t do
    valid[e] := false;
    undefine stored[e];
    undefine actual[e];
    undefine row[e];
    for j: entry_t do
      older[e][j] := false;
    endfor;
  endfor;
  for q: queue_t do
    queue[q].count := 0;
    undefine queue[q].slot;
  endfor;
  release_valid := false;
  undefine release_entry;
  undefine sent_header;
  draining := false;
  drain_cycles := 0;
end;

-- every way of folding the lines onto the hashes
ruleset line: line_t; hash: hash_t do
  rule "hash"
    isundefined(hash_of[line])
  ==>
  begin
    hash_of[line] := hash;
  end;
end;

ruleset offer: offer_t; line: line_t; room: boolean; pick: pick_t do
  rule "cycle"
    hashed() & !draining & offer_allowed(offer)
    & (pick = NO_GRANT
       | (pick = READ_HEAD & head_eligible(READ_QUEUE))
       | (pick = WRITE_HEAD & head_eligible(WRITE_QUEUE)))
  ==>
  begin
    cycle(offer, line, room, pick);
  end;
end;

-- drain with no new requests, room every cycle and the oldest head granted
rule "start draining"
  hashed() & !draining
==>
begin
  draining := true;
  drain_cycles := 0;
end;

ruleset line: line_t do
  rule "drain cycle"
    draining & !drained()
  ==>
  begin
    if beat1_owed then
      cycle(SECOND, line, true, oldest_pick());
    else
      cycle(NONE, line, true, oldest_pick());
    endif;
  end;
end;

rule "drained"
  draining & drained()
==>
begin
  draining := false;
  drain_cycles := 0;
end;

invariant "row holds no stale dependence"
  forall i: entry_t do forall j: entry_t do
    (valid[i] & row[i][j]) -> (valid[j] & older[j][i])
  endforall endforall;

invariant "row misses no real dependence"
  forall i: entry_t do forall j: entry_t do
    (valid[i] & valid[j] & older[j][i] & conflict(actual[j], actual[i])) -> row[i][j]
  endforall endforall;

invariant "queued entry holds a valid tracker entry"
  forall q: queue_t do forall k: 0..TRACKER_DEPTH-1 do
    k < queue[q].count -> valid[queue[q].slot[k].entry]
  endforall endforall;

invariant "valid tracker entry queued or being released"
  forall e: entry_t do
    valid[e] ->
      ((release_valid & release_entry = e)
       | exists q: queue_t do exists k: 0..TRACKER_DEPTH-1 do
           k < queue[q].count & queue[q].slot[k].entry = e endexists endexists)
  endforall;
