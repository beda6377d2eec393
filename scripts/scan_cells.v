// Liberty gives the test-enabled clock gate no function, so its model is written here: the
// enable is latched while the clock is low, and the scan enable forces it open.
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;

  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
