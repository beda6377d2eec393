module l0c_top #(
  parameter int OPEN_FRAMES = 12
) (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [15:0]  tdc_valid,
  output logic [15:0]  tdc_ready,
  input  logic [511:0] tdc_data,

  input  logic         burst_start,
  input  logic         burst_end,
  input  logic         tick40,

  output logic         link_valid,
  input  logic         link_ready,
  output logic [63:0]  link_data,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready
);

  logic              core_rst_n;
  logic              register_rst_n;
  logic [3:0]        quad_rst_n;

  logic [3:0]        drain_valid;
  logic [3:0]        drain_ready;
  logic [3:0]        drain_last;
  logic [3:0][28:0]  drain_data;
  logic [15:0]       mark_valid;
  logic [79:0]       mark_frame;
  logic              close_valid;
  logic [4:0]        close_frame;
  logic              close_restart;
  logic              close_hold;
  logic [3:0]        csr_rd_valid;
  logic [5:0]        csr_rd_addr;
  logic              csr_clear;
  logic [3:0]        csr_rd_ack;
  logic [127:0]      csr_rd_data;
  logic [2:0][7:0]   chain;

  logic [3:0]        stream_valid;
  logic [3:0]        stream_ready;
  logic [3:0][29:0]  stream;
  logic [1:0]        pair_valid;
  logic [1:0]        pair_ready;
  logic [1:0]        pair_last;
  logic [1:0][30:0]  pair_data;
  logic              merged_valid;
  logic              merged_ready;
  logic              merged_last;
  logic [30:0]       merged_data;
  logic              kept_valid;
  logic              kept_ready;
  logic              kept_last;
  logic [30:0]       kept_data;
  logic              word_valid;
  logic [63:0]       word;
  logic              space;
  logic              frame_done;

  logic [19:0]       time_now;
  logic              start_rise;
  logic              end_rise;
  logic              running;
  logic              window_full;
  logic [4:0]        oldest_frame;
  logic [4:0]        drained_frame;
  logic              header_valid;
  logic [4:0]        header_frame;
  logic [15:0]       header_missing;
  logic [15:0]       header_sequence;
  logic              header_pop;
  logic [31:0]       frames_closed;
  logic [31:0]       frames_timeout;
  logic [31:0]       dup_dropped;
  logic [15:0][15:0] missed;

  logic              dup_enable;
  logic [15:0]       timeout;
  logic [3:0]        dup_window;
  logic [3:0]        dup_overlap;
  logic              clear_request;
  logic              core_read_start;
  logic [9:0]        core_read_address;
  logic              core_read_done;
  logic              core_read_error;
  logic [31:0]       core_read_data;
  logic [4:0]        status_oldest;
  logic [4:0]        status_drained;
  logic              status_running;
  logic              status_in_reset;

  // resets
  l0c_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  l0c_reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (register_rst_n)
  );

  // one stage here and one at each partition's north edge, so the partitions leave
  // reset two edges after the core, all in the same cycle
  always_ff @(posedge clk) begin
    quad_rst_n <= {4{core_rst_n}};
  end

  // partitions
  l0c_quad u_quad0 (
    .clk           (clk),
    .rst_n         (quad_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (chain[0]),
    .tdc_valid     (tdc_valid[3:0]),
    .tdc_ready     (tdc_ready[3:0]),
    .tdc_data      (tdc_data[127:0]),
    .drain_valid   (drain_valid[0]),
    .drain_ready   (drain_ready[0]),
    .drain_last    (drain_last[0]),
    .drain_data    (drain_data[0]),
    .mark_valid    (mark_valid[3:0]),
    .mark_frame    (mark_frame[19:0]),
    .close_valid   (close_valid),
    .close_frame   (close_frame),
    .close_restart (close_restart),
    .close_hold    (close_hold),
    .csr_rd_valid  (csr_rd_valid[0]),
    .csr_rd_addr   (csr_rd_addr),
    .csr_clear     (csr_clear),
    .csr_rd_ack    (csr_rd_ack[0]),
    .csr_rd_data   (csr_rd_data[31:0])
  );

  l0c_quad u_quad1 (
    .clk           (clk),
    .rst_n         (quad_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain[0]),
    .scan_out      (chain[1]),
    .tdc_valid     (tdc_valid[7:4]),
    .tdc_ready     (tdc_ready[7:4]),
    .tdc_data      (tdc_data[255:128]),
    .drain_valid   (drain_valid[1]),
    .drain_ready   (drain_ready[1]),
    .drain_last    (drain_last[1]),
    .drain_data    (drain_data[1]),
    .mark_valid    (mark_valid[7:4]),
    .mark_frame    (mark_frame[39:20]),
    .close_valid   (close_valid),
    .close_frame   (close_frame),
    .close_restart (close_restart),
    .close_hold    (close_hold),
    .csr_rd_valid  (csr_rd_valid[1]),
    .csr_rd_addr   (csr_rd_addr),
    .csr_clear     (csr_clear),
    .csr_rd_ack    (csr_rd_ack[1]),
    .csr_rd_data   (csr_rd_data[63:32])
  );

  l0c_quad u_quad2 (
    .clk           (clk),
    .rst_n         (quad_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain[1]),
    .scan_out      (chain[2]),
    .tdc_valid     (tdc_valid[11:8]),
    .tdc_ready     (tdc_ready[11:8]),
    .tdc_data      (tdc_data[383:256]),
    .drain_valid   (drain_valid[2]),
    .drain_ready   (drain_ready[2]),
    .drain_last    (drain_last[2]),
    .drain_data    (drain_data[2]),
    .mark_valid    (mark_valid[11:8]),
    .mark_frame    (mark_frame[59:40]),
    .close_valid   (close_valid),
    .close_frame   (close_frame),
    .close_restart (close_restart),
    .close_hold    (close_hold),
    .csr_rd_valid  (csr_rd_valid[2]),
    .csr_rd_addr   (csr_rd_addr),
    .csr_clear     (csr_clear),
    .csr_rd_ack    (csr_rd_ack[2]),
    .csr_rd_data   (csr_rd_data[95:64])
  );

  l0c_quad u_quad3 (
    .clk           (clk),
    .rst_n         (quad_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (chain[2]),
    .scan_out      (scan_out),
    .tdc_valid     (tdc_valid[15:12]),
    .tdc_ready     (tdc_ready[15:12]),
    .tdc_data      (tdc_data[511:384]),
    .drain_valid   (drain_valid[3]),
    .drain_ready   (drain_ready[3]),
    .drain_last    (drain_last[3]),
    .drain_data    (drain_data[3]),
    .mark_valid    (mark_valid[15:12]),
    .mark_frame    (mark_frame[79:60]),
    .close_valid   (close_valid),
    .close_frame   (close_frame),
    .close_restart (close_restart),
    .close_hold    (close_hold),
    .csr_rd_valid  (csr_rd_valid[3]),
    .csr_rd_addr   (csr_rd_addr),
    .csr_clear     (csr_clear),
    .csr_rd_ack    (csr_rd_ack[3]),
    .csr_rd_data   (csr_rd_data[127:96])
  );

  // frame close and time
  l0c_timebase u_timebase (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tick40      (tick40),
    .burst_start (burst_start),
    .burst_end   (burst_end),
    .running     (running),
    .restart     (close_restart),
    .freeze      (window_full || (link_valid && !link_ready)),
    .time_now    (time_now),
    .start_rise  (start_rise),
    .end_rise    (end_rise)
  );

  l0c_frame_close #(
    .OPEN_FRAMES (OPEN_FRAMES)
  ) u_frame_close (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .mark_valid      (mark_valid),
    .mark_frame      (mark_frame),
    .time_now        (time_now),
    .start_rise      (start_rise),
    .end_rise        (end_rise),
    .timeout         (timeout),
    .frame_done      (frame_done),
    .counter_clear   (csr_clear),
    .close_valid     (close_valid),
    .close_frame     (close_frame),
    .close_restart   (close_restart),
    .close_hold      (close_hold),
    .running         (running),
    .window_full     (window_full),
    .oldest_frame    (oldest_frame),
    .drained_frame   (drained_frame),
    .header_valid    (header_valid),
    .header_frame    (header_frame),
    .header_missing  (header_missing),
    .header_sequence (header_sequence),
    .header_pop      (header_pop),
    .frames_closed   (frames_closed),
    .frames_timeout  (frames_timeout),
    .missed          (missed)
  );

  // merge of the partition streams (edges 10 to 12)
  for (genvar p = 0; p < 4; p++) begin : g_stream
    l0c_reg_slice #(
      .WIDTH (30)
    ) u_slice (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (drain_valid[p]),
      .in_ready  (drain_ready[p]),
      .in_data   ({drain_last[p], drain_data[p]}),
      .out_valid (stream_valid[p]),
      .out_ready (stream_ready[p]),
      .out_data  (stream[p])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_pair
    l0c_merge2 #(
      .WIDTH (31)
    ) u_merge (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .a_valid   (stream_valid[2 * m]),
      .a_ready   (stream_ready[2 * m]),
      .a_last    (stream[2 * m][29]),
      .a_data    ({2'(2 * m), stream[2 * m][28:0]}),
      .b_valid   (stream_valid[2 * m + 1]),
      .b_ready   (stream_ready[2 * m + 1]),
      .b_last    (stream[2 * m + 1][29]),
      .b_data    ({2'(2 * m + 1), stream[2 * m + 1][28:0]}),
      .out_valid (pair_valid[m]),
      .out_ready (pair_ready[m]),
      .out_last  (pair_last[m]),
      .out_data  (pair_data[m])
    );
  end

  l0c_merge2 #(
    .WIDTH (31)
  ) u_merge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .a_valid   (pair_valid[0]),
    .a_ready   (pair_ready[0]),
    .a_last    (pair_last[0]),
    .a_data    (pair_data[0]),
    .b_valid   (pair_valid[1]),
    .b_ready   (pair_ready[1]),
    .b_last    (pair_last[1]),
    .b_data    (pair_data[1]),
    .out_valid (merged_valid),
    .out_ready (merged_ready),
    .out_last  (merged_last),
    .out_data  (merged_data)
  );

  // duplicate filter (edges 13, 14)
  l0c_dup_filter u_dup_filter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (dup_enable),
    .window        (dup_window),
    .overlap       (dup_overlap),
    .counter_clear (csr_clear),
    .in_valid      (merged_valid),
    .in_ready      (merged_ready),
    .in_last       (merged_last),
    .in_data       (merged_data),
    .out_valid     (kept_valid),
    .out_ready     (kept_ready),
    .out_last      (kept_last),
    .out_data      (kept_data),
    .dropped       (dup_dropped)
  );

  // framer (edges 15, 16)
  l0c_framer u_framer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_valid        (kept_valid),
    .in_ready        (kept_ready),
    .in_last         (kept_last),
    .in_data         (kept_data),
    .header_valid    (header_valid),
    .header_frame    (header_frame),
    .header_missing  (header_missing),
    .header_sequence (header_sequence),
    .header_pop      (header_pop),
    .space           (space),
    .out_valid       (word_valid),
    .out_data        (word),
    .frame_done      (frame_done)
  );

  // packet buffer and link (edges 17, 18)
  l0c_packet_buffer u_packet_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .in_valid   (word_valid),
    .in_data    (word),
    .space      (space),
    .link_valid (link_valid),
    .link_ready (link_ready),
    .link_data  (link_data)
  );

  // registers
  l0c_axil_regs u_axil_regs (
    .reg_clk           (reg_clk),
    .reg_rst_n         (register_rst_n),
    .scan_en           (scan_en),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_bresp        (axil_bresp),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .dup_enable        (dup_enable),
    .timeout           (timeout),
    .dup_window        (dup_window),
    .dup_overlap       (dup_overlap),
    .clear_request     (clear_request),
    .core_read_start   (core_read_start),
    .core_read_address (core_read_address),
    .core_read_done    (core_read_done),
    .core_read_error   (core_read_error),
    .core_read_data    (core_read_data),
    .status_oldest     (status_oldest),
    .status_drained    (status_drained),
    .status_running    (status_running),
    .status_in_reset   (status_in_reset)
  );

  l0c_csr_bridge u_csr_bridge (
    .reg_clk          (reg_clk),
    .reg_rst_n        (register_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .partitions_ready (quad_rst_n[0]),
    .read_start       (core_read_start),
    .read_address     (core_read_address),
    .read_done        (core_read_done),
    .read_error       (core_read_error),
    .read_data        (core_read_data),
    .status_oldest    (status_oldest),
    .status_drained   (status_drained),
    .status_running   (status_running),
    .status_in_reset  (status_in_reset),
    .clear_request    (clear_request),
    .csr_rd_valid     (csr_rd_valid),
    .csr_rd_addr      (csr_rd_addr),
    .csr_clear        (csr_clear),
    .csr_rd_ack       (csr_rd_ack),
    .csr_rd_data      (csr_rd_data),
    .oldest_frame     (oldest_frame),
    .drained_frame    (drained_frame),
    .running          (running),
    .frames_closed    (frames_closed),
    .frames_timeout   (frames_timeout),
    .dup_dropped      (dup_dropped),
    .missed           (missed)
  );

endmodule
