`timescale 1ns/1ps
// Model of the kit's clock gate for the bench build of scripts/bench_rate.sh:
// the enable latch is transparent while the clock is low.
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
