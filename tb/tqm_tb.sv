`timescale 1ns/1ps
// Parma-TQM top-level testbench
module tqm_tb;
  import tqm_pkg::*;
  import tqm_bench_pkg::*;

  // register map
  localparam logic [11:0] REG_CTRL          = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_TARGET        = 12'h008;
  localparam logic [11:0] REG_INTERVAL      = 12'h00C;
  localparam logic [11:0] REG_RING_BASE_LO  = 12'h010;
  localparam logic [11:0] REG_RING_BASE_HI  = 12'h014;
  localparam logic [11:0] REG_RING_LOG      = 12'h018;
  localparam logic [11:0] REG_RING_CAPACITY = 12'h01C;
  localparam logic [11:0] REG_MARK_COUNT    = 12'h040;
  localparam logic [11:0] REG_TAIL_DROPS    = 12'h044;
  localparam logic [11:0] REG_SPILLS        = 12'h048;
  localparam logic [11:0] REG_REFILLS       = 12'h04C;
  localparam logic [11:0] REG_READ_ERRORS   = 12'h050;
  localparam logic [11:0] REG_WRITE_ERRORS  = 12'h054;

  localparam logic [AXI_ADDR_W-1:0] RING_BASE = 48'h0012_3400_0000;

  // clocks and resets
  real  core_period_ns;
  real  apb_period_ns = 10.0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic test_mode = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.25;
    end
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(apb_period_ns / 2.0) pclk = ~pclk;
  end

  // ports
  logic                   enq_valid = 0;
  logic                   enq_ready;
  logic [QID_W-1:0]       enq_qid = '0;
  logic [DESC_W-1:0]      enq_desc = '0;
  logic                   deq_req_valid = 0;
  logic                   deq_req_ready;
  logic [QID_W-1:0]       deq_req_qid = '0;
  logic                   deq_rsp_valid;
  logic                   deq_rsp_ready = 0;
  logic [DESC_W-1:0]      deq_rsp_desc;
  logic [QID_W-1:0]       deq_rsp_qid;
  logic                   deq_rsp_drop;
  logic                   deq_rsp_empty;
  logic                   axi_awvalid;
  logic                   axi_awready;
  logic [AXI_WID_W-1:0]   axi_awid;
  logic [AXI_ADDR_W-1:0]  axi_awaddr;
  logic                   axi_wvalid;
  logic                   axi_wready;
  logic [AXI_DATA_W-1:0]  axi_wdata;
  logic                   axi_bvalid;
  logic                   axi_bready;
  logic [AXI_WID_W-1:0]   axi_bid;
  logic [1:0]             axi_bresp;
  logic                   axi_arvalid;
  logic                   axi_arready;
  logic [AXI_RID_W-1:0]   axi_arid;
  logic [AXI_ADDR_W-1:0]  axi_araddr;
  logic                   axi_rvalid;
  logic                   axi_rready;
  logic [AXI_RID_W-1:0]   axi_rid;
  logic [AXI_DATA_W-1:0]  axi_rdata;
  logic [1:0]             axi_rresp;
  logic                   apb_psel = 0;
  logic                   apb_penable = 0;
  logic                   apb_pwrite = 0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  parma_tqm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_qid       (enq_qid),
    .enq_desc      (enq_desc),
    .deq_req_valid (deq_req_valid),
    .deq_req_ready (deq_req_ready),
    .deq_req_qid   (deq_req_qid),
    .deq_rsp_valid (deq_rsp_valid),
    .deq_rsp_ready (deq_rsp_ready),
    .deq_rsp_desc  (deq_rsp_desc),
    .deq_rsp_qid   (deq_rsp_qid),
    .deq_rsp_drop  (deq_rsp_drop),
    .deq_rsp_empty (deq_rsp_empty),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  tqm_host_memory host (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  tqm_scoreboard sb;
  string         test_name;
  longint        cycle = 0;
  longint        watchdog_cycles = 20000;

  // ---------------------------------------------------------------------------
  // Stimulus sources

  typedef enum int {ENQ_LIST, ENQ_RANDOM, ENQ_SWEEP} enq_mode_t;
  typedef enum int {DEQ_LIST, DEQ_PICK, DEQ_REFILL, DEQ_DRAIN, DEQ_SWEEP} deq_mode_t;
  typedef enum int {RSP_ON, RSP_OFF, RSP_RANDOM} rsp_mode_t;

  typedef struct {
    int                qid;
    logic [DESC_W-1:0] desc;
  } enq_item_t;

  enq_mode_t enq_mode = ENQ_LIST;
  deq_mode_t deq_mode = DEQ_LIST;
  rsp_mode_t rsp_mode = RSP_ON;
  int        rsp_percent = 50;

  enq_item_t enq_list [$];
  int        deq_list [$];

  // random enqueues
  int        enq_percent = 100;
  int        enq_slice = -1;
  bit        enq_sparse = 0;
  int        backlog_queues [$];
  int        backlog_one_in = 0;
  bit        backlog_alternate = 0;
  bit        backlog_turn = 0;
  bit        is_backlog [NUM_QUEUES];

  // sweep over every queue, slices interleaved
  int        sweep_index = 0;
  int        sweep_total = 0;

  // dequeue picking
  int        deq_percent = 100;
  int        deq_slice = -1;
  bit        pick_exclude [NUM_QUEUES];
  int        drain_next = 0;
  int        reads_by_queue [NUM_QUEUES];
  longint    read_issued_at [NUM_QUEUES];
  int        queue_of_read_id [1 << AXI_RID_W];
  int        read_order [NUM_QUEUES][$];
  longint    reads_out_of_order = 0;
  int        reordered_by_queue [NUM_QUEUES];

  // fixed round plan: a queue for each cycle of a 32-cycle round
  localparam int ROUND = 32;
  int        enq_plan [ROUND];
  int        deq_plan [ROUND];
  bit        plan_enq_on [NUM_QUEUES];
  bit        plan_deq_on [NUM_QUEUES];

  // transfers for exact cycles
  int        enq_at [longint];
  int        deq_at [longint];

  // current offers
  bit        enq_offered = 0;
  bit        deq_offered = 0;

  // ---------------------------------------------------------------------------
  // Statistics

  longint    enq_accepts = 0;
  longint    deq_accepts = 0;
  longint    responses = 0;
  longint    delivered_total = 0;
  longint    window_start = -1;
  longint    window_end = -1;
  longint    window_enq = 0;
  longint    window_enq_cycles [$];
  longint    last_window_start = -1;
  longint    last_window_end = -1;
  longint    window_delivered = 0;
  longint    window_r_beats = 0;
  longint    window_backlog_enq = 0;
  longint    window_spills [NUM_SLICES];
  longint    max_plain_latency = 0;
  longint    plain_latency_samples = 0;
  longint    last_rsp_handshake = -100;
  longint    rsp_ready_low_last = 0;
  longint    r_beats_back_to_back_same_slice = 0;
  bit        last_cycle_r_beat = 0;
  int        last_r_slice = 0;
  longint    dut_marks = 0;
  longint    window_empties = 0;
  longint    mark_cycle [$];
  int        mark_queue [$];
  bit        after_sweep = 0;
  int        reset_edges = 0;
  bit        first_reset_over = 0;
  bit        enable_set = 0;
  longint    enable_cleared_at = -1;

  // empty answers in turns over one slice
  int        turns_slice = -1;
  longint    turns_from = -1;
  longint    turns_misses = 0;
  longint    turns_first_miss = -1;

  // previous response, for the stability rule
  bit                last_rsp_stalled = 0;
  logic [DESC_W-1:0] last_rsp_desc;
  logic [QID_W-1:0]  last_rsp_qid;
  logic              last_rsp_drop;
  logic              last_rsp_empty;

  // ---------------------------------------------------------------------------
  // Queue selection

  function automatic int interleaved_queue(int index);
    int position;
    position = index % NUM_QUEUES;
    return ((position % NUM_SLICES) << LQID_W) | (position / NUM_SLICES);
  endfunction

  function automatic int random_queue(int slice);
    int qid;
    for (int attempt = 0; attempt < 64; attempt++) begin
      if (slice >= 0) begin
        qid = (slice << LQID_W) | $urandom_range(SLICE_QUEUES - 1);
      end else begin
        qid = $urandom_range(NUM_QUEUES - 1);
      end
      if (!is_backlog[qid]) begin
        return qid;
      end
    end
    return qid;
  endfunction

  // the next unclaimed entry is known to sit in the head window
  function automatic bit deliverable(int qid);
    int     index;
    entry_t entry;
    index = sb.claimed[qid];
    if (index >= sb.expected[qid].size()) begin
      return 0;
    end
    entry = sb.expected[qid][index];
    if (entry.refilled) begin
      return entry.refilled_at <= cycle - 8;
    end
    if (entry.spilled) begin
      return 0;
    end
    if (sb.deep[qid]) begin
      return entry.accepted <= cycle - 200;
    end
    return entry.accepted <= cycle - 3;
  endfunction

  function automatic bit has_unclaimed(int qid);
    int index;
    index = sb.claimed[qid];
    return index < sb.expected[qid].size();
  endfunction

  function automatic int pick_queue(int slice, bit use_exclusions);
    int first;
    int count;
    int qid;
    count = (slice >= 0) ? SLICE_QUEUES : NUM_QUEUES;
    first = $urandom_range(count - 1);
    for (int k = 0; k < count; k++) begin
      qid = (first + k) % count;
      if (slice >= 0) begin
        qid = (slice << LQID_W) | qid;
      end
      if (!(use_exclusions && pick_exclude[qid]) && deliverable(qid)) begin
        return qid;
      end
    end
    return -1;
  endfunction

  function automatic int pick_drain();
    int qid;
    qid = pick_queue(-1, 0);
    if (qid >= 0) begin
      return qid;
    end
    for (int k = 0; k < NUM_QUEUES; k++) begin
      qid = (drain_next + k) % NUM_QUEUES;
      if (has_unclaimed(qid) && sb.claimed[qid] < 2) begin
        drain_next = qid + 1;
        return qid;
      end
    end
    return -1;
  endfunction

  // Refill run: serve the slice with the most refilled entries waiting, and in it the queue
  // that is closest to having four free head places, so that as many queues as possible
  // stay ready for a refill in every slice.
  function automatic int pick_refill();
    int present [NUM_QUEUES];
    int slice_present [NUM_SLICES];
    int slice;
    int best;
    int best_score;
    int fallback;
    int score;
    int index;
    for (int qid = 0; qid < NUM_QUEUES; qid++) begin
      present[qid] = 0;
      index = sb.claimed[qid];
      while (index < sb.expected[qid].size() && sb.expected[qid][index].refilled
             && sb.expected[qid][index].refilled_at <= cycle - 8) begin
        present[qid]++;
        index++;
      end
    end
    slice = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_present[s] = 0;
      for (int q = 0; q < SLICE_QUEUES; q++) begin
        slice_present[s] += present[(s << LQID_W) | q];
      end
      if (slice_present[s] > slice_present[slice]) begin
        slice = s;
      end
    end
    best = -1;
    best_score = 1 << 30;
    fallback = -1;
    for (int q = 0; q < SLICE_QUEUES; q++) begin
      int qid;
      qid = (slice << LQID_W) | q;
      if (present[qid] > 0) begin
        score = present[qid] + BURST_ENTRIES * reads_by_queue[qid];
        if (score > BURST_ENTRIES && score < best_score) begin
          best = qid;
          best_score = score;
        end
        if (fallback < 0 || present[qid] > present[fallback]) begin
          fallback = qid;
        end
      end
    end
    if (best >= 0) begin
      return best;
    end
    if (fallback >= 0) begin
      return fallback;
    end
    drain_next = (drain_next + 1) % NUM_QUEUES;
    return interleaved_queue(drain_next);
  endfunction

  function automatic bit next_enqueue(output enq_item_t item);
    int offset;
    int qid;
    int slice;
    offset = int'(cycle % ROUND);
    if (enq_at.exists(cycle)) begin
      item.qid = enq_at[cycle];
      item.desc = make_descriptor(item.qid);
      enq_at.delete(cycle);
      return 1;
    end
    if (enq_plan[offset] >= 0 && plan_enq_on[enq_plan[offset]]) begin
      item.qid = enq_plan[offset];
      item.desc = make_descriptor(item.qid);
      return 1;
    end
    if (enq_list.size() > 0) begin
      item = enq_list.pop_front();
      return 1;
    end
    case (enq_mode)
      ENQ_RANDOM: begin
        if ($urandom_range(99) >= enq_percent) begin
          return 0;
        end
        if (backlog_queues.size() > 0 && backlog_alternate) begin
          backlog_turn = !backlog_turn;
          qid = backlog_turn ? backlog_queues[$urandom_range(backlog_queues.size() - 1)] : random_queue(enq_slice);
        end else if (backlog_queues.size() > 0 && backlog_one_in > 0 && $urandom_range(backlog_one_in - 1) == 0) begin
          qid = backlog_queues[$urandom_range(backlog_queues.size() - 1)];
        end else begin
          qid = random_queue(enq_slice);
          if (enq_sparse) begin
            slice = qid >> LQID_W;
            if (cycle - sb.last_enqueue[slice] < 4) begin
              return 0;
            end
          end
        end
        item.qid = qid;
        item.desc = make_descriptor(qid);
        return 1;
      end
      ENQ_SWEEP: begin
        if (sweep_index >= sweep_total) begin
          return 0;
        end
        item.qid = interleaved_queue(sweep_index);
        item.desc = make_descriptor(item.qid);
        sweep_index++;
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  function automatic int next_dequeue();
    int offset;
    int qid;
    offset = int'(cycle % ROUND);
    if (deq_at.exists(cycle)) begin
      qid = deq_at[cycle];
      deq_at.delete(cycle);
      return qid;
    end
    if (deq_plan[offset] >= 0 && plan_deq_on[deq_plan[offset]]) begin
      return deq_plan[offset];
    end
    if (deq_list.size() > 0) begin
      return deq_list.pop_front();
    end
    if ($urandom_range(99) >= deq_percent) begin
      return -1;
    end
    case (deq_mode)
      DEQ_PICK:   return pick_queue(deq_slice, 1);
      DEQ_REFILL: return pick_refill();
      DEQ_DRAIN:  return pick_drain();
      DEQ_SWEEP: begin
        if (sweep_index >= sweep_total) begin
          return -1;
        end
        qid = interleaved_queue(sweep_index);
        sweep_index++;
        return qid;
      end
      default:    return -1;
    endcase
  endfunction

  function automatic bit in_window();
    return window_start >= 0 && cycle >= window_start && cycle < window_end;
  endfunction

  // ---------------------------------------------------------------------------
  // Drivers and port monitor, one process so that every decision sees one order

  always @(posedge clk) begin
    enq_item_t item;
    int        qid;
    int        rid;
    int        index;
    longint    accepted;
    bit        plain;
    now_cycle = cycle;

    // enqueue
    if (enq_valid && enq_ready) begin
      if (rst_n) begin
        sb.enqueue(int'(enq_qid), enq_desc, cycle);
        enq_accepts++;
        if (in_window()) begin
          window_enq++;
          window_enq_cycles.push_back(cycle);
          if (is_backlog[enq_qid]) begin
            window_backlog_enq++;
          end
        end
      end
      enq_offered = 0;
    end

    // dequeue request
    if (deq_req_valid && deq_req_ready) begin
      if (rst_n) begin
        sb.request(int'(deq_req_qid), cycle);
        sb.claimed[deq_req_qid]++;
        deq_accepts++;
      end
      deq_offered = 0;
    end

    // dequeue response
    if (rst_n && last_rsp_stalled) begin
      if (!deq_rsp_valid || deq_rsp_desc != last_rsp_desc || deq_rsp_qid != last_rsp_qid
          || deq_rsp_drop != last_rsp_drop || deq_rsp_empty != last_rsp_empty) begin
        report_error("dequeue response changed or withdrawn while deq_rsp_ready was low");
      end
    end
    if (!deq_rsp_ready) begin
      rsp_ready_low_last = cycle;
    end
    last_rsp_stalled = rst_n && deq_rsp_valid && !deq_rsp_ready;
    last_rsp_desc = deq_rsp_desc;
    last_rsp_qid = deq_rsp_qid;
    last_rsp_drop = deq_rsp_drop;
    last_rsp_empty = deq_rsp_empty;
    if (rst_n && deq_rsp_valid) begin
      if (sb.requests.size() == 0) begin
        report_error("deq_rsp_valid without an outstanding request");
      end else begin
        accepted = sb.requests[0].accepted;
        if (cycle < accepted + RESPONSE_LATENCY) begin
          report_error($sformatf("response of the request of cycle %0d offered after %0d cycles", accepted, cycle - accepted));
        end
      end
    end
    if (rst_n && deq_rsp_valid && deq_rsp_ready && sb.requests.size() > 0) begin
      accepted = sb.requests[0].accepted;
      plain = (rsp_ready_low_last < accepted) && (last_rsp_handshake < accepted + RESPONSE_LATENCY);
      if (plain) begin
        plain_latency_samples++;
        if (cycle - accepted > max_plain_latency) begin
          max_plain_latency = cycle - accepted;
        end
        if (cycle != accepted + RESPONSE_LATENCY) begin
          report_error($sformatf("dequeue of cycle %0d answered after %0d cycles without contention", accepted, cycle - accepted));
        end
      end
      if (deq_rsp_drop && !deq_rsp_empty) begin
        dut_marks++;
        mark_cycle.push_back(accepted);
        mark_queue.push_back(int'(deq_rsp_qid));
      end
      if (deq_rsp_empty) begin
        if (in_window()) begin
          window_empties++;
        end
        qid = int'(deq_rsp_qid);
        if (turns_slice >= 0 && accepted >= turns_from && (qid >> LQID_W) == turns_slice
            && sb.expected[qid].size() > 0 && sb.expected[qid][0].accepted <= accepted - SLICE_QUEUES) begin
          turns_misses++;
          if (turns_first_miss < 0) begin
            turns_first_miss = accepted;
          end
        end
      end
      sb.response(int'(deq_rsp_qid), deq_rsp_desc, deq_rsp_drop, deq_rsp_empty, cycle);
      responses++;
      if (!deq_rsp_empty) begin
        delivered_total++;
        if (in_window()) begin
          window_delivered++;
        end
      end
      last_rsp_handshake = cycle;
    end

    // nothing is accepted once the reset has reached the ports
    if (!rst_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
      first_reset_over = 1;
    end
    if (first_reset_over && reset_edges > 3 && (enq_ready || deq_req_ready || deq_rsp_valid)) begin
      report_error("a handshake output is high more than three edges into the core reset");
    end

    // readies after the sweep
    if (rst_n && deq_req_ready) begin
      after_sweep = 1;
    end
    if (rst_n && after_sweep && !deq_req_ready && cycle - rsp_ready_low_last > 16) begin
      report_error("deq_req_ready low although deq_rsp_ready has been high for 16 cycles");
    end
    if (rst_n && enq_ready && enable_cleared_at >= 0 && cycle > enable_cleared_at + 16) begin
      report_error("enq_ready high while CTRL.enable is clear");
    end

    // spill bursts per slice in the window
    if (rst_n && axi_awvalid && axi_awready && in_window()) begin
      window_spills[axi_awid]++;
    end

    // reads per queue, from the AXI port
    if (rst_n && axi_arvalid && axi_arready) begin
      int ring_index;
      if (host.decode(axi_araddr, qid, ring_index)) begin
        reads_by_queue[qid]++;
        read_issued_at[qid] = cycle;
        queue_of_read_id[axi_arid] = qid;
        read_order[qid].push_back(int'(axi_arid));

      end
    end
    if (rst_n && axi_rvalid && axi_rready) begin
      rid = int'(axi_rid);

      qid = queue_of_read_id[rid];
      reads_by_queue[qid]--;
      foreach (read_order[qid][k]) begin
        if (read_order[qid][k] == rid) begin
          if (k > 0) begin
            reads_out_of_order++;
            reordered_by_queue[qid]++;
          end
          read_order[qid].delete(k);
          break;
        end
      end
      if (last_cycle_r_beat && last_r_slice == (rid >> TAG_W)) begin
        r_beats_back_to_back_same_slice++;
      end
      last_cycle_r_beat = 1;
      last_r_slice = rid >> TAG_W;
      if (in_window()) begin
        window_r_beats++;

      end
    end else begin
      last_cycle_r_beat = 0;
    end

    // watchdog
    if (cycle >= watchdog_cycles) begin
      report_error($sformatf("watchdog: run %s still going at cycle %0d", test_name, cycle));
      finish_run();
    end

    cycle++;

    // next offers
    if (!enq_offered && next_enqueue(item)) begin
      enq_offered = 1;
      enq_qid <= QID_W'(item.qid);
      enq_desc <= item.desc;
    end
    enq_valid <= enq_offered;
    if (!deq_offered) begin
      qid = next_dequeue();
      if (qid >= 0) begin
        deq_offered = 1;
        deq_req_qid <= QID_W'(qid);
      end
    end
    deq_req_valid <= deq_offered;
    case (rsp_mode)
      RSP_ON:  deq_rsp_ready <= 1;
      RSP_OFF: deq_rsp_ready <= 0;
      default: deq_rsp_ready <= ($urandom_range(99) < rsp_percent);
    endcase
  end

  // a core reset loses every queue and every outstanding transfer
  always @(negedge rst_n) begin
    sb.reset();
    after_sweep = 0;
    enable_set = 0;
    enable_cleared_at = -1;
    last_rsp_stalled = 0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reads_by_queue[q] = 0;
      read_order[q].delete();
    end
  end

  // ---------------------------------------------------------------------------
  // APB master

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed);
    int waited;
    completed = 0;
    error = 0;
    read_data = '0;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (apb_pready) begin
        completed = 1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 200) begin
        report_error($sformatf("APB access to %h never ended", addr));
        break;
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] read_data;
    bit error;
    bit completed;
    if (addr == REG_CTRL && data[0]) begin
      enable_cleared_at = -1;
    end
    apb_transfer(1, addr, data, read_data, error, completed);
    if (completed && error != expect_error) begin
      report_error($sformatf("APB write of %h to %h ended with pslverr %0d, expected %0d", data, addr, error, expect_error));
    end
    if (completed && !error && addr == REG_CTRL) begin
      enable_set = data[0];
      if (!data[0]) begin
        enable_cleared_at = cycle;
      end
    end

    // the host memory decodes with the geometry that the block took
    if (completed && !error) begin
      case (addr)
        REG_RING_BASE_LO: host.ring_base[31:0] = {data[31:6], 6'd0};
        REG_RING_BASE_HI: host.ring_base[47:32] = data[15:0];
        REG_RING_LOG:     host.ring_log = int'(data[3:0]);
        default: ;
      endcase
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit completed;
    apb_transfer(0, addr, '0, data, error, completed);
    if (completed && error != expect_error) begin
      report_error($sformatf("APB read of %h ended with pslverr %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data != value) begin
      report_error($sformatf("%s: register %h reads %0d (%h), expected %0d", what, addr, data, data, value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Common steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // a side access started with fork ... join_none sets side_done when it ends
  bit side_done = 0;

  task automatic wait_side_done();
    while (!side_done) begin
      @(posedge pclk);
    end
  endtask

  task automatic wait_ready(output longint cycles_to_ready);
    longint start;
    start = cycle;
    while (!(rst_n && deq_req_ready)) begin
      @(posedge clk);
      if (cycle - start > 1000) begin
        report_error("deq_req_ready never rose after reset");
        finish_run();
      end
    end
    cycles_to_ready = cycle - start;
  endtask

  task automatic start_up();
    longint cycles_to_ready;
    sb = new();
    host.scoreboard = sb;
    for (int k = 0; k < ROUND; k++) begin
      enq_plan[k] = -1;
      deq_plan[k] = -1;
    end
    rst_n = 0;
    presetn = 0;
    repeat (6) @(posedge pclk);
    #0.37 presetn = 1;
    @(posedge pclk);
    #1.13 rst_n = 1;
    wait_ready(cycles_to_ready);
    sb.clear_statistics();
    host.clear_statistics();
  endtask

  task automatic configure(logic [31:0] target, logic [31:0] interval, int ring_log, int capacity);
    apb_write(REG_TARGET, target);
    apb_write(REG_INTERVAL, interval);
    apb_write(REG_RING_BASE_LO, RING_BASE[31:0]);
    apb_write(REG_RING_BASE_HI, 32'(RING_BASE[47:32]));
    apb_write(REG_RING_CAPACITY, 32'd1);
    apb_write(REG_RING_LOG, ring_log);
    apb_write(REG_RING_CAPACITY, capacity);
    apb_write(REG_CTRL, 32'd1);
    sb.target = target;
    sb.interval = interval;
    host.ring_base = RING_BASE;
    host.ring_log = ring_log;
    wait_cycles(16);
  endtask

  task automatic wait_until_answered(int limit);
    longint start;
    start = cycle;
    while ((enable_set && (enq_offered || enq_list.size() > 0)) || deq_offered || deq_list.size() > 0 || sb.requests.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("transfers still waiting after %0d cycles", limit));
        return;
      end
    end
  endtask

  function automatic void report_queues();
    int shown;
    entry_t entry;
    shown = 0;
    $display("INFO AXI outstanding: %0d reads, %0d writes", host.total_reads_outstanding(), host.total_writes_outstanding());
    for (int q = 0; q < NUM_QUEUES && shown < 8; q++) begin
      if (sb.expected[q].size() > 0) begin
        entry = sb.expected[q][0];
        $display("INFO queue %0d: %0d entries, %0d claimed, %0d reads out, oldest accepted %0d spilled %0d refilled %0d",
                 q, sb.expected[q].size(), sb.claimed[q], reads_by_queue[q], entry.accepted, entry.spilled, entry.refilled);
        shown++;
      end
    end
  endfunction

  // dequeue every entry that the scoreboard expects, retrying empty answers
  task automatic drain(int limit);
    longint start;
    start = cycle;
    enq_mode = ENQ_LIST;
    deq_mode = DEQ_DRAIN;
    deq_percent = 100;
    rsp_mode = RSP_ON;
    while (sb.outstanding_entries() > 0 || sb.requests.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("drain: %0d entries never delivered", sb.outstanding_entries()));
        report_queues();
        break;
      end
    end
    deq_mode = DEQ_LIST;
    wait_until_answered(200);
  endtask

  task automatic wait_axi_quiet(int limit);
    longint start;
    start = cycle;
    while (host.total_reads_outstanding() > 0 || host.total_writes_outstanding() > 0 || axi_awvalid || axi_wvalid || axi_arvalid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error("AXI traffic still outstanding");
        return;
      end
    end
  endtask

  // counters against the events seen at the ports
  task automatic check_counters(bit check_marks);
    logic [31:0] value;
    wait_axi_quiet(4000);
    wait_cycles(64);
    apb_read(REG_SPILLS, value);
    if (value != 32'(host.b_count)) begin
      report_error($sformatf("SPILL_COUNT %0d, write responses %0d", value, host.b_count));
    end
    apb_expect(REG_REFILLS, 32'(host.r_count), "REFILL_COUNT");
    apb_expect(REG_READ_ERRORS, 32'(host.r_error_count), "READ_ERROR_COUNT");
    apb_expect(REG_WRITE_ERRORS, 32'(host.b_error_count), "WRITE_ERROR_COUNT");
    apb_expect(REG_TAIL_DROPS, 32'(sb.tail_drops), "TAIL_DROP_COUNT");
    if (check_marks) begin
      if (sb.unchecked_drops != 0) begin
        report_error($sformatf("%0d drop decisions could not be checked", sb.unchecked_drops));
      end
      apb_expect(REG_MARK_COUNT, 32'(sb.model_marks), "MARK_COUNT");
    end
    apb_read(REG_STATUS, value);
    if (value[1:0] != 2'b11) begin
      report_error($sformatf("STATUS %b after the queues drained, expected sweep done and idle", value[1:0]));
    end
  endtask

  function automatic void print_figure(string name, real value);
    $display("FIGURE %s %0.1f", name, value);
  endfunction

  function automatic void finish_run();
    $display("INFO run %s: %0d cycles, %0d enqueues, %0d dequeues, %0d delivered, %0d empty, %0d marks",
             test_name, cycle, enq_accepts, deq_accepts, delivered_total, sb.empties, dut_marks);
    $display("INFO drop marks left unchecked: %0d with CoDel state open, %0d while a fault flag settled",
             sb.unchecked_drops, sb.unchecked_fault_drops);
    $display("INFO AXI: %0d writes (%0d failed), %0d reads (%0d failed)",
             host.b_count, host.b_error_count, host.r_count, host.r_error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void start_window(longint length);
    window_start = cycle + 1;
    window_end = cycle + 1 + length;
    window_enq = 0;
    window_enq_cycles.delete();
    window_delivered = 0;
    window_r_beats = 0;
    window_backlog_enq = 0;
    window_empties = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      window_spills[s] = 0;
    end
  endfunction

  // the fewest enqueues that any span of length cycles inside the last window took
  function automatic longint worst_span(longint length);
    longint worst;
    int     first;
    int     last;
    worst = length;
    first = 0;
    last = 0;
    for (longint at = last_window_start; at + length <= last_window_end; at++) begin
      while (first < window_enq_cycles.size() && window_enq_cycles[first] < at) begin
        first++;
      end
      while (last < window_enq_cycles.size() && window_enq_cycles[last] < at + length) begin
        last++;
      end
      if (last - first < worst) begin
        worst = last - first;
      end
    end
    return worst;
  endfunction

  // the counts are read two cycles after the window, once the monitor has seen its last edge
  task automatic run_window(longint length);
    start_window(length);
    wait_cycles(int'(length) + 2);
    last_window_start = window_start;
    last_window_end = window_end;
    window_start = -1;
  endtask

  task automatic set_backlog(int queues []);
    backlog_queues.delete();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      is_backlog[q] = 0;
      pick_exclude[q] = 0;
    end
    foreach (queues[k]) begin
      backlog_queues.push_back(queues[k]);
      is_backlog[queues[k]] = 1;
      pick_exclude[queues[k]] = 1;
    end
  endtask

  task automatic offer_enqueues(int qid, int count, int spacing);
    enq_item_t item;
    for (int k = 0; k < count; k++) begin
      item.qid = qid;
      item.desc = make_descriptor(qid);
      enq_list.push_back(item);
      if (spacing > 1) begin
        wait_cycles(spacing);
      end
    end
  endtask

  task automatic offer_dequeues(int qid, int count, int spacing);
    for (int k = 0; k < count; k++) begin
      deq_list.push_back(qid);
      if (spacing > 1) begin
        wait_cycles(spacing);
      end
    end
  endtask

  task automatic wait_enqueues_taken(int limit);
    longint start;
    start = cycle;
    while (enq_offered || enq_list.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error("enqueues not accepted in time");
        return;
      end
    end
  endtask

  task automatic wait_spills(int limit);
    longint start;
    start = cycle;
    wait_cycles(32);
    while (host.total_writes_outstanding() > 0 || axi_awvalid || axi_wvalid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error("spill writes still outstanding");
        return;
      end
    end
  endtask

  `include "tqm_tb_tests.svh"

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      is_backlog[q] = 0;
      pick_exclude[q] = 0;
      plan_enq_on[q] = 0;
      plan_deq_on[q] = 0;
      reads_by_queue[q] = 0;
      read_issued_at[q] = -1;
      reordered_by_queue[q] = 0;
    end
    for (int i = 0; i < (1 << AXI_RID_W); i++) begin
      queue_of_read_id[i] = 0;
    end
    sb = new();
    host.scoreboard = sb;
    case (test_name)
      "workload":     run_workload();
      "refill":       run_refill();
      "latency":      run_latency();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "errors":       run_errors();
      "backpressure": run_backpressure();
      "codel":        run_codel();
      "spill":        run_spill();
      "reorder":      run_reorder();
      "regs":         run_regs();
      "single_slice": run_single_slice();
      "codel_short":  run_codel_short();
      "refill_short": run_refill_short();
      "single_slice_heads": run_single_slice_heads();
      "single_slice_long":  run_single_slice_long();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // a stopped clock still ends the run
  initial begin
    #2ms;
    report_error("watchdog: simulated time limit");
    finish_run();
  end

endmodule
