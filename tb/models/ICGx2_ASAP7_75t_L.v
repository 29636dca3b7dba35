// Behavioural model of the ASAP7 integrated clock gate

module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg latched;

  // Open the enable latch while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      latched = ENA | SE;

  assign GCLK = CLK & latched;

endmodule
