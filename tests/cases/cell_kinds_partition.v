module cell_kinds_partition (clk, tdc_valid, done);
  input clk;
  input [0:0] tdc_valid;
  output done;
  wire clk_leaf;
  wire high;
  wire state;

  sg13g2_nand2_1 _100_ (
    .A(tdc_valid[0]),
    .B(state),
    .Y(done)
  );
  sg13g2_buf_2 _101_ (
    .A(state),
    .X()
  );
  sg13g2_slgcp_1 \u_check.u_gate.u_cell  (
    .CLK(clk),
    .GATE(high),
    .SCE(1'b0),
    .GCLK(clk_leaf)
  );
  sg13g2_dfrbpq_1 \u_check.state[0]$_DFF_PN0_  (
    .CLK(clk_leaf),
    .D(done),
    .RESET_B(high),
    .Q(state)
  );
  sg13g2_tiehi _102_ (
    .L_HI(high)
  );
endmodule
