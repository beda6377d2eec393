module l0c_quad #(
  parameter int OPEN_FRAMES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [3:0]   tdc_valid,
  output logic [3:0]   tdc_ready,
  input  logic [127:0] tdc_data,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic         drain_last,
  output logic [28:0]  drain_data,

  output logic [3:0]   mark_valid,
  output logic [19:0]  mark_frame,

  input  logic         close_valid,
  input  logic [4:0]   close_frame,
  input  logic         close_restart,
  input  logic         close_hold,

  input  logic         csr_rd_valid,
  input  logic [5:0]   csr_rd_addr,
  input  logic         csr_clear,
  output logic         csr_rd_ack,
  output logic [31:0]  csr_rd_data
);

endmodule
