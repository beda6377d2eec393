module l0c_merge2 #(
  parameter int WIDTH = 29
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             a_valid,
  output logic             a_ready,
  input  logic             a_last,
  input  logic [WIDTH-1:0] a_data,
  input  logic             b_valid,
  output logic             b_ready,
  input  logic             b_last,
  input  logic [WIDTH-1:0] b_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_last,
  output logic [WIDTH-1:0] out_data
);

  // input skid entries, so that ready comes from a flop
  logic             a_skid_valid;
  logic             a_skid_last;
  logic [WIDTH-1:0] a_skid_data;
  logic             b_skid_valid;
  logic             b_skid_last;
  logic [WIDTH-1:0] b_skid_data;

  logic             a_head_valid;
  logic             a_head_last;
  logic [WIDTH-1:0] a_head_data;
  logic             b_head_valid;
  logic             b_head_last;
  logic [WIDTH-1:0] b_head_data;

  assign a_head_valid = a_skid_valid | a_valid;
  assign a_head_last  = a_skid_valid ? a_skid_last : a_last;
  assign a_head_data  = a_skid_valid ? a_skid_data : a_data;
  assign b_head_valid = b_skid_valid | b_valid;
  assign b_head_last  = b_skid_valid ? b_skid_last : b_last;
  assign b_head_data  = b_skid_valid ? b_skid_data : b_data;

  // selection
  logic out_free;
  logic step;
  logic a_first;
  logic take_a;
  logic take_b;
  logic take_end;

  assign out_free = ~out_valid | out_ready;
  assign step     = out_free & a_head_valid & b_head_valid;
  assign a_first  = a_head_data[18:7] <= b_head_data[18:7];

  assign take_end = step & a_head_last & b_head_last;
  assign take_a   = step & ~a_head_last & (b_head_last | a_first);
  assign take_b   = step & ~b_head_last & (a_head_last | ~a_first);

  // an end token leaves both inputs at once
  logic a_pop;
  logic b_pop;

  assign a_pop = take_a | take_end;
  assign b_pop = take_b | take_end;

  // skid entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_skid_valid <= 1'b0;
      a_skid_last  <= 1'b0;
      a_skid_data  <= '0;
    end else if (!a_skid_valid) begin
      a_skid_valid <= a_valid & ~a_pop;
      a_skid_last  <= a_last;
      a_skid_data  <= a_data;
    end else if (a_pop) begin
      a_skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_skid_valid <= 1'b0;
      b_skid_last  <= 1'b0;
      b_skid_data  <= '0;
    end else if (!b_skid_valid) begin
      b_skid_valid <= b_valid & ~b_pop;
      b_skid_last  <= b_last;
      b_skid_data  <= b_data;
    end else if (b_pop) begin
      b_skid_valid <= 1'b0;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_data  <= '0;
    end else if (out_free) begin
      out_valid <= take_a | take_b | take_end;
      out_last  <= take_end;
      out_data  <= ({WIDTH{take_a}} & a_head_data) | ({WIDTH{take_b}} & b_head_data);
    end
  end

  assign a_ready = ~a_skid_valid;
  assign b_ready = ~b_skid_valid;

endmodule
