`timescale 1ns / 1ps

module l0c_quad_tb;
  import l0c_tb_pkg::*;

  real period_ns;
  string test_name;
  int seed;
  longint cycle;
  longint cycle_limit;
  int errors;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [3:0]   tdc_valid;
  logic [3:0]   tdc_ready;
  logic [127:0] tdc_data;
  logic         drain_valid;
  logic         drain_ready;
  logic         drain_last;
  logic [28:0]  drain_data;
  logic [3:0]   mark_valid;
  logic [19:0]  mark_frame;
  logic         close_valid;
  logic [4:0]   close_frame;
  logic         close_restart;
  logic         close_hold;
  logic         csr_rd_valid;
  logic [5:0]   csr_rd_addr;
  logic         csr_clear;
  logic         csr_rd_ack;
  logic [31:0]  csr_rd_data;

  l0c_quad dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tdc_valid     (tdc_valid),
    .tdc_ready     (tdc_ready),
    .tdc_data      (tdc_data),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_last    (drain_last),
    .drain_data    (drain_data),
    .mark_valid    (mark_valid),
    .mark_frame    (mark_frame),
    .close_valid   (close_valid),
    .close_frame   (close_frame),
    .close_restart (close_restart),
    .close_hold    (close_hold),
    .csr_rd_valid  (csr_rd_valid),
    .csr_rd_addr   (csr_rd_addr),
    .csr_clear     (csr_clear),
    .csr_rd_ack    (csr_rd_ack),
    .csr_rd_data   (csr_rd_data)
  );

  initial begin : clock
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // a frame's first token is on the port after edge c + 5 when its close is captured at edge c
  localparam int FIRST_TOKEN = 6;
  localparam int CSR_ANSWER = 3;

  l0c_random rng;

  logic [31:0] board_queue[4][$];
  logic [3:0]  taken;
  bit          reset_request;
  bit          close_request;
  int          close_request_frame;
  bit          clear_request;
  bit          read_request;
  logic [5:0]  read_request_addr;
  bit          ready_level;
  bit          ready_random;
  int          ready_run;
  bit          auto_close;
  int          next_close;
  int          marks[int];

  // primitives sent for each frame and board, as the drain shows them
  logic [28:0] sent[int][4][$];
  longint      close_edge[int];

  // expected drain tokens {last, data}, each with the cycle from which it must be on the port
  logic [29:0] expected[$];
  longint      expected_due[$];
  longint      tokens;
  bit          drain_valid_prev;
  bit          drain_ready_prev;
  logic [29:0] drain_prev;

  // counters as the ports show them
  longint      stored[4];
  longint      late[4];
  longint      held[4];
  longint      answer_due[$];
  logic [5:0]  answer_addr[$];
  logic [31:0] answer_value[$];

  event sampled;

  function automatic void fail(string text);
    errors++;
    $display("ERROR bench cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit ready_next();
    if (!ready_random) return ready_level;
    if (ready_run <= 0) begin
      ready_level = ~ready_level;
      ready_run = ready_level ? rng.range(1, 12) : rng.range(1, 40);
    end
    ready_run--;
    return ready_level;
  endfunction

  // the partition's merge: key order, equal keys in board order
  task automatic expect_frame(int frame);
    int best;
    longint due;
    due = close_edge[frame] + FIRST_TOKEN;
    forever begin
      best = -1;
      for (int b = 0; b < 4; b++)
        if (sent[frame][b].size() > 0 &&
            (best < 0 || sent[frame][b][0][18:7] < sent[frame][best][0][18:7])) best = b;
      if (best < 0) break;
      expected.push_back({1'b0, sent[frame][best].pop_front()});
      expected_due.push_back(due);
    end
    expected.push_back({1'b1, 29'd0});
    expected_due.push_back(due);
    sent.delete(frame);
  endtask

  task automatic drive();
    cycle++;
    rst_n = !reset_request;
    for (int b = 0; b < 4; b++) begin
      if (tdc_valid[b] && taken[b]) begin
        void'(board_queue[b].pop_front());
        tdc_valid[b] = 1'b0;
      end
      if (!tdc_valid[b] && board_queue[b].size() > 0) begin
        tdc_valid[b] = 1'b1;
        tdc_data[32*b+:32] = board_queue[b][0];
      end
      if (!tdc_valid[b]) tdc_data[32*b+:32] = rng.next();
    end
    if (auto_close && !close_request && marks.exists(next_close) && marks[next_close] == 4) begin
      close_request = 1'b1;
      close_request_frame = next_close;
    end
    close_valid = close_request;
    close_frame = 5'(close_request_frame);
    if (close_request) begin
      close_edge[close_request_frame] = cycle;
      expect_frame(close_request_frame);
      next_close = close_request_frame + 1;
    end
    close_request = 1'b0;
    csr_clear = clear_request;
    clear_request = 1'b0;
    csr_rd_valid = read_request;
    csr_rd_addr = read_request_addr;
    read_request = 1'b0;
    drain_ready = ready_next();
  endtask

  function automatic logic [31:0] counter_value(logic [5:0] addr);
    int b;
    b = int'(addr[5:4]);
    case (addr[3:0])
      4'd0: return 32'(stored[b]);
      4'd1: return (late[b] > 65535) ? 32'd65535 : 32'(late[b]);
      4'd2: return 32'(held[b]);
      default: return 32'd0;
    endcase
  endfunction

  task automatic sample();
    taken = rst_n ? tdc_valid & tdc_ready : '0;
    for (int b = 0; b < 4; b++) if (rst_n && tdc_valid[b] && !tdc_ready[b]) held[b]++;

    // end-marker reports close the frames in order
    for (int b = 0; b < 4; b++) begin
      if (mark_valid[b] === 1'b1) begin
        int frame;
        frame = next_close;
        while (frame[4:0] != mark_frame[5*b+:5]) frame++;
        marks[frame] = marks.exists(frame) ? marks[frame] + 1 : 1;
      end
    end

    // drain stream
    if (drain_valid_prev && !drain_ready_prev) begin
      if (drain_valid !== 1'b1) fail("drain_valid fell before its token was taken");
      else if ({drain_last, drain_data} !== drain_prev) fail("the drain token changed while drain_ready was low");
    end
    if (expected.size() > 0 && cycle >= expected_due[0] && drain_valid !== 1'b1)
      fail($sformatf("drain_valid is low in cycle %0d with a token of a frame closed at edge %0d waiting", cycle,
                     expected_due[0] - FIRST_TOKEN));
    if (drain_valid === 1'b1 && drain_ready === 1'b1) begin
      tokens++;
      if (expected.size() == 0) begin
        fail($sformatf("drain token 0x%08h where none was due", {drain_last, drain_data}));
      end else begin
        if ({drain_last, drain_data} !== expected[0])
          fail($sformatf("drain token 0x%08h, expected 0x%08h", {drain_last, drain_data}, expected[0]));
        void'(expected.pop_front());
        void'(expected_due.pop_front());
      end
    end
    drain_valid_prev = drain_valid === 1'b1;
    drain_ready_prev = drain_ready === 1'b1;
    drain_prev = {drain_last, drain_data};

    // counter reads, answered exactly three cycles later
    if (csr_rd_valid) begin
      answer_due.push_back(cycle + CSR_ANSWER);
      answer_addr.push_back(csr_rd_addr);
      answer_value.push_back(counter_value(csr_rd_addr));
    end
    if (csr_clear)
      for (int b = 0; b < 4; b++) begin
        stored[b] = 0;
        late[b] = 0;
        held[b] = 0;
      end
    if (answer_due.size() > 0 && answer_due[0] == cycle) begin
      if (csr_rd_ack !== 1'b1) fail($sformatf("no csr_rd_ack three cycles after the read of %0d", answer_addr[0]));
      else if (csr_rd_data !== answer_value[0])
        fail($sformatf("csr read of %0d returned %0d, expected %0d", answer_addr[0], csr_rd_data, answer_value[0]));
      void'(answer_due.pop_front());
      void'(answer_addr.pop_front());
      void'(answer_value.pop_front());
    end else if (rst_n && csr_rd_ack !== 1'b0) begin
      fail("csr_rd_ack is high outside the answer of a read");
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish();
    end
    ->sampled;
  endtask

  task automatic cycle_loop();
    @(posedge clk);
    forever begin
      @(negedge clk);
      drive();
      #(period_ns / 4.0);
      sample();
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  function automatic bit boards_idle();
    if (tdc_valid != 4'd0) return 1'b0;
    for (int b = 0; b < 4; b++) if (board_queue[b].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet();
    while (!boards_idle() || expected.size() > 0 || close_request) @(sampled);
    wait_cycles(12);
  endtask

  // one board's frame, whose hits are stored unless the frame is already closed
  task automatic send_frame(int board, int frame, int count, bit counted = 1'b1);
    int keys[$];
    logic [31:0] word;
    for (int i = 0; i < count; i++) keys.push_back(rng.range(0, 4095));
    keys.sort();
    board_queue[board].push_back(open_marker(frame, 19'(rng.next())));
    if (!counted) late[board]++;
    foreach (keys[i]) begin
      word = hit(rng.range(0, 126), rng.range(0, 1), frame, keys[i], rng.range(0, 127));
      board_queue[board].push_back(word);
      if (counted) begin
        sent[frame][board].push_back({2'(board), word[31:24], word[18:0]});
        stored[board]++;
      end else begin
        late[board]++;
      end
    end
    board_queue[board].push_back(end_marker(frame, 19'(rng.next())));
    if (!counted) late[board]++;
  endtask

  task automatic close(int frame);
    close_request = 1'b1;
    close_request_frame = frame;
    wait_cycles(1);
  endtask

  task automatic read_all();
    for (int b = 0; b < 4; b++)
      for (int r = 0; r < 4; r++) begin
        read_request = 1'b1;
        read_request_addr = {2'(b), 4'(r)};
        wait_cycles(1);
      end
    wait_cycles(CSR_ANSWER + 1);
  endtask

  task automatic finish();
    if (expected.size() != 0) fail($sformatf("%0d drain tokens never came", expected.size()));
    $display("run %s: %0d cycles, %0d drain tokens", test_name, cycle, tokens);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // runs

  task automatic run_drain();
    // first token while drain_ready is low, then the rest behind it
    ready_level = 1'b0;
    for (int b = 0; b < 4; b++) send_frame(b, 0, 2);
    wait_quiet_boards();
    close(0);
    wait_cycles(40);
    ready_level = 1'b1;
    wait_quiet();

    // a two-token frame fills the slice, the next frames wait behind it, then the port
    // takes one token a cycle
    ready_level = 1'b0;
    send_frame(1, 1, 1);
    for (int b = 0; b < 4; b++) send_frame(b, 2, 2);
    for (int b = 0; b < 4; b++) send_frame(b, 3, (b == 2) ? 20 : 0);
    wait_quiet_boards();
    close(1);
    wait_cycles(20);
    close(2);
    close(3);
    wait_cycles(60);
    ready_level = 1'b1;
    wait_quiet();

    // drain_ready low for one cycle at a time, and two frames closed in consecutive cycles
    for (int b = 0; b < 4; b++) send_frame(b, 4, 5);
    for (int b = 0; b < 4; b++) send_frame(b, 5, 3);
    wait_quiet_boards();
    close(4);
    close(5);
    for (int i = 0; i < 40; i++) begin
      ready_level = i % 3 != 1;
      wait_cycles(1);
    end
    ready_level = 1'b1;
    wait_quiet();
  endtask

  task automatic wait_quiet_boards();
    while (!boards_idle()) @(sampled);
    wait_cycles(4);
  endtask

  task automatic run_random();
    auto_close = 1'b1;
    ready_random = 1'b1;
    for (int f = 0; f < 40; f++) begin
      for (int b = 0; b < 4; b++) send_frame(b, f, rng.chance(30) ? 0 : rng.range(0, (b == f % 4) ? 40 : 6));
      while (board_queue[0].size() + board_queue[1].size() + board_queue[2].size() + board_queue[3].size() > 60)
        @(sampled);
    end
    wait_quiet();
  endtask

  task automatic run_counters();
    // late words of a closed frame, counters read in consecutive cycles, and a clear in the
    // cycle of a read
    auto_close = 1'b1;
    ready_random = 1'b1;
    for (int f = 0; f < 6; f++)
      for (int b = 0; b < 4; b++) send_frame(b, f, rng.range(0, 8));
    wait_quiet();
    for (int b = 0; b < 4; b++) send_frame(b, 2, b + 1, 1'b0);
    wait_quiet();
    read_all();
    read_request = 1'b1;
    read_request_addr = 6'h20;
    clear_request = 1'b1;
    wait_cycles(1);
    read_all();
  endtask

  initial begin : main
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    tdc_valid = '0;
    tdc_data = '0;
    drain_ready = 1'b0;
    close_valid = 1'b0;
    close_frame = '0;
    close_restart = 1'b0;
    close_hold = 1'b0;
    csr_rd_valid = 1'b0;
    csr_rd_addr = '0;
    csr_clear = 1'b0;
    cycle = 0;
    cycle_limit = 20000;
    errors = 0;
    tokens = 0;
    taken = '0;
    reset_request = 1'b1;
    close_request = 1'b0;
    close_request_frame = 0;
    clear_request = 1'b0;
    read_request = 1'b0;
    read_request_addr = '0;
    ready_level = 1'b1;
    ready_random = 1'b0;
    ready_run = 0;
    auto_close = 1'b0;
    next_close = 0;
    drain_valid_prev = 1'b0;
    drain_ready_prev = 1'b0;
    drain_prev = '0;
    for (int b = 0; b < 4; b++) begin
      stored[b] = 0;
      late[b] = 0;
      held[b] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "drain";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(longint'(seed));
    fork
      cycle_loop();
    join_none

    wait_cycles(8);
    reset_request = 1'b0;
    wait_cycles(8);
    case (test_name)
      "drain": run_drain();
      "random": run_random();
      "counters": run_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    finish();
  end

endmodule
