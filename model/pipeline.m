-- Parma-TQM slice pipeline for one queue, one rule firing per clock cycle

const
  HEAD_SLOTS: 8;
  TAIL_SLOTS: 4;
  BURST: 4;
  RING_CAPACITY: 2;
  ORT_ENTRIES: 2;
  WRITE_BUFFER: 4;
  REFILL_BUFFER: 2;
  LAW_LATENCY: 2;
  LIVE_MAX: HEAD_SLOTS + TAIL_SLOTS + RING_CAPACITY * BURST + 1;

  -- Each switch set the other way removes one rule of the design and gives
  -- a counterexample.
  FORWARD_S2_STATE_A: true;
  FORWARD_S3_STATE_A: true;
  FORWARD_S2_DROPPING: true;
  FORWARD_S2_LAW_START: true;
  USE_LAW_PENDING: true;
  -- false: law_pending falls at the edge that writes state B
  CLEAR_PENDING_AFTER_WRITE: true;
  -- false: S1 looks the slot up in the buffers instead of S0
  BUFFER_HIT_IN_S0: true;

type
  seq_t: -LIVE_MAX .. LIVE_MAX;
  live_t: 0 .. LIVE_MAX;
  slot_t: 0 .. HEAD_SLOTS - 1;
  slot_count_t: 0 .. HEAD_SLOTS;
  bank_t: 0 .. 1;
  tail_index_t: 0 .. TAIL_SLOTS - 1;
  tail_count_t: 0 .. TAIL_SLOTS;
  ring_index_t: 0 .. RING_CAPACITY - 1;
  ring_count_t: 0 .. RING_CAPACITY;
  ort_index_t: 0 .. ORT_ENTRIES - 1;
  ort_count_t: 0 .. ORT_ENTRIES;
  wb_index_t: 0 .. WRITE_BUFFER - 1;
  wb_count_t: 0 .. WRITE_BUFFER;
  rb_index_t: 0 .. REFILL_BUFFER - 1;
  part_t: 0 .. BURST - 1;
  version_t: 0 .. 1;
  law_stage_t: 0 .. LAW_LATENCY + 1;

  slot_state_t: enum { FREE, RESERVED, VALID };
  request_t: enum { NO_REQUEST, THIS_QUEUE, OTHER_BANK0, OTHER_BANK1 };
  codel_input_t: enum { NOT_OK, OK_NOT_DUE, OK_DUE };

  wb_entry_t: record
    slot: slot_t;
    seq: seq_t;
  end;

  rb_entry_t: record
    valid: boolean;
    first: slot_t;
    seq: seq_t;
    pending: array [part_t] of boolean;
  end;

  read_t: record
    first: slot_t;
    seq: seq_t;
  end;

  s1_t: record
    valid: boolean;
    hit: boolean;
    slot: slot_t;
    seq: seq_t;
    empty_everywhere: boolean;
    a_read: version_t;
    b_read: version_t;
  end;

  -- write-back registers of this queue's dequeues
  s2_t: record
    a_write: boolean;
    a_data: version_t;
    dropping: boolean;
    start: boolean;
  end;

  s3_t: record
    a_write: boolean;
    a_data: version_t;
  end;

var
  -- head window: state flip-flops, SRAM contents, buffers
  slot_state: array [slot_t] of slot_state_t;
  sram: array [slot_t] of seq_t;
  read_pointer: slot_t;
  head_used: slot_count_t;
  wb: array [wb_index_t] of wb_entry_t;
  wb_count: wb_count_t;
  rb: array [rb_index_t] of rb_entry_t;

  -- tail window and ring, oldest burst first, committed bursts ahead
  tail: array [tail_index_t] of seq_t;
  tail_count: tail_count_t;
  ring: array [ring_index_t] of seq_t;
  ring_count: ring_count_t;
  ring_committed: ring_count_t;
  reads: array [ort_index_t] of read_t;
  read_count: ort_count_t;

  -- dequeue pipeline
  s1: s1_t;
  s2: s2_t;
  s3: s3_t;

  -- CoDel state: A and B in register files, the rest in flip-flops
  state_a: version_t;
  state_b: version_t;
  dropping: boolean;
  law_pending: boolean;
  law_stage: law_stage_t;

  -- scoreboard
  draining: boolean;
  enqueued: live_t;
  a_expected: version_t;
  b_expected: version_t;
  dropping_expected: boolean;


-- common functions

function slot_after(slot: slot_t; offset: slot_count_t): slot_t;
begin
  return (slot + offset) % HEAD_SLOTS;
end;

function held(): ring_count_t;
begin
  return ring_count + read_count;
end;

function empty_everywhere(): boolean;
begin
  return head_used = 0 & ring_count = 0 & read_count = 0 & tail_count = 0;
end;

procedure shift_down(var value: seq_t);
begin
  if !isundefined(value) & value > -LIVE_MAX then
    value := value - 1;
  endif;
end;

procedure tail_pop(count: tail_count_t);
begin
  for i: tail_index_t do
    if i + count < TAIL_SLOTS & !isundefined(tail[i + count]) then
      tail[i] := tail[i + count];
    else
      undefine tail[i];
    endif;
  endfor;
  tail_count := tail_count - count;
end;

procedure wb_remove(index: wb_index_t);
begin
  for i: wb_index_t do
    if i >= index then
      if i + 1 < wb_count then
        wb[i] := wb[i + 1];
      else
        undefine wb[i];
      endif;
    endif;
  endfor;
  wb_count := wb_count - 1;
end;

procedure rb_retire(index: rb_index_t);
var busy: boolean;
begin
  busy := false;
  for k: part_t do
    if rb[index].pending[k] then
      busy := true;
    endif;
  endfor;
  if !busy then
    undefine rb[index];
    rb[index].valid := false;
  endif;
end;

procedure head_append_buffered(seq: seq_t);
var slot: slot_t;
begin
  slot := slot_after(read_pointer, head_used);
  assert slot_state[slot] = FREE "append to a used slot";
  slot_state[slot] := VALID;
  head_used := head_used + 1;
  wb[wb_count].slot := slot;
  wb[wb_count].seq := seq;
  wb_count := wb_count + 1;
end;

-- Take the newest buffered copy of a slot; false when there is none.
procedure buffer_take(slot: slot_t; var found: boolean; var seq: seq_t);
begin
  found := false;
  for i: wb_index_t do
    if !found & i < wb_count then
      if wb[wb_count - 1 - i].slot = slot then
        seq := wb[wb_count - 1 - i].seq;
        wb_remove(wb_count - 1 - i);
        found := true;
      endif;
    endif;
  endfor;
  for r: rb_index_t do
    for k: part_t do
      if !found & rb[r].valid then
        if rb[r].pending[k] & slot_after(rb[r].first, k) = slot then
          seq := rb[r].seq + k;
          rb[r].pending[k] := false;
          rb_retire(r);
          found := true;
        endif;
      endif;
    endfor;
  endfor;
end;


-- Turn the window by an even number of slots so that the read pointer is 0
-- or 1. Bank parity is kept, and states that differ only by rotation merge.
procedure rotate_window();
var turn: slot_t;
var old_state: array [slot_t] of slot_state_t;
var old_sram: array [slot_t] of seq_t;
begin
  turn := read_pointer - read_pointer % 2;
  if turn != 0 then
    old_state := slot_state;
    undefine old_sram;
    for i: slot_t do
      if !isundefined(sram[i]) then
        old_sram[i] := sram[i];
      endif;
    endfor;
    undefine sram;
    for i: slot_t do
      slot_state[i] := old_state[slot_after(i, turn)];
      if !isundefined(old_sram[slot_after(i, turn)]) then
        sram[i] := old_sram[slot_after(i, turn)];
      endif;
    endfor;
    for w: wb_index_t do
      if w < wb_count then
        wb[w].slot := (wb[w].slot + HEAD_SLOTS - turn) % HEAD_SLOTS;
      endif;
    endfor;
    for r: rb_index_t do
      if rb[r].valid then
        rb[r].first := (rb[r].first + HEAD_SLOTS - turn) % HEAD_SLOTS;
      endif;
    endfor;
    for i: ort_index_t do
      if i < read_count then
        reads[i].first := (reads[i].first + HEAD_SLOTS - turn) % HEAD_SLOTS;
      endif;
    endfor;
    if s1.valid & s1.hit then
      s1.slot := (s1.slot + HEAD_SLOTS - turn) % HEAD_SLOTS;
    endif;
    read_pointer := read_pointer - turn;
  endif;
end;


-- Renumber the state versions so that the scoreboard's latest is 0. States
-- that differ only in how many writes came before then merge.
procedure flip(var version: version_t);
begin
  if !isundefined(version) then
    version := 1 - version;
  endif;
end;

procedure renumber_versions();
begin
  if a_expected = 1 then
    flip(state_a);
    flip(s1.a_read);
    flip(s2.a_data);
    flip(s3.a_data);
    a_expected := 0;
  endif;
  if b_expected = 1 then
    flip(state_b);
    flip(s1.b_read);
    b_expected := 0;
  endif;
end;


-- order, ownership and data: the head from the read pointer, then the ring,
-- then the tail, hold consecutive entries after the one in S1

function order_ok(): boolean;
var expected: live_t;
var slot: slot_t;
var read: ort_count_t;
var seq: seq_t;
var found: boolean;
begin
  expected := 0;
  if s1.valid & s1.hit then
    expected := 1;
  endif;
  read := 0;
  for i: slot_t do
    slot := slot_after(read_pointer, i);
    if i < head_used then
      if slot_state[slot] = FREE then
        return false;
      endif;
      if slot_state[slot] = RESERVED then
        if read >= read_count then
          return false;
        endif;
        if slot = reads[read].first & reads[read].seq != expected then
          return false;
        endif;
        if slot = slot_after(reads[read].first, BURST - 1) then
          read := read + 1;
        endif;
      else
        found := false;
        for w: wb_index_t do
          if w < wb_count & wb[w].slot = slot then
            if wb[w].seq != expected then
              return false;
            endif;
            found := true;
          endif;
        endfor;
        for r: rb_index_t do
          for k: part_t do
            if rb[r].valid then
              if rb[r].pending[k] & slot_after(rb[r].first, k) = slot then
                if rb[r].seq + k != expected then
                  return false;
                endif;
                found := true;
              endif;
            endif;
          endfor;
        endfor;
        if !found & (isundefined(sram[slot]) | sram[slot] != expected) then
          return false;
        endif;
      endif;
      expected := expected + 1;
    elsif slot_state[slot] != FREE then
      return false;
    endif;
  endfor;
  if read != read_count then
    return false;
  endif;
  for b: ring_index_t do
    if b < ring_count then
      if ring[b] != expected then
        return false;
      endif;
      expected := expected + BURST;
    endif;
  endfor;
  for t: tail_index_t do
    if t < tail_count then
      if tail[t] != expected then
        return false;
      endif;
      expected := expected + 1;
    endif;
  endfor;
  return expected = enqueued;
end;


-- one clock cycle

ruleset request: request_t; enqueue: boolean; beat: boolean; write_response: boolean;
        codel: codel_input_t do
rule "cycle"
  (enqueue -> tail_count < TAIL_SLOTS) &
  (beat -> (read_count > 0 & (!rb[0].valid | !rb[1].valid))) &
  (write_response -> ring_count > ring_committed) &
  (codel != NOT_OK -> (s1.valid & s1.hit)) &
  (codel = OK_DUE -> (dropping_expected & s1.b_read = b_expected)) &
  (draining -> (request = THIS_QUEUE & !enqueue & codel = NOT_OK &
                beat = (read_count > 0 & (!rb[0].valid | !rb[1].valid)) &
                write_response = (ring_count > ring_committed)))
==>
var bank_busy: array [bank_t] of boolean;
var next_s1: s1_t;
var found: boolean;
var seq: seq_t;
var a_in: version_t;
var s1_dropping: boolean;
var s1_law_pending: boolean;
var b_fresh: boolean;
var ok_to_drop: boolean;
var due: boolean;
var mark: boolean;
var next_s2: s2_t;
var next_dropping: boolean;
var start_law: boolean;
var spilled: boolean;
var moved: boolean;
var drained: boolean;
var slot: slot_t;
var rb_free: rb_index_t;
begin
  undefine next_s1;
  next_s1.valid := false;
  undefine next_s2;
  next_s2.a_write := false;
  next_s2.dropping := false;
  start_law := false;

  -- S1 takes state A from S2, else from S3, else from the register file,
  -- dropping from S2, and sees a law that S2 starts as pending
  if FORWARD_S2_STATE_A & s2.a_write then
    a_in := s2.a_data;
  elsif FORWARD_S3_STATE_A & s3.a_write then
    a_in := s3.a_data;
  elsif s1.valid then
    a_in := s1.a_read;
  endif;
  if FORWARD_S2_DROPPING & s2.a_write then
    s1_dropping := s2.dropping;
  else
    s1_dropping := dropping;
  endif;
  s1_law_pending := law_pending | (FORWARD_S2_LAW_START & s2.start);
  next_dropping := s1_dropping;

  -- S1: data and CoDel decision
  if s1.valid then
    if s1.hit then
      if isundefined(s1.seq) then
        undefine seq;
      else
        seq := s1.seq;
      endif;
      if !BUFFER_HIT_IN_S0 then
        buffer_take(s1.slot, found, seq);
      endif;
      if isundefined(seq) then
        error "delivered entry has no data";
      endif;
      if seq != 0 then
        error "delivered entry is not the oldest";
      endif;

      if a_in != a_expected then
        error "S1 used a stale state A";
      endif;
      if s1_dropping != dropping_expected then
        error "S1 used a stale dropping bit";
      endif;
      next_s2.a_write := true;

      b_fresh := s1.b_read = b_expected;
      ok_to_drop := codel != NOT_OK;
      -- a stale next drop time lies before the last mark, so it is due
      due := codel = OK_DUE | !b_fresh;
      mark := false;
      if s1_dropping then
        if !ok_to_drop then
          next_dropping := false;
        elsif !(USE_LAW_PENDING & s1_law_pending) & due then
          mark := true;
        endif;
      elsif ok_to_drop & !(USE_LAW_PENDING & s1_law_pending) then
        mark := true;
        next_dropping := true;
      endif;
      if mark then
        if !b_fresh then
          error "mark decided on a stale state B";
        endif;
        start_law := true;
      endif;

      -- the entry has left, so every later entry moves down by one
      for i: slot_t do
        shift_down(sram[i]);
      endfor;
      for i: wb_index_t do
        shift_down(wb[i].seq);
      endfor;
      for r: rb_index_t do
        shift_down(rb[r].seq);
      endfor;
      for i: tail_index_t do
        shift_down(tail[i]);
      endfor;
      for b: ring_index_t do
        shift_down(ring[b]);
      endfor;
      for i: ort_index_t do
        shift_down(reads[i].seq);
      endfor;
      enqueued := enqueued - 1;
    elsif s1.empty_everywhere then
      if a_in != a_expected then
        error "S1 used a stale state A";
      endif;
      next_s2.a_write := true;
      next_dropping := false;
    endif;
  endif;

  -- the new words go to S2, and the scoreboard takes them at once
  if next_s2.a_write then
    a_expected := (a_in + 1) % 2;
    next_s2.a_data := a_expected;
    next_s2.dropping := next_dropping;
    dropping_expected := next_dropping;
  endif;
  next_s2.start := start_law;

  -- S0: occupancy first in the cycle
  bank_busy[0] := request = OTHER_BANK0;
  bank_busy[1] := request = OTHER_BANK1;
  if request = THIS_QUEUE then
    -- register-file reads at this edge return the old words
    next_s1.valid := true;
    next_s1.a_read := state_a;
    next_s1.b_read := state_b;
    next_s1.empty_everywhere := empty_everywhere();
    next_s1.hit := slot_state[read_pointer] = VALID;
    if next_s1.hit then
      slot := read_pointer;
      next_s1.slot := slot;
      -- The modelled queue has an even number. An odd queue's banks are the
      -- same two with their names swapped, which the other queues' symmetric
      -- requests cover.
      bank_busy[slot % 2] := true;
      if BUFFER_HIT_IN_S0 then
        buffer_take(slot, found, seq);
        if found then
          next_s1.seq := seq;
        elsif !isundefined(sram[slot]) then
          next_s1.seq := sram[slot];
        endif;
      elsif !isundefined(sram[slot]) then
        next_s1.seq := sram[slot];
      endif;
      undefine sram[slot];
      slot_state[slot] := FREE;
      read_pointer := slot_after(read_pointer, 1);
      head_used := head_used - 1;
    endif;
  endif;

  -- enqueue
  if enqueue then
    if tail_count = 0 & ring_count = 0 & head_used < HEAD_SLOTS & wb_count < WRITE_BUFFER then
      head_append_buffered(enqueued);
    else
      tail[tail_count] := enqueued;
      tail_count := tail_count + 1;
    endif;
    enqueued := enqueued + 1;
  endif;

  -- spill claim
  spilled := false;
  if tail_count >= BURST & (ring_count > 0 | head_used = HEAD_SLOTS) & held() < RING_CAPACITY then
    ring[ring_count] := tail[0];
    ring_count := ring_count + 1;
    tail_pop(BURST);
    spilled := true;
  endif;

  -- refill reservation
  if ring_committed > 0 & HEAD_SLOTS - head_used >= BURST & read_count < ORT_ENTRIES then
    reads[read_count].first := slot_after(read_pointer, head_used);
    reads[read_count].seq := ring[0];
    read_count := read_count + 1;
    for k: part_t do
      slot_state[slot_after(read_pointer, head_used + k)] := RESERVED;
    endfor;
    head_used := head_used + BURST;
    for b: ring_index_t do
      if b + 1 < ring_count then
        ring[b] := ring[b + 1];
      else
        undefine ring[b];
      endif;
    endfor;
    ring_count := ring_count - 1;
    ring_committed := ring_committed - 1;
  endif;

  -- move
  moved := false;
  if ring_count = 0 & tail_count > 0 & head_used < HEAD_SLOTS & wb_count < WRITE_BUFFER then
    head_append_buffered(tail[0]);
    tail_pop(1);
    moved := true;
  endif;
  if spilled & moved then
    error "spill claim and move on one tail in one cycle";
  endif;

  -- buffers drain into the banks that S0 leaves free, refill first
  for bank: bank_t do
    if !bank_busy[bank] then
      drained := false;
      for r: rb_index_t do
        for k: part_t do
          if !drained & rb[r].valid then
            if rb[r].pending[k] & slot_after(rb[r].first, k) % 2 = bank then
              sram[slot_after(rb[r].first, k)] := rb[r].seq + k;
              rb[r].pending[k] := false;
              drained := true;
            endif;
          endif;
        endfor;
        if rb[r].valid then
          rb_retire(r);
        endif;
      endfor;
      for i: wb_index_t do
        if !drained & i < wb_count then
          if wb[i].slot % 2 = bank then
            sram[wb[i].slot] := wb[i].seq;
            wb_remove(i);
            drained := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- control law: started by S1, state B written LAW_LATENCY edges later
  if law_stage = LAW_LATENCY then
    state_b := b_expected;
    if CLEAR_PENDING_AFTER_WRITE then
      law_stage := LAW_LATENCY + 1;
    else
      law_stage := 0;
      law_pending := false;
    endif;
  elsif law_stage = LAW_LATENCY + 1 then
    law_stage := 0;
    law_pending := false;
  elsif law_stage > 0 then
    law_stage := law_stage + 1;
  endif;
  if start_law then
    if law_stage != 0 then
      error "control law started while one is in flight";
    endif;
    law_stage := 1;
    b_expected := (b_expected + 1) % 2;
  endif;

  -- S2 writes state A, dropping and law_pending, and S3 keeps its state A
  if s2.a_write then
    state_a := s2.a_data;
    dropping := s2.dropping;
  endif;
  if s2.start then
    law_pending := true;
  endif;
  s3.a_write := s2.a_write;
  if s2.a_write then
    s3.a_data := s2.a_data;
  else
    undefine s3.a_data;
  endif;
  s2 := next_s2;

  -- inputs registered at this edge
  if write_response then
    ring_committed := ring_committed + 1;
  endif;
  if beat then
    if rb[0].valid then
      rb_free := 1;
    else
      rb_free := 0;
    endif;
    rb[rb_free].valid := true;
    rb[rb_free].first := reads[0].first;
    rb[rb_free].seq := reads[0].seq;
    for k: part_t do
      rb[rb_free].pending[k] := true;
      assert slot_state[slot_after(reads[0].first, k)] = RESERVED "refill beat for a slot not reserved";
      slot_state[slot_after(reads[0].first, k)] := VALID;
    endfor;
    for i: ort_index_t do
      if i + 1 < read_count then
        reads[i] := reads[i + 1];
      else
        undefine reads[i];
      endif;
    endfor;
    read_count := read_count - 1;
  endif;

  s1 := next_s1;
  rotate_window();
  renumber_versions();
end;
endruleset;


-- Draining stops enqueues and other queues' traffic, dequeues every cycle and
-- answers the host at once. A queue that cannot drain then stops changing,
-- which the deadlock check reports.
rule "start draining"
  !draining
==>
begin
  draining := true;
end;

rule "stop draining"
  draining & enqueued = 0
==>
begin
  draining := false;
end;


startstate
begin
  for i: slot_t do
    slot_state[i] := FREE;
  endfor;
  undefine sram;
  read_pointer := 0;
  head_used := 0;
  undefine wb;
  wb_count := 0;
  undefine rb;
  for r: rb_index_t do
    rb[r].valid := false;
  endfor;
  undefine tail;
  tail_count := 0;
  undefine ring;
  ring_count := 0;
  ring_committed := 0;
  undefine reads;
  read_count := 0;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.a_write := false;
  s2.dropping := false;
  s2.start := false;
  undefine s3;
  s3.a_write := false;
  state_a := 0;
  state_b := 0;
  dropping := false;
  law_pending := false;
  law_stage := 0;
  draining := false;
  enqueued := 0;
  a_expected := 0;
  b_expected := 0;
  dropping_expected := false;
end;


invariant "head, ring and tail hold every live entry once, in order"
  order_ok();

invariant "law_pending covers the law in flight"
  USE_LAW_PENDING -> (law_stage != 0 -> (law_pending | s2.start));

