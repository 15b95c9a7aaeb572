// Behavioural model of the ASAP7 ICGx1 clock gate for simulation.
module ICGx1_ASAP7_75t_L (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg latched_enable;

  // Enable latch, transparent while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      latched_enable = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & latched_enable;

endmodule
