// Host memory model behind the AXI port
module tqm_host_memory
  import tqm_pkg::*;
  import tqm_bench_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   awvalid,
  output logic                   awready,
  input  logic [AXI_WID_W-1:0]   awid,
  input  logic [AXI_ADDR_W-1:0]  awaddr,
  input  logic                   wvalid,
  output logic                   wready,
  input  logic [AXI_DATA_W-1:0]  wdata,
  output logic                   bvalid,
  input  logic                   bready,
  output logic [AXI_WID_W-1:0]   bid,
  output logic [1:0]             bresp,

  input  logic                   arvalid,
  output logic                   arready,
  input  logic [AXI_RID_W-1:0]   arid,
  input  logic [AXI_ADDR_W-1:0]  araddr,
  output logic                   rvalid,
  input  logic                   rready,
  output logic [AXI_RID_W-1:0]   rid,
  output logic [AXI_DATA_W-1:0]  rdata,
  output logic [1:0]             rresp
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // settings, written by the test
  int          read_latency = 24;
  int          read_jitter = 0;
  bit          periodic = 0;
  int          round_trip = 800;
  int          first_latency = 600;
  int          write_latency = 40;
  int          write_jitter = 0;
  int          ready_percent = 100;
  bit          hold_ar = 0;
  bit          hold_aw = 0;
  bit          hold_w = 0;
  bit          hold_r = 0;
  int          gather_beats = 0;
  bit          group_slices = 0;
  bit          younger_first = 0;
  int          read_extra [longint];
  bit          read_fail [longint];
  bit          write_fail [longint];
  logic [AXI_ADDR_W-1:0] ring_base = '0;
  int          ring_log = 12;

  // statistics
  longint      ar_count;
  longint      r_count;
  longint      r_error_count;
  longint      aw_count;
  longint      w_count;
  longint      b_count;
  longint      b_error_count;
  int          reads_outstanding [NUM_SLICES];
  int          max_reads_outstanding [NUM_SLICES];
  int          read_ids_seen [NUM_SLICES];
  longint      late_issues;
  longint      read_slip;

  // storage and ring state by burst number (address / 64)
  logic [AXI_DATA_W-1:0] storage [longint];
  bit          burst_committed [longint];
  bit          burst_written [longint];
  int          reads_in_flight [longint];
  bit          id_busy [1 << AXI_RID_W];
  bit          id_used [1 << AXI_RID_W];
  longint      id_last_due [1 << AXI_RID_W];

  typedef struct {
    logic [AXI_RID_W-1:0]  id;
    longint                burst;
    int                    qid;
    logic [AXI_DATA_W-1:0] data;
    longint                due;
    bit                    failed;
  } read_t;

  typedef struct {
    logic [AXI_WID_W-1:0]  id;
    longint                burst;
    longint                due;
    bit                    failed;
  } write_response_t;

  typedef struct {
    logic [AXI_WID_W-1:0]  id;
    logic [AXI_ADDR_W-1:0] addr;
  } write_address_t;

  read_t             reads_pending [$];
  write_response_t   responses_pending [NUM_SLICES][$];
  write_address_t    addresses_waiting [$];
  logic [AXI_DATA_W-1:0] data_waiting [$];
  read_t             read_now;
  write_response_t   response_now;
  longint            cycle;
  bit                releasing;

  tqm_scoreboard     scoreboard;

  // previous cycle, for the handshake stability rules
  logic                  last_awvalid;
  logic                  last_awready;
  logic [AXI_WID_W-1:0]  last_awid;
  logic [AXI_ADDR_W-1:0] last_awaddr;
  logic                  last_wvalid;
  logic                  last_wready;
  logic [AXI_DATA_W-1:0] last_wdata;
  logic                  last_arvalid;
  logic                  last_arready;
  logic [AXI_RID_W-1:0]  last_arid;
  logic [AXI_ADDR_W-1:0] last_araddr;
  int                    cycles_out_of_reset;
  longint                last_aw = -8;
  longint                last_ar = -8;

  function void clear_statistics();
    ar_count = 0;
    r_count = 0;
    r_error_count = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    b_error_count = 0;
    late_issues = 0;
    read_slip = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      max_reads_outstanding[s] = reads_outstanding[s];
      read_ids_seen[s] = 0;
    end
  endfunction

  function int total_reads_outstanding();
    int total;
    total = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      total += reads_outstanding[s];
    end
    return total;
  endfunction

  function int total_writes_outstanding();
    int total;
    total = addresses_waiting.size() + data_waiting.size();
    for (int s = 0; s < NUM_SLICES; s++) begin
      total += responses_pending[s].size();
    end
    return total;
  endfunction

  // ring address decode: RING_BASE + ((q << RING_LOG) + i) * 64
  function automatic bit decode(logic [AXI_ADDR_W-1:0] addr, output int qid, output int index);
    logic [AXI_ADDR_W-1:0] offset;
    offset = (addr - ring_base) >> 6;
    qid = int'(offset >> ring_log);
    index = int'(offset & ((48'd1 << ring_log) - 1));
    return (addr[5:0] == 6'd0) && (addr >= ring_base) && (qid < NUM_QUEUES);
  endfunction

  function automatic bit chance();
    return ($urandom_range(99) < ready_percent);
  endfunction

  function automatic int jitter(int span);
    return (span > 0) ? $urandom_range(span) : 0;
  endfunction

  // abandoned transactions vanish with the shared reset
  function void abandon();
    reads_pending.delete();
    addresses_waiting.delete();
    data_waiting.delete();
    for (int s = 0; s < NUM_SLICES; s++) begin
      responses_pending[s].delete();
      reads_outstanding[s] = 0;
    end
    reads_in_flight.delete();
    burst_committed.delete();
    burst_written.delete();
    for (int i = 0; i < (1 << AXI_RID_W); i++) begin
      id_busy[i] = 0;
      id_used[i] = 0;
    end
  endfunction

  function void accept_write(write_address_t address, logic [AXI_DATA_W-1:0] data);
    write_response_t response;
    int     qid;
    int     index;
    int     owner;
    longint burst;
    burst = longint'(address.addr >> 6);
    if (!decode(address.addr, qid, index)) begin
      report_error($sformatf("AXI write to %h outside the rings", address.addr));
    end else begin
      if ((qid >> LQID_W) != int'(address.id)) begin
        report_error($sformatf("AXI write of queue %0d with ID %0d", qid, address.id));
      end

      // Each descriptor carries its queue, which must own the ring that the address is in.
      for (int k = 0; k < BURST_ENTRIES; k++) begin
        owner = descriptor_qid(data[128*k +: DESC_W]);
        if (owner != qid) begin
          report_error($sformatf("AXI write to %h (ring %0d, index %0d, RING_LOG %0d) carries an entry of queue %0d",
                                 address.addr, qid, index, ring_log, owner));
          break;
        end
      end
    end
    if (reads_in_flight.exists(burst) && reads_in_flight[burst] > 0) begin
      report_error($sformatf("spill overwrites ring burst %0d of queue %0d while its read is outstanding", index, qid));
    end
    if (burst_written.exists(burst) && burst_written[burst]) begin
      report_error($sformatf("spill overwrites unread ring burst %0d of queue %0d", index, qid));
    end
    storage[burst] = data;
    burst_written[burst] = 1;
    burst_committed[burst] = 0;
    if (scoreboard != null) begin
      for (int k = 0; k < BURST_ENTRIES; k++) begin
        scoreboard.note_spill(data[128*k +: DESC_W]);
      end
    end
    response.id = address.id;
    response.burst = burst;
    response.due = cycle + write_latency + jitter(write_jitter);
    response.failed = write_fail.exists(burst);
    if (response.failed) begin
      write_fail.delete(burst);
    end
    if (responses_pending[address.id].size() > 0 && responses_pending[address.id][$].due > response.due) begin
      response.due = responses_pending[address.id][$].due;
    end
    responses_pending[address.id].push_back(response);
  endfunction

  function void accept_read(logic [AXI_RID_W-1:0] id, logic [AXI_ADDR_W-1:0] addr);
    read_t  item;
    int     qid;
    int     index;
    int     slice;
    longint burst;
    burst = longint'(addr >> 6);
    slice = int'(id >> TAG_W);
    if (!decode(addr, qid, index)) begin
      report_error($sformatf("AXI read of %h outside the rings", addr));
    end else if ((qid >> LQID_W) != slice) begin
      report_error($sformatf("AXI read of queue %0d with ID %h", qid, id));
    end
    if (id_busy[id]) begin
      report_error($sformatf("read ID %h reused while its read is outstanding", id));
    end
    if (!burst_written.exists(burst) || !burst_written[burst]) begin
      report_error($sformatf("read of ring burst %0d of queue %0d, which holds no unread data", index, qid));
    end else if (!burst_committed[burst]) begin
      report_error($sformatf("read of ring burst %0d of queue %0d before its write response", index, qid));
    end
    burst_written[burst] = 0;
    reads_in_flight[burst] = reads_in_flight.exists(burst) ? reads_in_flight[burst] + 1 : 1;
    id_busy[id] = 1;
    if (!id_used[id]) begin
      id_used[id] = 1;
      read_ids_seen[slice]++;
    end
    reads_outstanding[slice]++;
    if (reads_outstanding[slice] > max_reads_outstanding[slice]) begin
      max_reads_outstanding[slice] = reads_outstanding[slice];
    end

    item.id = id;
    item.burst = burst;
    item.qid = qid;
    item.data = storage.exists(burst) ? storage[burst] : '0;
    item.failed = read_fail.exists(burst);
    if (item.failed) begin
      read_fail.delete(burst);
    end

    // In the periodic setting every return of an ID lies exactly one round trip after that
    // ID's previous return, and the first one a fixed latency after its issue, so the average
    // time from one issue of an ID to its next is exactly the round trip, whatever the block's
    // own share of the loop.
    if (periodic) begin
      if (id_last_due[id] >= 0) begin
        item.due = id_last_due[id] + round_trip;
        if (item.due < cycle + 2) begin
          item.due = cycle + 2;
          late_issues++;
        end
      end else begin
        item.due = cycle + first_latency;
      end
      id_last_due[id] = item.due;
    end else begin
      item.due = cycle + read_latency + jitter(read_jitter);
    end
    if (read_extra.exists(burst)) begin
      item.due += read_extra[burst];
      read_extra.delete(burst);
    end
    reads_pending.push_back(item);
  endfunction

  function bit same_slice(int index);
    return (reads_pending[index].id >> TAG_W) == (rid >> TAG_W);
  endfunction

  function bit earlier(int index, int best);
    if (group_slices && same_slice(index) != same_slice(best)) begin
      return same_slice(index);
    end
    return reads_pending[index].due < reads_pending[best].due;
  endfunction

  // earliest due read that is ripe, or one for the slice of the last beat
  function int pick_read();
    int best;
    int ripe;
    best = -1;
    ripe = 0;
    foreach (reads_pending[k]) begin
      if (reads_pending[k].due <= cycle) begin
        ripe++;
        if (reads_pending[k].due + 64 <= cycle) begin
          ripe += gather_beats;
        end
        if (best < 0 || earlier(k, best)) begin
          best = k;
        end
      end
    end
    // Gathered beats leave back to back. A beat held for 64 cycles releases the rest.
    if (gather_beats > 0 && !releasing) begin
      if (ripe >= gather_beats) begin
        releasing = 1;
      end else begin
        best = -1;
      end
    end
    if (best < 0) begin
      releasing = 0;
    end

    // the youngest read of the chosen queue overtakes the older ones
    if (younger_first && best >= 0) begin
      for (int k = best + 1; k < reads_pending.size(); k++) begin
        if (reads_pending[k].qid == reads_pending[best].qid) begin
          best = k;
        end
      end
    end
    return best;
  endfunction

  function int pick_response();
    int best;
    best = -1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (responses_pending[s].size() > 0 && responses_pending[s][0].due <= cycle) begin
        if (best < 0 || responses_pending[s][0].due < responses_pending[best][0].due) begin
          best = s;
        end
      end
    end
    return best;
  endfunction

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    rvalid = 0;
    bid = '0;
    bresp = '0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    cycle = 0;
    cycles_out_of_reset = 0;
    for (int i = 0; i < (1 << AXI_RID_W); i++) begin
      id_last_due[i] = -1;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      reads_outstanding[s] = 0;
    end
    clear_statistics();
  end

  always @(posedge clk) begin
    int     pick;
    int     slice;
    int     qid;
    int     index;
    cycle++;

    if (!rst_n) begin
      abandon();
      ring_base = '0;
      ring_log = int'(RING_LOG_RESET);
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      releasing = 0;
      cycles_out_of_reset = 0;
      last_awvalid = 0;
      last_wvalid = 0;
      last_arvalid = 0;
    end else begin
      cycles_out_of_reset++;

      // handshake stability
      if (last_awvalid && !last_awready && (!awvalid || awid != last_awid || awaddr != last_awaddr)) begin
        report_error("AXI write address changed or withdrawn before awready");
      end
      if (last_wvalid && !last_wready && (!wvalid || wdata != last_wdata)) begin
        report_error("AXI write data changed or withdrawn before wready");
      end
      if (last_arvalid && !last_arready && (!arvalid || arid != last_arid || araddr != last_araddr)) begin
        report_error("AXI read address changed or withdrawn before arready");
      end
      if (cycles_out_of_reset > 8 && !bready) begin
        report_error("axi_bready low while the block is out of reset");
      end
      last_awvalid = awvalid;
      last_awready = awready;
      last_awid = awid;
      last_awaddr = awaddr;
      last_wvalid = wvalid;
      last_wready = wready;
      last_wdata = wdata;
      last_arvalid = arvalid;
      last_arready = arready;
      last_arid = arid;
      last_araddr = araddr;

      // at most one write burst and one read address every two cycles
      if (awvalid && awready && cycle == last_aw + 1) begin
        report_error("two AXI write addresses in consecutive cycles");
      end
      if (arvalid && arready && cycle == last_ar + 1) begin
        report_error("two AXI read addresses in consecutive cycles");
      end
      if (awvalid && awready) begin
        last_aw = cycle;
      end
      if (arvalid && arready) begin
        last_ar = cycle;
      end

      // write address and data, paired in order
      if (awvalid && awready) begin
        write_address_t address;
        address.id = awid;
        address.addr = awaddr;
        addresses_waiting.push_back(address);
        aw_count++;
      end
      if (wvalid && wready) begin
        data_waiting.push_back(wdata);
        w_count++;
      end
      while (addresses_waiting.size() > 0 && data_waiting.size() > 0) begin
        accept_write(addresses_waiting.pop_front(), data_waiting.pop_front());
      end

      // write responses, in order per ID
      if (bvalid && bready) begin
        response_now = responses_pending[bid].pop_front();
        b_count++;
        if (response_now.failed) begin
          b_error_count++;
          if (scoreboard != null && decode(response_now.burst << 6, qid, index)) begin
            scoreboard.note_write_error(qid, cycle);
          end
        end
        burst_committed[response_now.burst] = 1;
      end
      if (!bvalid || bready) begin
        pick = pick_response();
        if (pick >= 0 && (!bvalid || responses_pending[pick].size() > 0)) begin
          bvalid <= 1;
          bid <= AXI_WID_W'(pick);
          bresp <= responses_pending[pick][0].failed ? RESP_SLVERR : 2'b00;
        end else begin
          bvalid <= 0;
        end
      end

      // read address
      if (arvalid && arready) begin
        accept_read(arid, araddr);
        ar_count++;
      end

      // read data
      if (rvalid && rready) begin
        slice = int'(rid >> TAG_W);
        r_count++;
        if (read_now.failed) begin
          r_error_count++;
        end
        reads_outstanding[slice]--;
        reads_in_flight[read_now.burst]--;
        id_busy[rid] = 0;
        if (scoreboard != null) begin
          for (int k = 0; k < BURST_ENTRIES; k++) begin
            scoreboard.note_refill(read_now.data[128*k +: DESC_W], read_now.failed, cycle);
          end
        end
      end
      if (!rvalid || rready) begin
        pick = hold_r ? -1 : pick_read();
        if (pick >= 0) begin
          read_now = reads_pending[pick];
          read_slip += cycle - read_now.due;
          reads_pending.delete(pick);
          rvalid <= 1;
          rid <= read_now.id;
          rdata <= read_now.data;
          rresp <= read_now.failed ? RESP_SLVERR : 2'b00;
        end else begin
          rvalid <= 0;
        end
      end

      awready <= !hold_aw && chance();
      wready <= !hold_w && chance();
      arready <= !hold_ar && chance();
    end
  end

endmodule
