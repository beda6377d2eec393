module l0c_reg_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             ready_q;
  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             main_free;
  logic             in_take;

  // the skid entry is full exactly when the output holds a word and ready is low
  assign skid_valid = main_valid & ~ready_q;
  assign main_free  = ~main_valid | out_ready;
  assign in_take    = in_valid & ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | in_take;
      ready_q    <= 1'b1;
    end else if (in_take) begin
      ready_q    <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_data <= '0;
    end else if (main_free) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (ready_q) begin
      skid_data <= in_data;
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
