const
  QUEUES: 4;
  BANKS: 2;
  BANK_ENTRIES: 2;
  ENTRIES: 4;
  LINES: 2;
  PREFETCH: 2;
  LINE_PREFETCH: 1;
  WRITE_QUEUE: 2;
  CHUNKS: 2;
  PENDING_LIMIT: 2;
  SLOTS: 2;
  XBAR_DEPTH: 1;
  SEQUENCES: 2;
  RSP_COUNT: 8;

  -- run 0 gives one credit to H2D Req and to each H2D Rsp queue and none to
  -- M2S RwD. Run 1 gives H2D Rsp context 0 two credits, M2S RwD one and the
  -- other queues none.
  RUN: 0;

  -- 0 is the design. 1 gives each H2D Rsp context its own drain queue, so the
  -- drained count runs out of allocation order, 2 compares the snoop count
  -- without the kept mark, 3 updates the queue links without the
  -- drain-and-append rule, 4 makes the bank write queue too short.
  BUG: 0;

type
  queue_t: 0..QUEUES-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  seq_t: 0..SEQUENCES-1;
  chunk_t: 0..CHUNKS-1;
  chunk_count_t: 0..CHUNKS;
  slot_index_t: 0..SLOTS-1;
  rsp_count_t: 0..RSP_COUNT-1;
  class_t: 0..1;
  credit_t: 0..2;
  xbar_credit_t: 0..XBAR_DEPTH;

  prefetch_index_t: 0..PREFETCH-1;
  prefetch_count_t: 0..PREFETCH;
  line_prefetch_index_t: 0..LINE_PREFETCH-1;
  line_prefetch_count_t: 0..LINE_PREFETCH;
  write_index_t: 0..WRITE_QUEUE-1;
  write_count_t: 0..WRITE_QUEUE;
  pending_index_t: 0..PENDING_LIMIT-1;
  pending_count_t: 0..PENDING_LIMIT;

  message_t: record
    queue: queue_t;
    seq: seq_t;
  end;

  slot_kind_t: enum { EMPTY, HEADER, CHUNK };

  slot_t: record
    kind: slot_kind_t;
    message: message_t;
    chunk: chunk_t;
  end;

  write_t: record
    entry: entry_t;
    message: message_t;
  end;

  chunk_write_t: record
    valid: boolean;
    line: line_t;
    chunk: chunk_t;
    message: message_t;
  end;

  owed_t: record
    message: message_t;
    chunk: chunk_t;
  end;

  read_t: record
    valid: boolean;
    queue: queue_t;
    pair: queue_t;
    entry: entry_t;
    has_line: boolean;
    line: line_t;
  end;

var
  -- link partner
  partner_credit: array [queue_t] of credit_t;
  partner_seq: array [queue_t] of seq_t;
  owed: array [pending_index_t] of owed_t;
  owed_count: pending_count_t;

  -- edge 1, unpacked beat
  beat: array [slot_index_t] of slot_t;

  -- edge 2, credit tracker and allocator
  remaining: array [queue_t] of credit_t;
  free_entry: array [entry_t] of boolean;
  search: array [bank_t] of entry_t;
  prefetch: array [bank_t] of array [prefetch_index_t] of entry_t;
  prefetch_count: array [bank_t] of prefetch_count_t;
  free_line: array [line_t] of boolean;
  line_search: line_t;
  line_prefetch: array [line_prefetch_index_t] of line_t;
  line_prefetch_count: line_prefetch_count_t;
  pending: array [pending_index_t] of line_t;
  pending_count: pending_count_t;
  pending_chunk: chunk_t;
  outstanding: array [queue_t] of credit_t;
  head: array [queue_t] of entry_t;
  tail: array [queue_t] of entry_t;
  held: array [queue_t] of credit_t;
  next: array [entry_t] of entry_t;
  line_of: array [entry_t] of line_t;
  rsp_allocated: rsp_count_t;
  rsp_before: array [entry_t] of rsp_count_t;

  -- edge 3, buffer manager
  write_queue: array [bank_t] of array [write_index_t] of write_t;
  write_count: array [bank_t] of write_count_t;
  chunk_write: array [slot_index_t] of chunk_write_t;
  stored: array [entry_t] of message_t;
  written: array [entry_t] of boolean;
  line_data: array [line_t] of array [chunk_t] of message_t;
  line_chunks: array [line_t] of chunk_count_t;

  -- edge 4, drain arbiter
  round_robin: queue_t;
  xbar_credit: array [class_t] of xbar_credit_t;
  rsp_drained: rsp_count_t;
  go_seen: array [entry_t] of boolean;
  read: read_t;

  -- edge 5, output registers
  line_out: boolean;

  -- bundler
  freed: array [queue_t] of credit_t;
  field: array [queue_t] of credit_t;

  -- crossbar, headers sent and not yet credited back
  xbar_held: array [class_t] of xbar_credit_t;

  -- reference, H2D Rsp of each context allocated before the H2D Req and
  -- not yet read
  rsp_owed: array [queue_t] of credit_t;

-- credit pairs are 0 H2D Req context 0, 1 H2D Rsp context 0, 2 H2D Rsp
-- context 1 and 3 M2S RwD context 0. Drain queues take the number of their
-- first pair, and both H2D Rsp pairs drain from queue 1, so drain queue 2 is
-- never used. There is one slice, so crossbar credits are per class.
function advertised(q: queue_t): credit_t;
begin
  if RUN = 0 then
    if q = 3 then
      return 0;
    endif;
    return 1;
  endif;
  if q = 1 then
    return 2;
  elsif q = 2 | q = 0 then
    return 0;
  endif;
  return 1;
end;

function drain_of(q: queue_t): queue_t;
begin
  if q = 2 & BUG != 1 then
    return 1;
  endif;
  return q;
end;

function carries_line(q: queue_t): boolean;
begin
  return q = 3;
end;

function is_rsp(q: queue_t): boolean;
begin
  return q = 1 | q = 2;
end;

function class_of(q: queue_t): class_t;
begin
  if is_rsp(q) then
    return 1;
  endif;
  return 0;
end;

function bank_of(e: entry_t): bank_t;
begin
  return e / BANK_ENTRIES;
end;

function reached(count: rsp_count_t; target: rsp_count_t): boolean;
begin
  return (count + RSP_COUNT - target) % RSP_COUNT < RSP_COUNT / 2;
end;

function write_limit(): write_count_t;
begin
  if BUG = 4 then
    return 1;
  endif;
  return WRITE_QUEUE;
end;

-- every header entry and line must be in exactly one place: the free
-- vector, the search register, the prefetch list or a queue.
function ownership_ok(): boolean;
var entry_uses: array [entry_t] of 0..ENTRIES;
var line_uses: array [line_t] of 0..ENTRIES;
var x: entry_t;
begin
  for e: entry_t do
    entry_uses[e] := 0;
    if free_entry[e] then entry_uses[e] := 1; endif;
  endfor;
  for l: line_t do
    line_uses[l] := 0;
    if free_line[l] then line_uses[l] := 1; endif;
  endfor;
  for b: bank_t do
    if !isundefined(search[b]) then
      entry_uses[search[b]] := entry_uses[search[b]] + 1;
    endif;
    for i: prefetch_index_t do
      if i < prefetch_count[b] then
        entry_uses[prefetch[b][i]] := entry_uses[prefetch[b][i]] + 1;
      endif;
    endfor;
  endfor;
  if !isundefined(line_search) then
    line_uses[line_search] := line_uses[line_search] + 1;
  endif;
  for i: line_prefetch_index_t do
    if i < line_prefetch_count then
      line_uses[line_prefetch[i]] := line_uses[line_prefetch[i]] + 1;
    endif;
  endfor;
  for q: queue_t do
    if held[q] > 0 then
      if isundefined(head[q]) then
        return false;
      endif;
      x := head[q];
      for i: 0..1 do
        if i < held[q] then
          if entry_uses[x] = ENTRIES then
            return false;
          endif;
          entry_uses[x] := entry_uses[x] + 1;
          if carries_line(q) then
            line_uses[line_of[x]] := line_uses[line_of[x]] + 1;
          endif;
          if i + 1 < held[q] then
            if isundefined(next[x]) then
              return false;
            endif;
            x := next[x];
          endif;
        endif;
      endfor;
      if x != tail[q] then
        return false;
      endif;
    endif;
  endfor;
  return (forall e: entry_t do entry_uses[e] = 1 end)
       & (forall l: line_t do line_uses[l] = 1 end);
end;

function beat_headers(q: queue_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for i: slot_index_t do
    if beat[i].kind = HEADER then
      if beat[i].message.queue = q then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- the snoop counts are stored relative to the drained count. Only their
-- differences are seen by the design and the checks, and the state count
-- drops by the number of offsets.
procedure normalize_responses();
var offset: rsp_count_t;
begin
  offset := rsp_drained;
  rsp_drained := 0;
  rsp_allocated := (rsp_allocated + RSP_COUNT - offset) % RSP_COUNT;
  for e: entry_t do
    if !isundefined(rsp_before[e]) then
      rsp_before[e] := (rsp_before[e] + RSP_COUNT - offset) % RSP_COUNT;
    endif;
  endfor;
end;

procedure flip(var m: message_t; q: queue_t);
begin
  if !isundefined(m.queue) then
    if m.queue = q then
      m.seq := 1 - m.seq;
    endif;
  endif;
end;

procedure normalize_sequence(q: queue_t);
begin
  partner_seq[q] := 1 - partner_seq[q];
  for i: slot_index_t do
    if beat[i].kind != EMPTY then
      flip(beat[i].message, q);
    endif;
    if chunk_write[i].valid then
      flip(chunk_write[i].message, q);
    endif;
  endfor;
  for i: pending_index_t do
    if i < owed_count then
      flip(owed[i].message, q);
    endif;
  endfor;
  for k: bank_t do
    for j: write_index_t do
      if j < write_count[k] then
        flip(write_queue[k][j].message, q);
      endif;
    endfor;
  endfor;
  for e: entry_t do
    flip(stored[e], q);
  endfor;
  for l: line_t do
    for c: chunk_t do
      flip(line_data[l][c], q);
    endfor;
  endfor;
end;

function snoop_met(e: entry_t): boolean;
begin
  if BUG = 2 then
    return reached(rsp_drained, rsp_before[e]);
  endif;
  return go_seen[e];
end;

function head_ready(q: queue_t): boolean;
var e: entry_t;
begin
  if held[q] = 0 then
    return false;
  endif;
  e := head[q];
  if !written[e] then
    return false;
  endif;
  if xbar_credit[class_of(q)] = 0 then
    return false;
  endif;
  if carries_line(q) then
    if line_chunks[line_of[e]] != CHUNKS | read.valid & read.has_line | line_out then
      return false;
    endif;
  endif;
  if q = 0 then
    return snoop_met(e);
  endif;
  return true;
end;

startstate "reset"
begin
  for q: queue_t do
    partner_credit[q] := 0;
    partner_seq[q] := 0;
    remaining[q] := advertised(q);
    outstanding[q] := 0;
    held[q] := 0;
    undefine head[q];
    undefine tail[q];
    freed[q] := advertised(q);
    field[q] := 0;
    rsp_owed[q] := 0;
  endfor;
  undefine owed;
  owed_count := 0;
  for i: slot_index_t do
    beat[i].kind := EMPTY;
    undefine beat[i].message;
    undefine beat[i].chunk;
    chunk_write[i].valid := false;
    undefine chunk_write[i].line;
    undefine chunk_write[i].chunk;
    undefine chunk_write[i].message;
  endfor;

  -- prefetch lists start full
  for e: entry_t do
    free_entry[e] := false;
    written[e] := false;
    go_seen[e] := false;
  endfor;
  undefine next;
  undefine line_of;
  undefine rsp_before;
  undefine stored;
  for b: bank_t do
    for i: prefetch_index_t do
      prefetch[b][i] := b * BANK_ENTRIES + i;
    endfor;
    prefetch_count[b] := PREFETCH;
    undefine search[b];
    undefine write_queue[b];
    write_count[b] := 0;
  endfor;

  for l: line_t do
    free_line[l] := false;
    line_chunks[l] := 0;
  endfor;
  undefine line_data;
  line_prefetch[0] := 0;
  line_prefetch_count := LINE_PREFETCH;
  line_search := 1;
  undefine pending;
  pending_count := 0;
  pending_chunk := 0;

  rsp_allocated := 0;
  rsp_drained := 0;

  round_robin := 0;
  for c: class_t do
    xbar_credit[c] := XBAR_DEPTH;
    xbar_held[c] := 0;
  endfor;
  read.valid := false;
  undefine read.queue;
  undefine read.pair;
  undefine read.entry;
  read.has_line := false;
  undefine read.line;
  line_out := false;
end;

function beat_legal(s0: 0..5; s1: 0..5): boolean;
var credit_left: array [queue_t] of credit_t;
var owed_chunks: 0..PENDING_LIMIT*CHUNKS;
var lines_owed: pending_count_t;
var kind: 0..5;
begin
  credit_left := partner_credit;
  owed_chunks := 0;
  lines_owed := owed_count;
  if owed_count > 0 then
    owed_chunks := owed_count * CHUNKS - owed[0].chunk;
  endif;
  for i: slot_index_t do
    if i = 0 then kind := s0; else kind := s1; endif;
    if kind = 5 then
      if owed_chunks = 0 then
        return false;
      endif;
      owed_chunks := owed_chunks - 1;
      if owed_chunks % CHUNKS = 0 then
        lines_owed := lines_owed - 1;
      endif;
    elsif kind != 0 then
      if credit_left[kind - 1] = 0 then
        return false;
      endif;
      credit_left[kind - 1] := credit_left[kind - 1] - 1;
      if carries_line(kind - 1) then
        if lines_owed = PENDING_LIMIT then
          return false;
        endif;
        lines_owed := lines_owed + 1;
        owed_chunks := owed_chunks + CHUNKS;
      endif;
    endif;
  endfor;
  return true;
end;

-- one firing is one clk cycle, and every stage computes from the registers
-- as they stand at the start of the cycle. The inputs of a cycle are the
-- partner's beat (slot kinds s0 and s1, 0 empty, 1 to 4 a header of queue
-- s - 1, 5 a chunk) and at most one other event (0 none, 1 a request credit
-- pulse, 2 a response credit pulse, 3 data_ready, 4 crd_take). Events that
-- real inputs give in one cycle are spread over consecutive cycles.

ruleset s0: 0..5; s1: 0..5; event: 0..4 do
  rule "cycle"
    (s0 != 0 | s1 = 0)
    & (event != 1 | xbar_held[0] > 0) & (event != 2 | xbar_held[1] > 0)
    & (event != 3 | line_out)
    & (event != 4 | exists q: queue_t do field[q] > 0 end)
    & beat_legal(s0, s1)
  ==>
  var new_beat: array [slot_index_t] of slot_t;
  var kind: 0..5;
  var q: queue_t;
  var e: entry_t;
  var l: line_t;
  var b: bank_t;
  var credit_left: array [queue_t] of credit_t;
  var owed_left: array [pending_index_t] of owed_t;
  var owed_left_count: pending_count_t;
  var winner: queue_t;
  var found: boolean;
  var drained: boolean;
  var drained_entry: entry_t;
  var pops: array [bank_t] of prefetch_count_t;
  var line_pops: line_prefetch_count_t;
  var taken: array [bank_t] of prefetch_count_t;
  var chunk_index: 0..SLOTS;
  var seq_left: array [queue_t] of seq_t;
  var held_start: array [queue_t] of credit_t;
  var returned: array [queue_t] of credit_t;
  var drain_open: boolean;
  var output_valid: boolean;
  var output_pair: queue_t;
  var pair: queue_t;
  var dq: queue_t;
  var credit0: boolean;
  var credit1: boolean;
  var data_ready: boolean;
  var take: boolean;
  begin

    credit0 := event = 1;
    credit1 := event = 2;
    data_ready := event = 3;
    take := event = 4;

    -- partner's beat, legal by the guard
    credit_left := partner_credit;
    seq_left := partner_seq;
    held_start := held;
    owed_left := owed;
    owed_left_count := owed_count;
    for i: slot_index_t do
      if i = 0 then kind := s0; else kind := s1; endif;
      undefine new_beat[i].message;
      undefine new_beat[i].chunk;
      if kind = 0 then
        new_beat[i].kind := EMPTY;
      elsif kind = 5 then
        new_beat[i].kind := CHUNK;
        new_beat[i].message := owed_left[0].message;
        new_beat[i].chunk := owed_left[0].chunk;
        if owed_left[0].chunk = CHUNKS - 1 then
          for j: pending_index_t do
            if j + 1 < owed_left_count then
              owed_left[j] := owed_left[j + 1];
            endif;
          endfor;
          owed_left_count := owed_left_count - 1;
          undefine owed_left[owed_left_count];
        else
          owed_left[0].chunk := owed_left[0].chunk + 1;
        endif;
      else
        q := kind - 1;
        credit_left[q] := credit_left[q] - 1;
        new_beat[i].kind := HEADER;
        new_beat[i].message.queue := q;
        new_beat[i].message.seq := seq_left[q];
        seq_left[q] := (seq_left[q] + 1) % SEQUENCES;
        if carries_line(q) then
          owed_left[owed_left_count].message := new_beat[i].message;
          owed_left[owed_left_count].chunk := 0;
          owed_left_count := owed_left_count + 1;
        endif;
      endif;
    endfor;

    -- edge 5: header and line reads
    output_valid := read.valid;
    if read.valid then
      output_pair := read.pair;
      e := read.entry;
      assert !exists k: bank_t do write_count[k] > 0 & write_queue[k][0].entry = e end
        "entry read in the cycle it is written";
      assert stored[e].queue = read.pair "drained header is not the one written";
      assert stored[e].seq = 0 "queue order";
      if read.queue = 0 then
        assert forall r: queue_t do rsp_owed[r] = 0 end "snoop overtakes GO";
      endif;
      if rsp_owed[read.pair] > 0 then
        rsp_owed[read.pair] := rsp_owed[read.pair] - 1;
      endif;
      if read.has_line then
        assert !exists k: slot_index_t do chunk_write[k].valid & chunk_write[k].line = read.line end
          "line read in the cycle it is written";
        for c: chunk_t do
          assert line_data[read.line][c] = stored[e] "drained line is not the one written";
        endfor;
        undefine line_data[read.line];
        line_chunks[read.line] := 0;
      endif;
      undefine stored[e];
      written[e] := false;
    endif;
    if line_out & data_ready then
      line_out := false;
    endif;
    if read.valid & read.has_line then
      line_out := true;
    endif;

    -- bundler
    for r: queue_t do
      returned[r] := 0;
    endfor;
    if take then
      returned := field;
      for r: queue_t do
        field[r] := 0;
      endfor;
    elsif forall r: queue_t do field[r] = 0 end then
      field := freed;
      for r: queue_t do
        freed[r] := 0;
      endfor;
    endif;

    -- edge 4: drain arbiter
    found := false;
    for k: 0..QUEUES-1 do
      q := (round_robin + k) % QUEUES;
      if !found & head_ready(q) then
        found := true;
        winner := q;
      endif;
    endfor;
    drained := false;
    read.valid := false;
    undefine read.queue;
    undefine read.pair;
    undefine read.entry;
    read.has_line := false;
    undefine read.line;
    if found then
      drained := true;
      q := winner;
      drained_entry := head[q];
      pair := stored[drained_entry].queue;
      read.valid := true;
      read.queue := q;
      read.pair := pair;
      read.entry := drained_entry;
      read.has_line := carries_line(q);
      if carries_line(q) then
        read.line := line_of[drained_entry];
      endif;
      round_robin := (q + 1) % QUEUES;
      xbar_credit[class_of(q)] := xbar_credit[class_of(q)] - 1;
      xbar_held[class_of(q)] := xbar_held[class_of(q)] + 1;
      remaining[pair] := remaining[pair] + 1;
      freed[pair] := freed[pair] + 1;
      outstanding[pair] := outstanding[pair] - 1;
      if is_rsp(pair) then
        rsp_drained := (rsp_drained + 1) % RSP_COUNT;
      endif;
    endif;

    -- crossbar credit pulses
    if credit0 then
      xbar_held[0] := xbar_held[0] - 1;
      xbar_credit[0] := xbar_credit[0] + 1;
    endif;
    if credit1 then
      xbar_held[1] := xbar_held[1] - 1;
      xbar_credit[1] := xbar_credit[1] + 1;
    endif;

    -- edge 3: bank writes and line chunk writes
    for k: bank_t do
      if write_count[k] > 0 then
        e := write_queue[k][0].entry;
        assert !written[e] "entry written twice";
        stored[e] := write_queue[k][0].message;
        written[e] := true;
        for j: write_index_t do
          if j + 1 < write_count[k] then
            write_queue[k][j] := write_queue[k][j + 1];
          endif;
        endfor;
        write_count[k] := write_count[k] - 1;
        undefine write_queue[k][write_count[k]];
      endif;
    endfor;
    for i: slot_index_t do
      if chunk_write[i].valid then
        l := chunk_write[i].line;
        assert isundefined(line_data[l][chunk_write[i].chunk].queue) "chunk written twice";
        line_data[l][chunk_write[i].chunk] := chunk_write[i].message;
        line_chunks[l] := line_chunks[l] + 1;
      endif;
      chunk_write[i].valid := false;
      undefine chunk_write[i].line;
      undefine chunk_write[i].chunk;
      undefine chunk_write[i].message;
    endfor;

    -- edge 2: credit check, bank choice and allocation
    for k: bank_t do
      taken[k] := 0;
    endfor;
    drain_open := drained;
    line_pops := 0;
    chunk_index := 0;
    for i: slot_index_t do
      if beat[i].kind = HEADER then
        q := beat[i].message.queue;
        dq := drain_of(q);
        assert remaining[q] > 0 "legal header flagged as overrun";
        remaining[q] := remaining[q] - 1;
        outstanding[q] := outstanding[q] + 1;

        b := 0;
        if prefetch_count[1] - taken[1] > prefetch_count[0] - taken[0] then
          b := 1;
        endif;
        assert prefetch_count[b] > taken[b] "no prefetched header entry";
        e := prefetch[b][taken[b]];
        taken[b] := taken[b] + 1;

        assert write_count[b] < write_limit() "bank write queue overflow";
        write_queue[b][write_count[b]].entry := e;
        write_queue[b][write_count[b]].message := beat[i].message;
        write_count[b] := write_count[b] + 1;

        if carries_line(q) then
          assert line_prefetch_count > line_pops "no prefetched line";
          l := line_prefetch[line_pops];
          line_pops := line_pops + 1;
          line_of[e] := l;
          assert pending_count < PENDING_LIMIT "pending data header limit exceeded";
          pending[pending_count] := l;
          pending_count := pending_count + 1;
        endif;

        if is_rsp(q) then
          rsp_allocated := (rsp_allocated + 1) % RSP_COUNT;
        endif;
        if q = 0 then
          rsp_before[e] := rsp_allocated;
          go_seen[e] := false;
          for r: queue_t do
            rsp_owed[r] := 0;
            if is_rsp(r) then
              rsp_owed[r] := outstanding[r];
              if read.valid then
                if read.pair = r then
                  rsp_owed[r] := rsp_owed[r] + 1;
                endif;
              endif;
            endif;
          endfor;
        endif;

        -- queue links, with a drain of the same queue in this cycle
        if drain_open & winner = dq & BUG != 3 then
          drain_open := false;
          if held[dq] = 1 then
            head[dq] := e;
          else
            head[dq] := next[head[dq]];
            next[tail[dq]] := e;
          endif;
          undefine next[drained_entry];
          held[dq] := held[dq] - 1;
        elsif held[dq] = 0 then
          head[dq] := e;
        else
          next[tail[dq]] := e;
        endif;
        tail[dq] := e;
        held[dq] := held[dq] + 1;
      elsif beat[i].kind = CHUNK then
        assert pending_count > 0 "chunk with no pending line";
        chunk_write[chunk_index].valid := true;
        chunk_write[chunk_index].line := pending[0];
        chunk_write[chunk_index].chunk := pending_chunk;
        chunk_write[chunk_index].message := beat[i].message;
        assert beat[i].chunk = pending_chunk "chunk in the wrong position";
        chunk_index := chunk_index + 1;
        if pending_chunk = CHUNKS - 1 then
          pending_chunk := 0;
          for j: pending_index_t do
            if j + 1 < pending_count then
              pending[j] := pending[j + 1];
            endif;
          endfor;
          pending_count := pending_count - 1;
          undefine pending[pending_count];
        else
          pending_chunk := pending_chunk + 1;
        endif;
      endif;
    endfor;

    -- drain of a queue that took no new entry
    if drain_open then
      q := winner;
      if held_start[q] = 1 then
        if BUG != 3 | held[q] = 1 then
          undefine head[q];
          undefine tail[q];
        endif;
      else
        head[q] := next[head[q]];
      endif;
      undefine next[drained_entry];
      held[q] := held[q] - 1;
    endif;

    -- snoop mark of the H2D Req head, registered and kept once set. It sees
    -- the drains and allocations of this cycle, as the partition does.
    if held[0] > 0 & BUG != 2 then
      e := head[0];
      if rsp_allocated = rsp_drained | reached(rsp_drained, rsp_before[e]) then
        go_seen[e] := true;
      endif;
    endif;

    -- prefetch refill, pipelined search of the free vectors
    for k: bank_t do
      for j: prefetch_index_t do
        if j + taken[k] < prefetch_count[k] then
          prefetch[k][j] := prefetch[k][j + taken[k]];
        endif;
      endfor;
      prefetch_count[k] := prefetch_count[k] - taken[k];
      for j: prefetch_index_t do
        if j >= prefetch_count[k] then
          undefine prefetch[k][j];
        endif;
      endfor;
      if !isundefined(search[k]) & prefetch_count[k] < PREFETCH then
        prefetch[k][prefetch_count[k]] := search[k];
        prefetch_count[k] := prefetch_count[k] + 1;
        undefine search[k];
      endif;
      if isundefined(search[k]) then
        for j: 0..BANK_ENTRIES-1 do
          if isundefined(search[k]) & free_entry[k * BANK_ENTRIES + j] then
            search[k] := k * BANK_ENTRIES + j;
            free_entry[k * BANK_ENTRIES + j] := false;
          endif;
        endfor;
      endif;
    endfor;

    for j: line_prefetch_index_t do
      if j + line_pops < line_prefetch_count then
        line_prefetch[j] := line_prefetch[j + line_pops];
      endif;
    endfor;
    line_prefetch_count := line_prefetch_count - line_pops;
    for j: line_prefetch_index_t do
      if j >= line_prefetch_count then
        undefine line_prefetch[j];
      endif;
    endfor;
    if !isundefined(line_search) & line_prefetch_count < LINE_PREFETCH then
      line_prefetch[line_prefetch_count] := line_search;
      line_prefetch_count := line_prefetch_count + 1;
      undefine line_search;
    endif;
    if isundefined(line_search) then
      for j: line_t do
        if isundefined(line_search) & free_line[j] then
          line_search := j;
          free_line[j] := false;
        endif;
      endfor;
    endif;

    -- frees of the drained entry and line, seen by the search next cycle
    if drained then
      if carries_line(winner) then
        l := line_of[drained_entry];
        assert !free_line[l] "line freed twice";
        free_line[l] := true;
        undefine line_of[drained_entry];
      endif;
      assert !free_entry[drained_entry] "entry freed twice";
      free_entry[drained_entry] := true;
      undefine rsp_before[drained_entry];
      go_seen[drained_entry] := false;
    endif;

    normalize_responses();

    -- edges 0 and 1: the partner's beat reaches the unpacker register
    beat := new_beat;
    partner_seq := seq_left;
    for r: queue_t do
      partner_credit[r] := credit_left[r] + returned[r];
    endfor;
    if output_valid then
      normalize_sequence(output_pair);
    endif;
    owed := owed_left;
    owed_count := owed_left_count;
  end;
end;

-- properties

invariant "every entry and line held exactly once"
  ownership_ok();

invariant "remaining credits match held messages"
  forall q: queue_t do remaining[q] + outstanding[q] = advertised(q) end;

invariant "credits conserved"
  forall q: queue_t do
    partner_credit[q] + beat_headers(q) + outstanding[q] + freed[q] + field[q] = advertised(q)
  end;

invariant "snoop rule holds no request that all its responses have passed"
  held[0] > 0
  & (forall r: queue_t do
       rsp_owed[r] = 0 | (rsp_owed[r] = 1 & read.valid & read.pair = r)
     end)
  -> (!written[head[0]] | snoop_met(head[0]));

liveness "pipeline empties"
  forall q: queue_t do held[q] = 0 & partner_credit[q] = advertised(q) end
  & !read.valid & !line_out;
