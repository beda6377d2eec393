module l0c_input_check #(
  parameter int OPEN_FRAMES = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tdc_valid,
  output logic        tdc_ready,
  input  logic [31:0] tdc_data,

  input  logic [4:0]  oldest_open,
  input  logic        close_valid,
  input  logic [4:0]  close_frame,
  input  logic        close_restart,
  input  logic        close_hold,

  output logic [4:0]  word_frame,
  output logic [31:0] word_data,
  output logic        word_store,
  input  logic        slot_hit,
  input  logic        page_ok,

  output logic        mark_valid,
  output logic [4:0]  mark_frame,

  output logic        stored_event,
  output logic        late_event,
  output logic        held_event
);

  // port register and one skid entry behind it
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_marker;
  logic        head_stale;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_marker;
  logic        skid_stale;
  logic        ready_q;

  logic        port_take;
  logic        port_marker;

  assign port_take   = tdc_valid & ready_q;
  assign port_marker = &tdc_data[31:25];

  // board frame and lag
  logic [4:0] board_frame;
  logic [7:0] lag;

  // frame window check
  logic [4:0] frame;
  logic [4:0] distance;
  logic [4:0] late_bound;
  logic       far_behind;
  logic       closing;
  logic       late;
  logic       in_window;

  assign frame    = head_data[23:19];
  assign distance = frame - oldest_open;

  // late_bound is 15 - lag in five bits, valid while lag lies in -16..15; above
  // 15 every frame is late, so a lag held at 127 is the lost mark until restart
  assign late_bound = {lag[4], ~lag[3:0]};
  assign far_behind = ~lag[7] & (|lag[6:4]);

  // a word checked while the close of its own frame sits in the close register
  // is dropped as late, because the drain of that frame may start in this cycle
  assign closing = close_valid & (frame == close_frame);

  assign late      = head_stale | far_behind | closing | (distance > late_bound);
  assign in_window = distance < 5'(OPEN_FRAMES);

  // decision
  logic accept;
  logic drop;
  logic consume;
  logic marker_accept;

  assign accept        = head_valid & ~late & in_window & slot_hit & (head_marker | page_ok) & ~close_restart;
  assign drop          = head_valid & late;
  assign consume       = accept | drop;
  assign marker_accept = accept & head_marker;

  assign word_frame = frame;
  assign word_data  = head_data;
  assign word_store = accept & ~head_marker;

  // entries and ready
  logic head_free;
  logic full_next;

  assign head_free = ~head_valid | consume;
  assign full_next = ~head_free & (skid_valid | port_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~close_hold & ~full_next;
    end
  end

  // entries held when a restart takes effect belong to the old burst, so they
  // are marked stale and dropped as late instead of being filed in the new one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_data   <= '0;
      head_marker <= 1'b0;
      head_stale  <= 1'b0;
    end else if (head_free) begin
      if (skid_valid) begin
        head_valid  <= 1'b1;
        head_data   <= skid_data;
        head_marker <= skid_marker;
        head_stale  <= skid_stale | close_restart;
      end else begin
        head_valid  <= port_take;
        head_data   <= tdc_data;
        head_marker <= port_marker;
        head_stale  <= 1'b0;
      end
    end else begin
      head_stale <= head_stale | close_restart;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid  <= 1'b0;
      skid_data   <= '0;
      skid_marker <= 1'b0;
      skid_stale  <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~head_free;
      skid_stale <= skid_stale | close_restart;
    end else begin
      skid_valid  <= ~head_free & port_take;
      skid_data   <= tdc_data;
      skid_marker <= port_marker;
      skid_stale  <= 1'b0;
    end
  end

  // lag update
  // both new values come from registered state alongside the accept decision, which then
  // only picks one, because the adder behind the decision did not fit the period
  logic [4:0] frame_step;
  logic [7:0] step;
  logic [7:0] lag_closed;
  logic [7:0] lag_marked;
  logic       saturated;

  assign frame_step = frame - board_frame;
  assign step       = {{3{frame_step[4]}}, frame_step};
  assign lag_closed = lag + {7'd0, close_valid};
  assign lag_marked = lag_closed - step;
  assign saturated  = close_valid & (lag == 8'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      board_frame <= '0;
      lag         <= '0;
    end else if (close_restart) begin
      board_frame <= '0;
      lag         <= '0;
    end else if (marker_accept) begin
      board_frame <= frame;
      lag         <= lag_marked;
    end else if (!saturated) begin
      lag <= lag_closed;
    end
  end

  // end-marker report and counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid   <= 1'b0;
      mark_frame   <= '0;
      stored_event <= 1'b0;
      late_event   <= 1'b0;
      held_event   <= 1'b0;
    end else begin
      mark_valid   <= marker_accept & head_data[24];
      mark_frame   <= frame;
      stored_event <= word_store;
      late_event   <= drop;
      held_event   <= tdc_valid & ~ready_q;
    end
  end

  assign tdc_ready = ready_q;

endmodule
