module l0c_timebase (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tick40,
  input  logic        burst_start,
  input  logic        burst_end,

  input  logic        running,
  input  logic        restart,
  input  logic        freeze,

  output logic [19:0] time_now,
  output logic        start_rise,
  output logic        end_rise
);

  logic [1:0] tick_sample;
  logic [1:0] start_sample;
  logic [1:0] end_sample;
  logic       frozen;
  logic       tick_rise;

  // timing inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_sample <= 2'b00;
      start_sample <= 2'b00;
      end_sample <= 2'b00;
    end else begin
      tick_sample <= {tick_sample[0], tick40};
      start_sample <= {start_sample[0], burst_start};
      end_sample <= {end_sample[0], burst_end};
    end
  end

  assign tick_rise = tick_sample[0] & ~tick_sample[1];
  assign start_rise = start_sample[0] & ~start_sample[1];
  assign end_rise = end_sample[0] & ~end_sample[1];

  // effective time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen <= 1'b0;
      time_now <= '0;
    end else begin
      frozen <= freeze;
      if (restart) begin
        time_now <= '0;
      end else if (running && tick_rise && !frozen) begin
        time_now <= time_now + 20'd1;
      end
    end
  end

endmodule
