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
  // STORED and HELD are split into halves, and the upper half takes the carry of the
  // lower one a cycle later, so that no 32-bit ripple has to fit in one period
  logic [15:0] stored_low   [4];
  logic [15:0] stored_high  [4];
  logic [3:0]  stored_carry;
  logic [15:0] late_count   [4];
  logic [15:0] held_low     [4];
  logic [15:0] held_high    [4];
  logic [3:0]  held_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_low   <= '{default: '0};
      stored_high  <= '{default: '0};
      stored_carry <= '0;
      late_count   <= '{default: '0};
      held_low     <= '{default: '0};
      held_high    <= '{default: '0};
      held_carry   <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (clear) begin
          stored_low[b]   <= '0;
          stored_high[b]  <= '0;
          stored_carry[b] <= 1'b0;
          late_count[b]   <= '0;
          held_low[b]     <= '0;
          held_high[b]    <= '0;
          held_carry[b]   <= 1'b0;
        end else begin
          stored_carry[b] <= stored_event[b] & (&stored_low[b]);
          held_carry[b]   <= held_event[b] & (&held_low[b]);
          if (stored_event[b]) begin
            stored_low[b] <= stored_low[b] + 16'd1;
          end
          if (stored_carry[b]) begin
            stored_high[b] <= stored_high[b] + 16'd1;
          end
          if (late_event[b] & ~(&late_count[b])) begin
            late_count[b] <= late_count[b] + 16'd1;
          end
          if (held_event[b]) begin
            held_low[b] <= held_low[b] + 16'd1;
          end
          if (held_carry[b]) begin
            held_high[b] <= held_high[b] + 16'd1;
          end
        end
      end
    end
  end

  // read select
  logic [15:0] selected_high;
  logic        selected_carry;
  logic [15:0] selected_low;

  always_comb begin
    selected_high  = '0;
    selected_carry = 1'b0;
    selected_low   = '0;
    case (request_addr[3:0])
      4'd0: begin
        selected_high  = stored_high[request_addr[5:4]];
        selected_carry = stored_carry[request_addr[5:4]];
        selected_low   = stored_low[request_addr[5:4]];
      end
      4'd1: begin
        selected_low   = late_count[request_addr[5:4]];
      end
      4'd2: begin
        selected_high  = held_high[request_addr[5:4]];
        selected_carry = held_carry[request_addr[5:4]];
        selected_low   = held_low[request_addr[5:4]];
      end
      default: ;
    endcase
  end


  // read and output stages; the data registers are clocked only for a read and
  // in reset, so that a simulation that starts in reset still loads zeros
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_carry;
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
      read_data  <= '0;
      read_carry <= 1'b0;
    end else begin
      read_data  <= {selected_high, selected_low};
      read_carry <= selected_carry;
    end
  end

  // a carry still on its way to the upper half is added here, so that a read never sees
  // the lower half wrapped without it
  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_rd_data <= '0;
    end else begin
      csr_rd_data <= {read_data[31:16] + 16'(read_carry), read_data[15:0]};
    end
  end

endmodule
