const
  BUFFERS: 4;
  QUEUES: 2;
  TAGS: BUFFERS;

type
  buffer_t: 0..BUFFERS-1;
  queue_t: 0..QUEUES-1;
  tag_t: 0..TAGS-1;
  list_t: 0..1;
  stage_t: 0..6;
  count_t: 0..BUFFERS;
  mask_t: array [queue_t] of boolean;

  word_t: record
    next: buffer_t;
    rest: mask_t;
  end;

  queue_reg_t: record
    valid: boolean;
    head: buffer_t;
    rest: mask_t;
    tail: buffer_t;
  end;

  list_reg_t: record
    valid: boolean;
    stale: boolean;
    head: buffer_t;
    tail: buffer_t;
  end;

  cell_t: record
    valid: boolean;
    queue: queue_t;
    rest: mask_t;
    buffer: buffer_t;
    tag: tag_t;
    single: boolean;
  end;

  access_t: enum { IDLE, DEQUEUE, REFILL };

  read_t: record
    kind: access_t;
    list: list_t;
    addr: buffer_t;
    word: word_t;
  end;

  write_t: record
    valid: boolean;
    addr: buffer_t;
    word: word_t;
  end;

  bank_op_t: enum { NONE, READ, WRITE };

  bank_port_t: record
    op: bank_op_t;
    addr: buffer_t;
    tag: tag_t;
  end;

  join_t: record
    count: count_t;
    tags: array [0..BUFFERS-1] of tag_t;
  end;

  machine_t: record
    -- line ingress and bank writes
    line_ready: boolean;
    second: boolean;
    held: count_t;
    popping: boolean;
    holding: cell_t;
    arrival: cell_t;
    deferred: cell_t;
    write0: cell_t;
    write1: cell_t;
    port0: bank_port_t;
    port1: bank_port_t;
    bank0: array [buffer_t] of tag_t;
    bank1: array [buffer_t] of tag_t;

    -- queue and pointer manager
    queues: array [queue_t] of queue_reg_t;
    lists: array [list_t] of list_reg_t;
    pop_list: list_t;
    push_list: list_t;
    refill_issued: boolean;
    link: array [buffer_t] of word_t;
    read_port: read_t;
    read_data: read_t;
    write_port: write_t;
    stage: array [stage_t] of cell_t;

    -- reference state, not in the design
    live: array [tag_t] of boolean;
    multicast: array [tag_t] of boolean;
    leaves: array [tag_t] of mask_t;
    home: array [tag_t] of buffer_t;
    joined: array [queue_t] of join_t;
    reading: array [buffer_t] of boolean;
  end;

var
  s: machine_t;

function any(m: mask_t): boolean;
begin
  for q: queue_t do
    if m[q] then
      return true;
    end;
  end;
  return false;
end;

function lowest(m: mask_t): queue_t;
begin
  for q: queue_t do
    if m[q] then
      return q;
    end;
  end;
  error "lowest leaf of an empty mask";
  return 0;
end;

function same_mask(a: mask_t; b: mask_t): boolean;
begin
  for q: queue_t do
    if a[q] != b[q] then
      return false;
    end;
  end;
  return true;
end;

-- dequeue read data with the link write due at the next edge
function forwarded(r: read_t): word_t;
begin
  if s.write_port.valid & s.write_port.addr = r.addr then
    return s.write_port.word;
  end;
  return r.word;
end;

function logical_next(a: buffer_t): buffer_t;
begin
  if s.write_port.valid & s.write_port.addr = a then
    return s.write_port.word.next;
  end;
  return s.link[a].next;
end;

procedure clear_cell(var c: cell_t);
begin
  undefine c;
  c.valid := false;
end;

procedure join(var m: machine_t; q: queue_t; t: tag_t);
begin
  assert m.joined[q].count < BUFFERS "more joins than buffers";
  m.joined[q].tags[m.joined[q].count] := t;
  m.joined[q].count := m.joined[q].count + 1;
end;

procedure leave(var m: machine_t; q: queue_t);
begin
  for i: 0..BUFFERS-2 do
    if i + 1 < m.joined[q].count then
      m.joined[q].tags[i] := m.joined[q].tags[i + 1];
    else
      undefine m.joined[q].tags[i];
    end;
  end;
  undefine m.joined[q].tags[BUFFERS-1];
  m.joined[q].count := m.joined[q].count - 1;
end;

procedure load_write(var m: machine_t; a: buffer_t; next: buffer_t; rest: mask_t);
begin
  assert !m.write_port.valid "two link writes at one edge";
  m.write_port.valid := true;
  m.write_port.addr := a;
  m.write_port.word.next := next;
  m.write_port.word.rest := rest;
end;

procedure load_read(var m: machine_t; kind: access_t; l: list_t; a: buffer_t);
begin
  assert m.read_port.kind = IDLE "two link reads at one edge";
  m.read_port.kind := kind;
  if kind = REFILL then
    m.read_port.list := l;
  end;
  m.read_port.addr := a;
end;

procedure load_bank(var p: bank_port_t; op: bank_op_t; a: buffer_t; t: tag_t);
begin
  assert p.op = NONE "two accesses to one bank at one edge";
  p.op := op;
  p.addr := a;
  p.tag := t;
end;

procedure step(kind: 0..4; grant: 0..QUEUES);
var
  n: machine_t;
  m: mask_t;
  source: cell_t;
  enqueue: boolean;
  push: boolean;
  freed: buffer_t;
  next_word: word_t;
  head: buffer_t;
  b: buffer_t;
  t: tag_t;
  q: queue_t;
  popped: boolean;
  pushed: boolean;
begin
  n := s;

  -- macro accesses of this edge
  undefine n.read_data;
  n.read_data.kind := IDLE;
  if s.read_port.kind != IDLE then
    n.read_data := s.read_port;
    if s.write_port.valid & s.write_port.addr = s.read_port.addr then
      n.read_data.word := s.write_port.word;
    else
      n.read_data.word := s.link[s.read_port.addr];
    end;
  end;
  if s.write_port.valid then
    n.link[s.write_port.addr] := s.write_port.word;
  end;

  switch s.port0.op
  case READ:
    assert !isundefined(s.bank0[s.port0.addr]) "bank 0 read of a buffer without data";
    assert s.bank0[s.port0.addr] = s.port0.tag "bank 0 read returns another cell";
  case WRITE:
    assert !s.reading[s.port0.addr] "bank 0 written between dequeue and bank 1 read";
    n.bank0[s.port0.addr] := s.port0.tag;
  else
  end;

  switch s.port1.op
  case READ:
    assert !isundefined(s.bank1[s.port1.addr]) "bank 1 read of a buffer without data";
    assert s.bank1[s.port1.addr] = s.port1.tag "bank 1 read returns another cell";
    n.reading[s.port1.addr] := false;
  case WRITE:
    assert !s.reading[s.port1.addr] "bank 1 written between dequeue and bank 1 read";
    n.bank1[s.port1.addr] := s.port1.tag;
  else
  end;

  -- port registers load afresh at every edge
  undefine n.read_port;
  n.read_port.kind := IDLE;
  undefine n.write_port;
  n.write_port.valid := false;
  undefine n.port0;
  n.port0.op := NONE;
  undefine n.port1;
  n.port1.op := NONE;

  -- last beat of a last leaf sampled at p+7
  if s.stage[6].valid then
    t := s.stage[6].tag;
    n.held := n.held - 1;
    n.live[t] := false;
    undefine n.multicast[t];
    undefine n.leaves[t];
    undefine n.home[t];
  end;
  clear_cell(n.stage[6]);

  -- delay line at p+6: relink or push
  clear_cell(source);
  enqueue := false;
  push := false;
  if s.stage[5].valid then
    b := s.stage[5].buffer;
    assert !(s.write_port.valid & s.write_port.addr = b) "link write to a buffer in flight";
    if any(s.stage[5].rest) then
      source := s.stage[5];
      source.queue := lowest(s.stage[5].rest);
      source.rest[source.queue] := false;
      enqueue := true;
      join(n, source.queue, source.tag);
    else
      push := true;
      freed := b;
      undefine n.bank0[b];
      undefine n.bank1[b];
      n.stage[6] := s.stage[5];
    end;
    undefine n.link[b];
  end;

  -- arrival joins at s+1 and waits one edge if the delay line holds the write port
  clear_cell(n.deferred);
  if s.deferred.valid then
    assert !enqueue "two enqueues at one edge";
    source := s.deferred;
    enqueue := true;
  elsif s.arrival.valid then
    if s.stage[5].valid then
      n.deferred := s.arrival;
    else
      source := s.arrival;
      enqueue := true;
    end;
  end;
  if s.arrival.valid then
    join(n, s.arrival.queue, s.arrival.tag);
  end;

  -- dequeue read data at p+3
  undefine next_word;
  if s.stage[2].valid then
    assert s.read_data.kind = DEQUEUE & s.read_data.addr = s.stage[2].buffer "dequeue read lost";
    next_word := forwarded(s.read_data);
  end;

  -- queue registers: dequeue update at p+3 and enqueue
  for i: queue_t do
    if s.stage[2].valid & s.stage[2].queue = i then
      if s.stage[2].single then
        if enqueue & source.queue = i then
          n.queues[i].head := source.buffer;
          n.queues[i].rest := source.rest;
          n.queues[i].tail := source.buffer;
        else
          undefine n.queues[i];
          n.queues[i].valid := false;
        end;
      else
        n.queues[i].head := next_word.next;
        n.queues[i].rest := next_word.rest;
        if enqueue & source.queue = i then
          load_write(n, s.queues[i].tail, source.buffer, source.rest);
          n.queues[i].tail := source.buffer;
        end;
      end;
    elsif enqueue & source.queue = i then
      if s.queues[i].valid then
        load_write(n, s.queues[i].tail, source.buffer, source.rest);
        n.queues[i].tail := source.buffer;
      else
        n.queues[i].valid := true;
        n.queues[i].head := source.buffer;
        n.queues[i].rest := source.rest;
        n.queues[i].tail := source.buffer;
      end;
    end;
  end;
  if s.stage[2].valid then
    undefine n.link[s.stage[2].buffer];
  end;

  -- p+1: head lookup, with the bypass from a dequeue of the same queue at this edge
  clear_cell(n.stage[1]);
  if s.stage[0].valid then
    q := s.stage[0].queue;
    if s.stage[2].valid & s.stage[2].queue = q then
      assert !s.stage[2].single "grant for an empty queue";
      head := next_word.next;
      m := next_word.rest;
    else
      assert s.queues[q].valid "grant for an empty queue";
      head := s.queues[q].head;
      m := s.queues[q].rest;
    end;
    assert head = s.home[s.stage[0].tag] "head is not the oldest cell of the queue";
    assert same_mask(m, s.leaves[s.stage[0].tag]) "leaf mask lost";
    assert !s.reading[head] "buffer dequeued twice";
    n.reading[head] := true;
    n.stage[1] := s.stage[0];
    n.stage[1].buffer := head;
    n.stage[1].rest := m;
    load_read(n, DEQUEUE, 0, head);
  end;

  -- p+2: link read, one-cell check, bank 0 address
  clear_cell(n.stage[2]);
  if s.stage[1].valid then
    q := s.stage[1].queue;
    assert s.queues[q].valid "dequeued queue empty";
    n.stage[2] := s.stage[1];
    n.stage[2].single := s.stage[1].buffer = s.queues[q].tail & !(enqueue & source.queue = q);
    load_bank(n.port0, READ, s.stage[1].buffer, s.stage[1].tag);
  end;

  -- p+3 to p+5
  n.stage[3] := s.stage[2];
  undefine n.stage[3].single;
  if s.stage[2].valid then
    load_bank(n.port1, READ, s.stage[2].buffer, s.stage[2].tag);
  end;
  n.stage[4] := s.stage[3];
  n.stage[5] := s.stage[4];

  -- grant register at p
  clear_cell(n.stage[0]);
  if grant < QUEUES then
    t := n.joined[grant].tags[0];
    leave(n, grant);
    assert n.leaves[t][grant] "cell sent twice to one leaf";
    n.leaves[t][grant] := false;
    n.stage[0].valid := true;
    n.stage[0].queue := grant;
    n.stage[0].tag := t;
  end;

  -- free lists: refill data, pop at h+1, push at p+6
  if s.read_data.kind = REFILL then
    if s.lists[s.read_data.list].stale then
      b := s.lists[s.read_data.list].head;
      n.lists[s.read_data.list].head := s.read_data.word.next;
      n.lists[s.read_data.list].stale := false;
      if !(s.write_port.valid & s.write_port.addr = b) then
        undefine n.link[b];
      end;
    end;
  end;

  for l: list_t do
    popped := s.popping & s.pop_list = l;
    pushed := push & s.push_list = l;
    if popped then
      assert s.lists[l].valid & !s.lists[l].stale & s.lists[l].head = s.holding.buffer "popped buffer is not the list head";
      if s.lists[l].head = s.lists[l].tail then
        if pushed then
          n.lists[l].head := freed;
          n.lists[l].tail := freed;
        else
          undefine n.lists[l];
          n.lists[l].valid := false;
          n.lists[l].stale := false;
        end;
      else
        n.lists[l].stale := true;
        if pushed then
          for i: queue_t do
            m[i] := false;
          end;
          load_write(n, s.lists[l].tail, freed, m);
          n.lists[l].tail := freed;
        end;
        if !s.refill_issued then
          load_read(n, REFILL, l, s.lists[l].head);
        end;
      end;
    elsif pushed then
      if s.lists[l].valid then
        for i: queue_t do
          m[i] := false;
        end;
        load_write(n, s.lists[l].tail, freed, m);
        n.lists[l].tail := freed;
      else
        n.lists[l].valid := true;
        n.lists[l].stale := false;
        n.lists[l].head := freed;
        n.lists[l].tail := freed;
      end;
    end;
  end;
  if s.popping then
    n.pop_list := 1 - s.pop_list;
    n.refill_issued := false;
  end;
  if push then
    n.push_list := 1 - s.push_list;
  end;

  -- header taken at h
  clear_cell(n.arrival);
  n.popping := false;
  if kind = 1 | kind = 2 | kind = 3 then
    assert s.lists[s.pop_list].valid & !s.lists[s.pop_list].stale "no buffer ready for an admitted header";
    b := s.lists[s.pop_list].head;
    -- a cell is tagged with its buffer: a stale word left in another buffer then never matches
    t := b;
    assert !s.live[t] "buffer taken while its cell is held";
    for i: queue_t do
      m[i] := (kind = 3) | (kind = i + 1);
    end;
    n.popping := true;
    n.holding.valid := true;
    n.holding.queue := lowest(m);
    n.holding.rest := m;
    n.holding.rest[n.holding.queue] := false;
    n.holding.buffer := b;
    n.holding.tag := t;
    n.live[t] := true;
    n.multicast[t] := kind = 3;
    n.leaves[t] := m;
    n.home[t] := b;
    n.held := n.held + 1;
    n.second := true;
    if s.stage[1].valid then
      n.write0 := n.holding;
    else
      load_bank(n.port0, WRITE, b, t);
    end;
    if !s.stage[0].valid then
      load_read(n, REFILL, s.pop_list, b);
      n.refill_issued := true;
    end;
  end;

  -- second beat at s, any edge after the header
  if kind = 4 then
    n.second := false;
    n.arrival := s.holding;
    clear_cell(n.holding);
    if s.stage[2].valid then
      n.write1 := s.holding;
    else
      load_bank(n.port1, WRITE, s.holding.buffer, s.holding.tag);
    end;
  end;

  -- bank writes that waited one edge for a read
  if s.write0.valid then
    load_bank(n.port0, WRITE, s.write0.buffer, s.write0.tag);
    clear_cell(n.write0);
  end;
  if s.write1.valid then
    load_bank(n.port1, WRITE, s.write1.buffer, s.write1.tag);
    clear_cell(n.write1);
  end;

  n.line_ready := n.second | n.held < BUFFERS;

  s := n;
end;

function multicast_held(): boolean;
begin
  for i: tag_t do
    if s.live[i] then
      if s.multicast[i] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- how often buffer x appears in the list from first to last, walked through the link words
function in_list(first: buffer_t; last: buffer_t; x: buffer_t): count_t;
var
  c: count_t;
  p: buffer_t;
  steps: 0..BUFFERS+1;
begin
  p := first;
  steps := 1;
  c := 0;
  if p = x then
    c := 1;
  end;
  while p != last & steps <= BUFFERS do
    p := logical_next(p);
    steps := steps + 1;
    if p = x & c < BUFFERS then
      c := c + 1;
    end;
  end;
  if steps > BUFFERS then
    error "list does not reach its tail";
  end;
  return c;
end;

-- how often buffer x appears in a queue, a free list, in flight or in the ingress
function homes(x: buffer_t): 0..15;
var
  c: 0..15;
  first: buffer_t;
begin
  c := 0;
  for q: queue_t do
    if s.queues[q].valid then
      c := c + in_list(s.queues[q].head, s.queues[q].tail, x);
    end;
  end;
  for l: list_t do
    if s.lists[l].valid then
      first := s.lists[l].head;
      if s.lists[l].stale then
        if s.read_data.kind = REFILL & s.read_data.list = l then
          first := s.read_data.word.next;
        else
          first := s.link[first].next;
        end;
      end;
      c := c + in_list(first, s.lists[l].tail, x);
    end;
  end;
  for i: 3..5 do
    if s.stage[i].valid & s.stage[i].buffer = x then
      c := c + 1;
    end;
  end;
  if s.deferred.valid & s.deferred.buffer = x then
    c := c + 1;
  end;
  if s.arrival.valid & s.arrival.buffer = x then
    c := c + 1;
  end;
  if s.holding.valid & !s.popping & s.holding.buffer = x then
    c := c + 1;
  end;
  return c;
end;

function live_count(): count_t;
var
  c: count_t;
begin
  c := 0;
  for i: tag_t do
    if s.live[i] then
      c := c + 1;
    end;
  end;
  return c;
end;

startstate "free list built"
begin
  undefine s;
  s.line_ready := true;
  s.second := false;
  s.held := 0;
  s.popping := false;
  clear_cell(s.holding);
  clear_cell(s.arrival);
  clear_cell(s.deferred);
  clear_cell(s.write0);
  clear_cell(s.write1);
  s.port0.op := NONE;
  s.port1.op := NONE;
  for q: queue_t do
    s.queues[q].valid := false;
    s.joined[q].count := 0;
  end;
  -- list 0 holds the lower half and list 1 the upper, as the build leaves them
  for l: list_t do
    s.lists[l].valid := true;
    s.lists[l].stale := false;
  end;
  s.lists[0].head := 0;
  s.lists[0].tail := (BUFFERS + 1) / 2 - 1;
  s.lists[1].head := (BUFFERS + 1) / 2;
  s.lists[1].tail := BUFFERS - 1;
  for i: buffer_t do
    if i != s.lists[0].tail & i != s.lists[1].tail then
      s.link[i].next := i + 1;
      for q: queue_t do
        s.link[i].rest[q] := false;
      end;
    end;
  end;
  s.pop_list := 0;
  s.push_list := BUFFERS % 2;
  s.refill_issued := false;
  s.read_port.kind := IDLE;
  s.read_data.kind := IDLE;
  s.write_port.valid := false;
  for i: stage_t do
    clear_cell(s.stage[i]);
  end;
  for i: tag_t do
    s.live[i] := false;
  end;
  for i: buffer_t do
    s.reading[i] := false;
  end;
end;

-- kind: 0 no beat, 1 and 2 unicast header for queue 0 or 1, 3 multicast header for both, 4 second beat
ruleset kind: 0..4 do
  ruleset grant: 0..QUEUES do
    rule "edge"
      (kind = 0 | (kind = 4 & s.second) | (s.line_ready & !s.second & kind != 4 & (kind != 3 | !multicast_held())))
      & (grant = QUEUES | (!s.stage[0].valid & s.joined[grant].count > 0))
    ==>
    begin
      step(kind, grant);
    end;
  end;
end;

invariant "every buffer in exactly one place"
  forall x: buffer_t do
    homes(x) = 1
  end;

invariant "held cells match the reference"
  s.held = live_count();

invariant "second beat always admitted"
  s.second -> s.line_ready;
