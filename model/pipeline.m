-- Parma-TQM slice pipeline for one queue, one rule firing per clock cycle

const
  HEAD_SLOTS: 8;
  HEAD_ROWS: HEAD_SLOTS / 2;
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
  -- false: every cut-through entry is free
  FIX_CUT_BESIDE_PARTNER: true;
  -- false: an even slot counts its partner at 7 entries only, not at 8 when
  -- the same cycle's dequeue frees the head
  FIX_CUT_INTO_FREED_HEAD: true;
  -- false: a moved entry is free
  FIX_MOVED_ENTRY: true;
  -- false: a refill entry takes the bank of its slot parity
  REFILL_FOLLOWS_PAIR_BITS: true;
  -- false: a free drain leaves the pair bit as it is
  WRITE_PAIR_BIT: true;
  -- false: a fixed insertion reads the pair bit as it was before the edge
  BYPASS_PAIR_WRITE: true;
  -- false: a drain leaves a buffered partner as it is
  FIX_BUFFERED_PARTNER: true;

type
  seq_t: -LIVE_MAX .. LIVE_MAX;
  live_t: 0 .. LIVE_MAX;
  slot_t: 0 .. HEAD_SLOTS - 1;
  slot_count_t: 0 .. HEAD_SLOTS;
  row_t: 0 .. HEAD_ROWS - 1;
  bank_t: 0 .. 1;
  pair_bits_t: array [row_t] of bank_t;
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

  -- odd: the location holds the odd slot of its row
  location_t: record
    seq: seq_t;
    odd: boolean;
  end;

  wb_entry_t: record
    slot: slot_t;
    seq: seq_t;
    fixed: boolean;
    bank: bank_t;
  end;

  wb_flags_t: array [wb_index_t] of boolean;

  rb_entry_t: record
    valid: boolean;
    first: slot_t;
    seq: seq_t;
    pending: array [part_t] of boolean;
    bank: array [part_t] of bank_t;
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
  -- head window: state flip-flops, pair bits, banks by row, buffers
  slot_state: array [slot_t] of slot_state_t;
  pair_bit: pair_bits_t;
  sram: array [bank_t] of array [row_t] of location_t;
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

function partner(slot: slot_t): slot_t;
begin
  if slot % 2 = 0 then
    return slot + 1;
  else
    return slot - 1;
  endif;
end;

function bank_for(pairs: pair_bits_t; slot: slot_t): bank_t;
begin
  return (pairs[slot / 2] + slot % 2) % 2;
end;

function free_buffered(): boolean;
begin
  for i: wb_index_t do
    if i < wb_count then
      if !wb[i].fixed then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function banks_only(): boolean;
begin
  return wb_count = 0 & !rb[0].valid & !rb[1].valid & ring_count = 0 & read_count = 0 &
         tail_count = 0;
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

procedure wb_compact(leaving: wb_flags_t);
var old: array [wb_index_t] of wb_entry_t;
var kept: wb_count_t;
begin
  old := wb;
  undefine wb;
  kept := 0;
  for i: wb_index_t do
    if i < wb_count then
      if !leaving[i] then
        wb[kept] := old[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  wb_count := kept;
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

procedure head_append_buffered(seq: seq_t; fixed: boolean; pairs: pair_bits_t);
var slot: slot_t;
begin
  slot := slot_after(read_pointer, head_used);
  assert slot_state[slot] = FREE "append to a used slot";
  slot_state[slot] := VALID;
  head_used := head_used + 1;
  wb[wb_count].slot := slot;
  wb[wb_count].seq := seq;
  wb[wb_count].fixed := fixed;
  if fixed then
    wb[wb_count].bank := bank_for(pairs, slot);
  endif;
  wb_count := wb_count + 1;
end;

-- Find the buffered copy of a slot without taking it.
procedure buffer_find(slot: slot_t; var in_wb: boolean; var index: wb_index_t;
                      var in_rb: boolean; var beat: rb_index_t; var part: part_t);
begin
  in_wb := false;
  in_rb := false;
  for i: wb_index_t do
    if i < wb_count then
      if wb[i].slot = slot then
        in_wb := true;
        index := i;
      endif;
    endif;
  endfor;
  for r: rb_index_t do
    for k: part_t do
      if !in_wb & !in_rb & rb[r].valid then
        if rb[r].pending[k] & slot_after(rb[r].first, k) = slot then
          in_rb := true;
          beat := r;
          part := k;
        endif;
      endif;
    endfor;
  endfor;
end;

-- A drain whose entry S0 takes in the same cycle still writes its bank, but
-- leaves nothing stored.
procedure bank_write(bank: bank_t; slot: slot_t; seq: seq_t; live: boolean);
var row: row_t;
begin
  row := slot / 2;
  if !isundefined(sram[bank][row].seq) then
    if sram[bank][row].odd != (slot % 2 = 1) & slot_state[partner(slot)] = VALID then
      error "drain overwrote a live entry of the partner slot";
    endif;
  endif;
  undefine sram[bank][row];
  if live then
    sram[bank][row].seq := seq;
    sram[bank][row].odd := slot % 2 = 1;
  endif;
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
          undefine rb[r].bank[k];
          rb_retire(r);
          found := true;
        endif;
      endif;
    endfor;
  endfor;
end;


-- Turn the window by whole rows so that the read pointer is 0 or 1. States
-- that differ only by rotation merge.
procedure rotate_window();
var turn: slot_t;
var old_state: array [slot_t] of slot_state_t;
var old_pair: pair_bits_t;
var old_sram: array [bank_t] of array [row_t] of location_t;
begin
  turn := read_pointer - read_pointer % 2;
  if turn != 0 then
    old_state := slot_state;
    old_pair := pair_bit;
    old_sram := sram;
    for i: slot_t do
      slot_state[i] := old_state[slot_after(i, turn)];
    endfor;
    for r: row_t do
      pair_bit[r] := old_pair[(r + turn / 2) % HEAD_ROWS];
      for b: bank_t do
        sram[b][r] := old_sram[b][(r + turn / 2) % HEAD_ROWS];
      endfor;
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


-- Swapping the two banks everywhere gives a state that behaves the same,
-- because other queues can hold either bank. Row 0's pair bit is made 0.
procedure swap_banks();
var old_sram: array [bank_t] of array [row_t] of location_t;
begin
  if pair_bit[0] = 1 then
    for r: row_t do
      pair_bit[r] := 1 - pair_bit[r];
    endfor;
    old_sram := sram;
    sram[0] := old_sram[1];
    sram[1] := old_sram[0];
    for i: wb_index_t do
      if i < wb_count then
        if wb[i].fixed then
          wb[i].bank := 1 - wb[i].bank;
        endif;
      endif;
    endfor;
    for r: rb_index_t do
      for k: part_t do
        if rb[r].valid then
          if rb[r].pending[k] then
            rb[r].bank[k] := 1 - rb[r].bank[k];
          endif;
        endif;
      endfor;
    endfor;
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
var stored: 0 .. 2;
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
        if !found then
          stored := 0;
          for b: bank_t do
            if !isundefined(sram[b][slot / 2].seq) then
              if sram[b][slot / 2].odd = (slot % 2 = 1) then
                if sram[b][slot / 2].seq != expected then
                  return false;
                endif;
                stored := stored + 1;
              endif;
            endif;
          endfor;
          if stored != 1 then
            return false;
          endif;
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


-- One clock cycle. CoDel inputs other than NOT_OK are offered only while
-- every entry of the queue is in the banks. The CoDel pipeline sees only the
-- timing of the dequeues, and every timing can still be reached, while its
-- states would otherwise multiply with the buffer, ring and tail contents.
-- Another queue's dequeue is offered only while something is buffered,
-- because it changes nothing else.

ruleset request: request_t; enqueue: boolean; beat: boolean; write_response: boolean;
        codel: codel_input_t; toggle: bank_t do
rule "cycle"
  ((request = OTHER_BANK0 | request = OTHER_BANK1) -> (wb_count > 0 | rb[0].valid | rb[1].valid)) &
  (enqueue -> tail_count < TAIL_SLOTS) &
  (beat -> (read_count > 0 & (!rb[0].valid | !rb[1].valid))) &
  (write_response -> ring_count > ring_committed) &
  (codel != NOT_OK -> (s1.valid & s1.hit & banks_only())) &
  (codel = OK_DUE -> (dropping_expected & s1.b_read = b_expected)) &
  (draining -> (request = THIS_QUEUE & !enqueue & codel = NOT_OK &
                beat = (read_count > 0 & (!rb[0].valid | !rb[1].valid)) &
                write_response = (ring_count > ring_committed))) &
  (toggle = 1 -> (request != OTHER_BANK0 & request != OTHER_BANK1 & free_buffered()))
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
var slot: slot_t;
var row: row_t;
var bank: bank_t;
var rb_free: rb_index_t;
var deq_hit: boolean;
var used_before: slot_count_t;
var wb_before: wb_count_t;
var pair_before: pair_bits_t;
var pair_seen: pair_bits_t;
var in_wb: boolean;
var in_rb: boolean;
var hit_index: wb_index_t;
var hit_beat: rb_index_t;
var hit_part: part_t;
var taken_wb: boolean;
var taken_rb: boolean;
var free_found: boolean;
var free_index: wb_index_t;
var fixed_found: array [bank_t] of boolean;
var fixed_index: array [bank_t] of wb_index_t;
var refill_found: array [bank_t] of boolean;
var refill_beat: array [bank_t] of rb_index_t;
var refill_part: array [bank_t] of part_t;
var take_rb: array [bank_t] of boolean;
var free_open: array [bank_t] of boolean;
var free_to: array [bank_t] of boolean;
var drain_rb: array [bank_t] of boolean;
var drain_wb: array [bank_t] of boolean;
var drain_index: array [bank_t] of wb_index_t;
var leaving: wb_flags_t;
var live: boolean;
var fixed: boolean;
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
      for b: bank_t do
        for r: row_t do
          shift_down(sram[b][r].seq);
        endfor;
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

  -- S0: occupancy first in the cycle. The enqueue stage sees the allocated
  -- count, write buffer space and pair bits as they were at the edge.
  used_before := head_used;
  wb_before := wb_count;
  pair_before := pair_bit;
  bank_busy[0] := request = OTHER_BANK0;
  bank_busy[1] := request = OTHER_BANK1;
  deq_hit := request = OTHER_BANK0 | request = OTHER_BANK1;
  taken_wb := false;
  taken_rb := false;
  if request = THIS_QUEUE then
    -- register-file reads at this edge return the old words
    next_s1.valid := true;
    next_s1.a_read := state_a;
    next_s1.b_read := state_b;
    next_s1.empty_everywhere := empty_everywhere();
    next_s1.hit := slot_state[read_pointer] = VALID;
    if next_s1.hit then
      slot := read_pointer;
      row := slot / 2;
      bank := bank_for(pair_bit, slot);
      next_s1.slot := slot;
      deq_hit := true;
      bank_busy[bank] := true;
      buffer_find(slot, in_wb, hit_index, in_rb, hit_beat, hit_part);
      if in_wb | in_rb then
        -- the entry leaves the buffer at the edge and can still drain now
        if BUFFER_HIT_IN_S0 then
          taken_wb := in_wb;
          taken_rb := in_rb;
          if in_wb then
            next_s1.seq := wb[hit_index].seq;
          else
            next_s1.seq := rb[hit_beat].seq + hit_part;
          endif;
        endif;
      else
        if isundefined(sram[bank][row].seq) then
          error "SRAM read found no entry of its slot";
        endif;
        if sram[bank][row].odd != (slot % 2 = 1) then
          error "SRAM read found no entry of its slot";
        endif;
        next_s1.seq := sram[bank][row].seq;
        undefine sram[bank][row];
      endif;
      slot_state[slot] := FREE;
      read_pointer := slot_after(read_pointer, 1);
      head_used := head_used - 1;
    endif;
  endif;

  -- Drain candidates, lowest index first. The buffer is kept in age order,
  -- while the RTL fills its lowest free place, which need not be the oldest.
  free_found := false;
  for i: wb_index_t do
    if !free_found & i < wb_count then
      if !wb[i].fixed then
        free_found := true;
        free_index := i;
      endif;
    endif;
  endfor;
  for b: bank_t do
    fixed_found[b] := false;
    for i: wb_index_t do
      if !fixed_found[b] & i < wb_count then
        if wb[i].fixed then
          if wb[i].bank = b then
            fixed_found[b] := true;
            fixed_index[b] := i;
          endif;
        endif;
      endif;
    endfor;
    refill_found[b] := false;
    for r: rb_index_t do
      for k: part_t do
        if !refill_found[b] & rb[r].valid then
          if rb[r].pending[k] then
            if rb[r].bank[k] = b then
              refill_found[b] := true;
              refill_beat[b] := r;
              refill_part[b] := k;
            endif;
          endif;
        endif;
      endfor;
    endfor;

    -- The refill buffer goes first here. The RTL alternates it with the
    -- write buffer on each bank, which changes only the priority.
    take_rb[b] := refill_found[b];
    free_open[b] := free_found & !fixed_found[b] & !take_rb[b];
    if fixed_found[b] then
      drain_index[b] := fixed_index[b];
    elsif free_found then
      drain_index[b] := free_index;
    endif;
  endfor;

  -- Bank of the free entry. With no dequeue, the slice's toggle picks when
  -- both banks are open. A free drain of any queue without a dequeue flips
  -- it, so the model takes it as an input.
  for b: bank_t do
    if deq_hit then
      free_to[b] := free_open[b] & !bank_busy[b];
    else
      free_to[b] := free_open[b] & (!free_open[1 - b] | toggle = b);
    endif;
    drain_rb[b] := !bank_busy[b] & take_rb[b];
    drain_wb[b] := (!bank_busy[b] & fixed_found[b] & !take_rb[b]) | free_to[b];
  endfor;

  -- drains
  for i: wb_index_t do
    leaving[i] := false;
  endfor;
  for b: bank_t do
    if drain_rb[b] then
      live := true;
      if taken_rb then
        if hit_beat = refill_beat[b] & hit_part = refill_part[b] then
          live := false;
        endif;
      endif;
      bank_write(b, slot_after(rb[refill_beat[b]].first, refill_part[b]),
                 rb[refill_beat[b]].seq + refill_part[b], live);
      rb[refill_beat[b]].pending[refill_part[b]] := false;
      undefine rb[refill_beat[b]].bank[refill_part[b]];
    endif;
    if drain_wb[b] then
      live := true;
      if taken_wb then
        if hit_index = drain_index[b] then
          live := false;
        endif;
      endif;
      bank_write(b, wb[drain_index[b]].slot, wb[drain_index[b]].seq, live);
      leaving[drain_index[b]] := true;

      -- the partner, still buffered, takes the other bank
      if FIX_BUFFERED_PARTNER then
        for i: wb_index_t do
          if i != drain_index[b] & i < wb_count then
            if wb[i].slot / 2 = wb[drain_index[b]].slot / 2 then
              wb[i].fixed := true;
              wb[i].bank := 1 - b;
            endif;
          endif;
        endfor;
      endif;
    endif;
    if free_to[b] then
      if WRITE_PAIR_BIT then
        pair_bit[wb[free_index].slot / 2] := (b + wb[free_index].slot) % 2;
      endif;
    endif;
  endfor;

  -- entries taken by S0 leave
  if taken_wb then
    leaving[hit_index] := true;
  endif;
  if taken_rb then
    rb[hit_beat].pending[hit_part] := false;
    undefine rb[hit_beat].bank[hit_part];
  endif;
  wb_compact(leaving);
  for r: rb_index_t do
    if rb[r].valid then
      rb_retire(r);
    endif;
  endfor;

  -- fixed insertions see the pair bit that a free drain writes at this edge
  if BYPASS_PAIR_WRITE then
    pair_seen := pair_bit;
  else
    pair_seen := pair_before;
  endif;

  -- enqueue; the partner slot counts as allocated from the count before
  -- this cycle's dequeue, as the enqueue stage sees it
  if enqueue then
    if tail_count = 0 & ring_count = 0 & head_used < HEAD_SLOTS & wb_before < WRITE_BUFFER then
      slot := slot_after(read_pointer, head_used);
      if slot % 2 = 1 then
        fixed := used_before != 0;
      else
        fixed := used_before = HEAD_SLOTS - 1 | (FIX_CUT_INTO_FREED_HEAD & used_before = HEAD_SLOTS);
      endif;
      head_append_buffered(enqueued, FIX_CUT_BESIDE_PARTNER & fixed, pair_seen);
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
  if ring_count = 0 & tail_count > 0 & head_used < HEAD_SLOTS & wb_before < WRITE_BUFFER then
    head_append_buffered(tail[0], FIX_MOVED_ENTRY, pair_seen);
    tail_pop(1);
    moved := true;
  endif;
  if spilled & moved then
    error "spill claim and move on one tail in one cycle";
  endif;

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
    -- the beat takes the pair bits as they were before this edge
    for k: part_t do
      slot := slot_after(reads[0].first, k);
      rb[rb_free].pending[k] := true;
      if REFILL_FOLLOWS_PAIR_BITS then
        rb[rb_free].bank[k] := bank_for(pair_before, slot);
      else
        rb[rb_free].bank[k] := slot % 2;
      endif;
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
  swap_banks();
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


-- The pair bits have no reset.
ruleset initial_pairs: 0 .. (1 << HEAD_ROWS) - 1 do
startstate
var value: 0 .. (1 << HEAD_ROWS) - 1;
begin
  for i: slot_t do
    slot_state[i] := FREE;
  endfor;
  value := initial_pairs;
  for r: row_t do
    pair_bit[r] := value % 2;
    value := value / 2;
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
endruleset;


invariant "head, ring and tail hold every live entry once, in order"
  order_ok();

invariant "law_pending covers the law in flight"
  USE_LAW_PENDING -> (law_stage != 0 -> (law_pending | s2.start));

