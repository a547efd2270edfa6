const
  SLOTS: 2;
  MAX_PN: 3;
  DEPTH: 2;          -- frames between lookup and commit
  WINDOW: 1;
  KEYS: 2;           -- key generations, a key write moves to the next

type
  slot_t: 0..SLOTS-1;
  an_t: 0..1;
  pn_t: 1..MAX_PN;
  next_t: 0..MAX_PN+1;
  key_t: 0..KEYS-1;
  count_t: 0..DEPTH;
  index_t: 0..DEPTH-1;

  request_kind: enum { INSTALL, RETIRE, WRITE_KEY, WRITE_PN };
  status_t: enum { ACCEPTED, REFUSED };
  host_state: enum { HOST_IDLE, HOST_WAITING };
  icv_t: enum { ICV_GOOD, ICV_BAD };

  request_t: record
    full: boolean;
    kind: request_kind;
    slot: slot_t;
    an: an_t;
    value: next_t;
  end;

  response_t: record
    full: boolean;
    status: status_t;
  end;

  arrival_t: record
    full: boolean;
    an: an_t;
    pn: pn_t;
  end;

  frame_t: record
    bound: boolean;
    slot: slot_t;
    pn: pn_t;
    key: key_t;
    copy: next_t;    -- next_pn read at lookup, then forwarded from commits
  end;

  sa_t: record
    valid: boolean;
    an: an_t;
    key: key_t;
    next_pn: next_t;
  end;

var
  host: host_state;
  request: request_t;
  response: response_t;
  arrival: arrival_t;
  flight: array [index_t] of frame_t;
  count: count_t;
  sa: array [slot_t] of sa_t;
  truth: array [slot_t] of next_t;    -- PN state in frame order
  retiring: boolean;
  retire_slot: slot_t;
  retire_wait: count_t;

-- FUNCTIONS

function lowest(next_pn: next_t): next_t;
begin
  if next_pn > WINDOW then
    return next_pn - WINDOW;
  end;
  return 0;
end;

function larger(a: next_t; b: next_t): next_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function in_flight(s: slot_t): boolean;
begin
  for i: index_t do
    if i < count & flight[i].bound & flight[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

procedure respond(status: status_t);
begin
  if response.full then
    error "response while the last one is still pending";
  end;
  response.full := true;
  response.status := status;
end;

-- START

startstate
begin
  host := HOST_IDLE;
  request.full := false;
  undefine request.kind;
  undefine request.slot;
  undefine request.an;
  undefine request.value;
  response.full := false;
  undefine response.status;
  arrival.full := false;
  undefine arrival.an;
  undefine arrival.pn;
  undefine flight;
  count := 0;
  for s: slot_t do
    sa[s].valid := false;
    sa[s].an := 0;
    sa[s].key := 0;
    sa[s].next_pn := 0;
    truth[s] := 0;
  end;
  retiring := false;
  undefine retire_slot;
  retire_wait := 0;
end;

-- HOST

ruleset kind: request_kind; s: slot_t; a: an_t; v: pn_t do
  rule "host sends a request"
    host = HOST_IDLE & !request.full
    & (kind = INSTALL | a = 0)
    & (kind = WRITE_PN | v = 1)
  ==>
  begin
    request.full := true;
    request.kind := kind;
    request.slot := s;
    request.an := a;
    request.value := v;
    host := HOST_WAITING;
  end;
end;

rule "host takes the response"
  response.full
==>
begin
  if host != HOST_WAITING then
    error "response without a request";
  end;
  host := HOST_IDLE;
  response.full := false;
  undefine response.status;
end;

-- REGISTER ACCESS

rule "request reaches the tables"
  request.full
==>
var
  s: slot_t;
begin
  if retiring then
    error "request while a retire drains";
  end;
  s := request.slot;
  switch request.kind
  case INSTALL:
    if sa[s].valid | (sa[1 - s].valid & sa[1 - s].an = request.an) then
      respond(REFUSED);
    else
      sa[s].valid := true;
      sa[s].an := request.an;
      respond(ACCEPTED);
    end;
  case RETIRE:
    if sa[s].valid & count > 0 then
      sa[s].valid := false;
      retiring := true;
      retire_slot := s;
      retire_wait := count;
    else
      sa[s].valid := false;
      respond(ACCEPTED);
    end;
  case WRITE_KEY:
    if sa[s].valid then
      respond(REFUSED);
    else
      assert !in_flight(s) "key write under a frame in flight";
      sa[s].key := (sa[s].key + 1) % KEYS;
      respond(ACCEPTED);
    end;
  case WRITE_PN:
    if sa[s].valid then
      respond(REFUSED);
    else
      assert !in_flight(s) "PN write under a frame in flight";
      sa[s].next_pn := request.value;
      truth[s] := request.value;
      respond(ACCEPTED);
    end;
  end;
  request.full := false;
  undefine request.kind;
  undefine request.slot;
  undefine request.an;
  undefine request.value;
end;

-- FRAMES

ruleset a: an_t; p: pn_t do
  rule "frame arrives"
    !arrival.full
  ==>
  begin
    arrival.full := true;
    arrival.an := a;
    arrival.pn := p;
  end;
end;

rule "lookup"
  arrival.full & count < DEPTH
==>
var
  frame: frame_t;
begin
  undefine frame;
  frame.bound := false;
  for s: slot_t do
    if sa[s].valid & sa[s].an = arrival.an then
      assert !frame.bound "two valid SAs with one AN";
      frame.bound := true;
      frame.slot := s;
      frame.pn := arrival.pn;
      frame.key := sa[s].key;
      frame.copy := sa[s].next_pn;
    end;
  end;
  flight[count] := frame;
  count := count + 1;
  arrival.full := false;
  undefine arrival.an;
  undefine arrival.pn;
end;

ruleset icv: icv_t do
  rule "commit"
    count > 0
  ==>
  var
    head: frame_t;
    late: boolean;
    written: next_t;
  begin
    head := flight[0];
    if head.bound then
      assert sa[head.slot].key = head.key "key changed under a frame in flight";
      late := head.pn < lowest(head.copy);
      assert late = (head.pn < lowest(truth[head.slot])) "replay verdict differs from frame order";
      if !late & icv = ICV_GOOD then
        written := larger(head.copy, head.pn + 1);
        sa[head.slot].next_pn := written;
        truth[head.slot] := larger(truth[head.slot], head.pn + 1);
        for i: index_t do
          if i > 0 & i < count & flight[i].bound & flight[i].slot = head.slot then
            flight[i].copy := written;
          end;
        end;
      end;
    end;

    -- pop
    for i: index_t do
      if i + 1 < count then
        flight[i] := flight[i + 1];
      end;
    end;
    count := count - 1;
    undefine flight[count];

    -- retire drain
    if retiring then
      retire_wait := retire_wait - 1;
      if retire_wait = 0 then
        assert !in_flight(retire_slot) "retire completes under a frame in flight";
        retiring := false;
        undefine retire_slot;
        respond(ACCEPTED);
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "no two valid SAs share an AN"
  !(sa[0].valid & sa[1].valid & sa[0].an = sa[1].an);

invariant "frames bound only to valid or draining SAs"
  forall i: index_t do
    (i < count & flight[i].bound) -> (sa[flight[i].slot].valid | (retiring & retire_slot = flight[i].slot))
  end;

invariant "PN table follows frame order"
  forall s: slot_t do
    sa[s].next_pn = truth[s]
  end;

liveness "every retire completes"
  !retiring;

liveness "every request is answered"
  host = HOST_IDLE;
