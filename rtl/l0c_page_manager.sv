module l0c_page_manager #(
  parameter int OPEN_FRAMES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [4:0]  word_frame,
  input  logic        word_store,
  output logic        slot_hit,
  output logic        page_ok,

  input  logic [4:0]  oldest_open,
  input  logic        close_valid,
  input  logic        close_restart,

  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [26:0] rd_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [26:0] out_data
);

  localparam int SLOTS = OPEN_FRAMES + 1;

  // the slots hold frames D to D+F; a drained slot is handed to frame D+F+1, so
  // the slots stay in frame order around the ring
  logic [4:0]       slot_frame [SLOTS];
  logic [SLOTS-1:0] slot_used;
  logic [3:0]       slot_head  [SLOTS];
  logic [3:0]       slot_tail  [SLOTS];
  logic [3:0]       slot_fill  [SLOTS];
  logic [3:0]       link       [16];

  // free pages, with the next one taken out in advance
  logic [15:0] free_mask;
  logic [3:0]  spare_page;
  logic        spare_valid;
  logic        release_valid;
  logic [3:0]  release_page;

  // drain pointer
  logic [4:0]       drain_frame;
  logic [SLOTS-1:0] drain_sel;
  logic             read_active;
  logic [3:0]       read_page;
  logic [3:0]       read_offset;
  logic             end_pending;

  // slot lookup for the word being checked
  logic [SLOTS-1:0] match;
  logic             need_page;
  logic [3:0]       match_tail;
  logic [3:0]       match_fill;
  logic             match_used;

  always_comb begin
    need_page  = 1'b0;
    match_tail = '0;
    match_fill = '0;
    match_used = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      match[s] = slot_frame[s] == word_frame;
      if (match[s]) begin
        need_page  = need_page | ~slot_used[s] | (slot_fill[s] == 4'd0);
        match_tail = match_tail | slot_tail[s];
        match_fill = match_fill | slot_fill[s];
        match_used = match_used | slot_used[s];
      end
    end
  end

  assign slot_hit = |match;
  assign page_ok  = ~need_page | spare_valid;

  // write port
  logic allocate;

  assign allocate = word_store & need_page;
  assign wr_en    = word_store;
  assign wr_addr  = allocate ? {spare_page, 4'd0} : {match_tail, match_fill};

  // drain: the slot of frame D
  logic       drain_used;
  logic [3:0] drain_head;
  logic [3:0] drain_tail;
  logic [3:0] drain_fill;

  always_comb begin
    drain_used = 1'b0;
    drain_head = '0;
    drain_tail = '0;
    drain_fill = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (drain_sel[s]) begin
        drain_used = drain_used | slot_used[s];
        drain_head = drain_head | slot_head[s];
        drain_tail = drain_tail | slot_tail[s];
        drain_fill = drain_fill | slot_fill[s];
      end
    end
  end

  // read issue
  logic       frame_closed;
  logic [3:0] issue_page;
  logic [3:0] issue_offset;
  logic       last_word;
  logic       page_done;
  logic       issue_room;
  logic       issue_read;
  logic       issue_end;

  assign frame_closed = close_valid | (drain_frame != oldest_open);
  assign issue_page   = read_active ? read_page : drain_head;
  assign issue_offset = read_active ? read_offset : 4'd0;
  assign last_word    = (issue_page == drain_tail) & (issue_offset == drain_fill - 4'd1);
  assign page_done    = last_word | (issue_offset == 4'd15);

  // prefetch pipeline: request, capture register, two hold entries
  logic        request_valid;
  logic        request_last;
  logic        capture_valid;
  logic        capture_last;
  logic [26:0] capture_data;
  logic [1:0]  hold_valid;
  logic [1:0]  hold_last;
  logic [26:0] hold_data [2];
  logic        pop;
  logic [2:0]  in_flight;

  assign pop        = out_valid & out_ready;
  assign in_flight  = 3'(request_valid) + 3'(capture_valid) + 3'(hold_valid[0]) + 3'(hold_valid[1]);
  assign issue_room = (in_flight - 3'(pop)) <= 3'd1;

  assign issue_read = issue_room & ~close_restart & (read_active | (~end_pending & frame_closed & drain_used));
  assign issue_end  = issue_room & ~close_restart & ~read_active & (end_pending | (frame_closed & ~drain_used));

  assign rd_en   = issue_read;
  assign rd_addr = {issue_page, issue_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_page   <= '0;
      read_offset <= '0;
      end_pending <= 1'b0;
    end else if (close_restart) begin
      read_active <= 1'b0;
      end_pending <= 1'b0;
    end else if (issue_read) begin
      read_active <= ~last_word;
      end_pending <= last_word;
      read_offset <= issue_offset + 4'd1;
      if (issue_offset == 4'd15) begin
        read_page <= link[read_page];
      end else begin
        read_page <= issue_page;
      end
    end else if (issue_end) begin
      end_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_frame <= '0;
      drain_sel   <= SLOTS'(1);
    end else if (close_restart) begin
      drain_frame <= '0;
      drain_sel   <= SLOTS'(1);
    end else if (issue_end) begin
      drain_frame <= drain_frame + 5'd1;
      drain_sel   <= {drain_sel[SLOTS-2:0], drain_sel[SLOTS-1]};
    end
  end

  // slot frame numbers change once a frame, so the bank is clock gated; the gate
  // also opens in reset, so that a simulation that starts in reset, without a
  // falling edge on rst_n, still loads the reset values
  logic slot_frame_clk;

  l0c_clock_gate u_slot_frame_gate (
    .clk       (clk),
    .enable    (issue_end | close_restart | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (slot_frame_clk)
  );

  always_ff @(posedge slot_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_frame[s] <= 5'(s);
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (close_restart) begin
          slot_frame[s] <= 5'(s);
        end else if (drain_sel[s]) begin
          slot_frame[s] <= drain_frame + 5'(SLOTS);
        end
      end
    end
  end

  // slot contents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_head[s] <= '0;
        slot_tail[s] <= '0;
        slot_fill[s] <= '0;
      end
    end else if (close_restart) begin
      slot_used <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (word_store & match[s]) begin
          slot_used[s] <= 1'b1;
          slot_fill[s] <= need_page ? 4'd1 : slot_fill[s] + 4'd1;
          if (need_page) begin
            slot_tail[s] <= spare_page;
          end
          if (~slot_used[s]) begin
            slot_head[s] <= spare_page;
          end
        end else if (issue_end & drain_sel[s]) begin
          slot_used[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 16; p++) begin
        link[p] <= '0;
      end
    end else if (allocate & match_used) begin
      link[match_tail] <= spare_page;
    end
  end

  // free pages
  // the lowest free page is found within each group of four and then across the groups,
  // which keeps the search two short priority steps deep instead of a 16-bit carry
  logic [15:0] pool;
  logic [2:0]  group_free;
  logic [1:0]  group_low [4];
  logic [1:0]  pick_group;
  logic [3:0]  pick_page;
  logic [15:0] pick;

  always_comb begin
    pool = free_mask;
    if (release_valid) begin
      pool[release_page] = 1'b1;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_low[g] = pool[4*g] ? 2'd0 : pool[4*g+1] ? 2'd1 : pool[4*g+2] ? 2'd2 : 2'd3;
  end

  assign group_free = {|pool[11:8], |pool[7:4], |pool[3:0]};
  assign pick_group = group_free[0] ? 2'd0 : group_free[1] ? 2'd1 : group_free[2] ? 2'd2 : 2'd3;
  assign pick_page  = {pick_group, group_low[pick_group]};
  assign pick       = (|pool) ? 16'd1 << pick_page : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_mask   <= 16'hfffe;
      spare_page  <= '0;
      spare_valid <= 1'b1;
    end else if (close_restart) begin
      free_mask   <= 16'hfffe;
      spare_page  <= '0;
      spare_valid <= 1'b1;
    end else if (allocate | ~spare_valid) begin
      free_mask   <= pool & ~pick;
      spare_page  <= pick_page;
      spare_valid <= |pool;
    end else begin
      free_mask   <= pool;
    end
  end

  // a page goes back to the pool one cycle after its last read is issued, so a
  // new write to it always lands after that read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_page  <= '0;
    end else begin
      release_valid <= issue_read & page_done & ~close_restart;
      release_page  <= issue_page;
    end
  end

  // prefetch pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_last  <= 1'b0;
      capture_valid <= 1'b0;
      capture_last  <= 1'b0;
    end else if (close_restart) begin
      request_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      request_valid <= issue_read | issue_end;
      request_last  <= issue_end;
      capture_valid <= request_valid;
      capture_last  <= request_last;
    end
  end

  // capture register at the macro pins, loaded every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= rd_data;
    end
  end

  // hold entries take the capture register when the merge does not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_last  <= '0;
      hold_data  <= '{default: '0};
    end else if (close_restart) begin
      hold_valid <= '0;
    end else if (pop & hold_valid[0]) begin
      hold_valid[0] <= hold_valid[1] | capture_valid;
      hold_last[0]  <= hold_valid[1] ? hold_last[1] : capture_last;
      hold_data[0]  <= hold_valid[1] ? hold_data[1] : capture_data;
      hold_valid[1] <= hold_valid[1] & capture_valid;
      hold_last[1]  <= capture_last;
      hold_data[1]  <= capture_data;
    end else if (~pop & capture_valid) begin
      if (hold_valid[0]) begin
        hold_valid[1] <= 1'b1;
        hold_last[1]  <= capture_last;
        hold_data[1]  <= capture_data;
      end else begin
        hold_valid[0] <= 1'b1;
        hold_last[0]  <= capture_last;
        hold_data[0]  <= capture_data;
      end
    end
  end

  assign out_valid = hold_valid[0] | capture_valid;
  assign out_last  = hold_valid[0] ? hold_last[0] : capture_last;
  assign out_data  = hold_valid[0] ? hold_data[0] : capture_data;

  // invariants
  // the checks wait for rst_n to be a known 1, because in a four-state simulation the reset
  // pipeline and the state behind it stay unknown until reset has reached them
  hold_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(capture_valid & ~pop & (&hold_valid)));
  no_spare_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(allocate & ~spare_valid));
  store_to_closed: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(word_store & (|(match & drain_sel)) & frame_closed));

endmodule
