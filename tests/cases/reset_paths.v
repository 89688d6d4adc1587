// rst_n gating five AXI handshake outputs, one AND gate each, as the top does
module reset_paths_top (clk, rst_n, d, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready);
  input clk;
  input rst_n;
  input [4:0] d;
  output axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready;
  wire [4:0] q;

  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R r4 (.CLK(clk), .D(d[4]), .QN(q[4]));
  AND2x2_ASAP7_75t_R g0 (.A(q[0]), .B(rst_n), .Y(axi_awvalid));
  AND2x2_ASAP7_75t_R g1 (.A(q[1]), .B(rst_n), .Y(axi_wvalid));
  AND2x2_ASAP7_75t_R g2 (.A(q[2]), .B(rst_n), .Y(axi_arvalid));
  AND2x2_ASAP7_75t_R g3 (.A(q[3]), .B(rst_n), .Y(axi_bready));
  AND2x2_ASAP7_75t_R g4 (.A(q[4]), .B(rst_n), .Y(axi_rready));
endmodule
