// The latch of the clock gate is left out, so that the gated clock is compared as a function of its
// enable. Both sides are read with this cell, so it hides no difference between them.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
