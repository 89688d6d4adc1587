// One hardened slice of 64 queues: enqueue, spill, refill, CoDel dequeue
module tqm_slice
  import tqm_pkg::*;
(
  // clock, reset, test
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out,
  output logic                          init_done,

  // enqueue
  input  logic                          enq_valid,
  input  logic [LQID_W-1:0]             enq_qid,
  input  logic [DESC_W-1:0]             enq_desc,
  output logic                          enq_credit,

  // time
  input  logic [TIME_W-1:0]             time_now,

  // dequeue
  input  logic                          deq_req_valid,
  input  logic [LQID_W-1:0]             deq_req_qid,
  output logic                          deq_rsp_valid,
  output logic [LQID_W-1:0]             deq_rsp_qid,
  output logic [DESC_W-1:0]             deq_rsp_desc,
  output logic                          deq_rsp_drop,
  output logic                          deq_rsp_empty,

  // host read
  output logic                          ar_valid,
  output logic [TAG_W-1:0]              ar_tag,
  output logic [LQID_W-1:0]             ar_qid,
  output logic [RING_INDEX_W-1:0]       ar_index,
  input  logic                          ar_taken,
  input  logic                          r_valid,
  input  logic [TAG_W-1:0]              r_tag,
  input  logic [AXI_DATA_W-1:0]         r_data,
  input  logic                          r_err,
  output logic                          r_credit,

  // host write
  output logic                          wr_valid,
  output logic [LQID_W-1:0]             wr_qid,
  output logic [RING_INDEX_W-1:0]       wr_index,
  output logic [AXI_DATA_W-1:0]         wr_data,
  input  logic                          wr_taken,
  input  logic                          b_valid,
  input  logic                          b_err,

  // registers and counters
  input  logic                          cfg_valid,
  input  logic [CFG_ADDR_W-1:0]         cfg_addr,
  input  logic [31:0]                   cfg_data,
  output logic                          evt_mark,
  output logic                          evt_tail_drop,
  output logic                          evt_spill,
  output logic                          evt_refill,
  output logic                          evt_rd_err,
  output logic                          evt_wr_err,
  output logic                          evt_idle
);

  // synchronous reset, registered at the edge
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // edge registers
  logic                enq_in_valid;
  logic [LQID_W-1:0]   enq_in_qid;
  logic [DESC_W-1:0]   enq_in_desc;
  logic [TIME_W-1:0]   time_q;
  logic                deq_in_valid;
  logic [LQID_W-1:0]   deq_in_qid;
  logic [SLICE_QUEUES-1:0] deq_in_one_hot;
  logic                ar_taken_q;
  logic                wr_taken_q;
  logic                b_valid_q;
  logic                b_err_q;
  logic                r_valid_q;
  logic [TAG_W-1:0]    r_tag_q;
  logic                r_err_q;
  logic                cfg_valid_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [31:0]         cfg_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enq_in_valid <= 1'b0;
      deq_in_valid <= 1'b0;
      ar_taken_q   <= 1'b0;
      wr_taken_q   <= 1'b0;
      b_valid_q    <= 1'b0;
      r_valid_q    <= 1'b0;
      cfg_valid_q  <= 1'b0;
    end else begin
      enq_in_valid <= enq_valid;
      deq_in_valid <= deq_req_valid;
      ar_taken_q   <= ar_taken;
      wr_taken_q   <= wr_taken;
      b_valid_q    <= b_valid;
      r_valid_q    <= r_valid;
      cfg_valid_q  <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    enq_in_qid     <= enq_qid;
    enq_in_desc    <= enq_desc;
    time_q         <= time_now;
    deq_in_qid     <= deq_req_qid;
    deq_in_one_hot <= {{(SLICE_QUEUES - 1){1'b0}}, 1'b1} << deq_req_qid;
    b_err_q        <= b_err;
    r_tag_q        <= r_tag;
    r_err_q        <= r_err;
    cfg_addr_q     <= cfg_addr;
    cfg_data_q     <= cfg_data;
  end

  // configuration copies; CTRL is acted on in the spine alone
  logic [31:0]             target;
  logic [31:0]             interval;
  logic [3:0]              ring_log;
  logic [RING_COUNT_W-1:0] ring_capacity;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      target        <= TARGET_RESET;
      interval      <= INTERVAL_RESET;
      ring_log      <= RING_LOG_RESET;
      ring_capacity <= CAPACITY_RESET;
    end else if (cfg_valid_q) begin
      case (cfg_addr_q)
        CFG_TARGET:   target        <= cfg_data_q;
        CFG_INTERVAL: interval      <= cfg_data_q;
        CFG_RING_LOG: ring_log      <= cfg_data_q[3:0];
        CFG_CAPACITY: ring_capacity <= cfg_data_q[RING_COUNT_W-1:0];
        default: ;
      endcase
    end
  end

  // register-file sweep after reset
  logic [LQID_W-1:0] sweep_address;
  logic              sweep_valid;

  assign sweep_valid = !init_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_address <= '0;
      init_done     <= 1'b0;
    end else if (!init_done) begin
      sweep_address <= sweep_address + 1'b1;
      init_done     <= sweep_address == LQID_W'(SLICE_QUEUES - 1);
    end
  end

  // enqueue FIFO
  logic              enq_pending;
  logic [LQID_W-1:0] enq_head_qid;
  logic [DESC_W-1:0] enq_head_desc;
  logic              enq_cut;
  logic              enq_tail;
  logic              enq_drop;
  logic              enq_pop;
  logic [2:0]        enq_head_slot;
  logic [2:0]        enq_tail_slot;

  assign enq_pop = enq_cut || enq_tail || enq_drop;

  tqm_fifo #(
    .WIDTH (LQID_W + DESC_W),
    .DEPTH (ENQ_CREDITS)
  ) u_enq_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (enq_in_valid),
    .push_data ({enq_in_qid, enq_in_desc}),
    .pop       (enq_pop),
    .head_data ({enq_head_qid, enq_head_desc}),
    .not_empty (enq_pending),
    .full      (),
    .count     ()
  );

  // queue state
  logic              deq_hit;
  logic [2:0]        deq_slot;
  logic              deq_bank;
  logic              deq_error;
  logic              deq_fault;
  logic              deq_all_empty;
  logic [3:0]        write_buffer_space;
  logic              claim_ready;
  logic              claim_valid;
  logic [LQID_W-1:0] claim_qid;
  logic [2:0]        claim_slot;
  logic              spill_free_valid;
  logic [LQID_W-1:0] spill_free_qid;
  logic              commit_valid;
  logic [LQID_W-1:0] commit_qid;
  logic              commit_error;
  logic              reserve_ready;
  logic              reserve_valid;
  logic [LQID_W-1:0] reserve_qid;
  logic [2:0]        reserve_slot;
  logic              reserve_sequence;
  logic              return_valid;
  logic [LQID_W-1:0] return_qid;
  logic [2:0]        return_slot;
  logic              return_sequence;
  logic              return_error;
  logic              move_ready;
  logic              move_valid;
  logic [LQID_W-1:0] move_qid;
  logic [2:0]        move_tail_slot;
  logic [2:0]        move_head_slot;
  logic              move_free_valid;
  logic [LQID_W-1:0] move_free_qid;
  logic              move_land_valid;
  logic [LQID_W-1:0] move_land_qid;
  logic [2:0]        move_land_slot;
  logic [ENTRY_W-1:0] move_land_entry;
  logic              move_land_bank;
  logic              cut_fixed;
  logic              cut_bank;
  logic [3:0]        return_pairs;
  logic              pair_write_valid;
  logic [LQID_W-1:0] pair_write_qid;
  logic [1:0]        pair_write_index;
  logic              pair_write_bank;
  logic              rings_idle;

  tqm_queue_state u_state (
    .clk                (clk),
    .rst_n              (reset_n),
    .ring_capacity      (ring_capacity),
    .deq_valid          (deq_in_valid),
    .deq_qid            (deq_in_qid),
    .deq_one_hot        (deq_in_one_hot),
    .deq_hit            (deq_hit),
    .deq_slot           (deq_slot),
    .deq_bank           (deq_bank),
    .deq_error          (deq_error),
    .deq_fault          (deq_fault),
    .deq_all_empty      (deq_all_empty),
    .enq_pending        (enq_pending),
    .enq_qid            (enq_head_qid),
    .write_buffer_space (write_buffer_space),
    .enq_cut            (enq_cut),
    .enq_tail           (enq_tail),
    .enq_drop           (enq_drop),
    .enq_head_slot      (enq_head_slot),
    .enq_tail_slot      (enq_tail_slot),
    .cut_fixed          (cut_fixed),
    .cut_bank           (cut_bank),
    .claim_ready        (claim_ready),
    .claim_valid        (claim_valid),
    .claim_qid          (claim_qid),
    .claim_slot         (claim_slot),
    .spill_free_valid   (spill_free_valid),
    .spill_free_qid     (spill_free_qid),
    .commit_valid       (commit_valid),
    .commit_qid         (commit_qid),
    .commit_error       (commit_error),
    .reserve_ready      (reserve_ready),
    .reserve_valid      (reserve_valid),
    .reserve_qid        (reserve_qid),
    .reserve_slot       (reserve_slot),
    .reserve_sequence   (reserve_sequence),
    .return_valid       (return_valid),
    .return_qid         (return_qid),
    .return_slot        (return_slot),
    .return_sequence    (return_sequence),
    .return_error       (return_error),
    .return_pairs       (return_pairs),
    .move_ready         (move_ready),
    .move_valid         (move_valid),
    .move_qid           (move_qid),
    .move_tail_slot     (move_tail_slot),
    .move_head_slot     (move_head_slot),
    .move_free_valid    (move_free_valid),
    .move_free_qid      (move_free_qid),
    .move_land_valid    (move_land_valid),
    .move_land_qid      (move_land_qid),
    .move_land_slot     (move_land_slot),
    .move_land_bank     (move_land_bank),
    .pair_write_valid   (pair_write_valid),
    .pair_write_qid     (pair_write_qid),
    .pair_write_index   (pair_write_index),
    .pair_write_bank    (pair_write_bank),
    .idle               (rings_idle)
  );

  // head window
  logic [ENTRY_W-1:0] s1_entry;

  tqm_head_window u_head (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .deq_qid            (deq_in_qid),
    .deq_slot           (deq_slot),
    .deq_hit            (deq_hit),
    .deq_bank           (deq_bank),
    .s1_entry           (s1_entry),
    .cut_valid          (enq_cut),
    .cut_qid            (enq_head_qid),
    .cut_slot           (enq_head_slot),
    .cut_entry          ({time_q, enq_head_desc}),
    .cut_fixed          (cut_fixed),
    .cut_bank           (cut_bank),
    .move_commit        (move_valid),
    .move_land_valid    (move_land_valid),
    .move_land_qid      (move_land_qid),
    .move_land_slot     (move_land_slot),
    .move_land_entry    (move_land_entry),
    .move_land_bank     (move_land_bank),
    .write_buffer_space (write_buffer_space),
    .pair_write_valid   (pair_write_valid),
    .pair_write_qid     (pair_write_qid),
    .pair_write_index   (pair_write_index),
    .pair_write_bank    (pair_write_bank),
    .r_valid            (r_valid),
    .r_data             (r_data),
    .r_valid_q          (r_valid_q),
    .return_valid       (return_valid),
    .return_qid         (return_qid),
    .return_slot        (return_slot),
    .return_pairs       (return_pairs),
    .r_credit           (r_credit)
  );

  // tail window
  logic [1:0]         spill_request;
  logic [7:0]         spill_row [2];
  logic [LQID_W-1:0]  spill_qid;
  logic [1:0]         spill_grant;
  logic [ENTRY_W-1:0] tail_read_data [2];

  tqm_tail_window u_tail (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .tail_valid      (enq_tail),
    .tail_qid        (enq_head_qid),
    .tail_slot       (enq_tail_slot),
    .tail_entry      ({time_q, enq_head_desc}),
    .move_valid      (move_valid),
    .move_qid        (move_qid),
    .move_tail_slot  (move_tail_slot),
    .move_head_slot  (move_head_slot),
    .move_ready      (move_ready),
    .move_free_valid (move_free_valid),
    .move_free_qid   (move_free_qid),
    .move_land_valid (move_land_valid),
    .move_land_qid   (move_land_qid),
    .move_land_slot  (move_land_slot),
    .move_land_entry (move_land_entry),
    .spill_request   (spill_request),
    .spill_row       (spill_row),
    .spill_qid       (spill_qid),
    .spill_grant     (spill_grant),
    .bank_read_data  (tail_read_data)
  );

  // spill engine
  tqm_spill_engine u_spill (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .ring_log         (ring_log),
    .sweep_valid      (sweep_valid),
    .sweep_address    (sweep_address),
    .claim_valid      (claim_valid),
    .claim_qid        (claim_qid),
    .claim_slot       (claim_slot),
    .claim_ready      (claim_ready),
    .spill_free_valid (spill_free_valid),
    .spill_free_qid   (spill_free_qid),
    .spill_request    (spill_request),
    .spill_row        (spill_row),
    .spill_qid        (spill_qid),
    .spill_grant      (spill_grant),
    .bank_read_data   (tail_read_data),
    .wr_valid         (wr_valid),
    .wr_qid           (wr_qid),
    .wr_index         (wr_index),
    .wr_data          (wr_data),
    .wr_taken_q       (wr_taken_q),
    .b_valid_q        (b_valid_q),
    .b_err_q          (b_err_q),
    .commit_valid     (commit_valid),
    .commit_qid       (commit_qid),
    .commit_error     (commit_error)
  );

  // refill prefetcher
  tqm_refill u_refill (
    .clk              (clk),
    .rst_n            (reset_n),
    .ring_log         (ring_log),
    .sweep_valid      (sweep_valid),
    .sweep_address    (sweep_address),
    .reserve_valid    (reserve_valid),
    .reserve_qid      (reserve_qid),
    .reserve_slot     (reserve_slot),
    .reserve_sequence (reserve_sequence),
    .reserve_ready    (reserve_ready),
    .ar_valid         (ar_valid),
    .ar_tag           (ar_tag),
    .ar_qid           (ar_qid),
    .ar_index         (ar_index),
    .ar_taken_q       (ar_taken_q),
    .r_valid_q        (r_valid_q),
    .r_tag_q          (r_tag_q),
    .r_err_q          (r_err_q),
    .return_valid     (return_valid),
    .return_qid       (return_qid),
    .return_slot      (return_slot),
    .return_sequence  (return_sequence),
    .return_error     (return_error)
  );

  // dequeue S1 and S2
  tqm_dequeue u_dequeue (
    .clk           (clk),
    .rst_n         (reset_n),
    .now           (time_q),
    .target        (target),
    .interval      (interval),
    .sweep_valid   (sweep_valid),
    .sweep_address (sweep_address),
    .deq_valid     (deq_in_valid),
    .deq_qid       (deq_in_qid),
    .deq_hit       (deq_hit),
    .deq_error     (deq_error),
    .deq_fault     (deq_fault),
    .deq_all_empty (deq_all_empty),
    .entry         (s1_entry),
    .deq_rsp_valid (deq_rsp_valid),
    .deq_rsp_qid   (deq_rsp_qid),
    .deq_rsp_desc  (deq_rsp_desc),
    .deq_rsp_drop  (deq_rsp_drop),
    .deq_rsp_empty (deq_rsp_empty),
    .evt_mark      (evt_mark)
  );

  // credits and events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enq_credit    <= 1'b0;
      evt_tail_drop <= 1'b0;
      evt_spill     <= 1'b0;
      evt_wr_err    <= 1'b0;
      evt_refill    <= 1'b0;
      evt_rd_err    <= 1'b0;
      evt_idle      <= 1'b0;
    end else begin
      enq_credit    <= enq_pop;
      evt_tail_drop <= enq_drop;
      evt_spill     <= b_valid_q;
      evt_wr_err    <= b_valid_q && b_err_q;
      evt_refill    <= r_valid_q;
      evt_rd_err    <= r_valid_q && r_err_q;
      evt_idle      <= rings_idle;
    end
  end

endmodule
