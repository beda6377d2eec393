module l0c_packet_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        space,

  output logic        link_valid,
  input  logic        link_ready,
  output logic [63:0] link_data
);

  // room for the three words that the framer may still deliver after space falls
  localparam logic [9:0] SPACE_LIMIT = 10'd509;

  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic [9:0]  stored;
  logic        empty;
  logic [1:0]  pending;
  logic [1:0]  landed;
  logic        take_bank;
  logic        hold_valid;
  logic [63:0] hold_data;

  logic        link_free;
  logic        hold_free;
  logic        pass;
  logic        write;
  logic        read;
  logic        capture;
  logic [1:0]  move;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [7:0]  bank_address [2];
  logic [63:0] bank_data [2];
  logic [63:0] bank_word [2];

  assign stored = write_address - read_address;
  assign empty = write_address == read_address;

  // while nothing is stored or on its way out of the memories, words skip them
  assign pass = in_valid && empty && (pending | landed) == 2'b00 && (!hold_valid || !link_valid);
  assign write = in_valid && !pass;

  // a read word waits on the macro pins (pending) until the register beside its bank is
  // free, and there (landed) until the output register takes it. Neither step looks at
  // link_ready, so the link input stays off the memory pins.
  assign link_free = !link_valid || link_ready;
  assign hold_free = !hold_valid || link_free;
  assign capture = landed[take_bank] && hold_free;
  assign move = pending & ~landed;

  // a write takes its bank first, and the read waits a cycle. Nothing passes while words
  // are stored, so in_valid stands for the write here.
  assign read = !empty && !(pending[read_address[0]] && landed[read_address[0]]) &&
                !(in_valid && write_address[0] == read_address[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      pending <= 2'b00;
      landed <= 2'b00;
      take_bank <= 1'b0;
      space <= 1'b0;
    end else begin
      if (write) begin
        write_address <= write_address + 10'd1;
      end
      if (read) begin
        read_address <= read_address + 10'd1;
      end
      for (int i = 0; i < 2; i++) begin
        if (read && read_address[0] == i[0]) begin
          pending[i] <= 1'b1;
        end else if (move[i]) begin
          pending[i] <= 1'b0;
        end
        if (move[i]) begin
          landed[i] <= 1'b1;
        end else if (capture && take_bank == i[0]) begin
          landed[i] <= 1'b0;
        end
      end
      if (capture) begin
        take_bank <= ~take_bank;
      end
      space <= stored <= SPACE_LIMIT;
    end
  end

  // memories, even and odd words, each with its output register beside the macro
  for (genvar i = 0; i < 2; i++) begin : g_bank
    assign bank_write[i] = write && write_address[0] == i[0];
    assign bank_enable[i] = bank_write[i] || (read && read_address[0] == i[0]);
    assign bank_address[i] = bank_write[i] ? write_address[8:1] : read_address[8:1];

    l0c_sram_1p u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .en        (bank_enable[i]),
      .wr        (bank_write[i]),
      .addr      (bank_address[i]),
      .wr_data   (in_data),
      .rd_data   (bank_data[i])
    );

    always_ff @(posedge clk) begin
      if (move[i]) begin
        bank_word[i] <= bank_data[i];
      end
    end
  end

  // output register (edge 17) and link register (edge 18)
  // the valid flop clears at the first edge after the core domain has entered reset, so the
  // port is also gated by the reset, which falls right after that edge
  logic link_valid_q;

  assign link_valid = link_valid_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      link_valid_q <= 1'b0;
    end else begin
      if (pass || capture) begin
        hold_valid <= 1'b1;
      end else if (link_free) begin
        hold_valid <= 1'b0;
      end
      if (link_free) begin
        link_valid_q <= hold_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      hold_data <= in_data;
    end else if (capture) begin
      hold_data <= bank_word[take_bank];
    end
    if (link_free && hold_valid) begin
      link_data <= hold_data;
    end
  end

endmodule
