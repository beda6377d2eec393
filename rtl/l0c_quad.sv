module l0c_quad #(
  parameter int OPEN_FRAMES = 12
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

  // reset, registered once more at the north edge so that its tree has a whole cycle
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // close broadcast, registered at the north edge and fanned out from here
  logic       close_valid_q;
  logic [4:0] close_frame_q;
  logic       close_restart_q;
  logic       close_hold_q;
  logic [4:0] oldest_open;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      close_valid_q   <= 1'b0;
      close_frame_q   <= '0;
      close_restart_q <= 1'b0;
      close_hold_q    <= 1'b0;
    end else begin
      close_valid_q   <= close_valid;
      close_frame_q   <= close_frame;
      close_restart_q <= close_restart;
      close_hold_q    <= close_hold;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      oldest_open <= '0;
    end else if (close_restart_q) begin
      oldest_open <= '0;
    end else if (close_valid_q) begin
      oldest_open <= close_frame_q + 5'd1;
    end
  end

  // boards
  logic        board_valid [4];
  logic        board_ready [4];
  logic        board_last  [4];
  logic [28:0] board_data  [4];
  logic [3:0]  stored_event;
  logic [3:0]  late_event;
  logic [3:0]  held_event;

  for (genvar b = 0; b < 4; b++) begin : g_board
    logic [4:0]  word_frame;
    logic [31:0] word_data;
    logic [31:0] sram_word;
    logic        word_store;
    logic        slot_hit;
    logic        page_ok;
    logic        wr_en;
    logic [7:0]  wr_addr;
    logic        rd_en;
    logic [7:0]  rd_addr;
    logic [31:0] rd_data;
    logic [26:0] drain_word;

    l0c_input_check #(
      .OPEN_FRAMES (OPEN_FRAMES)
    ) u_input_check (
      .clk           (clk),
      .rst_n         (reset_n),
      .tdc_valid     (tdc_valid[b]),
      .tdc_ready     (tdc_ready[b]),
      .tdc_data      (tdc_data[32*b +: 32]),
      .oldest_open   (oldest_open),
      .close_valid   (close_valid_q),
      .close_frame   (close_frame_q),
      .close_restart (close_restart_q),
      .close_hold    (close_hold_q),
      .word_frame    (word_frame),
      .word_data     (word_data),
      .word_store    (word_store),
      .slot_hit      (slot_hit),
      .page_ok       (page_ok),
      .mark_valid    (mark_valid[b]),
      .mark_frame    (mark_frame[5*b +: 5]),
      .stored_event  (stored_event[b]),
      .late_event    (late_event[b]),
      .held_event    (held_event[b])
    );

    l0c_page_manager #(
      .OPEN_FRAMES (OPEN_FRAMES)
    ) u_page_manager (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .word_frame    (word_frame),
      .word_store    (word_store),
      .slot_hit      (slot_hit),
      .page_ok       (page_ok),
      .oldest_open   (oldest_open),
      .close_valid   (close_valid_q),
      .close_restart (close_restart_q),
      .wr_en         (wr_en),
      .wr_addr       (wr_addr),
      .rd_en         (rd_en),
      .rd_addr       (rd_addr),
      .rd_data       (rd_data[26:0]),
      .out_valid     (board_valid[b]),
      .out_ready     (board_ready[b]),
      .out_last      (board_last[b]),
      .out_data      (drain_word)
    );

    // the frame number is not read back, so it goes to the top bits and the
    // drain word {channel, edge, coarse[7:0], fine, width} to the low 27
    assign sram_word = {word_data[23:19], word_data[31:24], word_data[18:0]};

    l0c_sram_2p u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .wr_en     (wr_en),
      .wr_addr   (wr_addr),
      .wr_data   (sram_word),
      .rd_en     (rd_en),
      .rd_addr   (rd_addr),
      .rd_data   (rd_data)
    );

    assign board_data[b] = {2'(b), drain_word};
  end

  // two-level merge and the drain register slice
  logic        low_valid;
  logic        low_ready;
  logic        low_last;
  logic [28:0] low_data;
  logic        high_valid;
  logic        high_ready;
  logic        high_last;
  logic [28:0] high_data;
  logic        merged_valid;
  logic        merged_ready;
  logic        merged_last;
  logic [28:0] merged_data;

  l0c_merge2 #(
    .WIDTH (29)
  ) u_merge_low (
    .clk       (clk),
    .rst_n     (reset_n),
    .a_valid   (board_valid[0]),
    .a_ready   (board_ready[0]),
    .a_last    (board_last[0]),
    .a_data    (board_data[0]),
    .b_valid   (board_valid[1]),
    .b_ready   (board_ready[1]),
    .b_last    (board_last[1]),
    .b_data    (board_data[1]),
    .out_valid (low_valid),
    .out_ready (low_ready),
    .out_last  (low_last),
    .out_data  (low_data)
  );

  l0c_merge2 #(
    .WIDTH (29)
  ) u_merge_high (
    .clk       (clk),
    .rst_n     (reset_n),
    .a_valid   (board_valid[2]),
    .a_ready   (board_ready[2]),
    .a_last    (board_last[2]),
    .a_data    (board_data[2]),
    .b_valid   (board_valid[3]),
    .b_ready   (board_ready[3]),
    .b_last    (board_last[3]),
    .b_data    (board_data[3]),
    .out_valid (high_valid),
    .out_ready (high_ready),
    .out_last  (high_last),
    .out_data  (high_data)
  );

  l0c_merge2 #(
    .WIDTH (29)
  ) u_merge_all (
    .clk       (clk),
    .rst_n     (reset_n),
    .a_valid   (low_valid),
    .a_ready   (low_ready),
    .a_last    (low_last),
    .a_data    (low_data),
    .b_valid   (high_valid),
    .b_ready   (high_ready),
    .b_last    (high_last),
    .b_data    (high_data),
    .out_valid (merged_valid),
    .out_ready (merged_ready),
    .out_last  (merged_last),
    .out_data  (merged_data)
  );

  l0c_reg_slice #(
    .WIDTH (30)
  ) u_drain_slice (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (merged_valid),
    .in_ready  (merged_ready),
    .in_data   ({merged_last, merged_data}),
    .out_valid (drain_valid),
    .out_ready (drain_ready),
    .out_data  ({drain_last, drain_data})
  );

  // counters on the register path
  l0c_quad_csr u_csr (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .stored_event (stored_event),
    .late_event   (late_event),
    .held_event   (held_event),
    .csr_rd_valid (csr_rd_valid),
    .csr_rd_addr  (csr_rd_addr),
    .csr_clear    (csr_clear),
    .csr_rd_ack   (csr_rd_ack),
    .csr_rd_data  (csr_rd_data)
  );

  // the layout flow replaces this with the stitched chains
  assign scan_out = '0;

endmodule
