// Per-queue occupancy of the slice and the commit decisions made on it.
// Every cycle the dequeue in S0, the enqueue stage, the spill claim, the refill
// reservation and the move commit against these flip-flops in that order, and
// a later unit sees the head place that the same cycle's dequeue frees. Spill,
// refill and move nominate a queue by round robin from eligibility two cycles
// old and re-check the live state when they commit. Every queue updates its own
// pointers and counters from one-hot event selects, so no shared adder sits
// between an event's state read and the 64 write-backs. The pair bits of the
// head window live here too, since every lookup of them is by an event's
// queue.
module tqm_queue_state
  import tqm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [RING_COUNT_W-1:0]  ring_capacity,

  // dequeue S0
  input  logic                     deq_valid,
  input  logic [LQID_W-1:0]        deq_qid,
  input  logic [SLICE_QUEUES-1:0]  deq_one_hot,
  output logic                     deq_hit,
  output logic [2:0]               deq_slot,
  output logic                     deq_bank,
  output logic                     deq_error,
  output logic                     deq_fault,
  output logic                     deq_all_empty,

  // enqueue stage
  input  logic                     enq_pending,
  input  logic [LQID_W-1:0]        enq_qid,
  input  logic [3:0]               write_buffer_space,
  output logic                     enq_cut,
  output logic                     enq_tail,
  output logic                     enq_drop,
  output logic [2:0]               enq_head_slot,
  output logic [2:0]               enq_tail_slot,
  output logic                     cut_fixed,
  output logic                     cut_bank,

  // spill claim, tail reads done, write responses
  input  logic                     claim_ready,
  output logic                     claim_valid,
  output logic [LQID_W-1:0]        claim_qid,
  output logic [2:0]               claim_slot,
  input  logic                     spill_free_valid,
  input  logic [LQID_W-1:0]        spill_free_qid,
  input  logic                     commit_valid,
  input  logic [LQID_W-1:0]        commit_qid,
  input  logic                     commit_error,

  // refill reservation and returns
  input  logic                     reserve_ready,
  output logic                     reserve_valid,
  output logic [LQID_W-1:0]        reserve_qid,
  output logic [2:0]               reserve_slot,
  output logic                     reserve_sequence,
  input  logic                     return_valid,
  input  logic [LQID_W-1:0]        return_qid,
  input  logic [2:0]               return_slot,
  input  logic                     return_sequence,
  input  logic                     return_error,
  output logic [3:0]               return_pairs,

  // moves
  input  logic                     move_ready,
  output logic                     move_valid,
  output logic [LQID_W-1:0]        move_qid,
  output logic [2:0]               move_tail_slot,
  output logic [2:0]               move_head_slot,
  input  logic                     move_free_valid,
  input  logic [LQID_W-1:0]        move_free_qid,
  input  logic                     move_land_valid,
  input  logic [LQID_W-1:0]        move_land_qid,
  input  logic [2:0]               move_land_slot,
  output logic                     move_land_bank,

  // head window pair bits
  input  logic                     pair_write_valid,
  input  logic [LQID_W-1:0]        pair_write_qid,
  input  logic [1:0]               pair_write_index,
  input  logic                     pair_write_bank,

  output logic                     idle
);

  localparam int Q = SLICE_QUEUES;

  // occupancy flip-flops
  logic [7:0]              head_valid       [Q];
  logic [7:0]              head_error       [Q];
  logic [3:0]              head_read_ptr    [Q];
  logic [3:0]              head_alloc_ptr   [Q];
  logic [3:0]              tail_write_ptr   [Q];
  logic [3:0]              tail_claim_ptr   [Q];
  logic [3:0]              tail_free_ptr    [Q];
  logic [RING_COUNT_W-1:0] committed        [Q];
  logic [5:0]              in_flight        [Q];
  logic [1:0]              being_read       [Q];
  logic [Q-1:0]            issue_sequence;
  logic [Q-1:0]            free_sequence;
  logic [Q-1:0]            younger_returned;
  logic [Q-1:0]            ring_full;
  logic [Q-1:0]            ring_full_now;
  logic [Q-1:0]            fault;
  logic [3:0]              pair_bank        [Q];

  // per-queue summaries
  logic [Q-1:0] head_full;
  logic [Q-1:0] head_empty;
  logic [Q-1:0] head_four_free;
  logic [Q-1:0] head_three_free;
  logic [Q-1:0] tail_empty;
  logic [Q-1:0] tail_full;
  logic [Q-1:0] unclaimed_four;
  logic [Q-1:0] unclaimed_three;
  logic [Q-1:0] unclaimed_any;
  logic [Q-1:0] ring_empty;
  logic [Q-1:0] committed_any;
  logic [Q-1:0] reading_two;
  logic [Q-1:0] not_reading;
  logic [Q-1:0] all_empty;
  logic [Q-1:0] spill_eligible;
  logic [Q-1:0] refill_eligible;
  logic [Q-1:0] move_eligible;
  logic [Q-1:0] enq_select;
  logic [Q-1:0] read_bank;

  assign enq_select = {{(Q - 1){1'b0}}, 1'b1} << enq_qid;

  // A queue whose fourth unclaimed entry is at the enqueue FIFO head is
  // nominated a cycle early, so that a single busy queue spills at the
  // enqueue rate. The claim itself still needs four unclaimed entries.
  always_comb begin
    for (int q = 0; q < Q; q++) begin
      logic [3:0] used;
      logic [3:0] waiting;
      logic [3:0] stored;
      used               = head_alloc_ptr[q] - head_read_ptr[q];
      waiting            = tail_write_ptr[q] - tail_claim_ptr[q];
      stored             = tail_write_ptr[q] - tail_free_ptr[q];
      head_full[q]       = used[3];
      head_empty[q]      = used == 4'd0;
      head_four_free[q]  = !used[3] && !(used[2] && (used[1:0] != 2'd0));
      head_three_free[q] = used == 4'd5;
      tail_empty[q]      = stored == 4'd0;
      tail_full[q]       = stored[3];
      unclaimed_four[q]  = waiting[3] || waiting[2];
      unclaimed_three[q] = waiting == 4'd3;
      unclaimed_any[q]   = waiting != 4'd0;
      committed_any[q]   = committed[q] != '0;
      ring_empty[q]      = !committed_any[q] && (in_flight[q] == '0);
      reading_two[q]     = being_read[q][1];
      not_reading[q]     = being_read[q] == '0;
      all_empty[q]       = head_empty[q] && tail_empty[q] && ring_empty[q] && not_reading[q];
      spill_eligible[q]  = (unclaimed_four[q] || (unclaimed_three[q] && enq_pending && enq_select[q]))
                           && (!ring_empty[q] || head_full[q]) && !ring_full_now[q];
      refill_eligible[q] = committed_any[q] && !reading_two[q] && head_four_free[q];
      move_eligible[q]   = ring_empty[q] && unclaimed_any[q] && !head_full[q];
      read_bank[q]       = pair_bank[q][head_read_ptr[q][2:1]] ^ head_read_ptr[q][0];
    end
  end

  assign idle = (&ring_empty) && (&not_reading);

  // Each event reads its own queue's state through one AND-OR select on a
  // one-hot vector. The fields that an event does not use are trimmed away in
  // synthesis.
  typedef struct packed {
    logic [7:0]              head_valid;
    logic [7:0]              head_error;
    logic [3:0]              head_read_ptr;
    logic [3:0]              head_alloc_ptr;
    logic [3:0]              tail_write_ptr;
    logic [3:0]              tail_claim_ptr;
    logic [RING_COUNT_W-1:0] committed;
    logic [5:0]              in_flight;
    logic [1:0]              being_read;
    logic                    issue_sequence;
    logic                    free_sequence;
    logic                    younger_returned;
    logic                    ring_full;
    logic                    fault;
    logic                    head_full;
    logic                    head_four_free;
    logic                    head_three_free;
    logic                    tail_empty;
    logic                    tail_full;
    logic                    unclaimed_four;
    logic                    unclaimed_any;
    logic                    ring_empty;
    logic                    committed_any;
    logic                    all_empty;
    logic [3:0]              pair_bank;
  } queue_view_t;

  function automatic queue_view_t select_view(input queue_view_t views [Q], input logic [Q-1:0] one_hot);
    queue_view_t view;
    view = '0;
    for (int q = 0; q < Q; q++) begin
      view = view | (views[q] & {$bits(queue_view_t){one_hot[q]}});
    end
    return view;
  endfunction

  function automatic logic [Q-1:0] decode(input logic [LQID_W-1:0] index);
    return {{(Q - 1){1'b0}}, 1'b1} << index;
  endfunction

  queue_view_t views [Q];

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      views[q].head_valid       = head_valid[q];
      views[q].head_error       = head_error[q];
      views[q].head_read_ptr    = head_read_ptr[q];
      views[q].head_alloc_ptr   = head_alloc_ptr[q];
      views[q].tail_write_ptr   = tail_write_ptr[q];
      views[q].tail_claim_ptr   = tail_claim_ptr[q];
      views[q].committed        = committed[q];
      views[q].in_flight        = in_flight[q];
      views[q].being_read       = being_read[q];
      views[q].issue_sequence   = issue_sequence[q];
      views[q].free_sequence    = free_sequence[q];
      views[q].younger_returned = younger_returned[q];
      views[q].ring_full        = ring_full[q];
      views[q].fault            = fault[q];
      views[q].head_full        = head_full[q];
      views[q].head_four_free   = head_four_free[q];
      views[q].head_three_free  = head_three_free[q];
      views[q].tail_empty       = tail_empty[q];
      views[q].tail_full        = tail_full[q];
      views[q].unclaimed_four   = unclaimed_four[q];
      views[q].unclaimed_any    = unclaimed_any[q];
      views[q].ring_empty       = ring_empty[q];
      views[q].committed_any    = committed_any[q];
      views[q].all_empty        = all_empty[q];
      views[q].pair_bank        = pair_bank[q];
    end
  end

  // round-robin nomination
  logic              spill_nominee_valid;
  logic [LQID_W-1:0] spill_nominee;
  logic [Q-1:0]      spill_nominee_one_hot;
  logic              refill_nominee_valid;
  logic [LQID_W-1:0] refill_nominee;
  logic [Q-1:0]      refill_nominee_one_hot;
  logic              move_nominee_valid;
  logic [LQID_W-1:0] move_nominee;
  logic [Q-1:0]      move_nominee_one_hot;

  tqm_round_robin u_spill_pick (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (spill_eligible),
    .choice_valid   (spill_nominee_valid),
    .choice         (spill_nominee),
    .choice_one_hot (spill_nominee_one_hot)
  );

  tqm_round_robin u_refill_pick (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (refill_eligible),
    .choice_valid   (refill_nominee_valid),
    .choice         (refill_nominee),
    .choice_one_hot (refill_nominee_one_hot)
  );

  tqm_round_robin u_move_pick (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (move_eligible),
    .choice_valid   (move_nominee_valid),
    .choice         (move_nominee),
    .choice_one_hot (move_nominee_one_hot)
  );

  // event queues as one-hot vectors
  logic         enq_stalled;
  logic [Q-1:0] claim_one_hot;
  logic [Q-1:0] move_one_hot;
  logic [Q-1:0] return_one_hot;
  logic [Q-1:0] commit_one_hot;

  assign claim_one_hot  = spill_nominee_one_hot;
  assign move_one_hot   = enq_stalled ? enq_select : move_nominee_one_hot;
  assign return_one_hot = decode(return_qid);
  assign commit_one_hot = decode(commit_qid);

  queue_view_t deq_view;
  queue_view_t enq_view;
  queue_view_t claim_view;
  queue_view_t reserve_view;
  queue_view_t move_view;
  queue_view_t return_view;
  queue_view_t land_view;

  assign deq_view     = select_view(views, deq_one_hot);
  assign enq_view     = select_view(views, enq_select);
  assign claim_view   = select_view(views, claim_one_hot);
  assign reserve_view = select_view(views, refill_nominee_one_hot);
  assign move_view    = select_view(views, move_one_hot);
  assign return_view  = select_view(views, return_one_hot);
  assign land_view    = select_view(views, decode(move_land_qid));

  // dequeue S0; each queue looks at its own read slot
  logic [Q-1:0] own_hit;
  logic [Q-1:0] own_error;
  logic [Q-1:0] deq_select;

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      own_hit[q]   = head_valid[q][head_read_ptr[q][2:0]];
      own_error[q] = head_error[q][head_read_ptr[q][2:0]];
    end
  end

  assign deq_select    = deq_valid ? (deq_one_hot & own_hit) : '0;
  assign deq_hit       = deq_select != '0;
  assign deq_slot      = deq_view.head_read_ptr[2:0];
  assign deq_bank      = (deq_one_hot & read_bank) != '0;
  assign deq_error     = (deq_one_hot & own_error) != '0;
  assign deq_fault     = deq_view.fault;
  assign deq_all_empty = deq_view.all_empty;

  // the head place that this cycle's dequeue frees
  function automatic logic dequeue_frees(input logic [LQID_W-1:0] qid);
    return deq_hit && (deq_qid == qid);
  endfunction

  // Ring full is set one cycle after its claim, from the held count
  // registered at the claim, to keep the add and compare out of the claim
  // cycle. In that cycle the pending result stands in for the queue's bit.
  logic                    full_check;
  logic [LQID_W-1:0]       full_qid;
  logic [RING_COUNT_W-1:0] full_held;
  logic                    full_set;
  logic [Q-1:0]            full_select;

  assign full_set    = full_check && (full_held >= ring_capacity);
  assign full_select = full_set ? decode(full_qid) : '0;
  assign ring_full_now = ring_full | full_select;

  // enqueue stage; a full tail also takes the slots that this cycle's last
  // spill read frees
  logic enq_tail_freed;
  logic enq_ring_full;

  assign enq_tail_freed = spill_free_valid && (spill_free_qid == enq_qid);
  assign enq_ring_full  = enq_view.ring_full || (full_set && (full_qid == enq_qid));
  assign enq_head_slot  = enq_view.head_alloc_ptr[2:0];
  assign enq_tail_slot  = enq_view.tail_write_ptr[2:0];

  // A cut-through slot whose partner slot is allocated follows the pair bit.
  // An odd slot's partner is allocated unless the queue is empty, an even
  // slot's only when the cut fills the queue, or finds it full while the same
  // cycle's dequeue frees the head.
  logic [3:0] enq_used;

  assign enq_used  = enq_view.head_alloc_ptr - enq_view.head_read_ptr;
  assign cut_fixed = enq_head_slot[0] ? (enq_used != 4'd0) : ((enq_used == 4'd7) || enq_used[3]);
  assign cut_bank  = enq_view.pair_bank[enq_head_slot[2:1]] ^ enq_head_slot[0];
  assign enq_cut        = enq_pending && enq_view.tail_empty && enq_view.ring_empty
                          && (!enq_view.head_full || dequeue_frees(enq_qid)) && (write_buffer_space != '0);
  assign enq_tail       = enq_pending && !enq_cut && (!enq_view.tail_full || enq_tail_freed);
  assign enq_drop       = enq_pending && !enq_cut && enq_view.tail_full && !enq_tail_freed && enq_ring_full;

  // spill claim
  assign claim_qid   = spill_nominee;
  assign claim_slot  = claim_view.tail_claim_ptr[2:0];
  assign claim_valid = spill_nominee_valid && claim_ready && claim_view.unclaimed_four
                       && (!claim_view.ring_empty || (claim_view.head_full && !dequeue_frees(claim_qid)))
                       && !claim_view.ring_full && !(full_set && (full_qid == claim_qid));

  // refill reservation
  assign reserve_qid      = refill_nominee;
  assign reserve_slot     = reserve_view.head_alloc_ptr[2:0];
  assign reserve_sequence = reserve_view.issue_sequence;
  assign reserve_valid    = refill_nominee_valid && reserve_ready && reserve_view.committed_any
                            && !reserve_view.being_read[1]
                            && (reserve_view.head_four_free || (reserve_view.head_three_free && dequeue_frees(reserve_qid)));

  // A queue whose full tail holds up the enqueue FIFO, and which can only
  // drain by moves, is moved ahead of the round robin, because every other
  // queue waits behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_stalled <= 1'b0;
    end else begin
      enq_stalled <= enq_pending && !enq_cut && !enq_tail && !enq_drop && enq_view.ring_empty;
    end
  end

  // A move reserves a write buffer place. It takes the last place only when
  // the enqueue at the FIFO head cannot cut through, judged from registered
  // state alone, so that enq_cut stays out of the move path.
  logic move_space;

  assign move_space     = (write_buffer_space >= 4'd2)
                          || ((write_buffer_space == 4'd1) && !(enq_pending && enq_view.tail_empty && enq_view.ring_empty));
  assign move_qid       = enq_stalled ? enq_qid : move_nominee;
  assign move_tail_slot = move_view.tail_claim_ptr[2:0];
  assign move_head_slot = move_view.head_alloc_ptr[2:0];
  assign move_valid     = (enq_stalled || move_nominee_valid) && move_ready && move_space
                          && move_view.ring_empty && move_view.unclaimed_any
                          && (!move_view.head_full || dequeue_frees(move_qid));

  // moved and refill entries follow the pair bits
  assign move_land_bank = land_view.pair_bank[move_land_slot[2:1]] ^ move_land_slot[0];
  assign return_pairs   = return_view.pair_bank;

  // pair bits, written when a free entry leaves the write buffer
  always_ff @(posedge clk) begin
    if (pair_write_valid) begin
      pair_bank[pair_write_qid][pair_write_index] <= pair_write_bank;
    end
  end

  // four head slots of a returning burst, wrapping at 8
  logic [15:0] return_span;
  logic [7:0]  return_mask;

  assign return_span = 16'h000f << return_slot;
  assign return_mask = return_span[7:0] | return_span[15:8];

  // ring places freed by a returning read, oldest first
  logic [1:0] return_freed;

  always_comb begin
    return_freed = 2'd0;
    if (return_valid && (return_sequence == return_view.free_sequence)) begin
      return_freed = return_view.younger_returned ? 2'd2 : 2'd1;
    end
  end

  // Held places after a claim, for the ring-full check in the next cycle.
  // Held places never exceed the capacity, so a claim that meets a return
  // freeing places of its own queue never fills the ring.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_check <= 1'b0;
    end else begin
      full_check <= claim_valid && !((return_freed != '0) && (return_qid == claim_qid));
    end
  end

  always_ff @(posedge clk) begin
    full_qid  <= claim_qid;
    full_held <= claim_view.committed + RING_COUNT_W'(claim_view.in_flight)
                 + RING_COUNT_W'(claim_view.being_read) + 1'b1;
  end

  // event selects
  logic [Q-1:0] cut_select;
  logic [Q-1:0] tail_select;
  logic [Q-1:0] claim_select;
  logic [Q-1:0] reserve_select;
  logic [Q-1:0] move_select;
  logic [Q-1:0] land_select;
  logic [Q-1:0] return_select;
  logic [Q-1:0] commit_select;
  logic [Q-1:0] spill_free_select;
  logic [Q-1:0] move_free_select;
  logic [7:0]   land_mask;

  assign cut_select        = enq_cut ? enq_select : '0;
  assign tail_select       = enq_tail ? enq_select : '0;
  assign claim_select      = claim_valid ? claim_one_hot : '0;
  assign reserve_select    = reserve_valid ? refill_nominee_one_hot : '0;
  assign move_select       = move_valid ? move_one_hot : '0;
  assign land_select       = move_land_valid ? decode(move_land_qid) : '0;
  assign return_select     = return_valid ? return_one_hot : '0;
  assign commit_select     = commit_valid ? commit_one_hot : '0;
  assign spill_free_select = spill_free_valid ? decode(spill_free_qid) : '0;
  assign move_free_select  = move_free_valid ? decode(move_free_qid) : '0;
  assign land_mask         = 8'b1 << move_land_slot;

  // state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < Q; q++) begin
        head_valid[q]     <= '0;
        head_error[q]     <= '0;
        head_read_ptr[q]  <= '0;
        head_alloc_ptr[q] <= '0;
        tail_write_ptr[q] <= '0;
        tail_claim_ptr[q] <= '0;
        tail_free_ptr[q]  <= '0;
        committed[q]      <= '0;
        in_flight[q]      <= '0;
        being_read[q]     <= '0;
      end
      issue_sequence   <= '0;
      free_sequence    <= '0;
      younger_returned <= '0;
      ring_full        <= '0;
      fault            <= '0;
    end else begin
      for (int q = 0; q < Q; q++) begin
        logic [7:0] valid_set;
        logic [7:0] error_set;
        logic [7:0] valid_clear;
        logic       committed_up;
        logic       committed_down;
        logic       flight_up;
        logic       flight_down;
        logic       return_frees;

        // Every update below is an add of a per-queue step, zero without an
        // event, and every mask is gated by an AND. A conditional form would
        // let synthesis merge the 64 adders back into one behind a select.

        // head slots
        valid_clear = (8'b1 << head_read_ptr[q][2:0]) & {8{deq_select[q]}};
        valid_set   = ((8'b1 << head_alloc_ptr[q][2:0]) & {8{cut_select[q]}})
                      | (land_mask & {8{land_select[q]}})
                      | (return_mask & {8{return_select[q]}});
        error_set   = return_mask & {8{return_select[q] && return_error}};
        head_valid[q] <= (head_valid[q] & ~valid_clear) | valid_set;
        head_error[q] <= (head_error[q] & ~valid_set) | error_set;

        // head pointers; cut-through, move and refill never meet on one queue
        head_read_ptr[q]  <= head_read_ptr[q] + {3'b000, deq_select[q]};
        head_alloc_ptr[q] <= head_alloc_ptr[q] + {1'b0, reserve_select[q], 1'b0, cut_select[q] || move_select[q]};

        // tail pointers
        tail_write_ptr[q] <= tail_write_ptr[q] + {3'b000, tail_select[q]};
        tail_claim_ptr[q] <= tail_claim_ptr[q] + {1'b0, claim_select[q], 1'b0, move_select[q]};
        tail_free_ptr[q]  <= tail_free_ptr[q] + {1'b0, spill_free_select[q], 1'b0, move_free_select[q]};

        // ring accounting; a commit that meets a reservation or a claim of
        // its own queue cancels against it
        committed_up   = commit_select[q] && !reserve_select[q];
        committed_down = reserve_select[q] && !commit_select[q];
        flight_up      = claim_select[q] && !commit_select[q];
        flight_down    = commit_select[q] && !claim_select[q];
        committed[q] <= committed[q] + {{(RING_COUNT_W - 1){committed_down}}, committed_up || committed_down};
        in_flight[q] <= in_flight[q] + {{5{flight_down}}, flight_up || flight_down};
        return_frees  = return_select[q] && (return_freed != '0);
        being_read[q] <= being_read[q] + 2'(reserve_select[q]) - (return_select[q] ? return_freed : 2'd0);

        if (reserve_select[q]) begin
          issue_sequence[q] <= !issue_sequence[q];
        end
        if (return_select[q]) begin
          younger_returned[q] <= return_freed == 2'd0;
          if (return_freed == 2'd1) begin
            free_sequence[q] <= !free_sequence[q];
          end
        end

        if (return_frees) begin
          ring_full[q] <= 1'b0;
        end else if (full_select[q]) begin
          ring_full[q] <= 1'b1;
        end

        fault[q] <= (fault[q] && !all_empty[q]) || (commit_select[q] && commit_error);
      end
    end
  end

  // From a random power-up state the synchronised reset can read high before
  // it has acted, so the checks below wait for the first reset. They are for
  // simulation only.
`ifndef SYNTHESIS
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // one head allocation and one tail claim per queue and cycle
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ((cut_select & move_select) == '0) && ((cut_select & reserve_select) == '0) && ((move_select & reserve_select) == '0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (claim_select & move_select) == '0);
`endif

endmodule
