// Runs of the Parma-TQM testbench, included in tqm_tb

  // ---------------------------------------------------------------------------
  // Sustained workload: one enqueue and one dequeue of a non-empty queue every cycle, all
  // slices. Finding 5 of the design review: one backlogged queue takes a share of the
  // enqueues and spills at the stated write latency (under 100 cycles).

  task automatic run_workload();
    longint window_length;
    window_length = 3000;
    watchdog_cycles = 12000;
    start_up();
    configure(TARGET_RESET, INTERVAL_RESET, 12, 4096);
    host.read_latency = 20;
    host.read_jitter = 30;
    host.write_latency = 40;
    host.write_jitter = 50;

    // warm-up with enqueues only, then both ports
    set_backlog('{77});
    backlog_one_in = 32;
    enq_mode = ENQ_RANDOM;
    wait_cycles(512);
    deq_mode = DEQ_PICK;
    wait_cycles(500);

    $display("FIGURE window_start_ns %0.1f", $realtime);
    run_window(window_length);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    print_figure("enq_per_kcycle", 1000.0 * window_enq / window_length);
    print_figure("deq_per_kcycle", 1000.0 * window_delivered / window_length);

    set_backlog('{});
    drain(6000);
    check_counters(1);
  endtask

  // ---------------------------------------------------------------------------
  // Refill capacity: every ring full and every head window empty, then dequeues every cycle
  // against a host whose read round trip per ID is exactly 800 cycles.

  bit pair_expected [NUM_QUEUES];

  // no read outstanding and none issued for 100 cycles
  task automatic wait_reads_settled(int limit);
    longint start;
    start = cycle;
    while (host.total_reads_outstanding() > 0 || axi_arvalid || host.cycle - host.last_ar < 100) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error("refill: reads never settled");
        return;
      end
    end
  endtask

  task automatic run_refill();
    int     ring_bursts;
    int     per_queue;
    int     ort;
    int     paired;
    watchdog_cycles = 60000;

    // an odd number of reads per queue, so that a read left unaccounted shows in STATUS.idle
    ring_bursts = 7;
    per_queue = WINDOW_SLOTS + ring_bursts * BURST_ENTRIES;
    start_up();
    configure(TARGET_RESET, INTERVAL_RESET, 3, ring_bursts);
    host.write_latency = 40;
    host.hold_ar = 1;

    // eight head places and a full ring for every queue
    sweep_index = 0;
    sweep_total = NUM_QUEUES * per_queue;
    enq_mode = ENQ_SWEEP;
    while (sweep_index < sweep_total || enq_offered) begin
      wait_cycles(64);
    end
    enq_mode = ENQ_LIST;
    wait_spills(2000);
    if (host.b_count != NUM_QUEUES * ring_bursts) begin
      report_error($sformatf("refill set-up: %0d bursts spilled, expected %0d", host.b_count, NUM_QUEUES * ring_bursts));
    end

    // empty the head windows while the reads wait at the port
    sweep_index = 0;
    sweep_total = NUM_QUEUES * WINDOW_SLOTS;
    deq_mode = DEQ_SWEEP;
    while (sweep_index < sweep_total || deq_offered) begin
      wait_cycles(64);
    end
    deq_mode = DEQ_LIST;
    wait_until_answered(500);
    if (sb.delivered != NUM_QUEUES * WINDOW_SLOTS) begin
      report_error($sformatf("refill set-up: %0d head entries delivered, expected %0d", sb.delivered, NUM_QUEUES * WINDOW_SLOTS));
    end

    // release the reads and measure round trips 2 to 9
    host.periodic = 1;
    host.round_trip = 800;
    host.first_latency = 760;
    host.hold_ar = 0;
    deq_mode = DEQ_REFILL;
    wait_cycles(800);
    run_window(8 * 800);

    ort = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (host.max_reads_outstanding[s] > ort) begin
        ort = host.max_reads_outstanding[s];
      end
    end
    print_figure("refill_per_kcycle", 1000.0 * BURST_ENTRIES * window_r_beats / (8 * 800));
    $display("FIGURE ort_entries %0d", ort);
    $display("INFO %0d reads issued after their ID's return was due, %0d cycles of read data slip",
             host.late_issues, host.read_slip);
    for (int s = 0; s < NUM_SLICES; s++) begin
      $display("INFO slice %0d: at most %0d reads outstanding, %0d read IDs used", s,
               host.max_reads_outstanding[s], host.read_ids_seen[s]);
    end

    // Each queue is dequeued eight times in a row, so that two reads of it are out at once,
    // and the host returns the younger one first. A queue with two bursts left in its ring
    // must see that order.
    host.periodic = 0;
    host.read_latency = 80;
    host.younger_first = 1;
    deq_mode = DEQ_LIST;
    wait_reads_settled(3000);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      int unread;
      unread = 0;
      foreach (sb.expected[q][k]) begin
        if (sb.expected[q][k].spilled && !sb.expected[q][k].refilled) begin
          unread++;
        end
      end
      pair_expected[q] = unread >= 2 * BURST_ENTRIES;
      reordered_by_queue[q] = 0;
    end
    for (int k = 0; k < NUM_QUEUES; k++) begin
      for (int d = 0; d < WINDOW_SLOTS; d++) begin
        deq_list.push_back(interleaved_queue(k));
      end
    end
    while (deq_list.size() > 0) begin
      wait_cycles(64);
    end
    wait_until_answered(500);

    // The rest of every ring is read back with short, reordered read latencies while three
    // more entries per queue arrive behind the ring and are moved to the head once it runs
    // empty.
    host.read_latency = 20;
    host.read_jitter = 40;
    sweep_index = 0;
    sweep_total = NUM_QUEUES * 3;
    enq_mode = ENQ_SWEEP;
    deq_mode = DEQ_DRAIN;
    while (sweep_index < sweep_total || enq_offered) begin
      wait_cycles(64);
    end
    drain(20000);
    paired = 0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (pair_expected[q] && reordered_by_queue[q] == 0) begin
        report_error($sformatf("refill: queue %0d never had a read overtaken by a younger one", q));
      end
      paired += int'(pair_expected[q]);
    end
    $display("INFO %0d queues had a read overtaken by a younger read of the same queue", paired);
    check_counters(1);
  endtask

  // ---------------------------------------------------------------------------
  // Latency and visibility: sparse traffic, every dequeue meets no contention, and an
  // entry enqueued in cycle a must be delivered by a dequeue of cycle a + 2 or later.

  task automatic run_latency();
    longint base;
    int     qid;
    watchdog_cycles = 16000;
    start_up();
    configure(TARGET_RESET, INTERVAL_RESET, 12, 4096);
    sb.strict_empty = 1;

    // enqueue and dequeue of one queue in cycles a, a + 1 and a + 2
    base = cycle + 20;
    for (int k = 0; k < 16; k++) begin
      qid = interleaved_queue(k * 37);
      enq_at[base + 8 * k] = qid;
      deq_at[base + 8 * k] = qid;
      deq_at[base + 8 * k + 1] = qid;
      deq_at[base + 8 * k + 2] = qid;
      deq_at[base + 8 * k + 3] = qid;
    end
    wait_cycles(200);
    wait_until_answered(200);
    if (sb.outstanding_entries() != 0) begin
      report_error("visibility cases left entries behind");
    end

    // back-to-back dequeues of one queue in every slice
    base = cycle + 8;
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        enq_at[base + 8 * k + s] = (s << LQID_W) | 60;
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int k = 0; k < 7; k++) begin
        deq_at[base + 80 + 8 * s + k] = (s << LQID_W) | 60;
      end
    end
    wait_cycles(200);
    wait_until_answered(200);
    if (sb.outstanding_entries() != 0) begin
      report_error("back-to-back dequeues left entries behind");
    end

    // sparse random traffic, dequeues of random queues included
    enq_mode = ENQ_RANDOM;
    enq_percent = 30;
    enq_sparse = 1;
    deq_mode = DEQ_PICK;
    deq_percent = 40;
    for (int k = 0; k < 60; k++) begin
      wait_cycles(50);
      deq_list.push_back($urandom_range(NUM_QUEUES - 1));
    end
    enq_mode = ENQ_LIST;
    drain(2000);
    walk_head_places();
    $display("FIGURE deq_latency_cycles %0d", max_plain_latency);
    probe_south_outputs(32);
    if (plain_latency_samples < 100) begin
      report_error($sformatf("only %0d dequeues without contention", plain_latency_samples));
    end
    check_counters(1);
  endtask

  // Every head place of every queue delivers the entry written to it and then, once the
  // read pointer has moved past, answers empty while the queue holds nothing. Eight rounds
  // of one enqueue and two dequeues per queue walk the read pointer once around.
  task automatic walk_head_places();
    longint base;
    longint empties_before;
    int     qid;
    empties_before = sb.empties;
    base = cycle + 16;
    for (int n = 0; n < WINDOW_SLOTS; n++) begin
      for (int k = 0; k < NUM_QUEUES; k++) begin
        qid = interleaved_queue(k);
        enq_at[base + 2 * NUM_QUEUES * n + k] = qid;
        deq_at[base + 2 * NUM_QUEUES * n + k + 8] = qid;
        deq_at[base + 2 * NUM_QUEUES * n + NUM_QUEUES + k + 8] = qid;
      end
    end
    while (enq_at.size() > 0 || deq_at.size() > 0) begin
      @(posedge clk);
      if (enq_valid && !enq_ready || deq_req_valid && !deq_req_ready) begin
        report_error("head place walk: a transfer was not accepted in its cycle");
      end
      if (cycle > base + 2 * NUM_QUEUES * WINDOW_SLOTS + 16) begin
        report_error("head place walk: transfers left unsent");
        enq_at.delete();
        deq_at.delete();
      end
    end
    wait_until_answered(100);
    if (sb.empties - empties_before != WINDOW_SLOTS * NUM_QUEUES) begin
      report_error($sformatf("head place walk: %0d empty answers, expected %0d",
                             sb.empties - empties_before, WINDOW_SLOTS * NUM_QUEUES));
    end
  endtask

  // South-edge outputs come from flip-flops, so inputs changed within a cycle must not
  // move them. The inputs are put back before the edge, so nothing is transferred.
  task automatic probe_south_outputs(int cycles);
    logic [DESC_W+QID_W+4:0] sampled;
    logic                    saved_ready;
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk);
      #(core_period_ns / 4.0);
      saved_ready = deq_rsp_ready;
      sampled = {enq_ready, deq_req_ready, deq_rsp_valid, deq_rsp_desc, deq_rsp_qid, deq_rsp_drop, deq_rsp_empty};
      enq_valid = 1;
      enq_qid = QID_W'($urandom());
      enq_desc = {$urandom(), $urandom(), $urandom()};
      deq_req_valid = 1;
      deq_req_qid = QID_W'($urandom());
      deq_rsp_ready = !saved_ready;
      #(core_period_ns / 4.0);
      if ({enq_ready, deq_req_ready, deq_rsp_valid, deq_rsp_desc, deq_rsp_qid, deq_rsp_drop, deq_rsp_empty} != sampled) begin
        report_error("a south-edge output changed within a cycle when the inputs changed");
      end
      enq_valid = 0;
      deq_req_valid = 0;
      deq_rsp_ready = saved_ready;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset in mid-traffic

  logic [2:0] handshake_outputs;
  int         fall_edge [3];

  task automatic run_reset_core();
    longint      start;
    longint      cycles_to_ready;
    int          edges;
    logic [31:0] read_data;
    bit          error;
    bit          completed;
    bit          cut_error;
    bit          cut_completed;
    longint      accepted_at_reset;
    longint      delivered_at_reset;
    watchdog_cycles = 20000;
    start_up();
    configure(32'd1234, 32'd5000, 6, 16);
    host.read_latency = 150;
    host.write_latency = 90;

    // traffic with spills and refills outstanding, and entries in tails in every slice
    set_backlog('{3, 70, 150, 200, 290, 333, 420, 470});
    backlog_one_in = 3;
    enq_mode = ENQ_RANDOM;
    wait_cycles(400);

    // Every queue gets nine entries and one dequeue, so that its ninth entry is moved
    // from the tail and each of its tail pointers is away from zero when the reset falls.
    // Random picks leave these queues alone until then.
    enq_mode = ENQ_LIST;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      pick_exclude[q] = 1;
    end
    for (int k = 0; k <= WINDOW_SLOTS; k++) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        offer_enqueues(interleaved_queue(q), 1, 1);
      end
    end
    wait_enqueues_taken(6000);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      deq_list.push_back(interleaved_queue(q));
    end
    wait_until_answered(1000);
    enq_mode = ENQ_RANDOM;

    deq_mode = DEQ_PICK;
    deq_list.push_back(3);
    deq_list.push_back(70);
    start = cycle;
    while (!(host.total_reads_outstanding() > 0 && host.total_writes_outstanding() > 0)) begin
      wait_cycles(1);
      deq_list.push_back(backlog_queues[$urandom_range(backlog_queues.size() - 1)]);
      if (cycle - start > 3000) begin
        report_error("reset_core: no read and write outstanding together");
        break;
      end
    end

    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (sb.expected[q].size() < WINDOW_SLOTS) begin
        report_error($sformatf("reset_core: queue %0d holds %0d entries at the reset, expected at least %0d",
                               q, sb.expected[q].size(), WINDOW_SLOTS));
      end
    end

    // an APB write in progress when the reset falls ends with PSLVERR
    side_done = 0;
    fork
      begin
        apb_transfer(1, REG_INTERVAL, 32'd7777, read_data, cut_error, cut_completed);
        side_done = 1;
      end
    join_none
    repeat (2) @(posedge pclk);
    @(posedge clk);
    #0.4;
    rst_n = 0;
    #0.05;
    if (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready) begin
      report_error("AXI valids and readies did not fall with rst_n");
    end
    handshake_outputs = {enq_ready, deq_req_ready, deq_rsp_valid};
    for (int k = 0; k < 3; k++) begin
      fall_edge[k] = handshake_outputs[k] ? -1 : 0;
    end
    if (!enq_ready || !deq_req_ready) begin
      report_error("reset_core: enq_ready or deq_req_ready was already low when rst_n fell");
    end

    // handshake outputs fall on the third edge, and only on an edge
    for (edges = 1; edges <= 5; edges++) begin
      @(posedge clk);
      #0.05;
      handshake_outputs = {enq_ready, deq_req_ready, deq_rsp_valid};
      #(core_period_ns - 0.1);
      if ({enq_ready, deq_req_ready, deq_rsp_valid} != handshake_outputs) begin
        report_error("a handshake output changed between clock edges in the core reset");
      end
      for (int k = 0; k < 3; k++) begin
        if (fall_edge[k] < 0 && !handshake_outputs[k]) begin
          fall_edge[k] = edges;
        end
      end
      if (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready) begin
        report_error("AXI valids or readies high during the core reset");
      end
    end
    if (fall_edge[2] != 3) begin
      report_error($sformatf("enq_ready fell on edge %0d after rst_n, expected the third", fall_edge[2]));
    end
    if (fall_edge[1] != 3) begin
      report_error($sformatf("deq_req_ready fell on edge %0d after rst_n, expected the third", fall_edge[1]));
    end
    if (fall_edge[0] > 0 && fall_edge[0] != 3) begin
      report_error($sformatf("deq_rsp_valid fell on edge %0d after rst_n, expected the third", fall_edge[0]));
    end
    if (fall_edge[0] < 0) begin
      report_error("deq_rsp_valid stayed high in the core reset");
    end
    $display("INFO reset fall edges: enq_ready %0d, deq_req_ready %0d, deq_rsp_valid %0d",
             fall_edge[2], fall_edge[1], fall_edge[0]);

    // stop the sources; offers stay up to test the first cycle after reset
    enq_mode = ENQ_LIST;
    deq_mode = DEQ_LIST;
    set_backlog('{});
    enq_list.delete();
    deq_list.delete();
    wait_side_done();
    if (cut_completed && !cut_error) begin
      report_error("APB access cut by the core reset ended without PSLVERR");
    end

    // APB accesses during the reset
    apb_transfer(1, REG_TARGET, 32'd999, read_data, error, completed);
    if (!completed || !error) begin
      report_error("APB write during the core reset did not end with PSLVERR");
    end
    apb_transfer(0, REG_TARGET, '0, read_data, error, completed);
    if (!completed || !error) begin
      report_error("APB read during the core reset did not end with PSLVERR");
    end
    repeat (4) @(posedge pclk);

    // release, with every access offered from the first cycle
    if (!enq_offered) begin
      enq_list.push_back('{qid: 9, desc: make_descriptor(9)});
    end
    if (!deq_offered) begin
      deq_list.push_back(9);
    end
    accepted_at_reset = enq_accepts;
    delivered_at_reset = delivered_total;
    #0.21;
    rst_n = 1;
    side_done = 0;
    fork
      begin
        apb_transfer(0, REG_TARGET, '0, read_data, error, completed);
        side_done = 1;
        if (!completed) begin
          report_error("APB access in the first pclk cycle after reset never ended");
        end else if (!error && read_data != TARGET_RESET) begin
          report_error($sformatf("TARGET reads %0d right after reset, expected %0d", read_data, TARGET_RESET));
        end
      end
    join_none
    wait_ready(cycles_to_ready);
    $display("FIGURE reset_to_ready_cycles %0d", cycles_to_ready);
    if (cycles_to_ready > 120) begin
      report_error($sformatf("readies rose %0d cycles after reset, the sweep takes about 80", cycles_to_ready));
    end
    wait_side_done();

    // everything at its reset value
    apb_expect(REG_CTRL, 0, "CTRL after reset");
    apb_expect(REG_TARGET, TARGET_RESET, "TARGET after reset");
    apb_expect(REG_INTERVAL, INTERVAL_RESET, "INTERVAL after reset");
    apb_expect(REG_RING_BASE_LO, 0, "RING_BASE_LO after reset");
    apb_expect(REG_RING_BASE_HI, 0, "RING_BASE_HI after reset");
    apb_expect(REG_RING_LOG, 12, "RING_LOG after reset");
    apb_expect(REG_RING_CAPACITY, 4096, "RING_CAPACITY after reset");
    apb_expect(REG_STATUS, 3, "STATUS after reset");
    apb_expect(REG_MARK_COUNT, 0, "MARK_COUNT after reset");
    apb_expect(REG_TAIL_DROPS, 0, "TAIL_DROP_COUNT after reset");
    apb_expect(REG_SPILLS, 0, "SPILL_COUNT after reset");
    apb_expect(REG_REFILLS, 0, "REFILL_COUNT after reset");
    apb_expect(REG_READ_ERRORS, 0, "READ_ERROR_COUNT after reset");
    apb_expect(REG_WRITE_ERRORS, 0, "WRITE_ERROR_COUNT after reset");
    if (enq_accepts != accepted_at_reset) begin
      report_error("an enqueue was accepted while CTRL.enable was clear");
    end

    // every queue is empty
    for (int q = 0; q < NUM_QUEUES; q++) begin
      deq_list.push_back(q);
    end
    wait_until_answered(1000);
    if (delivered_total != delivered_at_reset) begin
      report_error("a queue delivered an entry after the core reset");
    end

    // the enqueue offered since the first cycle goes in once the port opens
    sb.clear_statistics();
    host.clear_statistics();
    configure(TARGET_RESET, INTERVAL_RESET, 12, 4096);
    wait_enqueues_taken(200);

    // the queues that were deep before the reset go deep again
    set_backlog('{3, 70, 150, 200, 290, 333, 420, 470});
    backlog_one_in = 3;
    enq_mode = ENQ_RANDOM;
    enq_percent = 50;
    deq_mode = DEQ_PICK;
    wait_cycles(400);
    set_backlog('{});
    drain(4000);
    check_counters(1);

    // In test mode the reset bypasses the synchroniser, so the readies fall on the first edge.
    @(posedge clk);
    #0.4;
    if (!enq_ready || !deq_req_ready) begin
      report_error("test mode: enq_ready or deq_req_ready low before the reset");
    end
    test_mode = 1;
    rst_n = 0;
    @(posedge clk);
    #0.05;
    if (enq_ready || deq_req_ready) begin
      report_error("test mode: enq_ready or deq_req_ready still high one edge after rst_n fell");
    end
    wait_cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // APB reset alone in mid-traffic

  task automatic run_reset_apb();
    logic [31:0] value;
    logic [31:0] read_data;
    bit          error;
    bit          completed;
    longint      enq_before;
    watchdog_cycles = 14000;
    start_up();
    configure(32'd3000, 32'd6000, 5, 32);
    host.read_latency = 300;
    host.write_latency = 60;
    set_backlog('{40, 300});
    backlog_one_in = 4;
    enq_mode = ENQ_RANDOM;
    enq_percent = 70;
    deq_mode = DEQ_PICK;
    deq_percent = 70;
    apb_write(REG_TARGET, 32'd3333);
    sb.target = 32'd3333;
    wait_cycles(300);

    // cut an APB write with presetn
    enq_before = enq_accepts;
    side_done = 0;
    fork
      begin
        apb_transfer(1, REG_TARGET, 32'd4444, read_data, error, completed);
        side_done = 1;
      end
    join_none
    repeat (3) @(posedge pclk);
    #2.3 presetn = 0;
    repeat (5) @(posedge pclk);
    wait_side_done();
    if (completed) begin
      report_error("APB access ended although presetn was low");
    end
    #1.7 presetn = 1;
    apb_read(REG_TARGET, value);
    if (value != 32'd3333 && value != 32'd4444) begin
      report_error($sformatf("TARGET reads %0d after an access cut by presetn", value));
    end
    sb.target = value;
    if (enq_accepts - enq_before < 20) begin
      report_error("core traffic stalled during the APB reset");
    end
    apb_expect(REG_INTERVAL, 6000, "INTERVAL after the APB reset");
    apb_expect(REG_CTRL, 1, "CTRL after the APB reset");

    // traffic goes on, then everything drains
    wait_cycles(300);
    set_backlog('{});
    drain(6000);
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // Error responses of the host

  task automatic run_errors();
    int          write_queues [NUM_SLICES];
    int          read_queue;
    longint      burst;
    watchdog_cycles = 9000;
    start_up();
    configure(TARGET_RESET, 32'd4096, 4, 16);
    apb_expect(REG_INTERVAL, 4096, "INTERVAL at its least value");
    host.write_latency = 40;
    host.read_latency = 60;

    // a failed write sets the fault flag of its queue, one queue in every slice
    for (int s = 0; s < NUM_SLICES; s++) begin
      write_queues[s] = (s << LQID_W) | (10 + s);
      burst = longint'((RING_BASE >> 6) + (write_queues[s] << 4));
      host.write_fail[burst] = 1;
      offer_enqueues(write_queues[s], 2, 1);
    end
    wait_enqueues_taken(100);
    for (int s = 0; s < NUM_SLICES; s++) begin
      offer_dequeues(write_queues[s], 1, 1);
    end
    wait_until_answered(100);
    for (int k = 0; k < 15; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_enqueues(write_queues[s], 1, 1);
      end
      wait_cycles(8);
    end
    wait_spills(1000);
    if (host.b_error_count != NUM_SLICES) begin
      report_error($sformatf("errors: %0d write errors injected, expected %0d", host.b_error_count, NUM_SLICES));
    end
    for (int k = 0; k < 30; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_dequeues(write_queues[s], 1, 1);
      end
      wait_cycles(8);
    end
    wait_until_answered(400);
    drain(2000);

    // the fault flag ends once the queue has drained
    for (int s = 0; s < NUM_SLICES; s++) begin
      offer_enqueues(write_queues[s], 3, 1);
    end
    wait_cycles(20);
    drain(500);

    // a failed read marks its four entries, one queue in every slice
    for (int s = 0; s < NUM_SLICES; s++) begin
      read_queue = (s << LQID_W) | (20 + s);
      burst = longint'((RING_BASE >> 6) + (read_queue << 4) + 1);
      host.read_fail[burst] = 1;
      offer_enqueues(read_queue, 24, 1);
    end
    wait_spills(1000);
    for (int k = 0; k < 40; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_dequeues((s << LQID_W) | (20 + s), 1, 1);
      end
      wait_cycles(6);
    end
    drain(2000);
    if (host.r_error_count != NUM_SLICES) begin
      report_error($sformatf("errors: %0d read errors injected, expected %0d", host.r_error_count, NUM_SLICES));
    end
    if (sb.read_error_entries != NUM_SLICES * BURST_ENTRIES) begin
      report_error($sformatf("errors: %0d entries of failed reads delivered, expected %0d",
                             sb.read_error_entries, NUM_SLICES * BURST_ENTRIES));
    end

    check_counters(1);

    // any write clears a counter
    apb_write(REG_WRITE_ERRORS, 32'd77);
    apb_write(REG_SPILLS, 32'd0);
    apb_expect(REG_WRITE_ERRORS, 0, "WRITE_ERROR_COUNT after a write");
    apb_expect(REG_SPILLS, 0, "SPILL_COUNT after a write");
  endtask

  // ---------------------------------------------------------------------------
  // Backpressure: responses held, full ring, full tail window, slow write responses

  task automatic run_backpressure();
    longint accepted_before;
    int     tail_queue;
    int     stall_queue;
    int     slow_queues [];
    real    backlog_rate;
    real    port_rate;
    watchdog_cycles = 24000;
    start_up();
    configure(TARGET_RESET, INTERVAL_RESET, 2, 4);
    host.write_latency = 40;
    host.read_latency = 40;

    // responses held
    enq_mode = ENQ_RANDOM;
    enq_percent = 40;
    wait_cycles(300);
    rsp_mode = RSP_OFF;
    deq_mode = DEQ_PICK;
    wait_cycles(100);
    accepted_before = deq_accepts;
    wait_cycles(200);
    if (deq_accepts != accepted_before) begin
      report_error($sformatf("%0d dequeues accepted with the response FIFO full", deq_accepts - accepted_before));
    end
    if (deq_req_ready) begin
      report_error("deq_req_ready high with deq_rsp_ready held low for 300 cycles");
    end
    rsp_mode = RSP_RANDOM;
    rsp_percent = 30;
    wait_cycles(600);
    rsp_mode = RSP_ON;
    enq_mode = ENQ_LIST;
    drain(3000);

    // full ring and full tail window, so the last ten enqueues are dropped
    tail_queue = (6 << LQID_W) | 5;
    offer_enqueues(tail_queue, WINDOW_SLOTS + 4 * BURST_ENTRIES + WINDOW_SLOTS, 4);
    wait_enqueues_taken(2000);
    wait_spills(2000);
    offer_enqueues(tail_queue, 10, 4);
    wait_enqueues_taken(200);
    sb.expect_tail_drops(tail_queue, 10);
    drain(3000);

    // the rest needs rings of the full size
    wait_axi_quiet(2000);
    apb_write(REG_CTRL, 0);
    apb_write(REG_RING_LOG, 12);
    apb_write(REG_RING_CAPACITY, 4096);
    apb_write(REG_CTRL, 1);
    host.ring_log = 12;

    // full tail window with ring room stalls the port, in every slice in turn
    for (int s = 0; s < NUM_SLICES; s++) begin
      stall_queue = (s << LQID_W) | 7;
      host.hold_aw = 1;
      host.hold_w = 1;
      offer_enqueues(stall_queue, 120, 1);
      wait_cycles(300);
      if (enq_ready || !enq_offered) begin
        report_error($sformatf("the enqueue port did not stall on a full tail window in slice %0d", s));
      end
      host.hold_aw = 0;
      host.hold_w = 0;
      wait_enqueues_taken(1000);
    end

    drain(8000);

    // reads held at the port, then read data in bursts for one slice after another
    for (int k = 0; k < 32; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_enqueues((s << LQID_W) | 30, 1, 1);
        offer_enqueues((s << LQID_W) | 31, 1, 1);
      end
    end
    wait_enqueues_taken(2000);
    wait_spills(1000);
    host.hold_ar = 1;
    host.group_slices = 1;
    for (int k = 0; k < 12; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_dequeues((s << LQID_W) | 30, 1, 1);
        offer_dequeues((s << LQID_W) | 31, 1, 1);
      end
    end
    wait_cycles(100);
    host.hold_ar = 0;
    host.hold_r = 1;
    wait_cycles(200);
    host.hold_r = 0;
    drain(3000);
    host.group_slices = 0;

    // 800-cycle write responses limit a slice to 32 bursts per round trip
    host.write_latency = 800;
    slow_queues = new[8];
    foreach (slow_queues[k]) begin
      slow_queues[k] = (2 << LQID_W) | (3 + 5 * k);
    end
    set_backlog(slow_queues);
    backlog_alternate = 1;
    enq_mode = ENQ_RANDOM;
    enq_percent = 100;
    deq_mode = DEQ_PICK;
    wait_cycles(1000);
    run_window(4 * 800);
    backlog_rate = 1000.0 * window_backlog_enq / (4 * 800);
    port_rate = 1000.0 * window_enq / (4 * 800);
    print_figure("throttled_slice_enq_per_kcycle", backlog_rate);
    print_figure("throttled_port_enq_per_kcycle", port_rate);
    if (window_spills[2] > SPILL_DEPTH * (4 + 1)) begin
      report_error($sformatf("slice 2 spilled %0d bursts in four write round trips, at most %0d allowed",
                             window_spills[2], SPILL_DEPTH * (4 + 1)));
    end
    if (backlog_rate < 100.0) begin
      report_error("the backlogged slice nearly stopped at 800-cycle write responses");
    end
    backlog_alternate = 0;
    set_backlog('{});
    enq_mode = ENQ_LIST;
    host.write_latency = 40;
    drain(6000);
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // CoDel against the reference model. The reference model's trace is replayed first.
  // Then finding 1 of the design review: back-to-back dequeues of a dropping queue (E).
  // Finding 2: marks on several queues of one slice in consecutive cycles (A to D, one
  // cycle apart). Second review: a dropping queue served long after its next drop time
  // is marked once (F), and an empty answer while the ring still holds entries keeps the
  // CoDel state (G). Then every queue of every slice enters the dropping state once, and
  // last the resume window of rule 3 is checked on both sides of its edge in every slice.
  // Count saturation needs 65,535 marks at least 16 cycles apart, far beyond a short
  // run, so it is left to the reference model's self-test.

  int codel_a [4];
  int codel_p [NUM_SLICES];
  int codel_e;
  int codel_f;
  int codel_g;

  // enqueue places of the queues that repeat E's case in every slice; they are dequeued
  // in pairs at places 2k and 2k + 1
  int plan_p_enq [2 * NUM_SLICES] = '{6, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23};

  function automatic int least_marks(int queues [NUM_SLICES]);
    int least;
    least = sb.marks_per_queue[queues[0]];
    foreach (queues[k]) begin
      if (sb.marks_per_queue[queues[k]] < least) begin
        least = sb.marks_per_queue[queues[k]];
      end
    end
    return least;
  endfunction

  task automatic plan_round_start();
    while (cycle % ROUND != ROUND - 1) begin
      @(posedge clk);
    end
  endtask

  task automatic run_codel();
    longint scenario_start;
    bit     burst_done;
    int     f_marks;
    int     consecutive;
    watchdog_cycles = 60000;
    start_up();
    configure(32'd64, 32'd4096, 12, 4096);
    replay_codel_trace();
    apb_write(REG_TARGET, 32'd20);
    sb.target = 32'd20;
    wait_cycles(16);
    scenario_start = cycle;
    host.read_latency = 300;
    host.write_latency = 40;
    for (int k = 0; k < 4; k++) begin
      codel_a[k] = (2 << LQID_W) | (1 + k);
    end
    codel_e = (4 << LQID_W) | 9;
    codel_f = (6 << LQID_W) | 17;
    codel_g = (7 << LQID_W) | 33;
    burst_done = 0;

    // round plan
    for (int k = 0; k < 4; k++) begin
      enq_plan[k] = codel_a[k];
      deq_plan[16 + k] = codel_a[k];
    end
    enq_plan[4] = codel_e;
    enq_plan[12] = codel_e;
    enq_plan[20] = codel_e;
    enq_plan[28] = codel_e;
    for (int k = 24; k < 28; k++) begin
      deq_plan[k] = codel_e;
    end
    enq_plan[5] = codel_f;
    deq_plan[29] = codel_f;
    for (int k = 0; k < NUM_SLICES; k++) begin
      codel_p[k] = (k << LQID_W) | 50;
      enq_plan[plan_p_enq[k]] = codel_p[k];
      enq_plan[plan_p_enq[NUM_SLICES + k]] = codel_p[k];
      deq_plan[2 * k] = codel_p[k];
      deq_plan[2 * k + 1] = codel_p[k];
    end

    // G holds most of its entries in the ring
    offer_enqueues(codel_g, 64, 1);
    plan_round_start();
    for (int k = 0; k < 4; k++) begin
      plan_enq_on[codel_a[k]] = 1;
    end
    plan_enq_on[codel_e] = 1;
    plan_enq_on[codel_f] = 1;
    for (int k = 0; k < NUM_SLICES; k++) begin
      plan_enq_on[codel_p[k]] = 1;
    end
    wait_cycles(ROUND);
    plan_deq_on[codel_e] = 1;
    wait_cycles(ROUND);
    for (int k = 0; k < 4; k++) begin
      plan_deq_on[codel_a[k]] = 1;
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      plan_deq_on[codel_p[k]] = 1;
    end
    wait_cycles(3 * ROUND);
    plan_deq_on[codel_f] = 1;

    fork
      // F served late while dropping
      begin
        while (sb.marks_per_queue[codel_f] < 1) begin
          wait_cycles(ROUND);
        end
        plan_round_start();
        plan_enq_on[codel_f] = 0;
        plan_deq_on[codel_f] = 0;
        wait_cycles(8192);
        plan_round_start();
        f_marks = sb.marks_per_queue[codel_f];
        deq_plan[28] = codel_f;
        deq_plan[30] = codel_f;
        deq_plan[31] = codel_f;
        plan_deq_on[codel_f] = 1;
        wait_cycles(ROUND);
        deq_plan[28] = -1;
        deq_plan[30] = -1;
        deq_plan[31] = -1;
        plan_enq_on[codel_f] = 1;
        wait_cycles(2 * ROUND);
        if (sb.marks_per_queue[codel_f] != f_marks + 1) begin
          report_error($sformatf("late dequeues of a dropping queue: %0d marks, expected exactly one",
                                 sb.marks_per_queue[codel_f] - f_marks));
        end
      end

      // G dequeued every 256 cycles, with a burst that runs its head dry after the first mark
      begin
        deq_plan[21] = codel_g;
        while (sb.marks_per_queue[codel_g] < 2 && cycle - scenario_start < 14000) begin
          plan_round_start();
          plan_deq_on[codel_g] = 1;
          wait_cycles(ROUND);
          plan_deq_on[codel_g] = 0;
          if (sb.marks_per_queue[codel_g] == 1 && !burst_done) begin
            deq_plan[20] = codel_g;
            deq_plan[22] = codel_g;
            deq_plan[23] = codel_g;
            plan_deq_on[codel_g] = 1;
            wait_cycles(4 * ROUND);
            deq_plan[20] = -1;
            deq_plan[22] = -1;
            deq_plan[23] = -1;
            plan_deq_on[codel_g] = 0;
            burst_done = 1;
          end
          wait_cycles(6 * ROUND);
        end
        deq_plan[21] = -1;
        if (sb.empties_holding_entries[codel_g] == 0) begin
          report_error("queue G never answered empty while it held entries");
        end
        if (sb.marks_per_queue[codel_g] < 2) begin
          report_error("queue G was not marked again after its empty answers");
        end
      end

      // E empties after three marks and re-enters with count - last_count = 2
      begin
        while (sb.marks_per_queue[codel_e] < 3) begin
          wait_cycles(ROUND);
        end
        plan_round_start();
        plan_enq_on[codel_e] = 0;
        wait_cycles(8 * ROUND);
        if (sb.expected[codel_e].size() != 0) begin
          report_error("queue E did not empty");
        end
        plan_deq_on[codel_e] = 0;
        plan_round_start();
        plan_enq_on[codel_e] = 1;
        wait_cycles(ROUND);
        plan_deq_on[codel_e] = 1;
        while (sb.marks_per_queue[codel_e] < 4 && cycle - scenario_start < 20000) begin
          wait_cycles(ROUND);
        end
        if (sb.codel[codel_e].count != 2) begin
          report_error($sformatf("queue E re-entered with count %0d in the model, the case expects 2", sb.codel[codel_e].count));
        end
      end

      // one queue in every slice empties after three marks and re-enters like E
      begin
        while (least_marks(codel_p) < 3 && cycle - scenario_start < 14000) begin
          wait_cycles(ROUND);
        end
        plan_round_start();
        for (int k = 0; k < NUM_SLICES; k++) begin
          plan_enq_on[codel_p[k]] = 0;
        end
        wait_cycles(4 * ROUND);
        for (int k = 0; k < NUM_SLICES; k++) begin
          if (sb.expected[codel_p[k]].size() != 0) begin
            report_error($sformatf("queue %0d did not empty", codel_p[k]));
          end
          plan_deq_on[codel_p[k]] = 0;
        end
        plan_round_start();
        for (int k = 0; k < NUM_SLICES; k++) begin
          plan_enq_on[codel_p[k]] = 1;
        end
        wait_cycles(2 * ROUND);
        for (int k = 0; k < NUM_SLICES; k++) begin
          plan_deq_on[codel_p[k]] = 1;
        end
        while (least_marks(codel_p) < 4 && cycle - scenario_start < 20000) begin
          wait_cycles(ROUND);
        end
        for (int k = 0; k < NUM_SLICES; k++) begin
          if (sb.codel[codel_p[k]].count != 2) begin
            report_error($sformatf("queue %0d re-entered with count %0d in the model, the case expects 2",
                                   codel_p[k], sb.codel[codel_p[k]].count));
          end
        end

        // the mark after re-entry shows the count that the re-entry left
        while (least_marks(codel_p) < 5 && cycle - scenario_start < 23000) begin
          wait_cycles(ROUND);
        end
        if (least_marks(codel_p) < 5) begin
          report_error("a queue was not marked after its re-entry");
        end
      end
    join

    for (int k = 0; k < NUM_QUEUES; k++) begin
      plan_enq_on[k] = 0;
      plan_deq_on[k] = 0;
    end

    // marks of A to D in consecutive cycles
    consecutive = 0;
    for (int k = 1; k < mark_cycle.size(); k++) begin
      if (mark_cycle[k - 1] >= scenario_start && mark_cycle[k] == mark_cycle[k - 1] + 1
          && mark_queue[k] != mark_queue[k - 1]) begin
        consecutive++;
      end
    end
    if (consecutive == 0) begin
      report_error("no marks of different queues in consecutive cycles");
    end
    for (int k = 0; k < 4; k++) begin
      if (sb.marks_per_queue[codel_a[k]] < 3) begin
        report_error($sformatf("queue %0d marked only %0d times", codel_a[k], sb.marks_per_queue[codel_a[k]]));
      end
    end
    drain(4000);
    congest_all_queues();
    drain(2000);
    codel_window_edge();
    drain(500);
    $display("FIGURE codel_marks %0d", dut_marks);
    check_counters(1);
  endtask

  // Every queue of every slice enters the dropping state once, while other queues of its
  // slice write their own CoDel state around it. Group A holds the even queues and group B
  // the odd ones. A is dequeued three times: once to set first_above, once after INTERVAL
  // to mark, and once more while dropping and not yet due. B follows 900 cycles later.
  // Between a queue's mark and its last dequeue, the queue of the other group dequeued 8
  // cycles ahead of it in the same slice writes dropping as 0, either because it is not
  // yet ok_to_drop or because it is empty everywhere. So a dropping bit written by another
  // queue's dequeue, or not written by the queue's own, changes the last dequeue's mark.
  localparam int CONGEST_ROUND = NUM_QUEUES / 2;

  // queue of a group for a slot of a round, slices interleaved
  function automatic int congest_queue(bit group_b, int slot);
    return ((slot % NUM_SLICES) << LQID_W) | (2 * (slot / NUM_SLICES) + int'(group_b));
  endfunction

  // a round of one group, then a mixed round: the other group's queue, then this group's
  // queue of the same slice 8 cycles later
  task automatic congest_round(longint start, bit group_b);
    for (int k = 0; k < CONGEST_ROUND; k++) begin
      deq_at[start + k] = congest_queue(group_b, k);
    end
  endtask

  task automatic congest_mixed(longint start, bit group_b);
    for (int k = 0; k < CONGEST_ROUND; k++) begin
      int slice;
      int pair;
      slice = k % NUM_SLICES;
      pair = k / NUM_SLICES;
      deq_at[start + 2 * NUM_SLICES * pair + slice] = congest_queue(!group_b, k);
      deq_at[start + 2 * NUM_SLICES * pair + NUM_SLICES + slice] = congest_queue(group_b, k);
    end
  endtask

  task automatic congest_all_queues();
    longint base;
    longint last;
    int     marks_before [NUM_QUEUES];
    foreach (marks_before[q]) begin
      marks_before[q] = sb.marks_per_queue[q];
    end

    // an empty answer while empty everywhere clears what earlier cases left, then three
    // entries in every queue of A and four in every queue of B
    base = cycle + 16;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      deq_at[base + q] = interleaved_queue(q);
    end
    base = base + NUM_QUEUES + 16;
    for (int k = 0; k < CONGEST_ROUND; k++) begin
      for (int n = 0; n < 3; n++) begin
        enq_at[base + 2 * CONGEST_ROUND * n + k] = congest_queue(0, k);
        enq_at[base + 2 * CONGEST_ROUND * n + CONGEST_ROUND + k] = congest_queue(1, k);
      end
      enq_at[base + 6 * CONGEST_ROUND + k] = congest_queue(1, k);
    end

    // dequeue rounds against an INTERVAL of 4,096 cycles
    base = base + 7 * CONGEST_ROUND + 64;
    congest_round(base, 0);
    congest_round(base + 900, 1);
    congest_round(base + 4160, 0);
    congest_mixed(base + 4160 + CONGEST_ROUND, 0);
    congest_round(base + 5060, 1);
    congest_mixed(base + 5060 + CONGEST_ROUND, 1);

    // Both groups are now empty everywhere, B after one more empty answer, which clears
    // first_above and dropping. One more entry each, dequeued after the drop_next that
    // the mark left, must therefore not be marked.
    congest_round(base + 5060 + 3 * CONGEST_ROUND, 1);
    for (int k = 0; k < CONGEST_ROUND; k++) begin
      enq_at[base + 6200 + k] = congest_queue(0, k);
      enq_at[base + 6200 + CONGEST_ROUND + k] = congest_queue(1, k);
    end
    congest_round(base + 8300, 0);
    congest_round(base + 9200, 1);
    last = base + 9200 + CONGEST_ROUND;

    while (enq_at.size() > 0 || deq_at.size() > 0) begin
      @(posedge clk);
      if (enq_valid && !enq_ready || deq_req_valid && !deq_req_ready) begin
        report_error("every queue congested: a transfer was not accepted in its cycle");
      end
      if (cycle > last + 16) begin
        report_error("every queue congested: transfers left unsent");
        enq_at.delete();
        deq_at.delete();
      end
    end
    wait_until_answered(100);

    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (sb.marks_per_queue[q] != marks_before[q] + 1) begin
        report_error($sformatf("every queue congested: queue %0d marked %0d times, expected once",
                               q, sb.marks_per_queue[q] - marks_before[q]));
      end
    end
  endtask

  // The resume window of rule 3, to the exact tick. Four queues of every slice are marked
  // three times (count 3, last_count 1), answer empty while empty everywhere, and re-enter
  // the dropping state with delta = 2. For the re-entry INTERVAL is set so that
  // 16 x INTERVAL, modulo 2^32, puts now - drop_next of queues 0 and 1 one tick inside the
  // window and of queues 2 and 3 on its first tick outside; the two queues of each pair
  // have drop_next values of different parity. The marks use INTERVAL = 2^32 - 2^16, which
  // puts first_above and the next drop of counts 1 to 3 behind now. The re-entry's INTERVAL
  // lies between 5 x 2^29 and 11 x 2^28, where the spacing after the Newton step at count 2
  // keeps the next drop ahead of now and the spacing of 0xFFFF puts it behind now, so the
  // dequeue after the re-entry is marked exactly when the re-entry did not resume.
  localparam logic [31:0] EDGE_MARK_INTERVAL = 32'hFFFF_0000;

  function automatic int edge_queue(int slice, int j);
    return (slice << LQID_W) | (56 + j);
  endfunction

  task automatic codel_window_edge();
    int          place [4] = '{0, 1, 4, 5};
    int          marks_before [NUM_QUEUES];
    int          qid;
    int          offset;
    longint      base;
    longint      reentry;
    logic [31:0] window;
    logic [31:0] margin;
    logic [31:0] edge_interval;
    apb_write(REG_INTERVAL, EDGE_MARK_INTERVAL);
    sb.interval = EDGE_MARK_INTERVAL;

    // empty answers clear what earlier cases left, then four entries each
    base = cycle + 16;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int j = 0; j < 4; j++) begin
        deq_exactly(base + 4 * s + j, edge_queue(s, j));
        for (int k = 0; k < 4; k++) begin
          enq_at[base + 48 + 32 * k + 4 * s + j] = edge_queue(s, j);
        end
      end
    end
    wait_planned(base + 176, "window edge set-up");
    wait_until_answered(100);
    foreach (marks_before[q]) begin
      marks_before[q] = sb.marks_per_queue[q];
    end

    // first_above, three marks, and the empty answer that ends the dropping state
    base = cycle + 32;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 5; k++) begin
          deq_exactly(base + 64 * k + 8 * s + place[j], edge_queue(s, j));
        end
      end
    end
    wait_planned(base + 320, "window edge marks");
    wait_until_answered(100);
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int j = 0; j < 4; j++) begin
        qid = edge_queue(s, j);
        if (sb.marks_per_queue[qid] != marks_before[qid] + 3 || sb.codel[qid].count != 3
            || sb.codel[qid].last_count != 1) begin
          report_error($sformatf("window edge: the model gives queue %0d %0d marks, count %0d, last_count %0d; the case expects 3, 3, 1",
                                 qid, sb.marks_per_queue[qid] - marks_before[qid], sb.codel[qid].count,
                                 sb.codel[qid].last_count));
        end
      end
    end

    // three more entries each
    base = cycle + 8;
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int j = 0; j < 4; j++) begin
          enq_at[base + 32 * k + 4 * s + j] = edge_queue(s, j);
        end
      end
    end
    wait_planned(base + 96, "window edge entries");

    // INTERVAL for the re-entry, found from queue 0 of slice 0
    reentry = cycle + 400;
    window = 32'(reentry) - sb.codel[edge_queue(0, 0)].drop_next + 32'd1;
    reentry += (16 - window % 16) % 16;
    window = 32'(reentry) - sb.codel[edge_queue(0, 0)].drop_next + 32'd1;
    edge_interval = {4'hA, window[31:4]};
    apb_write(REG_INTERVAL, edge_interval);
    sb.interval = edge_interval;
    if (cycle + 16 > reentry - 64) begin
      report_error("window edge: the INTERVAL write ended too late for the re-entry");
    end

    // set first_above, re-enter, and one more dequeue
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int j = 0; j < 4; j++) begin
        qid = edge_queue(s, j);
        offset = 8 * s + place[j] + int'(j >= 2);
        margin = 32'(reentry + offset) - sb.codel[qid].drop_next - 32'(16 * edge_interval);
        if (margin != ((j >= 2) ? 32'd0 : 32'hFFFF_FFFF)) begin
          report_error($sformatf("window edge: queue %0d re-enters %0d ticks from the window's edge", qid, $signed(margin)));
        end
        for (int k = -1; k <= 1; k++) begin
          deq_exactly(reentry + 64 * k + offset, qid);
        end
      end
    end
    wait_planned(reentry + 128, "window edge re-entry");
    wait_until_answered(100);
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int j = 0; j < 4; j++) begin
        qid = edge_queue(s, j);
        if (sb.marks_per_queue[qid] != marks_before[qid] + ((j >= 2) ? 5 : 4)) begin
          report_error($sformatf("window edge: the model marks queue %0d %0d times with its re-entry %s the window, the case expects %0d",
                                 qid, sb.marks_per_queue[qid] - marks_before[qid], (j >= 2) ? "outside" : "inside",
                                 (j >= 2) ? 5 : 4));
        end
      end
    end
  endtask

  // CoDel trace of the reference model, replayed cycle by cycle

  logic [63:0] trace [0:1023];

  task automatic replay_codel_trace();
    longint base;
    longint marks_before;
    longint model_before;
    int     lines;
    int     qid;
    int     marks;
    for (int k = 0; k < 1024; k++) begin
      trace[k] = '1;
    end
    $readmemh("tests/cases/codel_trace.mem", trace);
    lines = 0;
    while (lines < 1024 && trace[lines] != '1) begin
      lines++;
    end
    if (lines == 0) begin
      report_error("tests/cases/codel_trace.mem holds no lines");
      return;
    end
    base = cycle + 16;
    marks = 0;
    marks_before = dut_marks;
    model_before = sb.model_marks;
    for (int k = 0; k < lines; k++) begin
      qid = int'(trace[k][24:16]);
      if (trace[k][31:28] == 4'd1) begin
        enq_at[base + longint'(trace[k][63:32])] = qid;
      end else begin
        deq_at[base + longint'(trace[k][63:32])] = qid;
        marks += trace[k][0];
      end
    end

    // every transfer must go in its own cycle
    while (enq_at.size() > 0 || deq_at.size() > 0) begin
      @(posedge clk);
      if (enq_valid && !enq_ready || deq_req_valid && !deq_req_ready) begin
        report_error("codel trace: a transfer was not accepted in its cycle");
      end
    end
    wait_until_answered(100);
    if (dut_marks - marks_before != marks) begin
      report_error($sformatf("codel trace: %0d marks, the trace expects %0d", dut_marks - marks_before, marks));
    end
    if (sb.model_marks - model_before != marks) begin
      report_error($sformatf("codel trace: the bench's CoDel model gives %0d marks, the trace %0d",
                             sb.model_marks - model_before, marks));
    end
    check_trace_marks(base, lines);
    $display("FIGURE codel_trace_marks %0d", dut_marks - marks_before);
  endtask

  function automatic void check_trace_marks(longint base, int lines);
    int seen;
    seen = 0;
    for (int k = 0; k < lines; k++) begin
      if (trace[k][31:28] == 4'd2 && trace[k][0]) begin
        bit found;
        found = 0;
        foreach (mark_cycle[m]) begin
          if (mark_cycle[m] == base + longint'(trace[k][63:32]) && mark_queue[m] == int'(trace[k][24:16])) begin
            found = 1;
          end
        end
        if (!found) begin
          report_error($sformatf("codel trace: no mark on the dequeue of line %0d (cycle %0d)", k, trace[k][63:32]));
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Finding 3 of the design review: head places freed while a spill write is outstanding.
  // No move may overtake the burst in flight or deliver its entries twice. Then a ring
  // filled to a capacity above 128 bursts, spill claims that meet dequeues, and rings
  // made smaller after a queue has used part of a larger one.

  task automatic run_spill();
    longint writes_before;
    watchdog_cycles = 12000;
    start_up();
    configure(TARGET_RESET, INTERVAL_RESET, 1, 2);
    host.read_latency = 40;
    host.read_jitter = 20;
    host.write_latency = 400;
    writes_before = host.w_count;
    for (int k = 0; k < 12; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_enqueues((s << LQID_W) | 3, 1, 1);
      end
      wait_cycles(4);
    end
    wait_enqueues_taken(100);
    while (host.w_count < writes_before + NUM_SLICES) begin
      wait_cycles(1);
    end
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_dequeues((s << LQID_W) | 3, 1, 1);
      end
    end
    wait_until_answered(100);
    if (host.b_count != 0) begin
      report_error("spill: a write response came back before the head places were freed");
    end
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_enqueues((s << LQID_W) | 3, 1, 1);
      end
      wait_cycles(4);
    end
    for (int k = 0; k < 100; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_dequeues((s << LQID_W) | 3, 1, 1);
      end
      wait_cycles(8);
    end
    host.write_latency = 30;
    drain(2000);
    check_counters(1);
    deep_ring_limit();
    claim_meets_dequeue();
    ring_log_decrease();
    check_counters(1);
  endtask

  // A ring of 256 bursts with RING_CAPACITY 150, filled by one low-numbered queue. Write
  // responses come back in 30 cycles, so the capacity is reached with more than 128 bursts
  // committed, and every bit of the held count takes part in the full check. The queue
  // holds 8 + 150 x 4 + 8 entries, and the eight enqueues after those are dropped. A queue
  // refills at most two bursts a round trip, so the reads are answered quickly to keep the
  // drain short.
  localparam int DEEP_CAPACITY = 150;
  localparam int DEEP_EXTRA = 8;

  task automatic deep_ring_limit();
    int deep_queue;
    deep_queue = (2 << LQID_W) | 9;
    wait_axi_quiet(1000);
    apb_write(REG_CTRL, 0);
    apb_write(REG_RING_LOG, 8);
    apb_write(REG_RING_CAPACITY, DEEP_CAPACITY);
    apb_write(REG_CTRL, 1);
    host.ring_log = 8;
    host.write_latency = 30;
    host.write_jitter = 0;
    host.read_latency = 4;
    host.read_jitter = 0;
    wait_cycles(16);

    // fill head, ring and tail, then offer the enqueues that find no room
    offer_enqueues(deep_queue, 2 * WINDOW_SLOTS + DEEP_CAPACITY * BURST_ENTRIES, 1);
    wait_enqueues_taken(1500);
    wait_spills(1000);
    offer_enqueues(deep_queue, DEEP_EXTRA, 1);
    wait_enqueues_taken(200);
    sb.expect_tail_drops(deep_queue, DEEP_EXTRA);
    drain(3000);
  endtask

  // A spill claim that meets a dequeue of its own queue. Queue X of every slice has a full
  // head window, a full tail window with an empty ring, and a ninth tail entry waiting, so
  // a dequeue of X lets a move go, and a claim of X may go only while the head is full after
  // that cycle's dequeue. Claims are held back by a full spill tracker: a filler queue F has
  // 32 bursts waiting for slow write responses, and F's first response lets the claim of X
  // through. The dequeue of X is offered at eight successive cycles around that response,
  // one slice each, so one of them falls in the claim's cycle. A claim and a move of one
  // tail in one cycle would deliver an entry twice and lose another.
  localparam int MEET_LATENCY = 320;

  task automatic claim_meets_dequeue();
    bit     planned [NUM_SLICES];
    int     left;
    longint due;
    longint last;
    wait_axi_quiet(1000);
    host.write_latency = MEET_LATENCY;
    host.write_jitter = 0;

    // full head windows of X
    for (int k = 0; k < WINDOW_SLOTS; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_enqueues((s << LQID_W) | 21, 1, 1);
      end
    end

    // one slice after another: the filler's bursts, then the tail of X and its waiting entry
    for (int s = 0; s < NUM_SLICES; s++) begin
      offer_enqueues((s << LQID_W) | 20, WINDOW_SLOTS + SPILL_DEPTH * BURST_ENTRIES, 1);
      offer_enqueues((s << LQID_W) | 21, WINDOW_SLOTS + 1, 1);
    end

    // the dequeue of X against the filler's first write response
    left = NUM_SLICES;
    last = cycle + 4000;
    while (left > 0 && cycle < last) begin
      @(posedge clk);
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (!planned[s] && host.responses_pending[s].size() > 0) begin
          due = cycle + host.responses_pending[s][0].due - host.cycle + s - 3;
          deq_exactly(due, (s << LQID_W) | 21);
          planned[s] = 1;
          left--;
        end
      end
    end
    last = cycle + MEET_LATENCY + 16;

    // The enqueue port stalls behind the waiting entries, so only dequeues are checked.
    while (deq_at.size() > 0) begin
      @(posedge clk);
      if (deq_req_valid && !deq_req_ready) begin
        report_error("claim and dequeue: a dequeue was not accepted in its cycle");
      end
      if (cycle > last) begin
        report_error("claim and dequeue: dequeues left unsent");
        deq_at.delete();
      end
    end
    wait_enqueues_taken(2000);
    host.write_latency = 30;
    drain(3000);
  endtask

  // clear CTRL.enable and wait for STATUS.idle
  task automatic disable_until_idle();
    logic [31:0] value;
    longint      start;
    apb_write(REG_CTRL, 0);
    start = cycle;
    do begin
      apb_read(REG_STATUS, value);
      if (cycle - start > 2000) begin
        report_error("STATUS.idle never set after CTRL.enable was cleared");
        break;
      end
    end while (!value[1]);
  endtask

  // Queue 0 spills to ring indices 0 to 19 of rings of 4,096 bursts, and the rings then
  // shrink to four bursts. Queue 0's next burst goes to index 20 modulo 4 of its own ring.
  // It must not land on the unread burst of queue 5, whose address is that of index 20 of
  // queue 0 in the large ring. The host memory checks the ring of every write address.
  localparam logic [AXI_ADDR_W-1:0] SMALL_RING_BASE = 48'h0000_1000_0000;
  localparam int LARGE_RING_ENTRIES = WINDOW_SLOTS + 20 * BURST_ENTRIES;

  function automatic bit unread_burst(logic [AXI_ADDR_W-1:0] addr);
    longint burst;
    burst = longint'(addr >> 6);
    return host.burst_written.exists(burst) && host.burst_written[burst];
  endfunction

  task automatic ring_log_decrease();
    longint writes_before;
    wait_axi_quiet(1000);
    disable_until_idle();
    apb_write(REG_RING_BASE_LO, SMALL_RING_BASE[31:0]);
    apb_write(REG_RING_BASE_HI, 32'(SMALL_RING_BASE[47:32]));
    apb_write(REG_RING_LOG, 12);
    apb_write(REG_RING_CAPACITY, 4096);
    apb_write(REG_CTRL, 1);
    host.write_latency = 4;
    host.write_jitter = 0;
    host.read_latency = 10;
    host.read_jitter = 0;
    wait_cycles(16);

    // queue 0 through ring indices 0 to 19
    writes_before = host.b_count;
    offer_enqueues(0, LARGE_RING_ENTRIES, 1);
    wait_enqueues_taken(200);
    wait_spills(400);
    if (host.b_count - writes_before != 20) begin
      report_error($sformatf("ring_log: queue 0 spilled %0d bursts, expected 20", host.b_count - writes_before));
    end
    drain(1000);

    // four bursts a queue
    disable_until_idle();
    apb_write(REG_RING_CAPACITY, 4);
    apb_write(REG_RING_LOG, 2);
    apb_write(REG_CTRL, 1);
    wait_cycles(16);

    // an unread burst of queue 5, then a burst of queue 0
    writes_before = host.b_count;
    offer_enqueues(5, WINDOW_SLOTS + BURST_ENTRIES, 1);
    wait_enqueues_taken(100);
    wait_spills(200);
    offer_enqueues(0, WINDOW_SLOTS + BURST_ENTRIES, 1);
    wait_enqueues_taken(100);
    wait_spills(200);
    if (host.b_count - writes_before != 2) begin
      report_error($sformatf("ring_log: queues 5 and 0 spilled %0d bursts, expected one each", host.b_count - writes_before));
    end
    if (!unread_burst(SMALL_RING_BASE + ((5 << 2) + 0) * 64)) begin
      report_error("ring_log: no unread burst at index 0 of queue 5");
    end
    if (!unread_burst(SMALL_RING_BASE + ((0 << 2) + 20 % 4) * 64)) begin
      report_error("ring_log: no unread burst at index 0 of queue 0");
    end
    drain(1000);
  endtask

  // ---------------------------------------------------------------------------
  // Second design review, finding 1: a spill must wait for a ring place whose read is
  // outstanding while a later read of the same queue has already returned. Last, spill
  // claims meet read returns of their own queues.

  task automatic run_reorder();
    int     wrap_queue;
    longint burst;
    watchdog_cycles = 14000;
    start_up();
    configure(TARGET_RESET, INTERVAL_RESET, 1, 2);
    host.read_latency = 40;
    host.write_latency = 30;
    for (int k = 0; k < 24; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_enqueues((s << LQID_W) | 40, 1, 1);
      end
      wait_cycles(4);
    end
    wait_spills(1000);
    for (int s = 0; s < NUM_SLICES; s++) begin
      wrap_queue = (s << LQID_W) | 40;
      burst = longint'((RING_BASE >> 6) + (wrap_queue << 1));
      host.read_extra[burst] = 400;
    end
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_dequeues((s << LQID_W) | 40, 1, 1);
      end
    end
    for (int k = 0; k < 100; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_dequeues((s << LQID_W) | 40, 1, 1);
      end
      wait_cycles(8);
    end
    drain(3000);
    if (reads_out_of_order < NUM_SLICES || host.read_extra.size() != 0) begin
      report_error($sformatf("reorder: %0d reads returned out of order, expected one in every slice", reads_out_of_order));
    end

    // The same queue fills its ring and tail again while a neighbour's reads return, younger
    // first. Every enqueue beyond the held places is dropped, and no spill may land on a
    // burst that has not been read.
    host.younger_first = 1;
    for (int k = 0; k < WINDOW_SLOTS + 2 * BURST_ENTRIES; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_enqueues((s << LQID_W) | 41, 1, 1);
      end
    end
    wait_enqueues_taken(400);
    for (int k = 0; k < 2 * WINDOW_SLOTS + 2 * BURST_ENTRIES; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_enqueues((s << LQID_W) | 40, 1, 1);
      end
      wait_cycles(4);
    end
    wait_enqueues_taken(400);
    wait_spills(1000);
    for (int k = 0; k < WINDOW_SLOTS + 2 * BURST_ENTRIES; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_dequeues((s << LQID_W) | 41, 1, 1);
      end
    end
    wait_until_answered(400);
    wait_cycles(200);
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        offer_enqueues((s << LQID_W) | 40, 1, 1);
      end
      wait_cycles(4);
    end
    wait_enqueues_taken(200);
    for (int s = 0; s < NUM_SLICES; s++) begin
      sb.expect_tail_drops((s << LQID_W) | 40, 6);
    end
    drain(3000);
    host.younger_first = 0;
    claim_meets_return();
    check_counters(1);
  endtask

  // A spill claim and the read return that frees a ring place of the same queue, in one
  // cycle or close to it. The queue's one ring burst is being read and its head window is
  // full with the reserved places, so the claim of four tail entries takes the second ring
  // place while the return frees the first. In either order the ring then holds one burst,
  // and the queue must reach 8 + 2 x 4 + 8 entries without a drop. The fourth tail entry,
  // which lets the claim go, is offered at eight successive cycles around the read's
  // return, one queue of every slice each. With the slice's latencies the claim then falls
  // from four cycles before the return to three cycles after it.
  localparam int CLAIM_QUEUES = 8;
  localparam int CLAIM_LATENCY = 32 * CLAIM_QUEUES + 96;

  function automatic int claim_queue(int slice, int j);
    return (slice << LQID_W) | (44 + j);
  endfunction

  task automatic claim_meets_return();
    longint base;
    longint last;
    int     qid;
    int     planned;
    bit     offered [NUM_QUEUES];
    longint spilled_before;
    host.read_latency = CLAIM_LATENCY;
    host.read_jitter = 0;

    // a full head window and one ring burst each
    spilled_before = host.b_count;
    for (int k = 0; k < WINDOW_SLOTS + BURST_ENTRIES; k++) begin
      for (int j = 0; j < CLAIM_QUEUES; j++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          offer_enqueues(claim_queue(s, j), 1, 1);
        end
      end
    end
    wait_enqueues_taken(2000);
    wait_spills(1000);
    if (host.b_count != spilled_before + NUM_SLICES * CLAIM_QUEUES) begin
      report_error($sformatf("claim and return: %0d bursts spilled, expected %0d", host.b_count - spilled_before,
                             NUM_SLICES * CLAIM_QUEUES));
    end

    // four dequeues start the read, and three tail entries follow
    base = cycle + 16;
    for (int j = 0; j < CLAIM_QUEUES; j++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        qid = claim_queue(s, j);
        read_issued_at[qid] = -1;
        offered[qid] = 0;
        for (int d = 0; d < BURST_ENTRIES; d++) begin
          deq_exactly(base + 32 * j + 4 * s + d, qid);
        end
        for (int e = 0; e < 3; e++) begin
          enq_at[base + 32 * j + 4 * s + e] = qid;
        end
      end
    end

    // the fourth tail entry against the read's issue
    last = base + 32 * CLAIM_QUEUES + CLAIM_LATENCY + 64;
    planned = 0;
    while (planned < NUM_SLICES * CLAIM_QUEUES && cycle < last) begin
      @(posedge clk);
      for (int j = 0; j < CLAIM_QUEUES; j++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          qid = claim_queue(s, j);
          if (!offered[qid] && read_issued_at[qid] >= base) begin
            if (enq_at.exists(read_issued_at[qid] + CLAIM_LATENCY - 5 + j)) begin
              report_error("bench: two enqueues planned for one cycle");
            end
            enq_at[read_issued_at[qid] + CLAIM_LATENCY - 5 + j] = qid;
            offered[qid] = 1;
            planned++;
          end
        end
      end
    end
    if (planned != NUM_SLICES * CLAIM_QUEUES) begin
      report_error($sformatf("claim and return: %0d of %0d reads issued", planned, NUM_SLICES * CLAIM_QUEUES));
    end
    wait_planned(last, "claim and return");
    wait_reads_settled(1000);

    // the second ring place and a full tail window
    for (int k = 0; k < BURST_ENTRIES + WINDOW_SLOTS; k++) begin
      for (int j = 0; j < CLAIM_QUEUES; j++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          offer_enqueues(claim_queue(s, j), 1, 1);
        end
      end
    end
    wait_enqueues_taken(4000);
    wait_spills(1000);
    host.read_latency = 40;
    drain(6000);
  endtask

  // ---------------------------------------------------------------------------
  // Register map, and finding 7 of the design review: ring geometry written under
  // traffic ends with PSLVERR and changes nothing

  task automatic run_regs();
    logic [31:0] value;
    longint      start;
    watchdog_cycles = 12000;
    start_up();

    // register map
    apb_expect(REG_TARGET, TARGET_RESET, "TARGET reset value");
    apb_expect(REG_INTERVAL, INTERVAL_RESET, "INTERVAL reset value");
    apb_read(12'h020, value, 1);
    if (value != 0) begin
      report_error("an unmapped address reads non-zero");
    end
    apb_read(12'h03C, value, 1);
    apb_write(REG_STATUS, 32'd0);
    apb_expect(REG_STATUS, 3, "STATUS after a write");
    apb_write(12'h058, 32'd5, 1);
    apb_write(12'hFFC, 32'd5, 1);
    apb_write(12'h808, 32'd5, 1);
    apb_read(12'h840, value, 1);
    apb_expect(REG_TARGET, TARGET_RESET, "TARGET after a write to 0x808");
    apb_write(REG_INTERVAL, 32'd4095, 1);
    apb_expect(REG_INTERVAL, INTERVAL_RESET, "INTERVAL after a write below 4,096");
    apb_write(REG_RING_LOG, 0, 1);
    apb_write(REG_RING_LOG, 13, 1);
    apb_write(REG_RING_LOG, 11, 1);
    apb_expect(REG_RING_LOG, 12, "RING_LOG below log2(RING_CAPACITY)");
    apb_write(REG_RING_CAPACITY, 16);
    apb_write(REG_RING_LOG, 4);
    apb_write(REG_RING_CAPACITY, 0, 1);
    apb_write(REG_RING_CAPACITY, 17, 1);
    apb_write(REG_RING_LOG, 3, 1);
    apb_expect(REG_RING_LOG, 4, "RING_LOG after refused writes");
    apb_expect(REG_RING_CAPACITY, 16, "RING_CAPACITY after refused writes");
    apb_write(REG_RING_BASE_LO, 32'hFFFF_FFFF);
    apb_expect(REG_RING_BASE_LO, 32'hFFFF_FFC0, "RING_BASE_LO low bits");
    apb_write(REG_RING_BASE_LO, RING_BASE[31:0]);
    configure(32'd3000, 32'd6000, 5, 32);
    host.read_latency = 300;
    host.write_latency = 60;
    set_backlog('{40, 300});
    backlog_one_in = 4;
    enq_mode = ENQ_RANDOM;
    enq_percent = 70;
    deq_mode = DEQ_PICK;
    deq_percent = 70;
    wait_cycles(600);

    // CoDel settings may change under traffic
    apb_write(REG_TARGET, 32'd3500);
    apb_write(REG_INTERVAL, 32'd7000);
    sb.target = 32'd3500;
    sb.interval = 32'd7000;

    // geometry under traffic
    apb_write(REG_RING_LOG, 6, 1);
    apb_write(REG_RING_CAPACITY, 16, 1);
    apb_write(REG_RING_BASE_LO, 32'h0000_1000, 1);
    apb_write(REG_RING_BASE_HI, 32'h0000_0001, 1);
    apb_expect(REG_RING_LOG, 5, "RING_LOG after a write under traffic");
    apb_expect(REG_RING_CAPACITY, 32, "RING_CAPACITY after a write under traffic");
    apb_expect(REG_RING_BASE_LO, RING_BASE[31:0], "RING_BASE_LO after a write under traffic");
    apb_expect(REG_RING_BASE_HI, 32'(RING_BASE[47:32]), "RING_BASE_HI after a write under traffic");

    // disabled but not idle, so geometry writes are still refused
    apb_write(REG_CTRL, 0);
    enq_mode = ENQ_LIST;
    apb_read(REG_STATUS, value);
    if (value[1]) begin
      report_error("regs: STATUS.idle set while rings hold entries");
    end
    apb_write(REG_RING_LOG, 6, 1);
    apb_expect(REG_RING_LOG, 5, "RING_LOG after a write while not idle");

    // drain, wait for idle, change the geometry, run again
    drain(8000);
    start = cycle;
    do begin
      apb_read(REG_STATUS, value);
      if (cycle - start > 2000) begin
        report_error("STATUS.idle never set after the drain");
        break;
      end
    end while (!value[1]);
    apb_write(REG_RING_CAPACITY, 8);
    apb_write(REG_RING_LOG, 4);
    host.ring_log = 4;
    apb_expect(REG_RING_LOG, 4, "RING_LOG after a legal write");
    apb_expect(REG_RING_CAPACITY, 8, "RING_CAPACITY after a legal write");
    apb_write(REG_CTRL, 1);
    set_backlog('{});
    enq_mode = ENQ_RANDOM;
    deq_mode = DEQ_PICK;
    wait_cycles(600);
    drain(6000);
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // Every enqueue and dequeue on one slice (second design review, finding 3), with read
  // data for one slice on consecutive cycles and in bursts of rvalid (first review,
  // finding 4). Last, enqueues and dequeues that take the queues of one slice in turn.

  // One dequeue and one enqueue offered every cycle, both taking the 64 queues of a slice
  // in turn, the enqueues a given number of queues ahead. Every queue starts with four
  // entries in head places 0 to 3. The enqueue port must take one enqueue a cycle, and a
  // dequeue must find a queue's entry once it is a whole turn old. The window opens settle
  // cycles after the first dequeue.
  localparam int TURN_SHORT = 300;

  typedef enum {HEADS_AT_ZERO, HEADS_ODD_AHEAD, HEADS_RANDOM} heads_t;

  // Moves every head of the slice before a run of turns: each odd queue's one place ahead
  // of the even ones', or each queue's by 0 to 7 places at random, by as many enqueues and
  // then as many dequeues. Every queue is empty afterwards.
  task automatic move_heads(int slice, heads_t heads);
    int steps [SLICE_QUEUES];
    int most;
    most = 0;
    for (int q = 0; q < SLICE_QUEUES; q++) begin
      steps[q] = (heads == HEADS_ODD_AHEAD) ? (q % 2) : (heads == HEADS_RANDOM) ? $urandom_range(7) : 0;
      if (steps[q] > most) begin
        most = steps[q];
      end
    end
    for (int k = 0; k < most; k++) begin
      for (int q = 0; q < SLICE_QUEUES; q++) begin
        if (steps[q] > k) begin
          offer_enqueues((slice << LQID_W) | q, 1, 1);
        end
      end
    end
    wait_enqueues_taken(1000);
    wait_cycles(100);
    for (int k = 0; k < most; k++) begin
      for (int q = 0; q < SLICE_QUEUES; q++) begin
        if (steps[q] > k) begin
          deq_list.push_back((slice << LQID_W) | q);
        end
      end
    end
    wait_until_answered(1000);
    for (int q = 0; q < SLICE_QUEUES; q++) begin
      if (sb.expected[(slice << LQID_W) | q].size() != 0) begin
        report_error($sformatf("move_heads: queue %0d not empty after its head moved", (slice << LQID_W) | q));
      end
    end
  endtask

  task automatic turns_in_one_slice(int slice, int ahead, int settle, int window_length,
                                    heads_t heads = HEADS_AT_ZERO, int fill = BURST_ENTRIES);
    string name;
    int    turns;
    name = (heads == HEADS_ODD_AHEAD) ? "single_slice_turns_odd_heads"
         : (heads == HEADS_RANDOM) ? "single_slice_turns_random_heads" : "single_slice_turns";
    if (fill != BURST_ENTRIES) begin
      name = $sformatf("%s_fill_%0d", name, fill);
    end
    if (ahead != 0) begin
      name = $sformatf("%s_%0d_ahead", name, ahead);
    end
    if (heads != HEADS_AT_ZERO) begin
      move_heads(slice, heads);
    end

    // fill entries a queue, four unless named
    for (int k = 0; k < fill * SLICE_QUEUES; k++) begin
      offer_enqueues((slice << LQID_W) | (k % SLICE_QUEUES), 1, 1);
    end
    wait_enqueues_taken(SLICE_QUEUES * fill + 400);
    wait_cycles(200);

    // both sequences, longer than the window so that neither runs dry in it
    turns = settle + window_length + SLICE_QUEUES;
    turns_misses = 0;
    turns_first_miss = -1;
    turns_from = cycle;
    turns_slice = slice;
    for (int k = 0; k < turns; k++) begin
      deq_list.push_back((slice << LQID_W) | (k % SLICE_QUEUES));
      offer_enqueues((slice << LQID_W) | ((k + ahead) % SLICE_QUEUES), 1, 1);
    end
    wait_cycles(settle);
    run_window(window_length);
    enq_list.delete();
    deq_list.delete();
    wait_until_answered(200);
    turns_slice = -1;

    print_figure({name, "_enq_per_kcycle"}, 1000.0 * window_enq / window_length);
    print_figure({name, "_empty_answers"}, real'(window_empties));
    $display("INFO %s: slice %0d, %0d dequeues answered empty although the queue held an entry a turn old",
             name, slice, turns_misses);
    if (window_enq < window_length) begin
      report_error($sformatf("%s: %0d enqueues in %0d cycles, expected one a cycle", name, window_enq, window_length));
    end
    if (turns_misses > 0) begin
      report_error($sformatf("%s: %0d dequeues answered empty although the queue held an entry a turn old, first at cycle %0d",
                             name, turns_misses, turns_first_miss));
    end
    drain(2000);
  endtask

  task automatic run_single_slice();
    longint window_length;
    int     slice;
    window_length = 2000;
    watchdog_cycles = 32000;
    start_up();
    configure(TARGET_RESET, INTERVAL_RESET, 6, 64);
    host.read_latency = 30;
    host.read_jitter = 30;
    host.gather_beats = 6;
    host.write_latency = 40;
    host.write_jitter = 50;
    host.ready_percent = 85;

    // slice 3 gives the figures, then every other slice has a shorter turn
    for (int turn = 0; turn < NUM_SLICES; turn++) begin
      slice = (3 + turn) % NUM_SLICES;
      set_backlog('{(slice << LQID_W) | 2, (slice << LQID_W) | 21, (slice << LQID_W) | 44, (slice << LQID_W) | 63});
      backlog_one_in = 4;
      enq_slice = slice;
      deq_slice = slice;
      enq_mode = ENQ_RANDOM;
      wait_cycles(turn == 0 ? 400 : 250);
      for (int q = 0; q < NUM_QUEUES; q++) begin
        pick_exclude[q] = 0;
      end
      deq_mode = DEQ_PICK;
      if (turn == 0) begin
        wait_cycles(500);
        run_window(window_length);
        print_figure("single_slice_enq_per_kcycle", 1000.0 * window_enq / window_length);
        print_figure("single_slice_deq_per_kcycle", 1000.0 * window_delivered / window_length);
        print_figure("single_slice_worst_kcycle_enq", real'(worst_span(1000)));
        if (worst_span(1000) < 1000) begin
          report_error($sformatf("single_slice: %0d enqueues in the worst 1,000 cycles, expected one a cycle",
                                 worst_span(1000)));
        end
      end else begin
        wait_cycles(500);
      end
      set_backlog('{});
      drain(6000);
    end
    enq_slice = -1;
    deq_slice = -1;
    $display("INFO %0d read beats for one slice in consecutive cycles", r_beats_back_to_back_same_slice);
    if (r_beats_back_to_back_same_slice == 0) begin
      report_error("no read data for one slice on consecutive cycles");
    end
    host.gather_beats = 0;
    host.ready_percent = 100;
    check_counters(1);

    // queues in turn, after a reset so that every head window starts at place 0
    start_up();
    apb_write(REG_CTRL, 1);
    wait_cycles(16);
    host.read_latency = 20;
    host.read_jitter = 0;
    host.write_latency = 10;
    host.write_jitter = 0;
    turns_in_one_slice(6, 0, 500, 1000);
    turns_in_one_slice(1, 1, TURN_SHORT, TURN_SHORT);
    turns_in_one_slice(4, 17, TURN_SHORT, TURN_SHORT);
    turns_in_one_slice(7, 32, TURN_SHORT, TURN_SHORT);
    check_counters(1);

    // the same from moved heads and at every fill; the bench has no room for
    // a thirteenth run
    run_single_slice_heads();
  endtask

  // Short runs for the slice's sign-off. Each slice s works on its queues 8s to 8s + 7, so
  // every one of a slice's 64 queue numbers is exercised once over the eight slices, and
  // the run stays a small fraction of the long run it stands in for.

  function automatic int diagonal_queue(int slice, int j);
    return (slice << LQID_W) | (8 * slice + j);
  endfunction

  // a dequeue in exactly cycle at; the plan below never asks for one cycle twice
  function automatic void deq_exactly(longint at, int qid);
    if (deq_at.exists(at)) begin
      report_error($sformatf("bench: two dequeues planned for cycle %0d", at));
    end
    deq_at[at] = qid;
  endfunction

  task automatic wait_planned(longint last, string what);
    while (enq_at.size() > 0 || deq_at.size() > 0) begin
      @(posedge clk);
      if (enq_valid && !enq_ready || deq_req_valid && !deq_req_ready) begin
        report_error($sformatf("%s: a transfer was not accepted in its cycle", what));
      end
      if (cycle > last + 16) begin
        report_error($sformatf("%s: transfers left unsent", what));
        enq_at.delete();
        deq_at.delete();
      end
    end
  endtask

  // CoDel in a few hundred cycles. INTERVAL is set to 2^32 - 2^20, which the register
  // accepts (Register map): first_above = now + INTERVAL then lies 2^20 cycles behind now,
  // so the second dequeue above TARGET is already ok_to_drop, and the spacing
  // (INTERVAL x rec_inv_sqrt) >> 16 lies behind now for rec_inv_sqrt 0xFFFF and ahead of it
  // (by about 2^31 - 2^19) for the 0x8001 that the Newton step gives at count 2. The first
  // mark's next drop is therefore due at once, the second mark's never within the run, and
  // which of the two a mark left shows at the next dequeue. Dequeues of one queue lie at
  // least 16 cycles apart, except D4, so the law is done when the next one reads its state
  // and the bench's model (law taken as immediate) holds.
  //
  // Each queue holds five entries D1 to D5 and is dequeued at these offsets in a period of
  // 40 cycles; slice s is shifted by 5s, so no two dequeues meet in a cycle:
  //   0   D1: above TARGET, sets first_above
  //   2   D2: ok_to_drop, marked, enters the dropping state with count 1, law without Newton
  //   18  D3: due, marked, count 2, Newton step; the law before it was this queue's own
  //   21  D4: three cycles after D3, law still pending: not marked, dropping kept
  //   39  D5: dropping and not due: not marked
  //   40  D1 of the slice's next queue, the cycle after D5: its state is its own, not D5's
  // The slice's eight queues take their turns one after the other, so each queue's D3 and D4
  // follow its own D2 with no other queue's law between. Then each queue answers empty while
  // empty everywhere, which clears first_above and dropping, gets two more entries, and
  // must be marked again on the second of them.
  localparam logic [31:0] SHORT_INTERVAL = 32'hFFF0_0000;
  localparam int          SHORT_TARGET   = 16;

  task automatic run_codel_short();
    longint base;
    longint last;
    int     offsets [5] = '{0, 2, 18, 21, 39};
    int     marks_before [NUM_QUEUES];
    int     qid;
    watchdog_cycles = 4000;
    start_up();
    configure(SHORT_TARGET, SHORT_INTERVAL, 12, 4096);

    // five entries in every queue, all in the head window
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j < 8; j++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          offer_enqueues(diagonal_queue(s, j), 1, 1);
        end
      end
    end
    wait_enqueues_taken(1000);
    wait_cycles(SHORT_TARGET + 8);

    // D1 to D5
    base = cycle + 16;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int j = 0; j < 8; j++) begin
        for (int d = 0; d < 5; d++) begin
          deq_exactly(base + 5 * s + 40 * j + offsets[d], diagonal_queue(s, j));
        end
      end
    end
    last = base + 5 * (NUM_SLICES - 1) + 40 * 7 + 39;
    wait_planned(last, "codel_short");
    wait_until_answered(100);
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int j = 0; j < 8; j++) begin
        qid = diagonal_queue(s, j);
        if (sb.marks_per_queue[qid] != 2) begin
          report_error($sformatf("codel_short: queue %0d marked %0d times by D1 to D5, expected twice",
                                 qid, sb.marks_per_queue[qid]));
        end
        if (sb.expected[qid].size() != 0) begin
          report_error($sformatf("codel_short: queue %0d still holds entries", qid));
        end
        marks_before[qid] = sb.marks_per_queue[qid];
      end
    end

    // empty answers while empty everywhere, two more entries, and the second is marked
    base = cycle + 8;
    for (int j = 0; j < 8; j++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        deq_exactly(base + 8 * j + s, diagonal_queue(s, j));
      end
    end
    wait_planned(base + 64, "codel_short empty answers");
    wait_until_answered(100);
    wait_cycles(4);
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 8; j++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          offer_enqueues(diagonal_queue(s, j), 1, 1);
        end
      end
    end
    wait_enqueues_taken(400);
    wait_cycles(SHORT_TARGET + 8);
    base = cycle + 8;
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 8; j++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          deq_exactly(base + 64 * k + 8 * j + s, diagonal_queue(s, j));
        end
      end
    end
    wait_planned(base + 128, "codel_short second entries");
    wait_until_answered(100);
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int j = 0; j < 8; j++) begin
        qid = diagonal_queue(s, j);
        if (sb.marks_per_queue[qid] != marks_before[qid] + 1) begin
          report_error($sformatf("codel_short: queue %0d marked %0d times after it emptied, expected once",
                                 qid, sb.marks_per_queue[qid] - marks_before[qid]));
        end
      end
    end
    $display("FIGURE codel_short_marks %0d", dut_marks);
    check_counters(1);
  endtask

  // Ring traffic in a few thousand cycles. Each slice s fills its queues 8s to 8s + 7,
  // interleaved, with eight head entries, three ring bursts and three tail entries each, so
  // neighbouring queues hold tail entries in the same bank at once. Four dequeues of every
  // queue have its first burst read alone. Then, with the read port held, every queue's
  // head window is emptied, so that all eight queues of a slice wait to be refilled at
  // once; once the port opens, each queue has its other two bursts read at once, all
  // sixteen read tags of a slice are out, and the host returns the younger read of a queue
  // first. The tail entries then move to the head once the ring runs empty, while other
  // queues take cut-through enqueues. Two shorter parts follow: random traffic on one
  // slice, and a queue with a full ring and a full tail that drops its enqueues while other
  // queues of its slice spill.
  task automatic run_refill_short();
    int ring_bursts;
    int per_queue;
    int qid;
    int paired;
    int full_queue;
    watchdog_cycles = 16000;
    ring_bursts = 3;
    per_queue = WINDOW_SLOTS + ring_bursts * BURST_ENTRIES + 3;
    start_up();
    configure(TARGET_RESET, INTERVAL_RESET, 3, 8);
    host.write_latency = 40;
    host.write_jitter = 20;
    host.read_latency = 20;

    for (int k = 0; k < per_queue; k++) begin
      for (int j = 0; j < 8; j++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          offer_enqueues(diagonal_queue(s, j), 1, 1);
        end
      end
    end
    wait_enqueues_taken(3000);
    wait_spills(1000);
    if (host.b_count != NUM_QUEUES / NUM_SLICES * ring_bursts) begin
      report_error($sformatf("refill_short set-up: %0d bursts spilled, expected %0d", host.b_count,
                             NUM_QUEUES / NUM_SLICES * ring_bursts));
    end
    $display("INFO refill_short: rings filled at cycle %0d", cycle);

    // the first burst of every queue, read alone
    for (int j = 0; j < 8; j++) begin
      for (int d = 0; d < BURST_ENTRIES; d++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          deq_list.push_back(diagonal_queue(s, j));
        end
      end
    end
    while (deq_list.size() > 0) begin
      wait_cycles(16);
    end
    wait_until_answered(500);
    wait_reads_settled(1000);
    $display("INFO refill_short: first bursts read at cycle %0d", cycle);

    // every head window emptied while the reads wait at the port
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reordered_by_queue[q] = 0;
    end
    host.hold_ar = 1;
    host.read_latency = 300;
    host.younger_first = 1;
    for (int j = 0; j < 8; j++) begin
      for (int d = 0; d < WINDOW_SLOTS; d++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          deq_list.push_back(diagonal_queue(s, j));
        end
      end
    end
    while (deq_list.size() > 0) begin
      wait_cycles(16);
    end
    wait_until_answered(500);
    host.hold_ar = 0;
    wait_cycles(200);
    wait_reads_settled(1500);
    $display("INFO refill_short: pairs read at cycle %0d", cycle);
    paired = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (host.max_reads_outstanding[s] < ORT_DEPTH) begin
        report_error($sformatf("refill_short: slice %0d had at most %0d reads outstanding, expected %0d",
                               s, host.max_reads_outstanding[s], ORT_DEPTH));
      end
      for (int j = 0; j < 8; j++) begin
        qid = diagonal_queue(s, j);
        if (reordered_by_queue[qid] == 0) begin
          report_error($sformatf("refill_short: queue %0d never had a read overtaken by a younger one", qid));
        end
        paired += int'(reordered_by_queue[qid] > 0);
      end
    end
    $display("INFO %0d queues had a read overtaken by a younger read of the same queue", paired);

    // the tail entries, moved, with cut-through enqueues to other queues meanwhile
    host.read_latency = 20;
    host.younger_first = 0;
    for (int k = 0; k < 64; k++) begin
      enq_item_t item;
      item.qid = ((k % NUM_SLICES) << LQID_W) | ((8 * (k % NUM_SLICES) + 8 + k / NUM_SLICES) % SLICE_QUEUES);
      item.desc = make_descriptor(item.qid);
      enq_list.push_back(item);
    end
    deq_mode = DEQ_DRAIN;
    wait_enqueues_taken(500);
    drain(4000);
    $display("INFO refill_short: drained at cycle %0d", cycle);

    // random traffic on one slice, as in single_slice: cut-through enqueues, moves and
    // refills of four backlogged queues meet in the head window's write buffer
    host.read_latency = 30;
    host.read_jitter = 30;
    host.write_jitter = 50;
    set_backlog('{(3 << LQID_W) | 2, (3 << LQID_W) | 21, (3 << LQID_W) | 44, (3 << LQID_W) | 63});
    backlog_one_in = 8;
    enq_slice = 3;
    deq_slice = 3;
    enq_mode = ENQ_RANDOM;
    wait_cycles(200);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      pick_exclude[q] = 0;
    end
    deq_mode = DEQ_PICK;
    wait_cycles(600);
    set_backlog('{});
    enq_slice = -1;
    deq_slice = -1;
    drain(3000);
    $display("INFO refill_short: one slice drained at cycle %0d", cycle);

    // A queue of slice 6 with a full ring and a full tail drops its enqueues, while the
    // spills of four other queues of the slice free their tail places in between: a place
    // that another queue frees must not let the full queue's enqueue into its tail.
    full_queue = (6 << LQID_W) | 9;
    offer_enqueues(full_queue, WINDOW_SLOTS + 8 * BURST_ENTRIES, 1);
    wait_enqueues_taken(500);
    wait_spills(1000);
    offer_enqueues(full_queue, WINDOW_SLOTS, 1);
    for (int k = 0; k < 4; k++) begin
      offer_enqueues((6 << LQID_W) | (20 + k), WINDOW_SLOTS, 1);
    end
    for (int e = 0; e < BURST_ENTRIES; e++) begin
      for (int k = 0; k < 4; k++) begin
        offer_enqueues((6 << LQID_W) | (20 + k), 1, 1);
        offer_enqueues(full_queue, 1, 1);
      end
    end
    offer_enqueues(full_queue, 24, 1);
    wait_enqueues_taken(500);
    sb.expect_tail_drops(full_queue, 4 * BURST_ENTRIES + 24);
    wait_spills(1000);
    drain(2000);

    // The slice's sign-off does not run spill, so the spill run's last two cases run here too.
    deep_ring_limit();
    claim_meets_dequeue();
    check_counters(1);
  endtask

  // Long turns from states that the design review of the pair bits worked through: heads at
  // place 0 with three entries and the enqueues 32 queues ahead, odd heads one place ahead
  // with seven entries and the enqueues two queues ahead, and two of single_slice's cases
  // held for 20,000 cycles. This run is not in the sign-off's list of bench runs: it fails
  // on the present design and measures the open one-slice rate item.
  task automatic run_single_slice_long();
    watchdog_cycles = 200000;
    start_up();
    apb_write(REG_CTRL, 1);
    wait_cycles(16);
    host.read_latency = 20;
    host.read_jitter = 0;
    host.write_latency = 10;
    host.write_jitter = 0;
    turns_in_one_slice(2, 32, TURN_SHORT, 20000, HEADS_AT_ZERO, 3);
    start_up();
    apb_write(REG_CTRL, 1);
    wait_cycles(16);
    turns_in_one_slice(2, 2, TURN_SHORT, 2000, HEADS_ODD_AHEAD, 7);
    start_up();
    apb_write(REG_CTRL, 1);
    wait_cycles(16);
    turns_in_one_slice(2, 0, TURN_SHORT, 20000, HEADS_ODD_AHEAD, 4);
    start_up();
    apb_write(REG_CTRL, 1);
    wait_cycles(16);
    turns_in_one_slice(2, 0, TURN_SHORT, 20000, HEADS_RANDOM, 3);
    check_counters(1);
  endtask

  // Queues in turn from other head states and fills (the plan, Head and tail banks): for
  // each fill of one to seven entries a queue, once with each odd queue's head one place
  // ahead of the even ones' and once with every head moved 0 to 7 places at random. Each
  // case starts from a reset, so that every head stands at place 0 before it is moved.
  // The run single_slice ends with these cases.
  task automatic run_single_slice_heads();
    heads_t heads;
    watchdog_cycles = cycle + 120000;
    for (int h = 0; h < 2; h++) begin
      heads = (h == 0) ? HEADS_ODD_AHEAD : HEADS_RANDOM;
      for (int fill = 1; fill <= 7; fill++) begin
        start_up();
        apb_write(REG_CTRL, 1);
        wait_cycles(16);
        host.read_latency = 20;
        host.read_jitter = 0;
        host.write_latency = 10;
        host.write_jitter = 0;
        turns_in_one_slice(2, 0, TURN_SHORT, 1000, heads, fill);
      end
    end

    // Random enqueues and dequeues over the 64 queues of one slice. Slice 5 gives the
    // figure, then every other slice has a shorter turn, so that each slice's write buffer
    // holds fixed and free entries behind one another and each tail window moves entries
    // while enqueues write it.
    start_up();
    apb_write(REG_CTRL, 1);
    wait_cycles(16);
    host.read_latency = 30;
    host.read_jitter = 30;
    host.write_latency = 40;
    host.write_jitter = 50;
    set_backlog('{});
    for (int turn = 0; turn < NUM_SLICES; turn++) begin
      int slice;
      slice = (5 + turn) % NUM_SLICES;
      enq_slice = slice;
      deq_slice = slice;
      enq_mode = ENQ_RANDOM;
      wait_cycles(400);
      for (int q = 0; q < NUM_QUEUES; q++) begin
        pick_exclude[q] = 0;
      end
      deq_mode = DEQ_PICK;
      wait_cycles(500);
      run_window(turn == 0 ? 4000 : 1000);
      if (turn == 0) begin
        print_figure("single_slice_random_worst_kcycle_enq", real'(worst_span(1000)));
      end
      if (worst_span(1000) < 1000) begin
        report_error($sformatf("single_slice_random: slice %0d, %0d enqueues in the worst 1,000 cycles, expected one a cycle",
                               slice, worst_span(1000)));
      end
      drain(6000);
    end
    enq_slice = -1;
    deq_slice = -1;
    check_counters(1);
  endtask
