`timescale 1ns / 1ps

module l0c_reset_x_tb;

  localparam int RESET_CYCLES = 20;
  localparam int CHECKED_FROM = 16;
  localparam int AFTER_CYCLES = 200;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic [15:0]  tdc_ready;
  logic         link_valid;
  logic [63:0]  link_data;
  logic         axil_awready;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;

  // every input but the clocks and resets is held at a known value
  l0c_top dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .tdc_valid    (16'h0000),
    .tdc_ready    (tdc_ready),
    .tdc_data     ('0),
    .burst_start  (1'b0),
    .burst_end    (1'b0),
    .tick40       (1'b0),
    .link_valid   (link_valid),
    .link_ready   (1'b1),
    .link_data    (link_data),
    .axil_awaddr  (12'h000),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_araddr  (12'h000),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1)
  );

  // reg_clk is clk divided by two and rises with it, in the same step to avoid a race
  initial begin
    forever begin
      #3.75;
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #3.75;
      clk = 1'b0;
    end
  end

  int unknown = 0;
  int cycle = 0;

  task automatic expect_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) $error("%s is %b at clk cycle %0d", name, value, cycle);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
      reg_rst_n <= 1'b1;
    end
    if (cycle >= CHECKED_FROM) begin
      expect_known("tdc_ready", tdc_ready);
      expect_known("link_valid", link_valid);
      expect_known("axil_awready", axil_awready);
      expect_known("axil_wready", axil_wready);
      expect_known("axil_bvalid", axil_bvalid);
      expect_known("axil_arready", axil_arready);
      expect_known("axil_rvalid", axil_rvalid);
      expect_known("scan_out", scan_out);
    end
    if (cycle == RESET_CYCLES + AFTER_CYCLES) begin
      if (unknown == 0) $display("RESET X PASS");
      else $display("RESET X FAIL: %0d unknown samples", unknown);
      $finish;
    end
  end

endmodule
