const
  SAS: 2;
  MAX_PN: 2;
  DEPTH: 2;          -- frames between lookup and commit
  WINDOW: 1;
  SEQUENCE: 4;

type
  sa_t: 0..SAS-1;
  pn_t: 1..MAX_PN;
  next_t: 0..MAX_PN+1;
  count_t: 0..DEPTH;
  index_t: 0..DEPTH-1;
  sequence_t: 0..SEQUENCE-1;

  ring_request: enum { RING_NONE, RING_INSTALL, RING_RETIRE, RING_WRITE_PN };
  commit_request: enum { COMMIT_HOLD, COMMIT_PASS, COMMIT_FAIL };

  -- frame whose PN read was issued at the last edge; its data are captured at the next one
  read_t: record
    full: boolean;
    sa: sa_t;
    pn: pn_t;
    sequence: sequence_t;
    raw: next_t;
    bypass: boolean;
    bypass_value: next_t;
  end;

  frame_t: record
    sa: sa_t;
    pn: pn_t;
    sequence: sequence_t;
    copy: next_t;
  end;

var
  valid: array [sa_t] of boolean;
  table: array [sa_t] of next_t;      -- PN state macro
  truth: array [sa_t] of next_t;      -- PN state in frame order
  reading: read_t;
  flight: array [index_t] of frame_t;
  count: count_t;
  draining: boolean;
  drain_sa: sa_t;
  drain_wait: count_t;
  next_sequence: sequence_t;
  commit_sequence: sequence_t;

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

function holds(s: sa_t): boolean;
begin
  if reading.full & reading.sa = s then
    return true;
  end;
  for i: index_t do
    if i < count & flight[i].sa = s then
      return true;
    end;
  end;
  return false;
end;

-- START

startstate
begin
  for s: sa_t do
    valid[s] := false;
    table[s] := 0;
    truth[s] := 0;
  end;
  undefine reading;
  reading.full := false;
  undefine flight;
  count := 0;
  draining := false;
  undefine drain_sa;
  drain_wait := 0;
  next_sequence := 0;
  commit_sequence := 0;
end;

-- ONE CORE CLOCK CYCLE

-- Every input of a cycle is chosen together: a frame at lookup (bound to a valid SA), a request
-- from the register ring, and whether the oldest frame commits. Frames without an SA never read
-- the PN table and are left out.
ruleset arrive: boolean; frame_sa: sa_t; frame_pn: pn_t;
        ring: ring_request; ring_sa: sa_t; ring_value: pn_t;
        commit: commit_request do
  rule "cycle"
    (arrive -> valid[frame_sa])
    & (!arrive -> (frame_sa = 0 & frame_pn = 1))
    & (ring = RING_NONE -> (ring_sa = 0 & ring_value = 1))
    & (ring = RING_INSTALL -> (!valid[ring_sa] & ring_value = 1 & !draining))
    & (ring = RING_RETIRE -> (valid[ring_sa] & ring_value = 1 & !draining))
    & (ring = RING_WRITE_PN -> (!valid[ring_sa] & !draining))
    & (commit != COMMIT_HOLD -> count > 0)
    & (count - (commit != COMMIT_HOLD ? 1 : 0) + (reading.full ? 1 : 0) + (arrive ? 1 : 0) <= DEPTH)
  ==>
  var
    head: frame_t;
    late: boolean;
    written: boolean;
    written_sa: sa_t;
    written_value: next_t;
    captured: frame_t;
    issued: read_t;
  begin
    written := false;

    -- commit of the oldest frame
    if commit != COMMIT_HOLD then
      head := flight[0];
      assert head.sequence = commit_sequence "commit out of frame order";
      late := head.pn < lowest(head.copy);
      assert late = (head.pn < lowest(truth[head.sa])) "replay verdict differs from frame order";
      if !late & commit = COMMIT_PASS then
        written := true;
        written_sa := head.sa;
        written_value := larger(head.copy, head.pn + 1);
        truth[head.sa] := larger(truth[head.sa], head.pn + 1);
      end;
      for i: index_t do
        if i + 1 < count then
          flight[i] := flight[i + 1];
        end;
      end;
      count := count - 1;
      undefine flight[count];
      commit_sequence := (commit_sequence + 1) % SEQUENCE;
    end;

    -- forwarding into frames in flight
    if written then
      for i: index_t do
        if i < count & flight[i].sa = written_sa then
          flight[i].copy := written_value;
        end;
      end;
    end;

    -- capture of last cycle's PN read, with the bypass
    if reading.full then
      captured.sa := reading.sa;
      captured.pn := reading.pn;
      captured.sequence := reading.sequence;
      if written & written_sa = reading.sa then
        captured.copy := written_value;
      elsif reading.bypass then
        captured.copy := reading.bypass_value;
      else
        captured.copy := reading.raw;
      end;
      flight[count] := captured;
      count := count + 1;
    end;

    -- lookup issues the PN read; the macro returns the word as it was before this edge's write
    undefine issued;
    issued.full := false;
    if arrive then
      assert !(draining & drain_sa = frame_sa) "frame bound to an SA being retired";
      issued.full := true;
      issued.sa := frame_sa;
      issued.pn := frame_pn;
      issued.sequence := next_sequence;
      issued.raw := table[frame_sa];
      issued.bypass := written & written_sa = frame_sa;
      if issued.bypass then
        issued.bypass_value := written_value;
      end;
      next_sequence := (next_sequence + 1) % SEQUENCE;
    end;
    reading := issued;

    -- PN table write of the commit
    if written then
      table[written_sa] := written_value;
    end;

    -- retire drain of earlier cycles
    if draining & commit != COMMIT_HOLD then
      drain_wait := drain_wait - 1;
    end;

    -- register ring; the valid bits change at this edge, so this cycle's lookup saw the old ones
    switch ring
    case RING_INSTALL:
      valid[ring_sa] := true;
    case RING_RETIRE:
      valid[ring_sa] := false;
      draining := true;
      drain_sa := ring_sa;
      drain_wait := count + (reading.full ? 1 : 0);
    case RING_WRITE_PN:
      assert !holds(ring_sa) "PN write under a frame in flight";
      table[ring_sa] := ring_value;
      truth[ring_sa] := ring_value;
    else
    end;

    if draining & drain_wait = 0 then
      assert !holds(drain_sa) "retire completes under a frame in flight";
      draining := false;
      undefine drain_sa;
    end;
  end;
end;

-- PROPERTIES

invariant "PN table follows frame order"
  forall s: sa_t do
    table[s] = truth[s]
  end;

invariant "frames bound only to valid or draining SAs"
  forall i: index_t do
    i < count -> (valid[flight[i].sa] | (draining & drain_sa = flight[i].sa))
  end
  & (reading.full -> (valid[reading.sa] | (draining & drain_sa = reading.sa)));

liveness "every retire completes"
  !draining;
