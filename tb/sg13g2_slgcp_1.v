// Zero-delay model of the kit's scan clock gate, which Liberty gives only as a statetable.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  // Open while the clock is low, so the enable is held through the high phase.
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
