module l0c_quad_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  stored_event,
  input  logic [3:0]  late_event,
  input  logic [3:0]  held_event,

  input  logic        csr_rd_valid,
  input  logic [5:0]  csr_rd_addr,
  input  logic        csr_clear,
  output logic        csr_rd_ack,
  output logic [31:0] csr_rd_data
);

  // port registers
  logic       request;
  logic [5:0] request_addr;
  logic       clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request      <= 1'b0;
      request_addr <= '0;
      clear        <= 1'b0;
    end else begin
      request      <= csr_rd_valid;
      request_addr <= csr_rd_addr;
      clear        <= csr_clear;
    end
  end

  // counters
  logic [31:0] stored_count [4];
  logic [15:0] late_count   [4];
  logic [31:0] held_count   [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count <= '{default: '0};
      late_count   <= '{default: '0};
      held_count   <= '{default: '0};
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (clear) begin
          stored_count[b] <= '0;
          late_count[b]   <= '0;
          held_count[b]   <= '0;
        end else begin
          if (stored_event[b]) begin
            stored_count[b] <= stored_count[b] + 32'd1;
          end
          if (late_event[b] & ~(&late_count[b])) begin
            late_count[b] <= late_count[b] + 16'd1;
          end
          if (held_event[b]) begin
            held_count[b] <= held_count[b] + 32'd1;
          end
        end
      end
    end
  end

  // read select
  logic [31:0] selected;

  always_comb begin
    case (request_addr[3:0])
      4'd0:    selected = stored_count[request_addr[5:4]];
      4'd1:    selected = {16'd0, late_count[request_addr[5:4]]};
      4'd2:    selected = held_count[request_addr[5:4]];
      default: selected = '0;
    endcase
  end

  // read and output stages; the data registers are clocked only for a read and
  // in reset, so that a simulation that starts in reset still loads zeros
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_clk;
  logic        answer_clk;

  l0c_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (request | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  l0c_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (read_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      csr_rd_ack <= 1'b0;
    end else begin
      read_valid <= request;
      csr_rd_ack <= read_valid;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= selected;
    end
  end

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_rd_data <= '0;
    end else begin
      csr_rd_data <= read_data;
    end
  end

endmodule
