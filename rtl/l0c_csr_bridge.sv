module l0c_csr_bridge (
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              partitions_ready,

  input  logic              read_start,
  input  logic [9:0]        read_address,
  output logic              read_done,
  output logic              read_error,
  output logic [31:0]       read_data,
  output logic [4:0]        status_oldest,
  output logic [4:0]        status_drained,
  output logic              status_running,
  output logic              status_in_reset,
  input  logic              clear_request,

  output logic [3:0]        csr_rd_valid,
  output logic [5:0]        csr_rd_addr,
  output logic              csr_clear,
  input  logic [3:0]        csr_rd_ack,
  input  logic [127:0]      csr_rd_data,

  input  logic [4:0]        oldest_frame,
  input  logic [4:0]        drained_frame,
  input  logic              running,
  input  logic [31:0]       frames_closed,
  input  logic [31:0]       frames_timeout,
  input  logic [31:0]       dup_dropped,
  input  logic [15:0][15:0] missed
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ISSUE = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;

  // request and answer are toggles. the register side starts a read only while
  // they are equal and the core side serves whenever they differ, so neither the
  // phase of the two clocks nor a reset of one side can pair a stale answer with
  // a new request
  logic        request;
  logic        answer;
  logic [1:0]  step;
  logic        issuing;

  logic        core_active;
  logic        tag;
  logic        busy;
  logic        clear_seen;
  logic [31:0] answer_data;
  logic        board_read;
  logic [3:0]  board_number;
  logic [31:0] local_value;
  logic [31:0] board_value;

  // register side
  assign issuing = step == ISSUE || (step == IDLE && read_start);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      step <= IDLE;
      read_done <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_done <= 1'b0;
      if (issuing) begin
        if (!core_active) begin
          read_done <= 1'b1;
          read_error <= 1'b1;
          step <= IDLE;
        end else if (request == answer) begin
          request <= ~request;
          step <= WAIT;
        end else begin
          step <= ISSUE;
        end
      end else if (step == WAIT) begin
        if (!core_active) begin
          read_done <= 1'b1;
          read_error <= 1'b1;
          step <= IDLE;
        end else if (request == answer) begin
          read_done <= 1'b1;
          read_error <= 1'b0;
          step <= IDLE;
        end
      end
    end
  end

  assign read_data = answer_data;

  // STATUS is captured in every reg_clk cycle and served from this side, so that it can
  // still be read while the core domain is in reset
  always_ff @(posedge reg_clk) begin
    status_oldest <= core_active ? oldest_frame : 5'd0;
    status_drained <= core_active ? drained_frame : 5'd0;
    status_running <= core_active && running;
    status_in_reset <= !core_active;
  end

  // core side address decode
  assign board_number = 4'(read_address[9:4] - 6'd4);
  assign board_read = read_address[9:4] >= 6'd4 && read_address[9:4] < 6'd20;

  always_comb begin
    local_value = '0;
    if (read_address[9:4] == 6'd2) begin
      local_value = {16'd0, missed[read_address[3:0]]};
    end else if (read_address[9:2] == 8'd1) begin
      case (read_address[1:0])
        2'd1: local_value = frames_closed;
        2'd2: local_value = frames_timeout;
        2'd3: local_value = dup_dropped;
        default: local_value = '0;
      endcase
    end
  end

  always_comb begin
    board_value = '0;
    for (int p = 0; p < 4; p++) begin
      if (csr_rd_ack[p]) begin
        board_value = board_value | csr_rd_data[32 * p +: 32];
      end
    end
  end

  // core side service
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer <= request;
      busy <= 1'b0;
      core_active <= 1'b0;
      csr_rd_valid <= '0;
      clear_seen <= 1'b0;
      csr_clear <= 1'b0;
    end else begin
      core_active <= partitions_ready;
      clear_seen <= clear_request;
      csr_clear <= clear_request && !clear_seen;
      csr_rd_valid <= '0;
      if (request != answer && !busy) begin
        if (board_read) begin
          busy <= 1'b1;
          csr_rd_valid[board_number[3:2]] <= 1'b1;
        end else begin
          answer <= request;
        end
      end else if (busy && csr_rd_ack != 4'd0) begin
        busy <= 1'b0;
        answer <= tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request != answer && !busy) begin
      tag <= request;
      csr_rd_addr <= {board_number[1:0], read_address[3:0]};
      answer_data <= local_value;
    end else if (busy && csr_rd_ack != 4'd0) begin
      answer_data <= board_value;
    end
  end

endmodule
