`timescale 1ns/1ps
// Four-state reset testbench of parma_tqm, with a model of the kit's clock gate

// The enable latch is transparent while the clock is low.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module four_state_reset_tb;
  import tqm_pkg::*;

  localparam int SWEEP_LIMIT = 300;
  localparam int HOLD_CYCLES = 500;

  // clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  always #0.625 clk = ~clk;
  always #5 pclk = ~pclk;

  // idle inputs
  logic                   enq_valid = 0;
  logic [QID_W-1:0]       enq_qid = '0;
  logic [DESC_W-1:0]      enq_desc = '0;
  logic                   deq_req_valid = 0;
  logic [QID_W-1:0]       deq_req_qid = '0;
  logic                   deq_rsp_ready = 1;
  logic                   axi_awready = 1;
  logic                   axi_wready = 1;
  logic                   axi_bvalid = 0;
  logic [AXI_WID_W-1:0]   axi_bid = '0;
  logic [1:0]             axi_bresp = '0;
  logic                   axi_arready = 1;
  logic                   axi_rvalid = 0;
  logic [AXI_RID_W-1:0]   axi_rid = '0;
  logic [AXI_DATA_W-1:0]  axi_rdata = '0;
  logic [1:0]             axi_rresp = '0;
  logic                   apb_psel = 0;
  logic                   apb_penable = 0;
  logic                   apb_pwrite = 0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic                   scan_en = 0;
  logic                   test_mode = 0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;

  // outputs
  logic                   enq_ready;
  logic                   deq_req_ready;
  logic                   deq_rsp_valid;
  logic [DESC_W-1:0]      deq_rsp_desc;
  logic [QID_W-1:0]       deq_rsp_qid;
  logic                   deq_rsp_drop;
  logic                   deq_rsp_empty;
  logic                   axi_awvalid;
  logic [AXI_WID_W-1:0]   axi_awid;
  logic [AXI_ADDR_W-1:0]  axi_awaddr;
  logic                   axi_wvalid;
  logic [AXI_DATA_W-1:0]  axi_wdata;
  logic                   axi_bready;
  logic                   axi_arvalid;
  logic [AXI_RID_W-1:0]   axi_arid;
  logic [AXI_ADDR_W-1:0]  axi_araddr;
  logic                   axi_rready;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  parma_tqm dut (.*);

  // checks
  int misses = 0;

  task automatic miss(input string message);
    misses++;
    if (misses <= 20) $display("MISS %.3f ns: %s", $realtime, message);
  endtask

`define KNOWN(signal) \
  if (^(signal) === 1'bx) miss($sformatf("%s is %b", `"signal`", signal));
`define LOW(signal) \
  if ((signal) !== 1'b0) miss($sformatf("%s is %b, expected 0", `"signal`", signal));

  task automatic check_controls;
    `KNOWN(enq_ready)
    `KNOWN(deq_req_ready)
    `KNOWN(deq_rsp_valid)
    `KNOWN(axi_awvalid)
    `KNOWN(axi_wvalid)
    `KNOWN(axi_bready)
    `KNOWN(axi_arvalid)
    `KNOWN(axi_rready)
    `KNOWN(apb_pready)
    `KNOWN(apb_pslverr)
    `KNOWN(scan_out)
    if (deq_rsp_valid === 1'b1) begin
      `KNOWN(deq_rsp_qid)
      `KNOWN(deq_rsp_drop)
      `KNOWN(deq_rsp_empty)
    end
    if (axi_awvalid === 1'b1) `KNOWN(axi_awid)
    if (axi_arvalid === 1'b1) `KNOWN(axi_arid)
  endtask

  // reset phase
  // The AXI valids and readies are gated by rst_n and must be low by the
  // second clk edge, the port handshake flops by the third.
  int core_edges = 0;

  always @(posedge clk) core_edges++;

  always @(negedge clk) begin
    if (!rst_n && core_edges >= 2) begin
      `LOW(axi_awvalid)
      `LOW(axi_wvalid)
      `LOW(axi_bready)
      `LOW(axi_arvalid)
      `LOW(axi_rready)
    end
    if (!rst_n && core_edges >= 3) begin
      `LOW(enq_ready)
      `LOW(deq_req_ready)
      `LOW(deq_rsp_valid)
    end
  end

  // Resets are held for the minimum of the interface specification:
  // presetn two pclk cycles, rst_n four pclk cycles, which also covers four
  // clk cycles. Both are released away from the clock edges, and every
  // control output must be known before rst_n rises.
  int sweep_cycles = -1;
  int held_cycles = 0;

  initial begin
    #21   presetn = 1;
    #20   check_controls();
    #0.3  rst_n = 1;
    @(negedge clk);

    // sweep, from the first cycle after release
    for (int cycle = 1; cycle <= SWEEP_LIMIT && sweep_cycles < 0; cycle++) begin
      check_controls();
      `LOW(enq_ready)
      `LOW(deq_rsp_valid)
      if (deq_req_ready === 1'b1) begin
        sweep_cycles = cycle;
        if (dut.slice_init_done !== '1) miss($sformatf("deq_req_ready high with init_done %b", dut.slice_init_done));
      end
      @(negedge clk);
    end
    if (sweep_cycles < 0) miss($sformatf("deq_req_ready still low %0d cycles after reset", SWEEP_LIMIT));

    // steady state
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      check_controls();
      held_cycles++;
      @(negedge clk);
    end

    if (sweep_cycles >= 0) begin
      $display("four_state_reset sweep: deq_req_ready rose %0d cycles after rst_n release, init_done %b",
               sweep_cycles, dut.slice_init_done);
    end
    $display("four_state_reset outputs: %0d cycles checked after the sweep, %0d misses", held_cycles, misses);
    if (misses == 0) $display("four_state_reset PASS");
    else $display("four_state_reset FAIL: %0d misses", misses);
    $finish;
  end

endmodule
