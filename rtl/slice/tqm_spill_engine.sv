// Spill engine: turns claims of four tail entries into ring write bursts.
// A claim waits in a two-entry claim FIFO, has its tail slots read into the
// assembly register, takes and advances the queue's ring write index, and
// moves to the output register, which is held until the station takes it. The next claim's reads may start once the previous burst has all its
// reads issued and the output register is free, so reads of one burst
// overlap the wait for the previous one. Write responses return in order and
// pop the tracker, which holds the queue of every claim not yet answered.
module tqm_spill_engine
  import tqm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic [3:0]              ring_log,
  input  logic                    sweep_valid,
  input  logic [LQID_W-1:0]       sweep_address,

  // claims from the queue state
  input  logic                    claim_valid,
  input  logic [LQID_W-1:0]       claim_qid,
  input  logic [2:0]              claim_slot,
  output logic                    claim_ready,
  output logic                    spill_free_valid,
  output logic [LQID_W-1:0]       spill_free_qid,

  // tail reads
  output logic [1:0]              spill_request,
  output logic [7:0]              spill_row [2],
  output logic [LQID_W-1:0]       spill_qid,
  input  logic [1:0]              spill_grant,
  input  logic [ENTRY_W-1:0]      bank_read_data [2],

  // write burst and responses
  output logic                    wr_valid,
  output logic [LQID_W-1:0]       wr_qid,
  output logic [RING_INDEX_W-1:0] wr_index,
  output logic [AXI_DATA_W-1:0]   wr_data,
  input  logic                    wr_taken_q,
  input  logic                    b_valid_q,
  input  logic                    b_err_q,
  output logic                    commit_valid,
  output logic [LQID_W-1:0]       commit_qid,
  output logic                    commit_error
);

  // claim FIFO and write tracker
  logic [LQID_W-1:0]       head_qid;
  logic [2:0]              head_slot;
  logic                    head_valid;
  logic                    claims_full;
  logic                    head_done;
  logic                    tracker_full;

  tqm_fifo #(
    .WIDTH (LQID_W + 3),
    .DEPTH (2)
  ) u_claims (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (claim_valid),
    .push_data ({claim_qid, claim_slot}),
    .pop       (head_done),
    .head_data ({head_qid, head_slot}),
    .not_empty (head_valid),
    .full      (claims_full),
    .count     ()
  );

  tqm_fifo #(
    .WIDTH (LQID_W),
    .DEPTH (SPILL_DEPTH)
  ) u_tracker (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (claim_valid),
    .push_data (claim_qid),
    .pop       (b_valid_q),
    .head_data (commit_qid),
    .not_empty (),
    .full      (tracker_full),
    .count     ()
  );

  assign claim_ready   = !claims_full && !tracker_full;
  assign commit_valid  = b_valid_q;
  assign commit_error  = b_err_q;

  // tail reads of the claim at the FIFO head, lowest entry first in each bank
  logic [3:0] issued;
  logic [3:0] issuing;
  logic [1:0] bank_entry [2];
  logic [1:0] bank_pending;
  logic       may_issue;
  logic       assembly_pending;
  logic       output_free;

  assign output_free = !wr_valid || wr_taken_q;
  assign may_issue   = head_valid && ((issued != '0) || !assembly_pending || output_free);
  assign spill_qid   = head_qid;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_pending[b] = 1'b0;
      bank_entry[b]   = '0;
      for (int k = 3; k >= 0; k--) begin
        if (!issued[k] && ((head_slot[0] ^ 1'(k)) == 1'(b))) begin
          bank_pending[b] = 1'b1;
          bank_entry[b]   = 2'(k);
        end
      end
      spill_request[b] = may_issue && bank_pending[b];
      spill_row[b]     = {head_qid, 2'(3'(head_slot + 3'(bank_entry[b])) >> 1)};
    end
    for (int k = 0; k < 4; k++) begin
      issuing[k] = (spill_grant[0] && (bank_entry[0] == 2'(k))) || (spill_grant[1] && (bank_entry[1] == 2'(k)));
    end
  end

  assign head_done        = head_valid && ((issued | issuing) == 4'b1111);
  assign spill_free_valid = head_done;
  assign spill_free_qid   = head_qid;

  // assembly register, filled the cycle after each read
  logic [1:0]              land_valid;
  logic [1:0]              land_entry [2];
  logic [3:0]              arriving;
  logic [3:0]              received;
  logic [ENTRY_W-1:0]      assembly [4];
  logic [LQID_W-1:0]       assembly_qid;
  logic [RING_INDEX_W-1:0] assembly_index;
  logic                    transfer;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      arriving[k] = (land_valid[0] && (land_entry[0] == 2'(k))) || (land_valid[1] && (land_entry[1] == 2'(k)));
    end
  end

  assign transfer = assembly_pending && (received == 4'b1111) && output_free;

  for (genvar k = 0; k < 4; k++) begin : g_assembly
    logic entry_clk;

    tqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (arriving[k]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_W-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= (land_valid[0] && (land_entry[0] == 2'(k))) ? bank_read_data[0] : bank_read_data[1];
    end

    assign assembly[k] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued           <= '0;
      land_valid       <= '0;
      received         <= '0;
      assembly_pending <= 1'b0;
    end else begin
      issued           <= head_done ? 4'b0 : (issued | issuing);
      land_valid       <= spill_grant;
      received         <= transfer ? arriving : (received | arriving);
      assembly_pending <= head_done || (assembly_pending && !transfer);
    end
  end

  // The ring write index is read with the burst's last tail read and written
  // back a cycle later. The next burst of any queue ends its reads at least
  // two cycles after that, so the register file never needs forwarding.
  logic                    index_update;
  logic [63:0]             index_word;
  logic [RING_INDEX_W-1:0] index_mask;
  logic [RING_INDEX_W-1:0] ring_index;
  logic [RING_INDEX_W-1:0] next_index;

  // A stored index may still count in a larger ring from before a RING_LOG
  // write, so it is masked on every read and not only when it advances.
  assign index_mask = ~({RING_INDEX_W{1'b1}} << ring_log);
  assign ring_index = index_word[RING_INDEX_W-1:0] & index_mask;
  assign next_index = (ring_index + 1'b1) & index_mask;

  tqm_rf_64x64 u_write_index (
    .clk           (clk),
    .read_enable   (head_done),
    .read_address  (head_qid),
    .read_data     (index_word),
    .write_enable  (sweep_valid || index_update),
    .write_address (sweep_valid ? sweep_address : assembly_qid),
    .write_data    (sweep_valid ? 64'b0 : {{(64 - RING_INDEX_W){1'b0}}, next_index})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_update <= 1'b0;
    end else begin
      index_update <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    land_entry[0] <= bank_entry[0];
    land_entry[1] <= bank_entry[1];
    if (head_done) begin
      assembly_qid <= head_qid;
    end
    if (index_update) begin
      assembly_index <= ring_index;
    end
  end

  // output register, held until the take is registered
  logic output_clk;

  tqm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    wr_qid   <= assembly_qid;
    wr_index <= assembly_index;
    wr_data  <= {assembly[3], assembly[2], assembly[1], assembly[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (transfer) begin
      wr_valid <= 1'b1;
    end else if (wr_taken_q) begin
      wr_valid <= 1'b0;
    end
  end

endmodule
