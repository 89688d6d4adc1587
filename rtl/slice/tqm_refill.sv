// Refill prefetcher: the outstanding-read table and the read address register.
// A reservation takes the lowest free table entry, whose index is the read
// tag, reads and advances the queue's ring read index and presents the read
// address until the station takes it. Read data is looked up in the table by
// its tag one cycle after it lands, and the entry is freed then.
module tqm_refill
  import tqm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [3:0]              ring_log,
  input  logic                    sweep_valid,
  input  logic [LQID_W-1:0]       sweep_address,

  // reservations from the queue state
  input  logic                    reserve_valid,
  input  logic [LQID_W-1:0]       reserve_qid,
  input  logic [2:0]              reserve_slot,
  input  logic                    reserve_sequence,
  output logic                    reserve_ready,

  // read address
  output logic                    ar_valid,
  output logic [TAG_W-1:0]        ar_tag,
  output logic [LQID_W-1:0]       ar_qid,
  output logic [RING_INDEX_W-1:0] ar_index,
  input  logic                    ar_taken_q,

  // read data
  input  logic                    r_valid_q,
  input  logic [TAG_W-1:0]        r_tag_q,
  input  logic                    r_err_q,
  output logic                    return_valid,
  output logic [LQID_W-1:0]       return_qid,
  output logic [2:0]              return_slot,
  output logic                    return_sequence,
  output logic                    return_error
);

  localparam int ORT_W = $clog2(ORT_DEPTH);

  logic [ORT_DEPTH-1:0] busy;
  logic [LQID_W-1:0]    entry_qid      [ORT_DEPTH];
  logic [2:0]           entry_slot     [ORT_DEPTH];
  logic                 entry_sequence [ORT_DEPTH];

  // lowest free entry
  logic             free_found;
  logic [ORT_W-1:0] free_tag;

  always_comb begin
    free_found = 1'b0;
    free_tag   = '0;
    for (int i = ORT_DEPTH - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_found = 1'b1;
        free_tag   = ORT_W'(i);
      end
    end
  end

  // One reservation is in the index pipeline at a time, so two reservations
  // of one queue never meet at the register file.
  logic              pipe_valid;
  logic [LQID_W-1:0] pipe_qid;
  logic [ORT_W-1:0]  pipe_tag;
  logic [63:0]       index_word;
  logic [RING_INDEX_W-1:0] index_mask;
  logic [RING_INDEX_W-1:0] ring_index;
  logic [RING_INDEX_W-1:0] next_index;

  assign reserve_ready = free_found && !pipe_valid && (!ar_valid || ar_taken_q);

  // masked on every read, as in the spill engine
  assign index_mask    = ~({RING_INDEX_W{1'b1}} << ring_log);
  assign ring_index    = index_word[RING_INDEX_W-1:0] & index_mask;
  assign next_index    = (ring_index + 1'b1) & index_mask;

  tqm_rf_64x64 u_read_index (
    .clk           (clk),
    .read_enable   (reserve_valid),
    .read_address  (reserve_qid),
    .read_data     (index_word),
    .write_enable  (sweep_valid || pipe_valid),
    .write_address (sweep_valid ? sweep_address : pipe_qid),
    .write_data    (sweep_valid ? 64'b0 : {{(64 - RING_INDEX_W){1'b0}}, next_index})
  );

  // table entries
  logic [ORT_W-1:0] return_tag;

  assign return_tag = r_tag_q[ORT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= '0;
      pipe_valid <= 1'b0;
    end else begin
      for (int i = 0; i < ORT_DEPTH; i++) begin
        if (reserve_valid && (free_tag == ORT_W'(i))) begin
          busy[i] <= 1'b1;
        end else if (r_valid_q && (return_tag == ORT_W'(i))) begin
          busy[i] <= 1'b0;
        end
      end
      pipe_valid <= reserve_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ORT_DEPTH; i++) begin
      if (reserve_valid && (free_tag == ORT_W'(i))) begin
        entry_qid[i]      <= reserve_qid;
        entry_slot[i]     <= reserve_slot;
        entry_sequence[i] <= reserve_sequence;
      end
    end
    pipe_qid <= reserve_qid;
    pipe_tag <= free_tag;
  end

  // read address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (pipe_valid) begin
      ar_valid <= 1'b1;
    end else if (ar_taken_q) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid) begin
      ar_tag   <= TAG_W'(pipe_tag);
      ar_qid   <= pipe_qid;
      ar_index <= ring_index;
    end
  end

  // returns, registered after the table lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= r_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid_q) begin
      return_qid      <= entry_qid[return_tag];
      return_slot     <= entry_slot[return_tag];
      return_sequence <= entry_sequence[return_tag];
      return_error    <= r_err_q;
    end
  end

endmodule
