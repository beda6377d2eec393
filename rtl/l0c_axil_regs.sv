module l0c_axil_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  output logic        dup_enable,
  output logic [15:0] timeout,
  output logic [3:0]  dup_window,
  output logic [3:0]  dup_overlap,
  output logic        clear_request,

  output logic        core_read_start,
  output logic [9:0]  core_read_address,
  input  logic        core_read_done,
  input  logic        core_read_error,
  input  logic [31:0] core_read_data,
  input  logic [4:0]  status_oldest,
  input  logic [4:0]  status_drained,
  input  logic        status_running,
  input  logic        status_in_reset
);

  localparam logic [31:0] IDENTITY = 32'h4C304301;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] TIMEOUT_WORD = 10'h002;
  localparam logic [9:0] DUP_CFG_WORD = 10'h003;
  localparam logic [9:0] STATUS_WORD = 10'h004;

  logic        address_held;
  logic [9:0]  held_address;
  logic        data_held;
  logic [15:0] held_data;
  logic [1:0]  held_strobe;

  logic        address_now;
  logic        data_now;
  logic        write_now;
  logic [9:0]  write_word;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_ctrl;
  logic        write_timeout;
  logic        write_dup_cfg;
  logic        timeout_clk;
  logic        dup_cfg_clk;

  logic [9:0]  read_word;
  logic        read_now;
  logic        read_local;
  logic        read_waiting;
  logic [31:0] local_value;
  logic        unused_bits;

  // handshakes
  // the flops clear at the first edge after the domain has entered reset, so the ports are
  // also gated by the reset, which falls right after that edge
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;

  assign axil_awready = awready_q && reg_rst_n;
  assign axil_wready = wready_q && reg_rst_n;
  assign axil_bvalid = bvalid_q && reg_rst_n;
  assign axil_arready = arready_q && reg_rst_n;
  assign axil_rvalid = rvalid_q && reg_rst_n;

  // write channels, address and data may arrive in either order
  assign address_now = axil_awready && axil_awvalid;
  assign data_now = axil_wready && axil_wvalid;
  assign write_now = (address_held || address_now) && (data_held || data_now);
  assign write_word = address_held ? held_address : axil_awaddr[11:2];
  assign write_data = data_held ? held_data : axil_wdata[15:0];
  assign write_strobe = data_held ? held_strobe : axil_wstrb[1:0];

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      if (write_now) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        awready_q <= 1'b0;
        wready_q <= 1'b0;
        bvalid_q <= 1'b1;
      end else begin
        if (address_now) begin
          address_held <= 1'b1;
          awready_q <= 1'b0;
        end else if (!address_held && !axil_bvalid) begin
          awready_q <= 1'b1;
        end
        if (data_now) begin
          data_held <= 1'b1;
          wready_q <= 1'b0;
        end else if (!data_held && !axil_bvalid) begin
          wready_q <= 1'b1;
        end
        if (axil_bvalid && axil_bready) begin
          bvalid_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (address_now) begin
      held_address <= axil_awaddr[11:2];
    end
    if (data_now) begin
      held_data <= axil_wdata[15:0];
      held_strobe <= axil_wstrb[1:0];
    end
  end

  assign axil_bresp = OKAY;

  // byte offsets and the upper half word select nothing
  assign unused_bits = &{axil_awaddr[1:0], axil_araddr[1:0], axil_wdata[31:16], axil_wstrb[3:2]};

  // configuration registers
  assign write_ctrl = write_now && write_word == CTRL_WORD && write_strobe[0];
  assign write_timeout = write_now && write_word == TIMEOUT_WORD;
  assign write_dup_cfg = write_now && write_word == DUP_CFG_WORD;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      dup_enable <= 1'b1;
      clear_request <= 1'b0;
    end else begin
      if (write_ctrl) begin
        dup_enable <= write_data[0];
      end
      clear_request <= write_ctrl && write_data[1];
    end
  end

  l0c_clock_gate u_timeout_gate (
    .clk       (reg_clk),
    .enable    (!reg_rst_n || write_timeout),
    .scan_en   (scan_en),
    .gated_clk (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!reg_rst_n) begin
      timeout <= 16'h0800;
    end else begin
      if (write_strobe[0]) begin
        timeout[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        timeout[15:8] <= write_data[15:8];
      end
    end
  end

  l0c_clock_gate u_dup_cfg_gate (
    .clk       (reg_clk),
    .enable    (!reg_rst_n || write_dup_cfg),
    .scan_en   (scan_en),
    .gated_clk (dup_cfg_clk)
  );

  always_ff @(posedge dup_cfg_clk) begin
    if (!reg_rst_n) begin
      dup_window <= 4'h2;
      dup_overlap <= 4'h4;
    end else begin
      if (write_strobe[0]) begin
        dup_window <= write_data[3:0];
      end
      if (write_strobe[1]) begin
        dup_overlap <= write_data[11:8];
      end
    end
  end

  // read channel, which returns the value before a write accepted in the same cycle
  assign read_word = axil_araddr[11:2];
  assign read_now = axil_arready && axil_arvalid;
  assign read_local = read_word[9:2] == 8'd0 || read_word == STATUS_WORD;

  always_comb begin
    case (read_word)
      ID_WORD: local_value = IDENTITY;
      CTRL_WORD: local_value = {31'd0, dup_enable};
      TIMEOUT_WORD: local_value = {16'd0, timeout};
      DUP_CFG_WORD: local_value = {20'd0, dup_overlap, 4'd0, dup_window};
      STATUS_WORD: local_value = {14'd0, status_in_reset, status_running, 3'd0, status_drained, 3'd0, status_oldest};
      default: local_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      axil_rresp <= OKAY;
      read_waiting <= 1'b0;
      core_read_start <= 1'b0;
    end else begin
      core_read_start <= read_now && !read_local;
      if (read_now) begin
        arready_q <= 1'b0;
        rvalid_q <= read_local;
        axil_rresp <= OKAY;
        read_waiting <= !read_local;
      end else if (read_waiting && core_read_done) begin
        rvalid_q <= 1'b1;
        axil_rresp <= core_read_error ? SLVERR : OKAY;
        read_waiting <= 1'b0;
      end else if (axil_rvalid && axil_rready) begin
        rvalid_q <= 1'b0;
        arready_q <= 1'b1;
      end else if (!axil_rvalid && !read_waiting) begin
        arready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (read_now) begin
      axil_rdata <= local_value;
      core_read_address <= read_word;
    end else if (read_waiting && core_read_done) begin
      axil_rdata <= core_read_error ? 32'd0 : core_read_data;
    end
  end

endmodule
