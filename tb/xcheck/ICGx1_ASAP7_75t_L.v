module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// the SLVT gates of the clock tree behave alike
module ICGx1_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule

module ICGx4_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
