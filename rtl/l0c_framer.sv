module l0c_framer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [30:0] in_data,

  input  logic        header_valid,
  input  logic [4:0]  header_frame,
  input  logic [15:0] header_missing,
  input  logic [15:0] header_sequence,
  output logic        header_pop,

  input  logic        space,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        frame_done
);

  localparam logic [1:0] HEADER = 2'b00;
  localparam logic [1:0] PAIR = 2'b01;
  localparam logic [1:0] SINGLE = 2'b10;
  localparam logic [1:0] TRAILER = 2'b11;

  // at most two held primitives, the second only while the header takes the slot
  logic [1:0]  held;
  logic [30:0] first;
  logic [30:0] second;
  logic        header_done;
  logic        trailer_due;
  logic [15:0] count;
  logic [31:0] crc;

  logic        in_primitive;
  logic        in_end;
  logic        take_trailer;
  logic        take_header;
  logic        take_held_pair;
  logic        slot_free;
  logic        accept_primitive;
  logic        accept_end;
  logic        make_pair;
  logic        make_single;
  logic        make_trailer;
  logic        word_valid;
  logic [63:0] word;
  logic [31:0] crc_seed;
  logic [31:0] crc_now;

  // reflected crc-32 (ieee 802.3) of one word, bit 0 first
  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [63:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 64; i++) begin
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    end
    return next;
  endfunction

  assign in_primitive = in_valid && !in_last;
  assign in_end = in_valid && in_last;

  // link slot of this cycle, in priority order
  assign take_trailer = space && trailer_due;
  assign take_header = space && !trailer_due && !header_done && header_valid;
  assign take_held_pair = space && !trailer_due && header_done && held == 2'd2;
  assign slot_free = space && !trailer_due && header_done && held != 2'd2;

  // tokens
  assign accept_primitive = in_primitive && space && (held != 2'd2 || take_held_pair);
  assign accept_end = in_end && space && header_done && !trailer_due;
  assign in_ready = space && (in_last ? header_done && !trailer_due : held != 2'd2 || take_held_pair);

  assign make_pair = slot_free && accept_primitive && held == 2'd1;
  assign make_single = accept_end && held == 2'd1;
  assign make_trailer = take_trailer || (accept_end && held == 2'd0);

  assign header_pop = take_header;

  // word of this cycle
  always_comb begin
    word_valid = 1'b1;
    word = '0;
    if (make_trailer) begin
      word = {TRAILER, 14'd0, count, ~crc_now};
    end else if (take_header) begin
      word = {HEADER, header_frame, header_missing, header_sequence, 25'd0};
    end else if (take_held_pair) begin
      word = {PAIR, first, second};
    end else if (make_pair) begin
      word = {PAIR, first, in_data};
    end else if (make_single) begin
      word = {SINGLE, first, 31'd0};
    end else begin
      word_valid = 1'b0;
    end
  end

  // the crc runs one word behind, on the link word register, so that no
  // selection logic sits in front of the xor network
  assign crc_seed = out_data[63:62] == HEADER ? 32'hFFFFFFFF : crc;
  assign crc_now = out_valid && out_data[63:62] != TRAILER ? crc_step(crc_seed, out_data) : crc;

  // pairing (edge 15)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      header_done <= 1'b0;
      trailer_due <= 1'b0;
      count <= '0;
    end else begin
      if (take_held_pair) begin
        held <= accept_primitive ? 2'd1 : 2'd0;
      end else if (make_pair || make_single) begin
        held <= 2'd0;
      end else if (accept_primitive) begin
        held <= held + 2'd1;
      end

      if (take_header) begin
        header_done <= 1'b1;
      end else if (make_trailer) begin
        header_done <= 1'b0;
      end

      if (accept_end && held != 2'd0) begin
        trailer_due <= 1'b1;
      end else if (take_trailer) begin
        trailer_due <= 1'b0;
      end

      if (make_trailer) begin
        count <= accept_primitive ? 16'd1 : 16'd0;
      end else if (accept_primitive) begin
        count <= count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_primitive && (take_held_pair || held == 2'd0)) begin
      first <= in_data;
    end
    if (accept_primitive && held == 2'd1 && !make_pair) begin
      second <= in_data;
    end
  end

  // link word and crc (edge 16)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      out_valid <= word_valid;
      frame_done <= accept_end;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      out_data <= word;
    end
    crc <= crc_now;
  end

endmodule
