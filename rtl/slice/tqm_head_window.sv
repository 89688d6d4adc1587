// Head window: two single-port banks, the write buffer and the refill buffer.
// A dequeue read always owns its bank, and buffered entries drain into the
// bank that the dequeue leaves free, one entry a bank and cycle. A dequeue of
// a slot that is still buffered takes the entry from the buffer in S0, and the
// entry is dropped instead of written. Slots 2k and 2k + 1 of a queue share a
// row in both banks, and a pair bit in the queue state says which slot holds
// bank 0. A cut-through entry whose partner slot is not allocated is free: it
// drains into whichever bank the dequeue leaves free and sets the pair bit.
module tqm_head_window
  import tqm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // dequeue S0, entry in S1
  input  logic [LQID_W-1:0]      deq_qid,
  input  logic [2:0]             deq_slot,
  input  logic                   deq_hit,
  input  logic                   deq_bank,
  output logic [ENTRY_W-1:0]     s1_entry,

  // write buffer inputs
  input  logic                   cut_valid,
  input  logic [LQID_W-1:0]      cut_qid,
  input  logic [2:0]             cut_slot,
  input  logic [ENTRY_W-1:0]     cut_entry,
  input  logic                   cut_fixed,
  input  logic                   cut_bank,
  input  logic                   move_commit,
  input  logic                   move_land_valid,
  input  logic [LQID_W-1:0]      move_land_qid,
  input  logic [2:0]             move_land_slot,
  input  logic [ENTRY_W-1:0]     move_land_entry,
  input  logic                   move_land_bank,
  output logic [3:0]             write_buffer_space,

  // pair bit of a free entry's drain
  output logic                   pair_write_valid,
  output logic [LQID_W-1:0]      pair_write_qid,
  output logic [1:0]             pair_write_index,
  output logic                   pair_write_bank,

  // refill beats
  input  logic                   r_valid,
  input  logic [AXI_DATA_W-1:0]  r_data,
  input  logic                   r_valid_q,
  input  logic                   return_valid,
  input  logic [LQID_W-1:0]      return_qid,
  input  logic [2:0]             return_slot,
  input  logic [3:0]             return_pairs,
  output logic                   r_credit
);

  localparam int WB = 8;

  // write buffer
  logic [WB-1:0]      wb_valid;
  logic [LQID_W-1:0]  wb_qid   [WB];
  logic [2:0]         wb_slot  [WB];
  logic [ENTRY_W-1:0] wb_data  [WB];
  logic [WB-1:0]      wb_fixed;
  logic [WB-1:0]      wb_bank;
  logic [1:0]         wb_reserved;

  // refill buffer
  logic [3:0]            rb_valid [2];
  logic [LQID_W-1:0]     rb_qid   [2];
  logic [2:0]            rb_first [2];
  logic [3:0]            rb_pairs [2];
  logic [AXI_DATA_W-1:0] rb_data  [2];
  logic [3:0]            rb_bank  [2];

  // S0 hits
  logic [WB-1:0] wb_hit;
  logic [3:0]    rb_hit [2];
  logic          buffer_hit;

  always_comb begin
    buffer_hit = 1'b0;
    for (int i = 0; i < WB; i++) begin
      wb_hit[i]  = deq_hit && wb_valid[i] && (wb_qid[i] == deq_qid) && (wb_slot[i] == deq_slot);
      buffer_hit = buffer_hit | wb_hit[i];
    end
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < 4; k++) begin
        rb_hit[j][k] = deq_hit && rb_valid[j][k] && (rb_qid[j] == deq_qid)
                       && (3'(rb_first[j] + 3'(k)) == deq_slot);
        buffer_hit   = buffer_hit | rb_hit[j][k];
      end
    end
  end

  // captured entry for S1
  logic [ENTRY_W-1:0] capture_data;
  logic               s1_from_buffer;
  logic               s1_bank;
  logic [ENTRY_W-1:0] s1_captured;
  logic               capture_clk;

  always_comb begin
    capture_data = '0;
    for (int i = 0; i < WB; i++) begin
      capture_data = capture_data | (wb_hit[i] ? wb_data[i] : '0);
    end
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < 4; k++) begin
        capture_data = capture_data | (rb_hit[j][k] ? rb_data[j][ENTRY_W*k +: ENTRY_W] : '0);
      end
    end
  end

  tqm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (buffer_hit),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    s1_captured <= capture_data;
  end

  always_ff @(posedge clk) begin
    s1_from_buffer <= buffer_hit;
    s1_bank        <= deq_bank;
  end

  // A dequeue that finds no entry leaves its bank to the drain, so empty
  // answers do not cost write bandwidth. A buffer hit still holds its bank,
  // which keeps the buffer compare out of the bank control path.
  logic [1:0] deq_on_bank;

  assign deq_on_bank[0] = deq_hit && !deq_bank;
  assign deq_on_bank[1] = deq_hit && deq_bank;

  // Drain candidates, lowest index first. A fixed entry has one bank. The
  // free candidate goes to a bank that the dequeue leaves free and that has
  // no fixed entry waiting, so fixed entries, which cannot choose, go first.
  logic [1:0]         fixed_valid;
  logic [2:0]         fixed_candidate [2];
  logic               free_valid;
  logic [2:0]         free_candidate;
  logic [1:0]         rb_candidate_valid;
  logic               rb_candidate_beat [2];
  logic [1:0]         rb_candidate_entry [2];
  logic [1:0]         refill_priority;
  logic [1:0]         take_rb;
  logic [1:0]         free_open;
  logic [1:0]         free_to;
  logic               free_toggle;
  logic [1:0]         drain_wb;
  logic [1:0]         drain_rb;
  logic [2:0]         drain_entry [2];
  logic [7:0]         drain_row   [2];
  logic [ENTRY_W-1:0] drain_data  [2];

  always_comb begin
    free_valid     = 1'b0;
    free_candidate = '0;
    for (int i = WB - 1; i >= 0; i--) begin
      if (wb_valid[i] && !wb_fixed[i]) begin
        free_valid     = 1'b1;
        free_candidate = 3'(i);
      end
    end

    for (int b = 0; b < 2; b++) begin
      fixed_valid[b]     = 1'b0;
      fixed_candidate[b] = '0;
      for (int i = WB - 1; i >= 0; i--) begin
        if (wb_valid[i] && wb_fixed[i] && (wb_bank[i] == 1'(b))) begin
          fixed_valid[b]     = 1'b1;
          fixed_candidate[b] = 3'(i);
        end
      end
      rb_candidate_valid[b] = 1'b0;
      rb_candidate_beat[b]  = 1'b0;
      rb_candidate_entry[b] = '0;
      for (int j = 1; j >= 0; j--) begin
        for (int k = 3; k >= 0; k--) begin
          if (rb_valid[j][k] && (rb_bank[j][k] == 1'(b))) begin
            rb_candidate_valid[b] = 1'b1;
            rb_candidate_beat[b]  = 1'(j);
            rb_candidate_entry[b] = 2'(k);
          end
        end
      end

      // alternate between the buffers when both have an entry for the bank
      take_rb[b]     = rb_candidate_valid[b] && (refill_priority[b] || !(fixed_valid[b] || free_valid));
      free_open[b]   = free_valid && !fixed_valid[b] && !take_rb[b];
      drain_entry[b] = fixed_valid[b] ? fixed_candidate[b] : free_candidate;

      if (take_rb[b]) begin
        drain_row[b]  = {rb_qid[rb_candidate_beat[b]],
                         2'(3'(rb_first[rb_candidate_beat[b]] + 3'(rb_candidate_entry[b])) >> 1)};
        drain_data[b] = rb_data[rb_candidate_beat[b]][ENTRY_W*rb_candidate_entry[b] +: ENTRY_W];
      end else begin
        drain_row[b]  = {wb_qid[drain_entry[b]], wb_slot[drain_entry[b]][2:1]};
        drain_data[b] = wb_data[drain_entry[b]];
      end
    end

    // With no dequeue, a toggle picks the bank when both are open, so that
    // idle-time writes alternate and later turns read both banks.
    for (int b = 0; b < 2; b++) begin
      if (deq_hit) begin
        free_to[b] = free_open[b] && (deq_bank != 1'(b));
      end else begin
        free_to[b] = free_open[b] && (!free_open[1 - b] || (free_toggle == 1'(b)));
      end
      drain_rb[b] = !deq_on_bank[b] && take_rb[b];
      drain_wb[b] = (!deq_on_bank[b] && fixed_valid[b] && !take_rb[b]) || free_to[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_priority <= '0;
      free_toggle     <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (rb_candidate_valid[b] && (fixed_valid[b] || free_valid) && !deq_on_bank[b]) begin
          refill_priority[b] <= !refill_priority[b];
        end
      end
      if (!deq_hit && (free_to != '0)) begin
        free_toggle <= !free_toggle;
      end
    end
  end

  assign pair_write_valid = free_to != '0;
  assign pair_write_qid   = wb_qid[free_candidate];
  assign pair_write_index = wb_slot[free_candidate][2:1];
  assign pair_write_bank  = free_to[1] ^ wb_slot[free_candidate][0];

  // banks
  logic [ENTRY_W-1:0] bank_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tqm_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (deq_on_bank[b] || drain_wb[b] || drain_rb[b]),
      .write      (!deq_on_bank[b]),
      .address    (deq_on_bank[b] ? {deq_qid, deq_slot[2:1]} : drain_row[b]),
      .write_data (drain_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  assign s1_entry = s1_from_buffer ? s1_captured : bank_read_data[s1_bank];

  // write buffer insertion into the lowest free entries
  logic [WB-1:0] cut_insert;
  logic [WB-1:0] land_insert;

  always_comb begin
    logic cut_placed;
    logic land_placed;
    cut_insert  = '0;
    land_insert = '0;
    cut_placed  = !cut_valid;
    land_placed = !move_land_valid;
    for (int i = 0; i < WB; i++) begin
      if (!wb_valid[i]) begin
        if (!cut_placed) begin
          cut_insert[i] = 1'b1;
          cut_placed    = 1'b1;
        end else if (!land_placed) begin
          land_insert[i] = 1'b1;
          land_placed    = 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < WB; i++) begin : g_wb_entry
    logic               entry_clk;
    logic [LQID_W-1:0]  entry_qid;
    logic [2:0]         entry_slot;
    logic [ENTRY_W-1:0] entry_data;

    tqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (cut_insert[i] || land_insert[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (cut_insert[i]) begin
        entry_qid  <= cut_qid;
        entry_slot <= cut_slot;
        entry_data <= cut_entry;
      end else begin
        entry_qid  <= move_land_qid;
        entry_slot <= move_land_slot;
        entry_data <= move_land_entry;
      end
    end

    assign wb_qid[i]  = entry_qid;
    assign wb_slot[i] = entry_slot;
    assign wb_data[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid    <= '0;
      wb_reserved <= '0;
    end else begin
      for (int i = 0; i < WB; i++) begin
        logic leaves;
        leaves = wb_hit[i] || (drain_wb[0] && (drain_entry[0] == 3'(i)))
                           || (drain_wb[1] && (drain_entry[1] == 3'(i)));
        wb_valid[i] <= (wb_valid[i] && !leaves) || cut_insert[i] || land_insert[i];
      end
      wb_reserved <= wb_reserved + 2'(move_commit) - 2'(move_land_valid);
    end
  end

  // Bank of an entry. A fixed entry takes the bank that the pair bit gives,
  // read in the queue state, or the new bit when a free drain of its partner
  // writes it in the same cycle. When an entry drains, a buffered partner is
  // fixed to the other bank, which keeps the pair on two banks whichever of
  // them drains first.
  logic cut_pair_written;
  logic land_pair_written;
  logic cut_fixed_bank;
  logic land_fixed_bank;

  assign cut_pair_written  = pair_write_valid && (pair_write_qid == cut_qid)
                             && (pair_write_index == cut_slot[2:1]);
  assign land_pair_written = pair_write_valid && (pair_write_qid == move_land_qid)
                             && (pair_write_index == move_land_slot[2:1]);
  assign cut_fixed_bank    = cut_pair_written ? (pair_write_bank ^ cut_slot[0]) : cut_bank;
  assign land_fixed_bank   = land_pair_written ? (pair_write_bank ^ move_land_slot[0]) : move_land_bank;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WB; i++) begin
      logic [1:0] partner_drains;
      for (int b = 0; b < 2; b++) begin
        partner_drains[b] = drain_wb[b] && (drain_entry[b] != 3'(i))
                            && (wb_qid[drain_entry[b]] == wb_qid[i])
                            && (wb_slot[drain_entry[b]][2:1] == wb_slot[i][2:1]);
      end
      if (cut_insert[i]) begin
        wb_fixed[i] <= cut_fixed;
        wb_bank[i]  <= cut_fixed_bank;
      end else if (land_insert[i]) begin
        wb_fixed[i] <= 1'b1;
        wb_bank[i]  <= land_fixed_bank;
      end else if (partner_drains != '0) begin
        wb_fixed[i] <= 1'b1;
        wb_bank[i]  <= !partner_drains[1];
      end
    end
  end

  always_comb begin
    write_buffer_space = 4'(WB) - 4'(wb_reserved);
    for (int i = 0; i < WB; i++) begin
      write_buffer_space = write_buffer_space - 4'(wb_valid[i]);
    end
  end

  // Beats land straight from the slice inputs into a free beat register. The
  // credit scheme allows at most two beats in the slice, counting the two
  // cycles before the outstanding-read table lookup marks a beat's entries.
  logic land_target;
  logic landed_beat;
  logic marked_beat;

  assign land_target = (rb_valid[0] != '0) || (r_valid_q && !landed_beat) || (return_valid && !marked_beat);

  always_ff @(posedge clk) begin
    landed_beat <= land_target;
    marked_beat <= landed_beat;
  end

  for (genvar j = 0; j < 2; j++) begin : g_beat
    logic beat_clk;

    tqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (r_valid && (land_target == 1'(j))),
      .test_enable (test_mode),
      .gated_clk   (beat_clk)
    );

    logic [AXI_DATA_W-1:0] beat_data;

    always_ff @(posedge beat_clk) begin
      beat_data <= r_data;
    end

    assign rb_data[j] = beat_data;
  end

  // beat entries and credits
  logic [3:0] rb_leaving [2];
  logic [1:0] beat_freed;
  logic [1:0] credits_owed;
  logic [1:0] credits_total;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < 4; k++) begin
        rb_leaving[j][k] = rb_hit[j][k]
          || (drain_rb[0] && (rb_candidate_beat[0] == 1'(j)) && (rb_candidate_entry[0] == 2'(k)))
          || (drain_rb[1] && (rb_candidate_beat[1] == 1'(j)) && (rb_candidate_entry[1] == 2'(k)));
      end
      beat_freed[j] = (rb_valid[j] != '0) && ((rb_valid[j] & ~rb_leaving[j]) == '0);
    end
    credits_total = credits_owed + 2'(beat_freed[0]) + 2'(beat_freed[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 2; j++) begin
        rb_valid[j] <= '0;
      end
      credits_owed <= '0;
      r_credit     <= 1'b0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (return_valid && (marked_beat == 1'(j))) begin
          rb_valid[j] <= 4'b1111;
        end else begin
          rb_valid[j] <= rb_valid[j] & ~rb_leaving[j];
        end
      end
      r_credit     <= credits_total != '0;
      credits_owed <= credits_total - 2'(credits_total != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (return_valid && (marked_beat == 1'(j))) begin
        rb_qid[j]   <= return_qid;
        rb_first[j] <= return_slot;
        rb_pairs[j] <= return_pairs;
      end
    end
  end

  // refill entries always follow the pair bits
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < 4; k++) begin
        logic [2:0] slot;
        slot          = 3'(rb_first[j] + 3'(k));
        rb_bank[j][k] = rb_pairs[j][slot[2:1]] ^ slot[0];
      end
    end
  end

  // credits keep a landing beat off a busy one, and reservations keep the
  // write buffer from overflowing
  logic second_beat_busy;

  assign second_beat_busy = (rb_valid[1] != '0) || (r_valid_q && landed_beat) || (return_valid && marked_beat);

  // From a random power-up state the synchronised reset can read high before
  // it has acted, so the checks below wait for the first reset. They are for
  // simulation only.
`ifndef SYNTHESIS
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // Shadow of the banks' contents: a read finds its slot's bank, and a write
  // never lands on its partner's bank. An entry that drains in the cycle of
  // its own buffer hit is written but no longer stored.
  logic shadow_stored [SLICE_QUEUES][8];
  logic shadow_bank   [SLICE_QUEUES][8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < SLICE_QUEUES; q++) begin
        for (int s = 0; s < 8; s++) begin
          shadow_stored[q][s] <= 1'b0;
        end
      end
    end else begin
      if (deq_hit && !buffer_hit) begin
        assert (!reset_seen || (shadow_stored[deq_qid][deq_slot] && (shadow_bank[deq_qid][deq_slot] == deq_bank)));
        shadow_stored[deq_qid][deq_slot] <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (drain_wb[b] || drain_rb[b]) begin
          logic [LQID_W-1:0] q;
          logic [2:0]        s;
          q = drain_row[b][7:2];
          s = drain_rb[b] ? 3'(rb_first[rb_candidate_beat[b]] + 3'(rb_candidate_entry[b])) : wb_slot[drain_entry[b]];
          assert (!reset_seen || !(shadow_stored[q][s ^ 3'd1] && (shadow_bank[q][s ^ 3'd1] == 1'(b))));
          shadow_stored[q][s] <= !(deq_hit && buffer_hit && (deq_qid == q) && (deq_slot == s));
          shadow_bank[q][s]   <= 1'(b);
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(r_valid && land_target && second_beat_busy));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !cut_valid || (cut_insert != '0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !move_land_valid || (land_insert != '0));
`endif

endmodule
