const
  CHANNELS: 2;
  LINES: 2;
  TRACKER_DEPTH: 2;
  TRAFFIC_CLASSES: 1;
  QUEUE_DEPTH: 2;
  POOL_LINES: 2;
  SLOTS: 2;
  CREDITS: 1;
  IDS: 4;
  STARVE_BOUND: 1;
  STAMPS: 8;
  HOLD_OFF: 3;
  TAKEN: 0;
  FAULT: 0;

  REQ: 0;
  RWD: 1;
  QUEUES: 2 * TRAFFIC_CLASSES;
  PASS_LIMIT: STARVE_BOUND + QUEUES;

type
  channel_t: scalarset(CHANNELS);
  entry_t: scalarset(TRACKER_DEPTH);
  pool_t: scalarset(POOL_LINES);
  id_t: scalarset(IDS);
  line_t: scalarset(LINES);
  kind_t: enum { READ, WRITE, FENCE };
  tc_t: 0..TRAFFIC_CLASSES-1;
  class_t: 0..1;
  queue_t: 0..QUEUES-1;
  stamp_t: 0..STAMPS-1;
  count_t: 0..15;

  header_t: record
    channel: channel_t;
    id: id_t;
    kind: kind_t;
    tc: tc_t;
    line: line_t;
  end;

  tag_t: record
    channel: channel_t;
    id: id_t;
  end;

  ingress_t: record
    held: boolean;
    header: header_t;
    pool: pool_t;
  end;

  tracker_entry_t: record
    valid: boolean;
    write: boolean;
    fence: boolean;
    line: line_t;
    row: array [entry_t] of boolean;
  end;

  queue_entry_t: record
    header: header_t;
    entry: entry_t;
    pool: pool_t;
    stamp: stamp_t;
  end;

  queue_state_t: record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of queue_entry_t;
    passed: 0..PASS_LIMIT;
  end;

  pool_line_t: record
    allocated: boolean;
    half0: tag_t;
    half1: tag_t;
  end;

  slot_t: record
    header: header_t;
    pool: pool_t;
  end;

  flit_t: record
    count: 0..SLOTS;
    slot: array [0..SLOTS-1] of slot_t;
  end;

  expect_t: record
    count: 0..SLOTS;
    slot: array [0..SLOTS-1] of tag_t;
  end;

  order_t: record
    count: 0..IDS;
    slot: array [0..IDS-1] of header_t;
  end;

  taken_t: record
    count: 0..2;
    slot: array [0..1] of header_t;
  end;

var
  ingress: array [channel_t] of ingress_t;
  tracker: array [channel_t] of array [entry_t] of tracker_entry_t;
  queue: array [queue_t] of queue_state_t;
  pool: array [pool_t] of pool_line_t;
  credit: array [class_t] of 0..CREDITS;
  returning: array [class_t] of 0..CREDITS;
  stamp: stamp_t;
  stamp_queue: array [queue_t] of boolean;
  stamp_channel: array [channel_t] of boolean;
  open_flit: flit_t;
  owed: flit_t;
  quiesce: boolean;
  taken: array [channel_t] of taken_t;

  -- reference only: what the link expects, the order of each channel and
  -- whether power management has read IDLE since QUIESCE was raised
  link_expect: expect_t;
  order: array [channel_t] of order_t;
  idle_read: boolean;

function class_of(kind: kind_t): class_t;
begin
  if kind = WRITE then
    return RWD;
  endif;
  return REQ;
end;

function queue_of(header: header_t): queue_t;
begin
  return class_of(header.kind) * TRAFFIC_CLASSES + header.tc;
end;

function conflict(a: header_t; b: header_t): boolean;
begin
  if a.kind = FENCE | b.kind = FENCE then
    return true;
  endif;
  return a.line = b.line & (a.kind = WRITE | b.kind = WRITE);
end;

function tag_of(header: header_t): tag_t;
var tag: tag_t;
begin
  tag.channel := header.channel;
  tag.id := header.id;
  return tag;
end;

function older(a: stamp_t; b: stamp_t): boolean;
var distance: 0..STAMPS-1;
begin
  distance := (b + STAMPS - a) % STAMPS;
  return distance >= 1 & distance <= STAMPS / 2 - 1;
end;

-- age

function oldest_found(): boolean;
begin
  return exists q: queue_t do queue[q].count > 0 endexists;
end;

function oldest_stamp(): stamp_t;
var oldest: stamp_t; found: boolean;
begin
  found := false;
  for q: queue_t do
    if queue[q].count > 0 then
      if !found | older(queue[q].slot[0].stamp, oldest) then
        oldest := queue[q].slot[0].stamp;
        found := true;
      endif;
    endif;
  endfor;
  return oldest;
end;

function held_off(): boolean;
begin
  if FAULT = 3 | !oldest_found() then
    return false;
  endif;
  return (stamp + STAMPS - oldest_stamp()) % STAMPS >= HOLD_OFF;
end;

-- stamps are kept relative to the oldest queued one. Comparisons use only
-- differences, so this takes the rotation of the counter out of the state count.
procedure rebase();
var oldest: stamp_t;
begin
  if oldest_found() then
    oldest := oldest_stamp();
  else
    oldest := stamp;
  endif;
  stamp := (stamp + STAMPS - oldest) % STAMPS;
  for q: queue_t do
    for k := 0 to QUEUE_DEPTH - 1 do
      if k < queue[q].count then
        queue[q].slot[k].stamp := (queue[q].slot[k].stamp + STAMPS - oldest) % STAMPS;
      endif;
    endfor;
  endfor;
end;

-- arbiter inputs

function ready(q: queue_t): boolean;
var head: queue_entry_t;
begin
  head := queue[q].slot[0];
  return forall j: entry_t do !tracker[head.header.channel][head.entry].row[j] endforall;
end;

function eligible(q: queue_t): boolean;
begin
  return queue[q].count > 0 & ready(q)
    & credit[class_of(queue[q].slot[0].header.kind)] > 0 & open_flit.count < SLOTS;
end;

-- quiesce

function taking(c: channel_t): boolean;
begin
  if FAULT = 8 then
    return !quiesce;
  endif;
  return !quiesce | ingress[c].held;
end;

function idle(): boolean;
begin
  return quiesce
    & forall c: channel_t do
        !taking(c) & !ingress[c].held & (taken[c].count = 0 | FAULT = 9)
      endforall
    & forall q: queue_t do queue[q].count = 0 endforall
    & open_flit.count = 0 & (owed.count = 0 | FAULT = 10);
end;

-- request ids

function ids_used(c: channel_t): 0..IDS;
var n: 0..IDS;
begin
  n := order[c].count;
  for k := 0 to SLOTS - 1 do
    if k < owed.count then
      if owed.slot[k].header.channel = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function free_id(c: channel_t): boolean;
begin
  return ids_used(c) < IDS;
end;

function busy(c: channel_t; i: id_t): boolean;
begin
  return exists k: 0..IDS-1 do k < order[c].count & order[c].slot[k].id = i endexists
    | exists k: 0..SLOTS-1 do k < owed.count & owed.slot[k].header.channel = c
        & owed.slot[k].header.id = i endexists;
end;

-- free ids hold nothing, so any one stands for all of them
function first_free_id(c: channel_t): id_t;
begin
  for i: id_t do
    if !busy(c, i) then
      return i;
    endif;
  endfor;
  error "no free id";
end;

-- ownership counts

function pool_owned_once(): boolean;
var n: array [pool_t] of count_t;
begin
  for p: pool_t do
    n[p] := 0;
  endfor;
  for c: channel_t do
    if ingress[c].held then
      n[ingress[c].pool] := n[ingress[c].pool] + 1;
    endif;
  endfor;
  for q: queue_t do
    for k := 0 to QUEUE_DEPTH - 1 do
      if k < queue[q].count then
        if queue[q].slot[k].header.kind = WRITE then
          n[queue[q].slot[k].pool] := n[queue[q].slot[k].pool] + 1;
        endif;
      endif;
    endfor;
  endfor;
  for k := 0 to SLOTS - 1 do
    if k < open_flit.count then
      if open_flit.slot[k].header.kind = WRITE then
        n[open_flit.slot[k].pool] := n[open_flit.slot[k].pool] + 1;
      endif;
    endif;
    if k < owed.count then
      n[owed.slot[k].pool] := n[owed.slot[k].pool] + 1;
    endif;
  endfor;
  return forall p: pool_t do n[p] = (pool[p].allocated ? 1 : 0) endforall;
end;

function entry_owned_once(): boolean;
var n: array [channel_t] of array [entry_t] of count_t;
begin
  for c: channel_t do
    for e: entry_t do
      n[c][e] := 0;
    endfor;
  endfor;
  for q: queue_t do
    for k := 0 to QUEUE_DEPTH - 1 do
      if k < queue[q].count then
        alias h: queue[q].slot[k] do
          n[h.header.channel][h.entry] := n[h.header.channel][h.entry] + 1;
        endalias;
      endif;
    endfor;
  endfor;
  return forall c: channel_t do forall e: entry_t do
    n[c][e] = (tracker[c][e].valid ? 1 : 0)
  endforall endforall;
end;

function open_class(class: class_t): count_t;
var n: count_t;
begin
  n := 0;
  for k := 0 to SLOTS - 1 do
    if k < open_flit.count & class_of(open_flit.slot[k].header.kind) = class then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- enqueue into tracker and class queue

procedure enqueue(header: header_t; e: entry_t; p: pool_t);
var q: queue_t; n: 0..QUEUE_DEPTH;
begin
  alias t: tracker[header.channel][e] do
    t.valid := true;
    t.write := header.kind = WRITE;
    t.fence := header.kind = FENCE;
    if header.kind = FENCE then
      undefine t.line;
    else
      t.line := header.line;
    endif;
    for j: entry_t do
      alias other: tracker[header.channel][j] do
        if j = e | !other.valid then
          t.row[j] := false;
        elsif header.kind = FENCE | other.fence then
          t.row[j] := FAULT != 2;
        else
          t.row[j] := other.line = header.line & (header.kind = WRITE | other.write);
        endif;
      endalias;
    endfor;
  endalias;

  q := queue_of(header);
  n := queue[q].count;
  queue[q].slot[n].header := header;
  queue[q].slot[n].entry := e;
  if header.kind = WRITE then
    queue[q].slot[n].pool := p;
  endif;
  queue[q].slot[n].stamp := stamp;
  queue[q].count := n + 1;
  stamp_queue[q] := true;
  stamp_channel[header.channel] := true;
  rebase();
end;

function can_enqueue(c: channel_t; e: entry_t; q: queue_t): boolean;
begin
  return !tracker[c][e].valid & queue[q].count < QUEUE_DEPTH
    & !stamp_queue[q] & !stamp_channel[c] & !held_off();
end;

procedure accept(header: header_t);
var n: 0..IDS;
begin
  assert !idle_read "request accepted after IDLE was read";
  n := order[header.channel].count;
  order[header.channel].slot[n] := header;
  order[header.channel].count := n + 1;
end;

procedure write_beat0(header: header_t; p: pool_t);
begin
  pool[p].allocated := true;
  pool[p].half0 := tag_of(header);
  ingress[header.channel].held := true;
  ingress[header.channel].header := header;
  ingress[header.channel].pool := p;
end;

-- transfers taken at the pins before QUIESCE took effect wait in the port and
-- skid registers, and are accepted there

procedure take_at_pins(c: channel_t; kind: kind_t; tc: tc_t; l: line_t);
var header: header_t; n: 0..2;
begin
  header.channel := c;
  header.id := first_free_id(c);
  header.kind := kind;
  header.tc := tc;
  if kind = FENCE then
    undefine header.line;
  else
    header.line := l;
  endif;
  accept(header);
  n := taken[c].count;
  taken[c].slot[n] := header;
  taken[c].count := n + 1;
end;

function taken_ready(c: channel_t; e: entry_t; p: pool_t): boolean;
begin
  if taken[c].count = 0 | ingress[c].held | FAULT = 12 & quiesce then
    return false;
  elsif taken[c].slot[0].kind = WRITE then
    return !pool[p].allocated;
  endif;
  return can_enqueue(c, e, queue_of(taken[c].slot[0]));
end;

-- link side checks

procedure link_header(header: header_t);
var position: 0..IDS; found: boolean; n: 0..IDS;
begin
  alias list: order[header.channel] do
    found := false;
    for k := 0 to IDS - 1 do
      if !found & k < list.count then
        if list.slot[k].id = header.id then
          position := k;
          found := true;
        endif;
      endif;
    endfor;
    assert found "link got a header that was never sent";
    assert list.slot[position].kind = header.kind & list.slot[position].tc = header.tc
      "header changed in flight";
    if header.kind != FENCE then
      assert list.slot[position].line = header.line "header line changed in flight";
    endif;
    for k := 0 to IDS - 1 do
      if k < position then
        assert !conflict(list.slot[k], header) "request passed an older conflicting request of its channel";
      endif;
    endfor;
    n := list.count;
    for k := 0 to IDS - 1 do
      if k >= position & k + 1 < n then
        list.slot[k] := list.slot[k + 1];
      endif;
    endfor;
    undefine list.slot[n - 1];
    list.count := n - 1;
  endalias;
end;

startstate
begin
  for c: channel_t do
    ingress[c].held := false;
    undefine ingress[c].header;
    undefine ingress[c].pool;
    for e: entry_t do
      tracker[c][e].valid := false;
      undefine tracker[c][e].write;
      undefine tracker[c][e].fence;
      undefine tracker[c][e].line;
      undefine tracker[c][e].row;
    endfor;
    order[c].count := 0;
    undefine order[c].slot;
    taken[c].count := 0;
    undefine taken[c].slot;
    stamp_channel[c] := false;
  endfor;
  for q: queue_t do
    queue[q].count := 0;
    undefine queue[q].slot;
    queue[q].passed := 0;
    stamp_queue[q] := false;
  endfor;
  for class: class_t do
    credit[class] := 0;
    returning[class] := CREDITS;
  endfor;
  for p: pool_t do
    pool[p].allocated := false;
    undefine pool[p].half0;
    undefine pool[p].half1;
  endfor;
  stamp := 0;
  open_flit.count := 0;
  undefine open_flit.slot;
  owed.count := 0;
  undefine owed.slot;
  link_expect.count := 0;
  undefine link_expect.slot;
  quiesce := false;
  idle_read := false;
end;

-- requests from the channels

ruleset c: channel_t; e: entry_t; tc: tc_t; l: line_t do
  rule "read"
    taking(c) & !ingress[c].held & taken[c].count = 0
    & can_enqueue(c, e, REQ * TRAFFIC_CLASSES + tc) & free_id(c)
  ==>
  var header: header_t; p: pool_t;
  begin
    header.channel := c;
    header.id := first_free_id(c);
    header.kind := READ;
    header.tc := tc;
    header.line := l;
    accept(header);
    undefine p;
    enqueue(header, e, p);
  end;
end;

ruleset c: channel_t; e: entry_t; tc: tc_t do
  rule "fence"
    taking(c) & !ingress[c].held & taken[c].count = 0
    & can_enqueue(c, e, REQ * TRAFFIC_CLASSES + tc) & free_id(c)
  ==>
  var header: header_t; p: pool_t;
  begin
    header.channel := c;
    header.id := first_free_id(c);
    header.kind := FENCE;
    header.tc := tc;
    undefine header.line;
    accept(header);
    undefine p;
    enqueue(header, e, p);
  end;
end;

ruleset c: channel_t; p: pool_t; tc: tc_t; l: line_t do
  rule "write beat 0"
    (taking(c) | FAULT = 11) & !ingress[c].held & taken[c].count = 0 & !pool[p].allocated
    & free_id(c)
  ==>
  var header: header_t;
  begin
    header.channel := c;
    header.id := first_free_id(c);
    header.kind := WRITE;
    header.tc := tc;
    header.line := l;
    accept(header);
    write_beat0(header, p);
  end;
end;

function beat1_ready(c: channel_t; e: entry_t): boolean;
begin
  return ingress[c].held & taking(c) & can_enqueue(c, e, queue_of(ingress[c].header));
end;

ruleset c: channel_t; e: entry_t do
  rule "write beat 1"
    beat1_ready(c, e)
  ==>
  begin
    assert !idle_read "write beat 1 taken after IDLE was read";
    alias p: ingress[c].pool do
      assert pool[p].allocated & pool[p].half0 = tag_of(ingress[c].header) "beat 1 found its line taken";
      pool[p].half1 := tag_of(ingress[c].header);
    endalias;
    enqueue(ingress[c].header, e, ingress[c].pool);
    ingress[c].held := false;
    undefine ingress[c].header;
    undefine ingress[c].pool;
  end;
end;

ruleset c: channel_t; e: entry_t; p: pool_t do
  rule "taken transfer enters"
    taken_ready(c, e, p)
  ==>
  var header: header_t; none: pool_t;
  begin
    header := taken[c].slot[0];
    taken[c].slot[0] := taken[c].slot[1];
    undefine taken[c].slot[1];
    taken[c].count := taken[c].count - 1;
    if header.kind = WRITE then
      write_beat0(header, p);
    else
      undefine none;
      enqueue(header, e, none);
    endif;
  end;
end;

function stamp_open(): boolean;
begin
  return exists q: queue_t do stamp_queue[q] endexists;
end;

-- enqueues that share a stamp model one cycle, which takes one entry per
-- queue and one transfer per channel
rule "stamp advance"
  stamp_open()
==>
begin
  stamp := (stamp + 1) % STAMPS;
  for q: queue_t do
    stamp_queue[q] := false;
  endfor;
  for c: channel_t do
    stamp_channel[c] := false;
  endfor;
  rebase();
end;

-- arbiter

function grant_ready(): boolean;
begin
  return exists q: queue_t do eligible(q) endexists;
end;

rule "grant"
  grant_ready()
==>
var winner: queue_t; found: boolean; head: queue_entry_t; n: 0..SLOTS;
begin
  found := false;
  if STARVE_BOUND > 0 then
    for q: queue_t do
      if eligible(q) & queue[q].passed >= STARVE_BOUND then
        if !found | queue[q].passed > queue[winner].passed & FAULT != 7 then
          winner := q;
          found := true;
        endif;
      endif;
    endfor;
  endif;
  -- equal stamps go to the lowest queue
  if !found then
    for q: queue_t do
      if eligible(q) then
        if !found | older(queue[q].slot[0].stamp, queue[winner].slot[0].stamp) then
          winner := q;
          found := true;
        endif;
      endif;
    endfor;
  endif;

  for q: queue_t do
    if q != winner & eligible(q) & queue[q].passed < PASS_LIMIT then
      queue[q].passed := queue[q].passed + 1;
    endif;
  endfor;
  queue[winner].passed := 0;

  head := queue[winner].slot[0];
  for k := 0 to QUEUE_DEPTH - 1 do
    if k + 1 < QUEUE_DEPTH then
      queue[winner].slot[k] := queue[winner].slot[k + 1];
    endif;
  endfor;
  undefine queue[winner].slot[QUEUE_DEPTH - 1];
  queue[winner].count := queue[winner].count - 1;
  credit[class_of(head.header.kind)] := credit[class_of(head.header.kind)] - 1;
  rebase();

  alias t: tracker[head.header.channel] do
    assert t[head.entry].valid "grant of a free tracker entry";
    t[head.entry].valid := false;
    undefine t[head.entry].write;
    undefine t[head.entry].fence;
    undefine t[head.entry].line;
    undefine t[head.entry].row;
    for j: entry_t do
      if t[j].valid & FAULT != 4 then
        t[j].row[head.entry] := false;
      endif;
    endfor;
  endalias;

  n := open_flit.count;
  open_flit.slot[n].header := head.header;
  if head.header.kind = WRITE then
    open_flit.slot[n].pool := head.pool;
  else
    undefine open_flit.slot[n].pool;
  endif;
  open_flit.count := n + 1;
end;

-- packer and link

function header_flit_ready(): boolean;
begin
  return open_flit.count > 0 & (owed.count = 0 | FAULT = 5);
end;

rule "send header flit"
  header_flit_ready()
==>
var n: 0..SLOTS;
begin
  assert link_expect.count = 0 "link got a header flit while data flits were owed";
  for k := 0 to SLOTS - 1 do
    if k < open_flit.count then
      alias s: open_flit.slot[k] do
        link_header(s.header);
        returning[class_of(s.header.kind)] := returning[class_of(s.header.kind)] + 1;
        if s.header.kind = WRITE & FAULT = 1 then
          pool[s.pool].allocated := false;
        endif;
        if s.header.kind = WRITE then
          n := owed.count;
          owed.slot[n] := s;
          owed.count := n + 1;
          link_expect.slot[n] := tag_of(s.header);
          link_expect.count := n + 1;
        endif;
      endalias;
    endif;
  endfor;
  open_flit.count := 0;
  undefine open_flit.slot;
end;

rule "send data flit"
  owed.count > 0
==>
var p: pool_t; tag: tag_t;
begin
  if FAULT = 6 then
    p := owed.slot[owed.count - 1].pool;
  else
    p := owed.slot[0].pool;
  endif;
  assert link_expect.count > 0 "link got a data flit it did not expect";
  tag := link_expect.slot[0];
  assert pool[p].allocated "data flit read a free pool line";
  assert pool[p].half0 = tag & pool[p].half1 = tag "data flit carries another write's beats";

  pool[p].allocated := false;
  undefine pool[p].half0;
  undefine pool[p].half1;

  for k := 0 to SLOTS - 1 do
    if k + 1 < SLOTS then
      owed.slot[k] := owed.slot[k + 1];
      link_expect.slot[k] := link_expect.slot[k + 1];
    endif;
  endfor;
  undefine owed.slot[SLOTS - 1];
  undefine link_expect.slot[SLOTS - 1];
  owed.count := owed.count - 1;
  link_expect.count := link_expect.count - 1;
end;

ruleset class: class_t do
  rule "credit return"
    returning[class] > 0
  ==>
  begin
    credit[class] := credit[class] + 1;
    returning[class] := returning[class] - 1;
  end;
end;

-- ownership

invariant "pool line owned by one request"
  pool_owned_once();

invariant "tracker entry owned by one request"
  entry_owned_once();

-- age, starvation and credits

invariant "queued stamps compare exactly"
  forall q: queue_t do forall k: 0..QUEUE_DEPTH-1 do
    k < queue[q].count -> (stamp + STAMPS - queue[q].slot[k].stamp) % STAMPS < STAMPS / 2
  endforall endforall;

invariant "passed-over count within bound"
  STARVE_BOUND = 0 | forall q: queue_t do queue[q].passed <= STARVE_BOUND + QUEUES - 1 endforall;

invariant "credits conserved"
  forall class: class_t do
    credit[class] + returning[class] + open_class(class) = CREDITS
  endforall;

-- quiesce and IDLE

rule "raise quiesce"
  !quiesce
==>
begin
  quiesce := true;
end;

ruleset c: channel_t; kind: kind_t; tc: tc_t; l: line_t do
  rule "raise quiesce, one transfer taken"
    TAKEN >= 1 & !quiesce & free_id(c)
  ==>
  begin
    quiesce := true;
    take_at_pins(c, kind, tc, l);
  end;
end;

ruleset c: channel_t; kind0: kind_t; tc0: tc_t; l0: line_t; kind1: kind_t; tc1: tc_t; l1: line_t do
  rule "raise quiesce, two transfers taken"
    TAKEN >= 2 & !quiesce & !ingress[c].held & kind0 != WRITE & ids_used(c) + 2 <= IDS
  ==>
  begin
    quiesce := true;
    take_at_pins(c, kind0, tc0, l0);
    take_at_pins(c, kind1, tc1, l1);
  end;
end;

-- transfers still waiting at the pins are the youngest of their channel, and
-- with the channel open they are no different from transfers not yet offered.
-- The clear hands them back to the bridge, which may offer them again, so the
-- open states stay as they were.
rule "clear quiesce"
  quiesce
==>
begin
  quiesce := false;
  idle_read := false;
  for c: channel_t do
    for k := 0 to 1 do
      if k < taken[c].count then
        undefine order[c].slot[order[c].count - 1];
        order[c].count := order[c].count - 1;
      endif;
    endfor;
    taken[c].count := 0;
    undefine taken[c].slot;
  endfor;
end;

rule "read IDLE"
  idle() & !idle_read
==>
begin
  idle_read := true;
end;

function nothing_accepted(): boolean;
begin
  return forall c: channel_t do !ingress[c].held & order[c].count = 0 endforall
    & forall c: channel_t do forall e: entry_t do !tracker[c][e].valid endforall endforall
    & forall p: pool_t do !pool[p].allocated endforall
    & link_expect.count = 0;
end;

invariant "IDLE only when nothing accepted is left"
  idle() -> nothing_accepted();

invariant "IDLE holds until QUIESCE is cleared"
  idle_read -> idle();

invariant "no write left half taken"
  forall c: channel_t do ingress[c].held -> taking(c) endforall;

-- while QUIESCE holds, every rule but its clear moves a request or a credit
-- forward, so a state short of IDLE in which none of them can fire is a deadlock
function drain_step(): boolean;
begin
  return exists c: channel_t do exists e: entry_t do beat1_ready(c, e) endexists endexists
    | exists c: channel_t do exists e: entry_t do exists p: pool_t do
        taken_ready(c, e, p)
      endexists endexists endexists
    | stamp_open() | grant_ready() | header_flit_ready() | owed.count > 0
    | exists class: class_t do returning[class] > 0 endexists;
end;

invariant "quiesce drains to IDLE"
  quiesce & !idle() -> drain_step();

-- the quiesce checks must reach their cases

cover "IDLE read"
  idle_read;

cover "write half taken while QUIESCE holds"
  quiesce & exists c: channel_t do ingress[c].held endexists;

cover "two transfers waiting at the pins while QUIESCE holds"
  TAKEN < 2 | quiesce & exists c: channel_t do taken[c].count = 2 endexists;
