// a clock gate without its latch, which passes an enable change while the clock is high
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
