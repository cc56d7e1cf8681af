-- request, grant, clear and resync between one port and the arbiter, one rule per clock edge

const
  QUEUES: 2;
  DEPTH: 3;
  CELLS: 4;
  REQUEST_STAGES: 2;
  GRANT_STAGES: 3;
  WINDOW: 5;

type
  queue_t: 0..QUEUES - 1;
  choice_t: 0..QUEUES;
  request_kind_t: enum { EMPTY, QUEUE_REQUEST, CLEAR_REQUEST };
  grant_kind_t: enum { NONE, QUEUE_GRANT, RESYNC };

  request_t: record
    kind: request_kind_t;
    queue: queue_t;
  end;

  -- stale marks a grant that the arbiter sent before it took the port's latest clear
  grant_t: record
    kind: grant_kind_t;
    queue: queue_t;
    stale: boolean;
  end;

  port_t: record
    reset: boolean;
    length: array [queue_t] of 0..CELLS;
    pending: array [queue_t] of 0..CELLS;
    fifo: array [queue_t] of 0..DEPTH;
    clear_pending: boolean;
    window: 0..WINDOW;
    granted: boolean;
  end;

  arbiter_t: record
    held: array [queue_t] of 0..DEPTH;
    granted: boolean;
    resync: boolean;
  end;

var
  port: port_t;
  arbiter: arbiter_t;
  request_path: array [1..REQUEST_STAGES] of request_t;
  grant_path: array [1..GRANT_STAGES] of grant_t;
  faults: boolean;

procedure idle_request(var slot: request_t);
begin
  slot.kind := EMPTY;
  undefine slot.queue;
end;

procedure idle_grant(var slot: grant_t);
begin
  slot.kind := NONE;
  undefine slot.queue;
  undefine slot.stale;
end;

function request_open(): boolean;
begin
  return !port.reset & !port.clear_pending & port.window = 0;
end;

function eligible(q: queue_t): boolean;
begin
  return port.pending[q] > 0 & port.fifo[q] < DEPTH;
end;

function quiet(): boolean;
begin
  for i: 1..REQUEST_STAGES do
    if request_path[i].kind != EMPTY then
      return false;
    endif;
  endfor;
  for i: 1..GRANT_STAGES do
    if grant_path[i].kind != NONE then
      return false;
    endif;
  endfor;
  return !port.reset & !port.clear_pending & port.window = 0 & !arbiter.resync;
end;

-- port reset, as the partition's logic leaves it
procedure reset_port();
begin
  for q: queue_t do
    port.length[q] := 0;
    port.pending[q] := 0;
    port.fifo[q] := 0;
  endfor;
  port.clear_pending := true;
  port.window := 0;
  port.granted := false;
end;

startstate "reset"
begin
  port.reset := false;
  reset_port();
  for q: queue_t do
    arbiter.held[q] := 0;
  endfor;
  arbiter.granted := false;
  arbiter.resync := false;
  for i: 1..REQUEST_STAGES do
    idle_request(request_path[i]);
  endfor;
  for i: 1..GRANT_STAGES do
    idle_grant(grant_path[i]);
  endfor;
  faults := true;
endstartstate;

-- line side
ruleset q: queue_t do
  rule "cell joins queue"
    !port.reset & port.length[q] < CELLS
  ==>
  begin
    port.length[q] := port.length[q] + 1;
    port.pending[q] := port.pending[q] + 1;
  endrule;
endruleset;

-- faults
rule "port reset asserted"
  faults & !port.reset
==>
begin
  port.reset := true;
  reset_port();
endrule;

rule "port reset released"
  port.reset
==>
begin
  port.reset := false;
endrule;

rule "faults end"
  faults
==>
begin
  faults := false;
endrule;

-- one clock edge: the arbiter takes a request entry and sends a grant entry, the port takes a grant entry and sends a request entry
ruleset pick: choice_t; give: choice_t; bad_request: boolean; bad_grant: boolean do
  rule "clock edge"
    (faults | (!bad_request & !bad_grant))
    & (pick = QUEUES | (request_open() & eligible(pick)))
    & (give = QUEUES | (arbiter.held[give] > 0 & !arbiter.granted))
  ==>
  var
    arriving: request_t;
    taken: grant_t;
    sent: grant_t;
    accept: boolean;
  begin
    arriving := request_path[REQUEST_STAGES];
    taken := grant_path[GRANT_STAGES];

    -- arbiter takes the request word
    if bad_request then
      arbiter.resync := true;
    elsif arriving.kind = CLEAR_REQUEST then
      for k: queue_t do
        arbiter.held[k] := 0;
      endfor;
      for i: 1..GRANT_STAGES do
        if grant_path[i].kind = QUEUE_GRANT then
          grant_path[i].stale := true;
        endif;
      endfor;
    elsif arriving.kind = QUEUE_REQUEST then
      if arbiter.held[arriving.queue] = DEPTH then
        error "request beyond REQ_DEPTH";
      endif;
      arbiter.held[arriving.queue] := arbiter.held[arriving.queue] + 1;
    endif;

    -- arbiter sends the grant word
    idle_grant(sent);
    arbiter.granted := false;
    if arbiter.resync then
      sent.kind := RESYNC;
      arbiter.resync := false;
    elsif give != QUEUES then
      if arbiter.held[give] > 0 then
        sent.kind := QUEUE_GRANT;
        sent.queue := give;
        sent.stale := false;
        arbiter.held[give] := arbiter.held[give] - 1;
        arbiter.granted := true;
      endif;
    endif;

    -- a grant word with a bad crc reaches the port as resync
    if bad_grant then
      idle_grant(taken);
      taken.kind := RESYNC;
    endif;

    -- port takes the grant entry
    accept := false;
    if !port.reset & taken.kind = QUEUE_GRANT then
      if !port.clear_pending & port.window = 0 then
        if port.granted then
          error "grant in two consecutive words";
        endif;
        if port.fifo[taken.queue] = 0 then
          error "grant without an outstanding request";
        endif;
        if taken.stale then
          error "grant accepted for a request that the arbiter dropped";
        endif;
        if port.length[taken.queue] = 0 then
          error "grant for an empty queue";
        endif;
        accept := true;
      endif;
    endif;

    -- port sends the request entry
    for i := REQUEST_STAGES to 2 by -1 do
      request_path[i] := request_path[i - 1];
    endfor;
    idle_request(request_path[1]);
    if !port.reset then
      if port.clear_pending then
        request_path[1].kind := CLEAR_REQUEST;
        for k: queue_t do
          port.fifo[k] := 0;
          port.pending[k] := port.length[k];
        endfor;
        port.window := WINDOW;
        port.clear_pending := false;
      else
        if port.window > 0 then
          port.window := port.window - 1;
        elsif pick != QUEUES then
          request_path[1].kind := QUEUE_REQUEST;
          request_path[1].queue := pick;
          port.fifo[pick] := port.fifo[pick] + 1;
          port.pending[pick] := port.pending[pick] - 1;
        endif;
        if taken.kind = RESYNC then
          port.clear_pending := true;
        endif;
      endif;
    endif;

    if accept then
      port.fifo[taken.queue] := port.fifo[taken.queue] - 1;
      port.length[taken.queue] := port.length[taken.queue] - 1;
    endif;
    port.granted := accept;

    for i := GRANT_STAGES to 2 by -1 do
      grant_path[i] := grant_path[i - 1];
    endfor;
    grant_path[1] := sent;
  endrule;
endruleset;

invariant "requests and cells agree"
  forall q: queue_t do
    port.pending[q] + port.fifo[q] = port.length[q]
  endforall;

invariant "port and arbiter agree once quiet"
  quiet() ->
    forall q: queue_t do
      port.fifo[q] = arbiter.held[q]
    endforall;

liveness "every stored cell leaves"
  quiet() &
    forall q: queue_t do
      port.length[q] = 0
    endforall;
