module l0c_frame_close #(
  parameter int OPEN_FRAMES = 12
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [15:0]       mark_valid,
  input  logic [79:0]       mark_frame,

  input  logic [19:0]       time_now,
  input  logic              start_rise,
  input  logic              end_rise,
  input  logic [15:0]       timeout,
  input  logic              frame_done,
  input  logic              counter_clear,

  output logic              close_valid,
  output logic [4:0]        close_frame,
  output logic              close_restart,
  output logic              close_hold,

  output logic              running,
  output logic              window_full,
  output logic [4:0]        oldest_frame,
  output logic [4:0]        drained_frame,

  output logic              header_valid,
  output logic [4:0]        header_frame,
  output logic [15:0]       header_missing,
  output logic [15:0]       header_sequence,
  input  logic              header_pop,

  output logic [31:0]       frames_closed,
  output logic [31:0]       frames_timeout,
  output logic [15:0][15:0] missed
);

  localparam int INDEX_BITS = $clog2(OPEN_FRAMES);
  localparam int COUNT_BITS = $clog2(OPEN_FRAMES + 1);
  localparam logic [4:0] WINDOW = 5'(OPEN_FRAMES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(OPEN_FRAMES - 1);

  logic [15:0]      mark_seen;
  logic [15:0][4:0] mark_number;
  logic [1:0]       quiet;

  logic [4:0]       oldest;
  logic [4:0]       drained;
  logic [4:0]       pending_frames;
  logic [4:0]       mark_offset [16];
  logic [15:0]      row_flags [OPEN_FRAMES];
  logic [15:0]      row_set [OPEN_FRAMES];
  logic [15:0]      row_now [OPEN_FRAMES];

  logic [11:0]      late_frames;
  logic [11:0]      due_time;
  logic [11:0]      sequence_low;
  logic [11:0]      end_sequence;
  logic             ending;
  logic             past_end;
  logic             flushing;
  logic [COUNT_BITS-1:0] flush_left;
  logic [1:0]       settle;

  logic             window_open;
  logic             complete;
  logic             deadline_close;
  logic             flush_close;
  logic             start_now;
  logic             restart_now;
  logic             close_now;

  logic [15:0]      queue_entry [OPEN_FRAMES];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] queued;
  logic [15:0]      head_sequence;

  // end-marker input register (edge 2)
  // marks are ignored for three cycles after a restart, because markers that the
  // partitions judged before they saw close_restart still carry the old numbering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_seen <= '0;
      quiet <= 2'd0;
    end else if (restart_now) begin
      mark_seen <= '0;
      quiet <= 2'd3;
    end else begin
      mark_seen <= quiet == 2'd0 ? mark_valid : 16'd0;
      if (quiet != 2'd0) begin
        quiet <= quiet - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    mark_number <= mark_frame;
  end

  // marks against the open frames
  assign pending_frames = oldest - drained;
  assign window_open = pending_frames < WINDOW;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      mark_offset[b] = mark_number[b] - oldest;
    end
  end

  always_comb begin
    for (int r = 0; r < OPEN_FRAMES; r++) begin
      for (int b = 0; b < 16; b++) begin
        row_set[r][b] = mark_seen[b] && mark_offset[b] == 5'(r);
      end
      row_now[r] = row_flags[r] | row_set[r];
    end
  end

  assign complete = &row_now[0];

  // deadline of the oldest frame, compared as a signed difference
  assign late_frames = 12'((time_now - {4'd0, timeout}) >> 8);
  assign past_end = ending && 12'(sequence_low - end_sequence - 12'd1) < 12'd2048;
  assign deadline_close = running && !past_end && 12'(due_time - sequence_low - 12'd1) < 12'd2048;

  // close decision (edge 3)
  // a burst start with B = D closes nothing more and restarts three cycles later, once the
  // hold has reached the ports, so that every word taken before the hold is checked in the
  // old numbering and no port takes a word before the eighth edge after the start
  assign flush_close = flushing && flush_left != '0;
  assign start_now = start_rise && !flushing;
  assign restart_now = flushing && flush_left == '0 && oldest == drained && settle == 2'd0;
  assign close_now = !restart_now && !(start_now && oldest == drained) && settle == 2'd0 &&
                     window_open && (complete || deadline_close || flush_close);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
      drained <= '0;
      sequence_low <= '0;
      due_time <= '0;
      running <= 1'b0;
      ending <= 1'b0;
      end_sequence <= '0;
      flushing <= 1'b0;
      flush_left <= '0;
      settle <= 2'd0;
      window_full <= 1'b0;
      close_valid <= 1'b0;
      close_frame <= '0;
      close_restart <= 1'b0;
      close_hold <= 1'b0;
    end else begin
      // the effective time clears one cycle after the restart and reaches due_time a
      // cycle later, so nothing is due until then, or the old burst's time would close
      // the first new frames at once
      if (restart_now || close_restart) begin
        due_time <= '0;
      end else begin
        due_time <= late_frames;
      end
      window_full <= pending_frames == WINDOW;
      close_valid <= close_now;
      close_restart <= restart_now;
      if (close_now) begin
        close_frame <= oldest;
      end
      if (restart_now) begin
        oldest <= '0;
        drained <= '0;
        sequence_low <= '0;
        running <= 1'b1;
        ending <= 1'b0;
        flushing <= 1'b0;
        flush_left <= '0;
      end else begin
        if (close_now) begin
          oldest <= oldest + 5'd1;
          sequence_low <= sequence_low + 12'd1;
        end
        if (frame_done) begin
          drained <= drained + 5'd1;
        end
        if (close_restart) begin
          close_hold <= 1'b0;
        end
        if (settle != 2'd0) begin
          settle <= settle - 2'd1;
        end
        if (start_now) begin
          flushing <= 1'b1;
          flush_left <= oldest == drained ? '0 : COUNT_BITS'(OPEN_FRAMES);
          settle <= oldest == drained ? 2'd2 : 2'd0;
          close_hold <= 1'b1;
        end else if (flush_close && close_now) begin
          flush_left <= flush_left - 1'b1;
        end
        if (end_rise && running && !ending) begin
          ending <= 1'b1;
          end_sequence <= time_now[19:8];
        end
        if (past_end) begin
          running <= 1'b0;
        end
      end
    end
  end

  // end-marker table, row 0 is the oldest frame
  for (genvar r = 0; r < OPEN_FRAMES; r++) begin : g_row
    logic        row_clk;
    logic [15:0] flags;
    logic [15:0] shifted;

    if (r + 1 < OPEN_FRAMES) begin : g_next
      assign shifted = row_now[r + 1];
    end else begin : g_last
      assign shifted = '0;
    end

    l0c_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || restart_now || close_now || row_set[r] != 16'd0),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n || restart_now) begin
        flags <= '0;
      end else if (close_now) begin
        flags <= shifted;
      end else begin
        flags <= row_now[r];
      end
    end

    assign row_flags[r] = flags;
  end

  // header queue to the framer
  for (genvar i = 0; i < OPEN_FRAMES; i++) begin : g_queue
    logic        entry_clk;
    logic [15:0] missing;

    l0c_clock_gate u_gate (
      .clk       (clk),
      .enable    (rst_n && close_now && write_index == INDEX_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      missing <= ~row_now[0];
    end

    assign queue_entry[i] = missing;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_now) begin
      write_index <= '0;
      read_index <= '0;
      queued <= '0;
      head_sequence <= '0;
    end else begin
      if (close_now) begin
        write_index <= write_index == LAST_INDEX ? '0 : write_index + 1'b1;
      end
      if (header_pop) begin
        read_index <= read_index == LAST_INDEX ? '0 : read_index + 1'b1;
        head_sequence <= head_sequence + 16'd1;
      end
      if (close_now && !header_pop) begin
        queued <= queued + 1'b1;
      end else if (header_pop && !close_now) begin
        queued <= queued - 1'b1;
      end
    end
  end

  assign header_valid = queued != '0;
  assign header_missing = queue_entry[read_index];
  assign header_sequence = head_sequence;
  assign header_frame = head_sequence[4:0];

  // close counters
  // the upper halves take the carry of the lower halves a cycle late, so that no 32-bit
  // ripple has to fit in one period, and the outputs add a carry still on its way
  logic [15:0] closed_low;
  logic [15:0] closed_high;
  logic        closed_carry;
  logic [15:0] timeout_low;
  logic [15:0] timeout_high;
  logic        timeout_carry;
  logic [15:0] missed_event;

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      closed_low <= '0;
      closed_high <= '0;
      closed_carry <= 1'b0;
      timeout_low <= '0;
      timeout_high <= '0;
      timeout_carry <= 1'b0;
      missed_event <= '0;
      missed <= '0;
    end else begin
      closed_carry <= close_now && closed_low == 16'hffff;
      timeout_carry <= close_now && !complete && timeout_low == 16'hffff;
      if (closed_carry) begin
        closed_high <= closed_high + 16'd1;
      end
      if (timeout_carry) begin
        timeout_high <= timeout_high + 16'd1;
      end
      if (close_now) begin
        closed_low <= closed_low + 16'd1;
        if (!complete) begin
          timeout_low <= timeout_low + 16'd1;
        end
      end

      // MISSED counts from the registered mask of a close, a cycle after it, to keep the
      // close decision away from sixteen incrementers
      missed_event <= close_now ? ~row_now[0] : 16'd0;
      for (int b = 0; b < 16; b++) begin
        if (missed_event[b] && missed[b] != 16'hffff) begin
          missed[b] <= missed[b] + 16'd1;
        end
      end
    end
  end

  assign frames_closed = {closed_high + 16'(closed_carry), closed_low};
  assign frames_timeout = {timeout_high + 16'(timeout_carry), timeout_low};

  assign oldest_frame = oldest;
  assign drained_frame = drained;

endmodule
