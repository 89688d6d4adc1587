// Two slices behind uneven trunk branches, a clock gate, an inverter and a negative-edge flop
module skew_slice (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire clk_local;

  BUFx4_ASAP7_75t_R u_clkbuf (.A(clk), .Y(clk_local));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk_local), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_local), .D(d[1]), .QN(q[1]));
endmodule

module skew_top (clk, en, din, dout);
  input clk;
  input en;
  input [1:0] din;
  output [2:0] dout;
  wire clk_root, clk_west, clk_east_a, clk_east, clk_gated, clk_n;
  wire [1:0] west_q;
  wire [1:0] east_q;

  BUFx12f_ASAP7_75t_R trunk (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_R west (.A(clk_root), .Y(clk_west));
  BUFx2_ASAP7_75t_R east_a (.A(clk_root), .Y(clk_east_a));
  BUFx2_ASAP7_75t_R east_b (.A(clk_east_a), .Y(clk_east));
  skew_slice \g_slice[0].u_slice (.clk(clk_west), .d(din), .q(west_q));
  skew_slice \g_slice[1].u_slice (.clk(clk_east), .d(west_q), .q(east_q));
  ICGx1_ASAP7_75t_R gate (.CLK(clk_root), .ENA(en), .SE(1'b0), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_R top_r0 (.CLK(clk_gated), .D(east_q[0]), .QN(dout[0]));
  INVx2_ASAP7_75t_R flip (.A(clk_west), .Y(clk_n));
  DFFHQNx1_ASAP7_75t_R top_r1 (.CLK(clk_n), .D(east_q[1]), .QN(dout[1]));
  DFFLQNx1_ASAP7_75t_R top_r2 (.CLK(clk_east), .D(dout[0]), .QN(dout[2]));
endmodule

// A long branch holds both the latest and the earliest register, so the worst pair
// crosses the root with the second earliest
module skew_chain (clk, d, q);
  input clk;
  input d;
  output [2:0] q;
  wire clk_root, x0, x1, x2, x3, x4, x5, x6, x7, fast, s0, s1, s2, s3, y0, y1, y2, y3, y4, y5, y6, y7, y8, y9;

  BUFx12f_ASAP7_75t_R trunk (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R bx0 (.A(clk_root), .Y(x0));
  BUFx2_ASAP7_75t_R bx1 (.A(x0), .Y(x1));
  BUFx2_ASAP7_75t_R bx2 (.A(x1), .Y(x2));
  BUFx2_ASAP7_75t_R bx3 (.A(x2), .Y(x3));
  BUFx2_ASAP7_75t_R bx4 (.A(x3), .Y(x4));
  BUFx2_ASAP7_75t_R bx5 (.A(x4), .Y(x5));
  BUFx2_ASAP7_75t_R bx6 (.A(x5), .Y(x6));
  BUFx2_ASAP7_75t_R bx7 (.A(x6), .Y(x7));
  BUFx2_ASAP7_75t_R bf (.A(x7), .Y(fast));
  BUFx2_ASAP7_75t_R bs0 (.A(x7), .Y(s0));
  BUFx2_ASAP7_75t_R bs1 (.A(s0), .Y(s1));
  BUFx2_ASAP7_75t_R bs2 (.A(s1), .Y(s2));
  BUFx2_ASAP7_75t_R bs3 (.A(s2), .Y(s3));
  BUFx2_ASAP7_75t_R by0 (.A(clk_root), .Y(y0));
  BUFx2_ASAP7_75t_R by1 (.A(y0), .Y(y1));
  BUFx2_ASAP7_75t_R by2 (.A(y1), .Y(y2));
  BUFx2_ASAP7_75t_R by3 (.A(y2), .Y(y3));
  BUFx2_ASAP7_75t_R by4 (.A(y3), .Y(y4));
  BUFx2_ASAP7_75t_R by5 (.A(y4), .Y(y5));
  BUFx2_ASAP7_75t_R by6 (.A(y5), .Y(y6));
  BUFx2_ASAP7_75t_R by7 (.A(y6), .Y(y7));
  BUFx2_ASAP7_75t_R by8 (.A(y7), .Y(y8));
  BUFx2_ASAP7_75t_R by9 (.A(y8), .Y(y9));
  DFFHQNx1_ASAP7_75t_R early (.CLK(fast), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R late (.CLK(s3), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R other (.CLK(y9), .D(d), .QN(q[2]));
endmodule
