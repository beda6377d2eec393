// A reset synchronizer that never asserts its output, so the core domain is never reset. The
// four-state check must find control outputs unknown with it.
module l0c_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_in_n};
  end

  assign rst_out_n = 1'b1;

endmodule
