// The cell library gives the clock gate no function, so its model is written here: the
// enable is latched while the clock is low.
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
