module l0c_dup_filter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [3:0]  window,
  input  logic [3:0]  overlap,
  input  logic        counter_clear,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [30:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [30:0] out_data,

  output logic [31:0] dropped
);

  localparam int DEPTH = 8;

  // fields of a primitive: board [30:27], channel [26:20], edge [19], key [18:7]
  logic [3:0]  in_board;
  logic [6:0]  in_channel;
  logic        in_edge;
  logic [11:0] in_key;

  // stage a holds the newest primitive, history entry j holds the one j places earlier
  logic        a_valid;
  logic        a_last;
  logic [30:0] a_data;
  logic        a_member;
  logic [DEPTH-1:0] a_near;
  logic        a_partner;
  logic [3:0]  a_partner_board;
  logic [6:0]  a_partner_channel;

  logic [3:0]  history_board [1:DEPTH];
  logic [6:0]  history_channel [1:DEPTH];
  logic        history_edge [1:DEPTH-1];
  logic [11:0] history_key [1:DEPTH-1];
  logic        history_member [1:DEPTH-1];

  logic        b_valid;
  logic        b_last;
  logic [30:0] b_data;

  logic [6:0]  offset;
  logic        low_side;
  logic        high_side;
  logic        partner;
  logic [3:0]  partner_board;
  logic [6:0]  partner_channel;
  logic [DEPTH-1:0] near;
  logic [DEPTH-1:0] same_place;
  logic        duplicate;
  logic        b_take;
  logic        a_move;
  logic        a_load;

  assign in_board = in_data[30:27];
  assign in_channel = in_data[26:20];
  assign in_edge = in_data[19];
  assign in_key = in_data[18:7];

  // partner channel on the neighbouring board
  assign offset = {3'b111, ~overlap};
  assign low_side = in_channel < {3'b000, overlap};
  assign high_side = in_channel >= offset;
  assign partner = (low_side && in_board != 4'd0) || (high_side && in_board != 4'd15);
  assign partner_board = low_side ? in_board - 4'd1 : in_board + 4'd1;
  assign partner_channel = low_side ? in_channel + offset : in_channel - offset;

  // stage 1, edge flag and key distance to the last eight
  always_comb begin
    logic [11:0] gap;
    gap = in_key - a_data[18:7];
    near[0] = a_member && a_data[19] == in_edge && gap[11:4] == 8'd0 && gap[3:0] <= window;
    for (int j = 1; j < DEPTH; j++) begin
      gap = in_key - history_key[j];
      near[j] = history_member[j] && history_edge[j] == in_edge && gap[11:4] == 8'd0 && gap[3:0] <= window;
    end
  end

  // stage 2, board and channel of the same eight
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      same_place[j] = history_board[j + 1] == a_partner_board && history_channel[j + 1] == a_partner_channel;
    end
  end

  assign duplicate = enable && !a_last && a_partner && (a_near & same_place) != '0;

  // flow
  assign b_take = !b_valid || out_ready;
  assign a_move = a_valid && b_take;
  assign in_ready = !a_valid || b_take;
  assign a_load = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_member <= 1'b0;
      for (int j = 1; j < DEPTH; j++) begin
        history_member[j] <= 1'b0;
      end
    end else begin
      if (a_load) begin
        a_valid <= 1'b1;
      end else if (a_move) begin
        a_valid <= 1'b0;
      end
      // an end token clears the history, so frames never meet
      if (a_load) begin
        a_member <= !in_last;
        history_member[1] <= a_member && !in_last;
        for (int j = 2; j < DEPTH; j++) begin
          history_member[j] <= history_member[j - 1] && !in_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_last <= in_last;
      a_data <= in_data;
      a_near <= near;
      a_partner <= partner;
      a_partner_board <= partner_board;
      a_partner_channel <= partner_channel;
      history_board[1] <= a_data[30:27];
      history_channel[1] <= a_data[26:20];
      history_edge[1] <= a_data[19];
      history_key[1] <= a_data[18:7];
      for (int j = 2; j < DEPTH; j++) begin
        history_board[j] <= history_board[j - 1];
        history_channel[j] <= history_channel[j - 1];
        history_edge[j] <= history_edge[j - 1];
        history_key[j] <= history_key[j - 1];
      end
      history_board[DEPTH] <= history_board[DEPTH - 1];
      history_channel[DEPTH] <= history_channel[DEPTH - 1];
    end
  end

  // stage b
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (b_take) begin
      b_valid <= a_valid && !duplicate;
    end
  end

  always_ff @(posedge clk) begin
    if (a_move) begin
      b_last <= a_last;
      b_data <= a_data;
    end
  end

  // drop counter in two halves, the upper one a cycle behind the carry, which the output
  // adds while it is on its way
  logic [15:0] dropped_low;
  logic [15:0] dropped_high;
  logic        dropped_carry;

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      dropped_low <= '0;
      dropped_high <= '0;
      dropped_carry <= 1'b0;
    end else begin
      dropped_carry <= a_move && duplicate && dropped_low == 16'hffff;
      if (dropped_carry) begin
        dropped_high <= dropped_high + 16'd1;
      end
      if (a_move && duplicate) begin
        dropped_low <= dropped_low + 16'd1;
      end
    end
  end

  assign dropped = {dropped_high + 16'(dropped_carry), dropped_low};

  assign out_valid = b_valid;
  assign out_last = b_last;
  assign out_data = b_data;

endmodule
