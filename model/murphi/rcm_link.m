const
  QUEUES: 3;
  HDR_ENTRIES: 3;
  LINE_ENTRIES: 2;
  MAX_CREDIT: 2;
  CHUNKS: 2;
  PENDING_LIMIT: 2;
  WIRE_SLOTS: 3;
  SEQUENCES: 2;
  CONTROL_EVENTS: 2;

  -- 0 is the design. 1 enables without link re-initialization, 2 enables
  -- before the port has drained, 3 keeps the chunk list across a disable.
  BUG: 0;

type
  queue_t: 0..QUEUES-1;
  credit_t: 0..MAX_CREDIT;
  seq_t: 0..SEQUENCES-1;
  chunk_t: 0..CHUNKS-1;
  chunk_count_t: 0..CHUNKS;
  wire_index_t: 0..WIRE_SLOTS-1;
  wire_count_t: 0..WIRE_SLOTS;
  held_index_t: 0..MAX_CREDIT-1;
  pending_index_t: 0..PENDING_LIMIT-1;
  pending_count_t: 0..PENDING_LIMIT;

  slot_kind_t: enum { HEADER, CHUNK };

  slot_t: record
    kind: slot_kind_t;
    queue: queue_t;
    seq: seq_t;
    chunk: chunk_t;
  end;

  message_t: record
    seq: seq_t;
    chunks: chunk_count_t;
  end;

  owed_t: record
    queue: queue_t;
    seq: seq_t;
    chunk: chunk_t;
  end;

  last_t: record
    valid: boolean;
    seq: seq_t;
  end;

var
  -- link partner
  partner_credit: array [queue_t] of credit_t;
  partner_seq: array [queue_t] of seq_t;
  owed: array [pending_index_t] of owed_t;
  owed_count: pending_count_t;

  -- link, partner to partition
  wire: array [wire_index_t] of slot_t;
  wire_count: wire_count_t;

  -- credit returns taken by the transmit side, not yet at the partner
  returning: array [queue_t] of credit_t;

  -- partition
  enabled: boolean;
  advertised: array [queue_t] of credit_t;
  held: array [queue_t] of array [held_index_t] of message_t;
  held_count: array [queue_t] of credit_t;
  pending: array [pending_index_t] of queue_t;
  pending_count: pending_count_t;
  freed: array [queue_t] of credit_t;
  field: array [queue_t] of credit_t;
  last_drained: array [queue_t] of last_t;

  -- software and link layer
  reinit_needed: boolean;
  events_left: 0..CONTROL_EVENTS;

-- queue 0 is a channel without a line in context 0. Queues 1 and 2 are a
-- channel that carries a line, in contexts 0 and 1.
function carries_line(q: queue_t): boolean;
begin
  return q >= 1;
end;

function headers_on_wire(q: queue_t): wire_count_t;
var n: wire_count_t;
begin
  n := 0;
  for i: wire_index_t do
    if i < wire_count then
      if wire[i].kind = HEADER & wire[i].queue = q then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function drained(): boolean;
begin
  return forall q: queue_t do held_count[q] = 0 end;
end;

function sums_allowed(): boolean;
var headers: 0..QUEUES*MAX_CREDIT;
var lines: 0..QUEUES*MAX_CREDIT;
begin
  headers := 0;
  lines := 0;
  for q: queue_t do
    headers := headers + advertised[q];
    if carries_line(q) then
      lines := lines + advertised[q];
    endif;
  endfor;
  return headers <= HDR_ENTRIES & lines <= LINE_ENTRIES;
end;

function field_empty(): boolean;
begin
  return forall q: queue_t do field[q] = 0 end;
end;

procedure default_credits();
begin
  for q: queue_t do
    advertised[q] := 1;
  endfor;
end;

procedure clear_returns();
begin
  for q: queue_t do
    freed[q] := 0;
    field[q] := 0;
  endfor;
end;

procedure wire_push(s: slot_t);
begin
  wire[wire_count] := s;
  wire_count := wire_count + 1;
end;

procedure wire_pop();
begin
  for i: wire_index_t do
    if i + 1 < wire_count then
      wire[i] := wire[i + 1];
    endif;
  endfor;
  wire_count := wire_count - 1;
  undefine wire[wire_count];
end;

procedure held_pop(q: queue_t);
begin
  for i: held_index_t do
    if i + 1 < held_count[q] then
      held[q][i] := held[q][i + 1];
    endif;
  endfor;
  held_count[q] := held_count[q] - 1;
  undefine held[q][held_count[q]];
end;

procedure pending_pop();
begin
  for i: pending_index_t do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
    endif;
  endfor;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

procedure owed_pop();
begin
  for i: pending_index_t do
    if i + 1 < owed_count then
      owed[i] := owed[i + 1];
    endif;
  endfor;
  owed_count := owed_count - 1;
  undefine owed[owed_count];
end;

procedure clear_partition();
begin
  for q: queue_t do
    undefine held[q];
    held_count[q] := 0;
  endfor;
  undefine pending;
  pending_count := 0;
  clear_returns();
end;

-- messages still owed chunks are dropped at disable, because their chunks
-- arrive in beats that the disabled port drops and they could never drain.
procedure drop_incomplete();
var keep: credit_t;
begin
  for q: queue_t do
    if carries_line(q) then
      keep := 0;
      for i: held_index_t do
        if i < held_count[q] then
          if held[q][i].chunks = CHUNKS then
            keep := keep + 1;
          endif;
        endif;
      endfor;
      while held_count[q] > keep do
        held_count[q] := held_count[q] - 1;
        undefine held[q][held_count[q]];
      endwhile;
    endif;
  endfor;
  if BUG != 3 then
    undefine pending;
    pending_count := 0;
  endif;
end;

startstate "reset"
begin
  for q: queue_t do
    partner_credit[q] := 0;
    partner_seq[q] := 0;
    returning[q] := 0;
    held_count[q] := 0;
    last_drained[q].valid := false;
    undefine last_drained[q].seq;
  endfor;
  undefine owed;
  owed_count := 0;
  undefine wire;
  wire_count := 0;
  enabled := false;
  default_credits();
  undefine held;
  undefine pending;
  pending_count := 0;
  clear_returns();
  reinit_needed := false;
  events_left := CONTROL_EVENTS;
end;

-- partner sends

ruleset q: queue_t do
  rule "partner sends header"
    partner_credit[q] > 0 & wire_count < WIRE_SLOTS
    & (!carries_line(q) | owed_count < PENDING_LIMIT)
  ==>
  var s: slot_t;
  begin
    s.kind := HEADER;
    s.queue := q;
    s.seq := partner_seq[q];
    undefine s.chunk;
    wire_push(s);
    if carries_line(q) then
      owed[owed_count].queue := q;
      owed[owed_count].seq := partner_seq[q];
      owed[owed_count].chunk := 0;
      owed_count := owed_count + 1;
    endif;
    partner_credit[q] := partner_credit[q] - 1;
    partner_seq[q] := (partner_seq[q] + 1) % SEQUENCES;
  end;
end;

rule "partner sends chunk"
  owed_count > 0 & wire_count < WIRE_SLOTS
==>
var s: slot_t;
begin
  s.kind := CHUNK;
  s.queue := owed[0].queue;
  s.seq := owed[0].seq;
  s.chunk := owed[0].chunk;
  wire_push(s);
  if owed[0].chunk = CHUNKS - 1 then
    owed_pop();
  else
    owed[0].chunk := owed[0].chunk + 1;
  endif;
end;

rule "partner receives credits"
  exists q: queue_t do returning[q] > 0 end
==>
begin
  for q: queue_t do
    assert partner_credit[q] + returning[q] <= MAX_CREDIT "credit duplicated";
    partner_credit[q] := partner_credit[q] + returning[q];
    returning[q] := 0;
  endfor;
end;

-- partition receives

rule "partition receives slot"
  wire_count > 0
==>
var s: slot_t;
var p: queue_t;
var m: held_index_t;
var headers: 0..QUEUES*MAX_CREDIT;
var lines: 0..QUEUES*MAX_CREDIT;
begin
  s := wire[0];
  wire_pop();

  if enabled then
    if s.kind = HEADER then
      assert held_count[s.queue] < advertised[s.queue] "legal header flagged as overrun";

      headers := 0;
      lines := 0;
      for q: queue_t do
        headers := headers + held_count[q];
        if carries_line(q) then
          lines := lines + held_count[q];
        endif;
      endfor;
      assert headers < HDR_ENTRIES "no free header entry";
      assert !carries_line(s.queue) | lines < LINE_ENTRIES "no free line";

      held[s.queue][held_count[s.queue]].seq := s.seq;
      if carries_line(s.queue) then
        assert pending_count < PENDING_LIMIT "pending data header limit exceeded";
        held[s.queue][held_count[s.queue]].chunks := 0;
        pending[pending_count] := s.queue;
        pending_count := pending_count + 1;
      else
        held[s.queue][held_count[s.queue]].chunks := CHUNKS;
      endif;
      held_count[s.queue] := held_count[s.queue] + 1;
    else
      assert pending_count > 0 "chunk with no pending line";
      p := pending[0];
      m := 0;
      while held[p][m].chunks = CHUNKS do
        m := m + 1;
      endwhile;
      assert s.queue = p & s.seq = held[p][m].seq "chunk in the wrong line";
      assert s.chunk = held[p][m].chunks "chunk in the wrong position";
      held[p][m].chunks := held[p][m].chunks + 1;
      if held[p][m].chunks = CHUNKS then
        pending_pop();
      endif;
    endif;
  endif;
end;

-- drain and credit return

ruleset q: queue_t do
  rule "partition drains"
    held_count[q] > 0 & held[q][0].chunks = CHUNKS
  ==>
  begin
    if last_drained[q].valid then
      assert held[q][0].seq = (last_drained[q].seq + 1) % SEQUENCES "queue order";
    else
      assert held[q][0].seq = 0 "queue order";
    endif;
    last_drained[q].valid := true;
    last_drained[q].seq := held[q][0].seq;
    held_pop(q);
    if enabled then
      freed[q] := freed[q] + 1;
    endif;
  end;
end;

rule "bundler loads field"
  enabled & field_empty() & exists q: queue_t do freed[q] > 0 end
==>
begin
  for q: queue_t do
    field[q] := freed[q];
    freed[q] := 0;
  endfor;
end;

rule "transmit side takes field"
  enabled & !field_empty()
==>
begin
  for q: queue_t do
    assert returning[q] + field[q] <= MAX_CREDIT "credit duplicated";
    returning[q] := returning[q] + field[q];
    field[q] := 0;
  endfor;
end;

-- port control

rule "disable"
  enabled & events_left > 0
==>
begin
  enabled := false;
  clear_returns();
  drop_incomplete();
  reinit_needed := true;
  events_left := events_left - 1;
end;

rule "core reset"
  events_left > 0
==>
begin
  enabled := false;
  clear_partition();
  default_credits();
  reinit_needed := true;
  events_left := events_left - 1;
end;

rule "link re-initialization"
  !enabled & wire_count = 0 & reinit_needed
==>
begin
  for q: queue_t do
    partner_credit[q] := 0;
    partner_seq[q] := 0;
    returning[q] := 0;
  endfor;
  undefine owed;
  owed_count := 0;
  reinit_needed := false;
end;

ruleset q: queue_t; v: credit_t do
  rule "credit write"
    !enabled & drained() & advertised[q] != v
  ==>
  begin
    advertised[q] := v;
  end;
end;

rule "enable"
  !enabled & (!reinit_needed | BUG = 1) & (drained() | BUG = 2) & sums_allowed()
==>
begin
  enabled := true;
  for q: queue_t do
    freed[q] := advertised[q];
    last_drained[q].valid := false;
    undefine last_drained[q].seq;
  endfor;
end;

-- properties

invariant "credit conservation"
  enabled & !reinit_needed ->
  forall q: queue_t do
    partner_credit[q] + headers_on_wire(q) + held_count[q] + freed[q] + field[q] + returning[q]
      = advertised[q]
  end;

invariant "partner holds advertised credits at quiescence"
  enabled & wire_count = 0 & field_empty() &
  (forall q: queue_t do held_count[q] = 0 & freed[q] = 0 & returning[q] = 0 end)
  -> forall q: queue_t do partner_credit[q] = advertised[q] end;

liveness "quiescence reachable"
  enabled & wire_count = 0 & owed_count = 0 & field_empty() &
  (forall q: queue_t do
    held_count[q] = 0 & freed[q] = 0 & returning[q] = 0 & partner_credit[q] = advertised[q]
  end);
