module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int bits;
  int seed;
  int failed = 0;
  bit sent[CHAINS][];
  bit seen[CHAINS][];

  // the design in shift mode, with its resets released and every other input left open
`ifdef SCAN_TOP
  l0c_top dut (
    .clk       (clock),
    .reg_clk   (clock),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  l0c_quad dut (
    .clk       (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // 25 MHz scan clock on every clock port
  always #20 clock = ~clock;

  initial begin
    if (!$value$plusargs("bits=%d", bits)) begin
      $display("SCAN FAIL no +bits=N given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      sent[k] = new[bits];
      seen[k] = new[bits];
      foreach (sent[k][t]) sent[k][t] = $urandom_range(1);
    end

    // The reset path's flops are off the chains and start at random values, so the resets
    // are released for a few cycles before the pattern starts.
    repeat (16) @(negedge clock);

    // each bit goes in on a falling edge, and the output is read before the next rising edge
    for (int t = 0; t < bits; t++) begin
      @(negedge clock);
      if (t > 0) begin
        for (int k = 0; k < CHAINS; k++) seen[k][t - 1] = scan_out[k];
      end
      for (int k = 0; k < CHAINS; k++) scan_in[k] = sent[k][t];
    end
    @(negedge clock);
    for (int k = 0; k < CHAINS; k++) seen[k][bits - 1] = scan_out[k];

    // a chain of n flops gives back bit t after n rising edges
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      bit match;
      length = -1;
      for (int n = 1; n <= bits - MARGIN && length < 0; n++) begin
        match = 1'b1;
        for (int t = n - 1; t < bits && match; t++) begin
          if (seen[k][t] !== sent[k][t - n + 1]) match = 1'b0;
        end
        if (match) length = n;
      end
      if (length < 0) begin
        $display("chain %0d: the pattern does not come out at scan_out[%0d] within %0d bits", k, k, bits - MARGIN);
        failed++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits compared", k, length, bits - length + 1);
      end
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
