// North band: the AXI master at the top of the two merge chains.
// Read addresses and write bursts are taken from the row 3 station, given
// their host address and presented on the AXI port, each write with its
// address and data together. Read data enters a two-beat FIFO and leaves it,
// broadcast to the four stations, only against a refill credit of its slice.
// Write responses are registered and sent to the stations by their ID.
module tqm_north_band
  import tqm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              core_rst_n,
  input  logic                              test_mode,

  // ring geometry
  input  logic [AXI_ADDR_W-7:0]             ring_base,
  input  logic [3:0]                        ring_log,

  // read-address chain
  input  logic                              ar_chain_valid,
  input  logic [QID_W-1:0]                  ar_chain_qid,
  input  logic [TAG_W-1:0]                  ar_chain_tag,
  input  logic [RING_INDEX_W-1:0]           ar_chain_index,
  output logic                              ar_chain_taken,

  // write chain
  input  logic                              wr_chain_valid,
  input  logic [QID_W-1:0]                  wr_chain_qid,
  input  logic [RING_INDEX_W-1:0]           wr_chain_index,
  input  logic [AXI_DATA_W-1:0]             wr_chain_data,
  output logic                              wr_chain_taken,

  // read data broadcast and refill credits
  output logic                              read_valid,
  output logic [SLICE_W-1:0]                read_slice,
  output logic [TAG_W-1:0]                  read_tag,
  output logic [AXI_DATA_W-1:0]             read_data,
  output logic                              read_error,
  input  logic [NUM_SLICES-1:0]             refill_credit_return,

  // write responses
  output logic                              write_response_valid,
  output logic [SLICE_W-1:0]                write_response_slice,
  output logic                              write_response_error,

  // no AXI transaction outstanding
  output logic                              idle,

  // host AXI4
  output logic                              axi_awvalid,
  input  logic                              axi_awready,
  output logic [AXI_WID_W-1:0]              axi_awid,
  output logic [AXI_ADDR_W-1:0]             axi_awaddr,
  output logic                              axi_wvalid,
  input  logic                              axi_wready,
  output logic [AXI_DATA_W-1:0]             axi_wdata,
  input  logic                              axi_bvalid,
  output logic                              axi_bready,
  input  logic [AXI_WID_W-1:0]              axi_bid,
  input  logic [1:0]                        axi_bresp,
  output logic                              axi_arvalid,
  input  logic                              axi_arready,
  output logic [AXI_RID_W-1:0]              axi_arid,
  output logic [AXI_ADDR_W-1:0]             axi_araddr,
  input  logic                              axi_rvalid,
  output logic                              axi_rready,
  input  logic [AXI_RID_W-1:0]              axi_rid,
  input  logic [AXI_DATA_W-1:0]             axi_rdata,
  input  logic [1:0]                        axi_rresp
);

  localparam int BURST_W  = QID_W + RING_INDEX_W;
  localparam int CREDIT_W = $clog2(REFILL_CREDITS + 1);
  localparam int READS_W  = $clog2(NUM_SLICES * ORT_DEPTH + 1);
  localparam int WRITES_W = $clog2(NUM_SLICES * SPILL_DEPTH + 1);
  localparam int READ_W   = AXI_RID_W + 1 + AXI_DATA_W;

  logic                                 ar_pending;
  logic                                 aw_pending;
  logic                                 w_pending;
  logic                                 rready;
  logic                                 bready;
  logic [BURST_W-1:0]                   read_burst;
  logic [BURST_W-1:0]                   write_burst;
  logic                                 write_gated_clk;
  logic [READS_W-1:0]                   reads_outstanding;
  logic [WRITES_W-1:0]                  writes_outstanding;
  logic                                 read_accept;
  logic                                 write_response_accept;
  logic                                 head_valid;
  logic                                 skid_valid;
  logic [READ_W-1:0]                    head;
  logic [READ_W-1:0]                    skid;
  logic                                 head_load;
  logic                                 skid_load;
  logic                                 head_valid_next;
  logic                                 skid_valid_next;
  logic                                 head_gated_clk;
  logic                                 skid_gated_clk;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0]  credits;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0]  credits_next;
  logic [NUM_SLICES-1:0]                credit_spent;
  logic [NUM_SLICES-1:0]                credit_available_next;
  logic [SLICE_W-1:0]                   head_slice_next;
  logic                                 read_valid_next;
  logic [1:0][AXI_ADDR_W-7:0]           ring_base_copy;
  logic [1:0][3:0]                      ring_log_copy;

  // The AXI valids and readies fall with rst_n itself, because the interconnect
  // shares rst_n and the synchronised reset reaches these flops cycles later.
  assign axi_arvalid = ar_pending & rst_n;
  assign axi_awvalid = aw_pending & rst_n;
  assign axi_wvalid  = w_pending & rst_n;
  assign axi_rready  = rready & rst_n;
  assign axi_bready  = bready & rst_n;

  // ring geometry copy
  // The registers sit in the south band, a full spine height away. The
  // geometry changes only while the block is disabled and idle, so the address
  // logic can use a copy that is two cycles late.
  always_ff @(posedge clk) begin
    ring_base_copy[0] <= ring_base;
    ring_base_copy[1] <= ring_base_copy[0];
    ring_log_copy[0]  <= ring_log;
    ring_log_copy[1]  <= ring_log_copy[0];
  end

  // read address
  assign ar_chain_taken = ar_chain_valid & !ar_pending;
  assign read_burst     = (BURST_W'(ar_chain_qid) << ring_log_copy[1]) + BURST_W'(ar_chain_index);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ar_pending <= 1'b0;
    end else if (ar_chain_taken) begin
      ar_pending <= 1'b1;
    end else if (axi_arready) begin
      ar_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_chain_taken) begin
      axi_arid   <= {ar_chain_qid[QID_W-1:LQID_W], ar_chain_tag};
      axi_araddr <= {ring_base_copy[1] + (AXI_ADDR_W-6)'(read_burst), 6'd0};
    end
  end

  // write address and data; the burst retires when both are taken
  assign wr_chain_taken = wr_chain_valid & !aw_pending & !w_pending;
  assign write_burst    = (BURST_W'(wr_chain_qid) << ring_log_copy[1]) + BURST_W'(wr_chain_index);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      aw_pending <= 1'b0;
      w_pending  <= 1'b0;
    end else if (wr_chain_taken) begin
      aw_pending <= 1'b1;
      w_pending  <= 1'b1;
    end else begin
      if (axi_awready) begin
        aw_pending <= 1'b0;
      end
      if (axi_wready) begin
        w_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_chain_taken) begin
      axi_awid   <= wr_chain_qid[QID_W-1:LQID_W];
      axi_awaddr <= {ring_base_copy[1] + (AXI_ADDR_W-6)'(write_burst), 6'd0};
    end
  end

  tqm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_chain_taken),
    .test_enable (test_mode),
    .gated_clk   (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    axi_wdata <= wr_chain_data;
  end

  // write responses
  assign write_response_accept = axi_bvalid & bready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bready               <= 1'b0;
      write_response_valid <= 1'b0;
    end else begin
      bready               <= 1'b1;
      write_response_valid <= write_response_accept;
    end
  end

  always_ff @(posedge clk) begin
    write_response_slice <= axi_bid;
    write_response_error <= axi_bresp[1];
  end

  // outstanding transactions
  assign read_accept = axi_rvalid & rready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reads_outstanding  <= '0;
      writes_outstanding <= '0;
      idle               <= 1'b0;
    end else begin
      reads_outstanding  <= reads_outstanding
                          + READS_W'(ar_pending & axi_arready)
                          - READS_W'(read_accept);
      writes_outstanding <= writes_outstanding
                          + WRITES_W'(aw_pending & axi_awready)
                          - WRITES_W'(write_response_accept);
      idle <= (reads_outstanding == '0)
            & (writes_outstanding == '0)
            & !ar_pending
            & !aw_pending
            & !w_pending;
    end
  end

  // Read data FIFO: the head register drives the broadcast and the skid
  // register catches the beat that arrives while the head cannot leave.
  assign {read_slice, read_tag, read_error, read_data} = head;

  always_comb begin
    credit_spent = '0;
    credit_spent[read_slice] = read_valid;
  end

  // rready is low while the skid holds a beat, so a beat never arrives then
  assign head_load       = (read_accept | skid_valid) & (!head_valid | read_valid);
  assign skid_load       = read_accept & head_valid & !read_valid;
  assign head_valid_next = (head_valid & !read_valid) | skid_valid | read_accept;
  assign skid_valid_next = !read_valid & (skid_valid | (read_accept & head_valid));

  // The credit check for the next head is made a cycle ahead, so the
  // broadcast valid leaves this band from a flop and not from the credit mux.
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      credits_next[slice] = credits[slice]
                          - CREDIT_W'(credit_spent[slice])
                          + CREDIT_W'(refill_credit_return[slice]);
      credit_available_next[slice] = (credits_next[slice] != '0);
    end
  end

  assign head_slice_next = !head_load  ? read_slice
                         : skid_valid  ? skid[READ_W-1 -: SLICE_W]
                         :               axi_rid[AXI_RID_W-1 -: SLICE_W];
  assign read_valid_next = head_valid_next & credit_available_next[head_slice_next];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      rready     <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      rready     <= !skid_valid_next;
      read_valid <= read_valid_next;
    end
  end

  tqm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head <= skid_valid ? skid : {axi_rid, axi_rresp[1], axi_rdata};
  end

  tqm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_mode),
    .gated_clk   (skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    skid <= {axi_rid, axi_rresp[1], axi_rdata};
  end

  // refill credits
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        credits[slice] <= CREDIT_W'(REFILL_CREDITS);
      end
    end else begin
      credits <= credits_next;
    end
  end

endmodule
