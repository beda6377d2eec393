module l0c_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // the raw reset is sampled, not used as a clear, so that assertion is synchronous too
  // and a reset of this domain reaches the other domain only through timed paths
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_in_n};
  end

  assign rst_out_n = stage[2];

endmodule
