`timescale 1ns / 1ps

module l0c_tb;
  import l0c_model_pkg::*;
  import l0c_tb_pkg::*;

  localparam int LINK_ALWAYS = 0;
  localparam int LINK_STALL = 1;
  localparam int LINK_BURSTY = 2;
  localparam int AXI_LIMIT = 400;

  real period_ns;
  string test_name;
  int seed;
  int max_errors;
  longint cycle_limit;

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [15:0]  tdc_valid;
  logic [15:0]  tdc_ready;
  logic [511:0] tdc_data;
  logic         burst_start;
  logic         burst_end;
  logic         tick40;
  logic         link_valid;
  logic         link_ready;
  logic [63:0]  link_data;
  logic [11:0]  axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [11:0]  axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;

  l0c_top dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tdc_valid    (tdc_valid),
    .tdc_ready    (tdc_ready),
    .tdc_data     (tdc_data),
    .burst_start  (burst_start),
    .burst_end    (burst_end),
    .tick40       (tick40),
    .link_valid   (link_valid),
    .link_ready   (link_ready),
    .link_data    (link_data),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready)
  );

  // both clocks from one process: reg_clk rises with every other rising edge of clk
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) reg_clk = ~reg_clk;
    end
  end

  l0c_model model;
  l0c_random rng;
  l0c_random noise;
  l0c_frame_maker maker;

  longint cycle;
  bit reset_done;
  int bench_errors;
  event sampled;

  // Gate-level runs start every flop from a random value, so a domain's outputs are judged
  // only once its flops have taken a reset. The synchronizer output falls at the third edge
  // that samples the raw reset low, the partitions follow two edges later, and the flops
  // take the reset at the next edge of their clock.
  localparam int CORE_RESET_EDGES = 4;
  localparam int QUAD_RESET_EDGES = 6;
  localparam int REG_RESET_EDGES = 4;

  int core_low_edges;
  int reg_low_edges;
  bit core_defined;
  bit quad_defined;
  bit reg_defined;

  tdc_item_t board_queue[BOARDS][$];
  longint taken_cycle[BOARDS][$];
  int idle_count[BOARDS];
  logic [15:0] taken;
  bit flush_request;
  bit core_reset_request;
  bit reg_reset_request;
  bit start_request;
  bit end_request;
  longint time_base;
  int link_mode;
  int link_run;
  bit link_level;
  longint accepted_count;
  logic [11:0] aw_pending[$];
  logic [31:0] w_pending[$];
  logic [3:0] strobe_pending[$];
  logic [2:0] reg_rst_history;
  bit read_open;
  bit address_open;
  bit data_open;
  bit end_level;
  bit test_request;
  bit link_judged;
  logic [63:0] test_words[$];

  function automatic void bench_error(string text);
    bench_errors++;
    $display("ERROR bench cycle %0d: %s", cycle, text);
  endfunction

  // tick40 every 3, 3 and 4 cycles: exactly 25 ns on average at 7.5 ns
  localparam longint TICK_ORIGIN = 2;

  function automatic bit tick_at(longint at);
    longint offset;
    offset = at - TICK_ORIGIN;
    if (offset < 0) return 1'b0;
    return (offset % 10 == 0) || (offset % 10 == 3) || (offset % 10 == 6);
  endfunction

  function automatic longint tick_cycle(longint index);
    longint phase[3] = '{0, 3, 6};
    return TICK_ORIGIN + 10 * (index / 3) + phase[index % 3];
  endfunction

  function automatic longint tick_index_after(longint at);
    longint index;
    index = (at > TICK_ORIGIN) ? ((at - TICK_ORIGIN) / 10) * 3 : 0;
    while (tick_cycle(index) <= at) index++;
    return index;
  endfunction

  // cycle at which the deadline timer reaches the given count after the burst restart
  function automatic longint timer_cycle(longint ticks);
    if (ticks <= 0) return time_base;
    return tick_cycle(tick_index_after(time_base) + ticks - 1);
  endfunction

  function automatic bit link_ready_next();
    case (link_mode)
      LINK_ALWAYS: return 1'b1;
      LINK_STALL: return 1'b0;
      default: begin
        if (link_run <= 0) begin
          link_level = ~link_level;
          link_run = link_level ? rng.range(50, 400) : rng.range(5, 80);
        end
        link_run--;
        return link_level;
      end
    endcase
  endfunction

  // drive everything half a cycle before the edge that takes it
  task automatic drive();
    cycle++;
    rst_n = !core_reset_request;
    reg_rst_n = !reg_reset_request;
    if (flush_request) begin
      tdc_valid = '0;
      flush_request = 1'b0;
    end
    for (int b = 0; b < BOARDS; b++) begin
      if (tdc_valid[b] && taken[b]) begin
        void'(board_queue[b].pop_front());
        tdc_valid[b] = 1'b0;
        idle_count[b] = 0;
      end
      if (!tdc_valid[b] && board_queue[b].size() > 0) begin
        if (idle_count[b] >= board_queue[b][0].gap && cycle >= board_queue[b][0].not_before) begin
          tdc_valid[b] = 1'b1;
          tdc_data[32*b+:32] = board_queue[b][0].data;
        end else begin
          idle_count[b]++;
        end
      end
      if (!tdc_valid[b]) tdc_data[32*b+:32] = noise.next();
    end
    link_ready = link_ready_next();
    tick40 = tick_at(cycle);
    burst_start = start_request;
    burst_end = end_request || end_level;
    test_mode = test_request;
    start_request = 1'b0;
    end_request = 1'b0;
  endtask

  task automatic axi_monitor();
    // one read and one write at a time: a channel is not ready again before its response
    if (read_open && axil_arready === 1'b1) bench_error("axil_arready is high while a read is in progress");
    if (address_open && axil_awready === 1'b1) bench_error("axil_awready is high while a write is in progress");
    if (data_open && axil_wready === 1'b1) bench_error("axil_wready is high while a write is in progress");

    if (axil_arvalid === 1'b1 && axil_arready === 1'b1) begin
      model.read_request(axil_araddr);
      read_open = 1'b1;
    end
    if (axil_awvalid === 1'b1 && axil_awready === 1'b1) begin
      aw_pending.push_back(axil_awaddr);
      address_open = 1'b1;
    end
    if (axil_wvalid === 1'b1 && axil_wready === 1'b1) begin
      w_pending.push_back(axil_wdata);
      strobe_pending.push_back(axil_wstrb);
      data_open = 1'b1;
    end
    while (aw_pending.size() > 0 && w_pending.size() > 0)
      model.register_write(aw_pending.pop_front(), w_pending.pop_front(), strobe_pending.pop_front());
    if (axil_bvalid === 1'b1 && axil_bready === 1'b1) begin
      model.write_response(axil_bresp);
      address_open = 1'b0;
      data_open = 1'b0;
    end
    if (axil_rvalid === 1'b1 && axil_rready === 1'b1) begin
      model.read_response(axil_rdata, axil_rresp);
      read_open = 1'b0;
    end

    // a transfer in progress is abandoned once the synchronized reset reaches the slave,
    // two or three reg_clk edges after the pin
    if (!reg_rst_history[1] || !reg_rst_history[2]) begin
      read_open = 1'b0;
      address_open = 1'b0;
      data_open = 1'b0;
    end
    reg_rst_history = {reg_rst_history[1:0], reg_rst_n};
    if (!reg_rst_n && reg_low_edges >= REG_RESET_EDGES &&
        (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0))
      bench_error("an AXI4-Lite channel is ready while reg_rst_n is asserted");
  endtask

  // sample a quarter cycle before the edge: what the design takes at that edge
  task automatic sample();
    taken = quad_defined ? tdc_valid & tdc_ready : '0;
    accepted_count += $countones(taken);
    for (int b = 0; b < BOARDS; b++) if (taken[b]) taken_cycle[b].push_back(cycle);
    model.begin_cycle(cycle);
    model.resets(rst_n, reg_rst_n);
    if (reg_defined && reg_clk === 1'b0) axi_monitor();
    if (quad_defined) model.ports(tdc_valid, tdc_ready, tdc_data);
    if (core_defined && link_judged) model.link(link_valid, link_ready, link_data);
    if (!link_judged && link_valid === 1'b1 && link_ready === 1'b1) test_words.push_back(link_data);
    model.timing(tick40, burst_start, burst_end);
    model.end_cycle();
    if (reset_done) begin
      if ($isunknown(tdc_ready) || $isunknown(link_valid)) bench_error("tdc_ready or link_valid is unknown");
      if (link_valid === 1'b1 && $isunknown(link_data)) bench_error("link_data is unknown while link_valid is high");
      if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}))
        bench_error("an AXI4-Lite handshake output is unknown");
    end
    if (cycle > cycle_limit) bench_error($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
    if (model.errors + bench_errors >= max_errors) stop_run();
    ->sampled;
  endtask

  // the first edge comes before the loop so that a fall of clk at time 0 is not a cycle
  task automatic cycle_loop();
    @(posedge clk);
    forever begin
      @(negedge clk);
      drive();
      #(period_ns / 4.0);
      sample();
    end
  endtask

  // edges that sampled each raw reset low since it was last high
  task automatic watch_core_reset();
    forever begin
      @(posedge clk);
      core_low_edges = rst_n ? 0 : core_low_edges + 1;
      if (core_low_edges >= CORE_RESET_EDGES) core_defined = 1'b1;
      if (core_low_edges >= QUAD_RESET_EDGES && !quad_defined) begin
        quad_defined = 1'b1;
        $asserton;
      end
    end
  endtask

  task automatic watch_register_reset();
    forever begin
      @(posedge reg_clk);
      reg_low_edges = reg_rst_n ? 0 : reg_low_edges + 1;
      if (reg_low_edges >= REG_RESET_EDGES) reg_defined = 1'b1;
    end
  endtask

  task automatic stop_run();
    int total;
    total = model.errors + bench_errors;
    if ($test$plusargs("frames"))
      foreach (model.finished[i])
        $display("frame epoch %0d sequence %0d: mask 0x%04h, %0d primitives, header at %0d, closed %0d to %0d",
                 model.finished[i].epoch, model.finished[i].seq, model.finished[i].mask,
                 model.finished[i].primitives, model.finished[i].header_time, model.finished[i].close_lo,
                 model.finished[i].close_hi);
    $display("run %s: %0d cycles, %0d words taken, %0d frames on the link, %0d words judged from the link", test_name,
             cycle, accepted_count, model.finished.size(), model.judged_words);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  task automatic wait_until_cycle(longint at);
    while (cycle < at) @(sampled);
  endtask

  task automatic wait_timer(longint ticks);
    wait_until_cycle(timer_cycle(ticks));
  endtask

  function automatic bit boards_idle();
    if (tdc_valid != 16'd0) return 1'b0;
    for (int b = 0; b < BOARDS; b++) if (board_queue[b].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_boards(longint limit = 40000);
    longint start;
    start = cycle;
    while (!boards_idle()) begin
      @(sampled);
      if (cycle - start > limit) begin
        bench_error("the boards did not finish sending");
        stop_run();
      end
    end
  endtask

  task automatic wait_board(int board, longint limit = 40000);
    longint start;
    start = cycle;
    while (tdc_valid[board] || board_queue[board].size() > 0) begin
      @(sampled);
      if (cycle - start > limit) begin
        bench_error($sformatf("board %0d did not finish sending", board));
        stop_run();
      end
    end
  endtask

  task automatic wait_quiet(int idle = 200, longint limit = 60000);
    longint start;
    int link_idle;
    start = cycle;
    link_idle = 0;
    forever begin
      @(sampled);
      if (link_valid === 1'b1) link_idle = 0;
      else link_idle++;
      if (boards_idle() && link_idle >= idle && model.quiet()) break;
      if (cycle - start > limit) begin
        bench_error("the design did not come to rest");
        stop_run();
      end
    end
  endtask

  task automatic wait_frames(int count, longint limit = 40000);
    longint start;
    start = cycle;
    while (model.finished.size() < count) begin
      @(sampled);
      if (cycle - start > limit) begin
        bench_error($sformatf("frame %0d did not leave on the link", count - 1));
        stop_run();
      end
    end
  endtask

  // AXI4-Lite master: drive after a rising edge of reg_clk, look just before the next one

  task automatic reg_drive_point();
    do @(negedge clk); while (reg_clk !== 1'b1);
  endtask

  task automatic reg_sample_point();
    do @(negedge clk); while (reg_clk !== 1'b0);
    #(period_ns / 4.0);
  endtask

  // a positive data_delay offers the write data that many reg_clk cycles after the address,
  // a negative one the address after the data
  task automatic axil_access(input bit do_write, input bit do_read, input logic [11:0] write_addr,
                             input logic [31:0] write_data, input logic [11:0] read_addr,
                             output logic [31:0] read_data, output logic [1:0] read_resp,
                             output logic [1:0] write_resp, output longint write_edge, output longint read_edge,
                             input logic [3:0] strobe = 4'hF, input int data_delay = 0);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_started;
    bit w_started;
    int waited;
    reg_drive_point();
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    aw_started = !do_write;
    w_started = !do_write;
    write_edge = -1;
    read_edge = -1;
    read_data = '0;
    read_resp = '0;
    write_resp = '0;
    if (do_read) begin
      axil_araddr = read_addr;
      axil_arvalid = 1'b1;
    end
    waited = 0;
    while (!(b_done && r_done)) begin
      if (!aw_started && waited >= -data_delay) begin
        axil_awaddr = write_addr;
        axil_awvalid = 1'b1;
        aw_started = 1'b1;
      end
      if (!w_started && waited >= data_delay) begin
        axil_wdata = write_data;
        axil_wstrb = strobe;
        axil_wvalid = 1'b1;
        w_started = 1'b1;
      end
      reg_sample_point();
      if (axil_bvalid === 1'b1 && aw_done && w_done && !b_done) begin
        b_done = 1'b1;
        write_resp = axil_bresp;
      end
      if (axil_rvalid === 1'b1 && ar_done && !r_done) begin
        r_done = 1'b1;
        read_data = axil_rdata;
        read_resp = axil_rresp;
      end
      if (axil_awvalid && axil_awready === 1'b1) aw_done = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1) w_done = 1'b1;
      if (axil_arvalid && axil_arready === 1'b1) begin
        ar_done = 1'b1;
        read_edge = cycle;
      end
      if (do_write && aw_done && w_done && write_edge < 0) write_edge = cycle;
      reg_drive_point();
      if (aw_done) axil_awvalid = 1'b0;
      if (w_done) axil_wvalid = 1'b0;
      if (ar_done) axil_arvalid = 1'b0;
      waited++;
      if (waited > AXI_LIMIT) begin
        bench_error($sformatf("AXI4-Lite access hung (write 0x%03h %0d, read 0x%03h %0d)", write_addr, do_write,
                              read_addr, do_read));
        stop_run();
      end
    end
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input int data_delay = 0);
    logic [31:0] read_data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    longint write_edge;
    longint read_edge;
    axil_access(1'b1, 1'b0, addr, data, '0, read_data, read_resp, write_resp, write_edge, read_edge, strobe,
                data_delay);
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] write_resp;
    longint write_edge;
    longint read_edge;
    axil_access(1'b0, 1'b1, '0, '0, addr, data, resp, write_resp, write_edge, read_edge);
    if ($test$plusargs("reads"))
      $display("read 0x%03h taken at cycle %0d: 0x%08h response %0d (rst_n %0d, reg_rst_n %0d)", addr, read_edge, data,
               resp, rst_n, reg_rst_n);
  endtask

  task automatic read_register(input logic [11:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    axil_read(addr, data, resp);
  endtask

  task automatic write_back(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input int data_delay = 0);
    axil_write(addr, data, strobe, data_delay);
    read_register(addr);
  endtask

  task automatic check_counters(bit every_register = 1'b0);
    int last;
    last = every_register ? 15 : 3;
    model.settled = 1'b1;
    read_register(ADDR_STATUS);
    read_register(ADDR_FRAMES_CLOSED);
    read_register(ADDR_FRAMES_TIMEOUT);
    read_register(ADDR_DUP_DROPPED);
    for (int b = 0; b < BOARDS; b++) read_register(ADDR_MISSED + 12'(4 * b));
    for (int b = 0; b < BOARDS; b++)
      for (int r = 0; r <= last; r++) read_register(ADDR_BOARD + 12'(64 * b + 4 * r));
    wait_cycles(4);
    model.settled = 1'b0;
  endtask

  function automatic void expect_complete(int first_epoch);
    foreach (model.finished[i])
      if (model.finished[i].epoch >= first_epoch && model.finished[i].mask != 16'd0)
        bench_error($sformatf("frame %0d closed with boards missing (0x%04h)", model.finished[i].seq,
                              model.finished[i].mask));
  endfunction

  function automatic void expect_no_loss();
    for (int b = 0; b < BOARDS; b++) if (model.late_hi[b] != 0) bench_error($sformatf("board %0d lost words", b));
  endfunction

  // stimulus

  task automatic push(int board, ref tdc_item_t items[$]);
    foreach (items[i]) board_queue[board].push_back(items[i]);
    items.delete();
  endtask

  task automatic send_frame(int board, int frame, int count, bit with_end = 1'b1);
    tdc_item_t items[$];
    maker.frame(frame, count, items, with_end);
    push(board, items);
  endtask

  task automatic send_all(int frame, int count);
    for (int b = 0; b < BOARDS; b++) send_frame(b, frame, count);
  endtask

  task automatic apply_reset();
    core_reset_request = 1'b1;
    reg_reset_request = 1'b1;
    wait_cycles(16);
    core_reset_request = 1'b0;
    reg_reset_request = 1'b0;
    wait_cycles(16);
    reset_done = 1'b1;
  endtask

  task automatic begin_burst();
    start_request = 1'b1;
    wait_cycles(1);
    time_base = cycle + 2;
    wait_cycles(12);
  endtask

  task automatic finish_burst();
    end_request = 1'b1;
    wait_cycles(2);
    while (model.running_hi) @(sampled);
  endtask

  // runs

  task automatic run_smoke();
    maker.gap_max = 2;
    for (int f = 0; f < 3; f++)
      for (int b = 0; b < BOARDS; b++) send_frame(b, f, rng.range(2, 6));
    wait_quiet();
    check_counters();
  endtask

  task automatic run_workload();
    int first_frame;
    int last_frame;
    longint hits;
    longint span;
    longint figure;
    l0c_frame record;
    maker.gap_max = 0;
    for (int f = 0; f < 14; f++) send_all(f, 64);
    wait_quiet(200, 40000);

    first_frame = 2;
    last_frame = 12;
    hits = 0;
    for (int i = first_frame; i <= last_frame; i++) begin
      record = model.finished[i];
      hits += record.primitives;
      if (record.primitives < 1024) bench_error($sformatf("frame %0d carries only %0d primitives", record.seq, record.primitives));
    end
    span = model.finished[last_frame].last_word_time - model.finished[first_frame].first_word_time + 1;
    figure = (1000 * hits) / span;
    $display("workload: %0d primitives in frames %0d to %0d over %0d cycles", hits, first_frame, last_frame, span);
    $display("FIGURE primitives_per_kcycle %0d", figure);
    $display("FIGURE cycles %0d", cycle);
    if (figure < 990) bench_error($sformatf("%0d primitives per 1000 cycles, below 990", figure));
    check_counters();
  endtask

  task automatic run_latency();
    tdc_item_t items[$];
    longint worst;
    longint latency;
    int last;
    l0c_frame record;
    worst = 0;
    for (int f = 0; f < 8; f++) begin
      last = (5 * f + 3) % BOARDS;
      for (int b = 0; b < BOARDS; b++) begin
        maker.frame(f, 3, items);
        if (b == last) items[items.size() - 1].gap = 60;
        push(b, items);
      end
      wait_frames(f + 1);
      wait_cycles(40);
      record = model.finished[f];
      latency = record.first_word_time - 1 - record.last_mark;
      $display("latency: frame %0d, last end marker from board %0d at cycle %0d, first word at %0d: %0d cycles",
               f, last, record.last_mark, record.first_word_time, latency);
      if (latency > worst) worst = latency;
    end
    $display("FIGURE close_latency_cycles %0d", worst);
    if (worst > 22) bench_error($sformatf("close latency %0d cycles, above 22", worst));
    wait_quiet();
    check_counters();
  endtask

  task automatic run_timeout();
    tdc_item_t items[$];
    int offsets[6] = '{-4, -2, 0, 2, 4, 6};
    int timeout;
    timeout = 40;
    axil_write(ADDR_TIMEOUT, timeout);
    begin_burst();
    maker.gap_max = 1;

    for (int s = 0; s < 11; s++) begin
      if (s == 1) begin
        wait_timer(FRAME_TICKS + timeout + 40);
        maker.key_low = 2048;
        maker.hits(0, 3, items);
        maker.key_low = 0;
        items.push_back(item(end_marker(0, 19'(rng.next()))));
        push(2, items);
      end
      wait_timer(s * FRAME_TICKS + 100);
      for (int b = 0; b < BOARDS; b++) begin
        if (s == 0 && b == 2) begin
          // board 2 misses the deadline of frame 0 and sends the rest after it
          maker.key_high = 2047;
          maker.frame(0, 6, items, 1'b0);
          maker.key_high = 4095;
          push(b, items);
        end else if (s == 1 && b == 5) begin
          // board 5 trickles frame 1 across its deadline
          items.push_back(item(open_marker(1, 19'(rng.next()))));
          for (int i = 0; i < 90; i++)
            items.push_back(item(hit(rng.range(16, 111), rng.range(0, 1), 1, 40 * i + rng.range(0, 20), 9), 7));
          items.push_back(item(end_marker(1, 19'(rng.next())), 7));
          push(b, items);
        end else if (s >= 2 && s <= 7 && b == 7) begin
          // board 7 sends its end marker in the cycles around the deadline
          maker.frame(s, 8, items, 1'b0);
          items.push_back(item(end_marker(s, 19'(rng.next())), 0,
                               timer_cycle((s + 1) * FRAME_TICKS + timeout) + offsets[s - 2]));
          push(b, items);
        end else if (s == 8 && b == 9) begin
          // board 9 overflows its pages within one frame
          maker.gap_max = 0;
          maker.frame(8, 300, items);
          maker.gap_max = 1;
          push(b, items);
        end else begin
          send_frame(b, s, 8);
        end
      end
    end
    wait_timer(10 * FRAME_TICKS + 200);
    finish_burst();
    wait_quiet();
    check_counters();
  endtask

  task automatic run_skew();
    logic [31:0] data;
    logic [1:0] resp;
    int watch;
    int first;
    maker.gap_max = 0;

    // board 3 sends F frames of 20 and 12 primitives, 16 on average, which need 18 pages, so
    // only the page pool can hold it. Board 12 sends F + 1 frames of two primitives, and its
    // frame F waits for the window.
    for (int f = 0; f < OPEN_FRAMES; f++) send_frame(3, f, (f % 2 == 0) ? 20 : 12);
    for (int f = 0; f < OPEN_FRAMES; f++) send_frame(12, f, 2);
    watch = taken_cycle[12].size() + board_queue[12].size();
    send_frame(12, OPEN_FRAMES, 2);
    wait_cycles(400);
    for (int f = 0; f < OPEN_FRAMES; f++) begin
      for (int b = 0; b < BOARDS; b++) if (b != 3 && b != 12) send_frame(b, f, 8);
      wait_cycles(250);
    end
    wait_quiet();
    if (model.held_lo[3] == 0) bench_error("board 3 was never held by its page pool");
    if (model.held_lo[12] == 0) bench_error("board 12 was never held at the window");

    // one word may wait behind the held open marker, the next only once frame 0 has closed
    if (taken_cycle[12].size() < watch + 3) bench_error("board 12 did not send its last frame");
    else if (taken_cycle[12][watch + 2] <= model.finished[0].close_lo)
      bench_error($sformatf("board 12 sent frame %0d at cycle %0d, before frame 0 closed at %0d", OPEN_FRAMES,
                            taken_cycle[12][watch + 2], model.finished[0].close_lo));

    // the others F - 1 ahead and board 0 catching up seven frames with the link stalled, so
    // that the closed frames wait to drain while the others store further frames
    first = OPEN_FRAMES;
    for (int b = 1; b < BOARDS; b++)
      for (int f = first; f < first + OPEN_FRAMES + 7; f++) if (!(b == 12 && f == first)) send_frame(b, f, 16);
    wait_cycles(600);
    link_mode = LINK_STALL;
    for (int f = first; f < first + 7; f++) send_frame(0, f, 16);
    wait_board(0);
    wait_cycles(600);
    model.settled = 1'b1;
    axil_read(ADDR_STATUS, data, resp);
    model.settled = 1'b0;
    if (data[12:8] == data[4:0]) bench_error("no closed frame waits to drain while the link is stalled");
    link_mode = LINK_ALWAYS;
    for (int f = first + 7; f < first + OPEN_FRAMES + 7; f++) begin
      send_frame(0, f, 16);
      wait_cycles(150);
    end
    wait_quiet();

    // every board fills its 16 pages within one frame, and the last words fit the last page
    for (int b = 0; b < BOARDS; b++) send_frame(b, first + OPEN_FRAMES + 7, 250);
    wait_quiet();
    expect_complete(0);
    expect_no_loss();
    check_counters();
  endtask

  task automatic run_silent();
    int last;
    axil_write(ADDR_TIMEOUT, 32);
    begin_burst();
    maker.gap_max = 1;

    // board 11 stays dead until its lag passes 127 and it is marked lost, and then sends
    // a frame that must be dropped as late
    last = 131;
    for (int s = 0; s <= last; s++) begin
      wait_timer(s * FRAME_TICKS + 100);
      for (int b = 0; b < BOARDS; b++) begin
        if (b == 11 && s != last - 1) continue;
        if (b == 6 && s >= 3 && s < 20) continue;
        if (b == 6 && s > 22) continue;
        if (b == 10 && s >= 5 && s < 10) continue;
        if (b == 6 && s == 20) begin
          for (int old = 3; old <= 10; old++) send_frame(b, old, 4);
        end else if (b == 6 && s > 20) begin
          send_frame(b, s - 10, 4);
        end else if (b == 10 && s == 10) begin
          for (int old = 5; old <= 10; old++) send_frame(b, old, 4);
        end else begin
          send_frame(b, s, (s > 22 && b != 11) ? 1 : 4);
        end
      end
    end
    wait_timer(last * FRAME_TICKS + 200);
    finish_burst();
    wait_quiet();
    if (model.late_hi[11] != 6)
      bench_error($sformatf("board 11 lost %0d words, expected its last frame of 6", model.late_hi[11]));
    check_counters();

    // the restart takes both dropped boards back
    begin_burst();
    for (int s = 0; s < 2; s++) begin
      wait_timer(s * FRAME_TICKS + 100);
      send_all(s, 4);
    end
    wait_timer(FRAME_TICKS + 200);
    finish_burst();
    wait_quiet();
    expect_complete(model.epoch);
    check_counters();
  endtask

  task automatic run_backpressure();
    logic [31:0] data;
    logic [1:0] resp;
    axil_write(ADDR_TIMEOUT, 64);
    begin_burst();
    maker.gap_max = 1;
    for (int s = 0; s < 38; s++) begin
      wait_timer(s * FRAME_TICKS + 100);
      send_all(s, 8);
      if (s == 2) begin
        wait_timer(s * FRAME_TICKS + 150);
        link_mode = LINK_STALL;
      end
      if (s == 35) begin
        wait_timer(s * FRAME_TICKS + 150);
        link_mode = LINK_ALWAYS;
      end
    end
    wait_boards();
    finish_burst();
    wait_quiet();
    expect_complete(0);
    expect_no_loss();
    axil_read(ADDR_FRAMES_TIMEOUT, data, resp);
    if (data != 32'd0) bench_error($sformatf("%0d frames closed by deadline under backpressure", data));
    check_counters();
  endtask

  // duplicate filter cases: per board, hits in key order
  tdc_item_t dup_hits[BOARDS][$];
  int dup_keys[BOARDS][$];

  task automatic add_hit(int board, int channel, bit rising, int key);
    int place;
    place = dup_keys[board].size();
    while (place > 0 && dup_keys[board][place - 1] > key) place--;
    dup_keys[board].insert(place, key);
    dup_hits[board].insert(place, item(hit(channel, rising, 0, key, rng.range(0, 127))));
  endtask

  task automatic send_dup_frame(int frame);
    tdc_item_t items[$];
    for (int b = 0; b < BOARDS; b++) begin
      items.push_back(item(open_marker(frame, 19'(rng.next()))));
      for (int i = 0; i < dup_hits[b].size(); i++) begin
        tdc_item_t entry;
        entry = dup_hits[b][i];
        entry.data[23:19] = 5'(frame);
        items.push_back(entry);
      end
      items.push_back(item(end_marker(frame, 19'(rng.next()))));
      push(b, items);
      dup_hits[b].delete();
      dup_keys[b].delete();
    end
    wait_quiet(100);
  endtask

  task automatic default_pairs();
    add_hit(0, 123, 0, 100);
    add_hit(1, 0, 0, 101);
    add_hit(3, 125, 1, 500);
    add_hit(4, 2, 1, 500);
  endtask

  task automatic run_dupfilter();
    // window 2, overlap 4
    add_hit(0, 123, 0, 100);
    add_hit(1, 0, 0, 102);
    add_hit(0, 126, 1, 200);
    add_hit(1, 3, 1, 197);
    add_hit(2, 122, 0, 300);
    add_hit(3, 0, 0, 300);
    add_hit(2, 124, 0, 400);
    add_hit(3, 1, 1, 400);
    add_hit(3, 125, 1, 500);
    add_hit(4, 2, 1, 501);
    add_hit(3, 126, 0, 600);
    add_hit(4, 4, 0, 600);
    add_hit(3, 126, 0, 620);
    add_hit(4, 3, 0, 620);
    add_hit(5, 123, 0, 700);
    add_hit(6, 0, 0, 700);
    add_hit(8, 1, 1, 800);
    add_hit(7, 124, 1, 801);
    add_hit(9, 123, 0, 900);
    add_hit(11, 0, 0, 900);
    add_hit(12, 123, 0, 1000);
    for (int i = 0; i < 7; i++) add_hit(14, 50, 0, 1001);
    add_hit(13, 0, 0, 1002);
    add_hit(12, 124, 0, 1100);
    for (int i = 0; i < 8; i++) add_hit(14, 50, 0, 1101);
    add_hit(13, 1, 0, 1102);
    add_hit(0, 125, 0, 1200);
    add_hit(1, 2, 0, 1201);
    add_hit(0, 125, 0, 1202);
    add_hit(15, 126, 0, 1300);
    add_hit(0, 0, 0, 1300);
    add_hit(1, 125, 0, 1400);
    add_hit(2, 2, 0, 1403);
    send_dup_frame(0);

    // window 0, overlap 1
    axil_write(ADDR_DUP_CFG, 32'h0000_0100);
    wait_cycles(40);
    add_hit(0, 126, 0, 100);
    add_hit(1, 0, 0, 100);
    add_hit(0, 126, 0, 200);
    add_hit(1, 0, 0, 201);
    add_hit(2, 125, 0, 300);
    add_hit(3, 0, 0, 300);
    add_hit(3, 126, 0, 400);
    add_hit(4, 1, 0, 400);
    add_hit(4, 126, 1, 500);
    add_hit(5, 0, 1, 500);
    send_dup_frame(1);

    // window 15, overlap 15
    axil_write(ADDR_DUP_CFG, 32'h0000_0F0F);
    wait_cycles(40);
    add_hit(0, 112, 0, 100);
    add_hit(1, 0, 0, 115);
    add_hit(0, 126, 0, 200);
    add_hit(1, 14, 0, 216);
    add_hit(2, 111, 0, 300);
    add_hit(3, 0, 0, 300);
    add_hit(3, 120, 1, 400);
    add_hit(4, 8, 1, 410);
    add_hit(5, 126, 0, 500);
    add_hit(6, 15, 0, 500);
    send_dup_frame(2);

    // no overlap channels
    axil_write(ADDR_DUP_CFG, 32'h0000_0002);
    wait_cycles(40);
    default_pairs();
    send_dup_frame(3);

    // filter off
    axil_write(ADDR_DUP_CFG, 32'h0000_0402);
    axil_write(ADDR_CTRL, 32'h0000_0000);
    wait_cycles(40);
    default_pairs();
    send_dup_frame(4);

    // filter on again
    axil_write(ADDR_CTRL, 32'h0000_0001);
    wait_cycles(40);
    default_pairs();
    send_dup_frame(5);
    check_counters();
  endtask

  task automatic run_burst();
    tdc_item_t items[$];
    logic [31:0] data;
    logic [1:0] resp;
    longint hold_start;
    axil_write(ADDR_TIMEOUT, 64);
    maker.gap_max = 1;

    // not running after reset: frames close only when complete
    send_all(0, 4);
    send_all(1, 4);
    wait_quiet();

    // every frame drained: the restart is immediate and numbering starts again at 0
    begin_burst();
    axil_read(ADDR_STATUS, data, resp);
    if (data[16] !== 1'b1) bench_error("STATUS does not show the block running after a burst start");
    for (int s = 0; s < 5; s++) begin
      wait_timer(s * FRAME_TICKS + 100);
      maker.key_high = 2999;
      for (int b = 0; b < BOARDS; b++) send_frame(b, s, 4, !(b == 4 && s >= 3));
      maker.key_high = 4095;
      if (s == 3) begin
        wait_timer(3 * FRAME_TICKS + 150);
        end_level = 1'b1;
      end
    end

    // frame 4 lies past the burst end and waits for board 4
    wait_timer(6 * FRAME_TICKS);
    foreach (model.finished[i])
      if (model.finished[i].epoch == model.epoch && model.finished[i].seq == 4)
        bench_error("frame 4 closed by deadline after the burst end");
    axil_read(ADDR_STATUS, data, resp);
    if (data[16] !== 1'b0) bench_error("STATUS still shows the block running after the burst end");
    maker.key_low = 3000;
    maker.hits(4, 3, items);
    maker.key_low = 0;
    items.push_back(item(end_marker(4, 19'(rng.next()))));
    push(4, items);
    wait_quiet();

    // burst start while frame 7 drains and frames 8 and 9 are open, with burst_end still high
    // from the last burst, which must not end the new one
    send_all(5, 4);
    send_all(6, 4);
    wait_quiet();
    for (int b = 0; b < BOARDS; b++) begin
      maker.frame(7, 20, items);
      if (b == 0) items[items.size() - 1].not_before = cycle + 300;
      push(b, items);
      if (b > 0) send_frame(b, 8, 3, b < 8);
      if (b == 2) send_frame(b, 9, 2, 1'b0);
    end
    wait_boards();
    wait_cycles(12);
    start_request = 1'b1;
    wait_cycles(1);
    hold_start = cycle;
    while (tdc_ready !== 16'd0) begin
      @(sampled);
      if (cycle - hold_start > 24) begin
        bench_error("the TDC ports were not held after the burst start");
        break;
      end
    end
    send_all(0, 4);
    hold_start = cycle;
    while (tdc_ready === 16'd0) begin
      @(sampled);
      if (cycle - hold_start > 4000) begin
        bench_error("the TDC ports stayed held after the burst start");
        stop_run();
      end
    end
    time_base = cycle - 2;
    end_level = 1'b0;
    for (int s = 1; s < 3; s++) begin
      wait_timer(s * FRAME_TICKS + 100);
      for (int b = 0; b < BOARDS; b++) send_frame(b, s, 4, !(b == 6 && s == 1));
    end
    wait_timer(2 * FRAME_TICKS + 200);
    finish_burst();
    wait_quiet();
    check_counters();
  endtask

  task automatic same_cycle_access(logic [11:0] addr, logic [31:0] data);
    logic [31:0] read_data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    longint write_edge;
    longint read_edge;
    axil_access(1'b1, 1'b1, addr, data, addr, read_data, read_resp, write_resp, write_edge, read_edge);
    $display("registers: 0x%03h written at cycle %0d and read at cycle %0d, read 0x%08h", addr, write_edge,
             read_edge, read_data);
    if (write_edge != read_edge) bench_error($sformatf("the read and write of 0x%03h were not taken together", addr));
  endtask

  task automatic run_registers();
    logic [11:0] far_addresses[5] = '{12'h500, 12'h600, 12'h7FC, 12'h800, 12'hFFC};
    logic [11:0] fixed_addresses[14] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMES_CLOSED, ADDR_FRAMES_TIMEOUT,
                                         ADDR_DUP_DROPPED, 12'h020, 12'h084, 12'h0C0, 12'h100, 12'h108, 12'h10C,
                                         12'h2C4, 12'h500, 12'hFFC};
    tdc_item_t items[$];
    int first;

    // reset values and the whole map
    model.settled = 1'b1;
    for (int a = 0; a < 12'h500; a += 4) read_register(12'(a));
    foreach (far_addresses[i]) read_register(far_addresses[i]);

    // read and write
    write_back(ADDR_CTRL, 32'h0000_0000);
    write_back(ADDR_CTRL, 32'hFFFF_FFFD);
    write_back(ADDR_TIMEOUT, 32'h0000_A5A5);
    write_back(ADDR_TIMEOUT, 32'hFFFF_5A5A);
    write_back(ADDR_DUP_CFG, 32'h0000_0F0F);
    write_back(ADDR_DUP_CFG, 32'hFFFF_F0F0);
    write_back(ADDR_DUP_CFG, 32'h0000_0A05);

    // byte lanes, and address and data in either order
    axil_write(ADDR_TIMEOUT, 32'h0000_1234);
    write_back(ADDR_TIMEOUT, 32'h0000_5678, 4'b0001);
    write_back(ADDR_TIMEOUT, 32'h0000_9ABC, 4'b0010);
    write_back(ADDR_TIMEOUT, 32'hFFFF_FFFF, 4'b1100);
    write_back(ADDR_DUP_CFG, 32'h0000_0C03, 4'b0001);
    write_back(ADDR_DUP_CFG, 32'h0000_0C0E, 4'b0010);
    write_back(ADDR_CTRL, 32'h0000_0000, 4'b1110);
    write_back(ADDR_TIMEOUT, 32'h0000_0321, 4'hF, 3);
    write_back(ADDR_DUP_CFG, 32'h0000_0A05, 4'hF, -2);

    // read-only and unmapped addresses ignore writes
    foreach (fixed_addresses[i]) begin
      axil_write(fixed_addresses[i], 32'hFFFF_FFFF);
      read_register(fixed_addresses[i]);
    end
    read_register(ADDR_ID);
    read_register(ADDR_CTRL);
    read_register(ADDR_TIMEOUT);
    read_register(ADDR_DUP_CFG);
    model.settled = 1'b0;

    // a read and a write of one address in the same cycle return the old value
    same_cycle_access(ADDR_TIMEOUT, 32'h0000_0040);
    read_register(ADDR_TIMEOUT);
    same_cycle_access(ADDR_DUP_CFG, 32'h0000_0402);
    read_register(ADDR_DUP_CFG);
    same_cycle_access(ADDR_CTRL, 32'h0000_0001);
    read_register(ADDR_CTRL);
    check_counters(1'b1);

    // traffic for every counter
    maker.gap_max = 1;
    for (int f = 0; f < 10; f++) send_frame(5, f, 6);
    for (int f = 0; f < 10; f++) begin
      for (int b = 0; b < BOARDS; b++) if (b != 5) send_frame(b, f, 3);
      wait_cycles(200);
    end
    wait_quiet();
    add_hit(0, 123, 0, 100);
    add_hit(1, 0, 0, 101);
    send_dup_frame(10);

    // a clear on a byte lane that is not written does nothing
    axil_write(ADDR_CTRL, 32'h0000_0002, 4'b1110);
    check_counters(1'b1);

    // deadlines: board 1 misses frame 1, then sends a late word
    begin_burst();
    for (int s = 0; s < 3; s++) begin
      wait_timer(s * FRAME_TICKS + 100);
      if (s == 2) begin
        items.push_back(item(hit(40, 1, 1, 4000, 3)));
        push(1, items);
      end
      for (int b = 0; b < BOARDS; b++) send_frame(b, s, 3, !(b == 1 && s == 1));
    end
    wait_timer(2 * FRAME_TICKS + 200);
    finish_burst();
    wait_quiet();
    check_counters(1'b1);

    // counter clear, with board 5 held at the window while it lands
    for (int f = 0; f < OPEN_FRAMES + 4; f++) send_frame(5, f, 2);
    wait_cycles(300);
    axil_write(ADDR_CTRL, 32'h0000_0003);
    read_register(ADDR_CTRL);
    wait_cycles(100);
    for (int f = 0; f < OPEN_FRAMES + 4; f++)
      for (int b = 0; b < BOARDS; b++) if (b != 5) send_frame(b, f, 2);
    wait_quiet();
    check_counters(1'b1);

    // upper counter halves: board 1 stores 65,536 primitives, nearly all dropped as
    // duplicates of a board 0 primitive or of a neighbour in the stream, boards 2 and 3 store
    // more than 1,024 each, and the boards queued ahead wait at the window for more than
    // 65,536 cycles
    axil_write(ADDR_DUP_CFG, 32'h0000_010F);
    maker.gap_max = 0;
    first = int'(model.closes_lo);
    for (int f = first; f < first + 256; f++) begin
      for (int b = 0; b < BOARDS; b++) begin
        if (b == 2 || b == 3) begin
          maker.frame(f, 8, items);
        end else begin
          items.push_back(item(open_marker(f, 19'(rng.next()))));
          for (int j = 0; j < 32; j++) begin
            if (b == 0) items.push_back(item(hit(126, 1'b0, f, 16 * j, rng.range(0, 127))));
            if (b == 1)
              for (int i = 1; i <= 8; i++) items.push_back(item(hit(0, 1'b0, f, 16 * j + i, rng.range(0, 127))));
          end
          items.push_back(item(end_marker(f, 19'(rng.next()))));
        end
        push(b, items);
      end
    end
    wait_quiet(200, 120000);
    check_counters(1'b1);
    if (model.stored_lo[1] < 65536) bench_error("STORED[1] did not pass 65,535");
    if (model.held_lo[2] < 65536) bench_error("HELD[2] did not pass 65,535");
    if (model.dropped_lo < 65536) bench_error("DUP_DROPPED did not pass 65,535");
  endtask

  task automatic run_resets();
    tdc_item_t items[$];
    logic [31:0] data;
    logic [1:0] resp;
    longint taken_before;
    maker.gap_max = 1;
    axil_write(ADDR_TIMEOUT, 32'h0000_0123);
    axil_write(ADDR_DUP_CFG, 32'h0000_0305);

    // rst_n alone, with frames on the link and words at the ports
    link_mode = LINK_BURSTY;
    for (int f = 0; f < 3; f++) send_all(f, 8);
    maker.gap_max = 4;
    send_all(3, 100);
    wait_frames(1);
    while (board_queue[0].size() > 60) @(sampled);
    for (int b = 0; b < BOARDS; b++)
      if (board_queue[b].size() < 20) bench_error($sformatf("board %0d is not sending when rst_n is asserted", b));
    core_reset_request = 1'b1;
    wait_cycles(20);
    read_register(ADDR_CTRL);
    read_register(ADDR_TIMEOUT);
    read_register(ADDR_DUP_CFG);
    read_register(ADDR_FRAMES_CLOSED);
    read_register(ADDR_STATUS);
    read_register(ADDR_BOARD + 12'h040);
    wait_cycles(10);
    for (int b = 0; b < BOARDS; b++) board_queue[b].delete();
    flush_request = 1'b1;
    link_mode = LINK_ALWAYS;
    maker.gap_max = 1;
    send_all(0, 6);
    core_reset_request = 1'b0;
    read_register(ADDR_FRAMES_CLOSED);
    read_register(ADDR_CTRL);
    send_all(1, 6);
    send_all(2, 6);
    wait_quiet();
    check_counters();

    // reg_rst_n alone while a frame is being sent
    axil_write(ADDR_CTRL, 32'h0000_0000);
    axil_write(ADDR_DUP_CFG, 32'h0000_0F0F);
    axil_write(ADDR_TIMEOUT, 32'h0000_0100);
    maker.gap_max = 4;
    for (int f = 3; f < 5; f++) begin
      for (int b = 0; b < BOARDS; b++) begin
        maker.frame(f, (f == 4) ? 30 : 6, items);
        if (b < 15) items.insert(items.size() - 1, item(hit(124, 0, f, 4095, 5)));
        if (b > 0) items.insert(items.size() - 1, item(hit(1, 0, f, 4095, 6)));
        push(b, items);
      end
      if (f == 3) wait_quiet();
    end
    wait_cycles(6);
    taken_before = accepted_count;
    reg_reset_request = 1'b1;
    wait_cycles(20);
    reg_reset_request = 1'b0;
    if (accepted_count == taken_before) bench_error("the TDC ports stopped while only reg_rst_n was asserted");
    read_register(ADDR_CTRL);
    axil_write(ADDR_TIMEOUT, 32'h0000_0200);
    read_register(ADDR_TIMEOUT);
    read_register(ADDR_DUP_CFG);
    wait_quiet();
    send_all(5, 6);
    wait_quiet();
    check_counters();

    // rst_n from 0 to 9 cycles after a board counter read was taken. A read caught at 0
    // cannot have been answered before the core domain entered reset.
    for (int delay = 0; delay < 10; delay++) begin
      fork
        begin
          axil_read(ADDR_BOARD + 12'h140, data, resp);
          if (delay == 0 && resp !== RESP_SLVERR) bench_error("a read in flight at rst_n did not end with SLVERR");
        end
        begin
          while (!read_open) @(sampled);
          wait_cycles(delay);
          core_reset_request = 1'b1;
        end
      join
      wait_cycles(16);
      core_reset_request = 1'b0;
      wait_cycles(24);
    end
    send_all(0, 6);
    wait_quiet();
    check_counters();

    // test mode with a packet of 18 words waiting on the stalled link: the first six were
    // read from the memories before, every later one repeats the word two places before it
    link_mode = LINK_STALL;
    send_all(1, 2);
    wait_boards();
    wait_cycles(200);
    link_judged = 1'b0;
    test_request = 1'b1;
    wait_cycles(4);
    link_mode = LINK_ALWAYS;
    for (int i = 0; i < 100 && test_words.size() < 18; i++) wait_cycles(1);
    wait_cycles(20);
    if (test_words.size() != 18)
      bench_error($sformatf("the link sent %0d words in test mode, expected 18", test_words.size()));
    else if (test_words[0][63:62] != LINK_HEADER || test_words[0][61:57] != 5'd1)
      bench_error($sformatf("the first word in test mode is 0x%016h, not the header of frame 1", test_words[0]));
    for (int i = 1; i < 6 && i < test_words.size(); i++)
      if (test_words[i][63:62] != LINK_PAIR)
        bench_error($sformatf("link word %0d in test mode is 0x%016h, not a pair word", i, test_words[i]));
    for (int i = 6; i < test_words.size(); i++)
      if (test_words[i] !== test_words[i - 2])
        bench_error($sformatf("link word %0d in test mode is 0x%016h, not a copy of word %0d (0x%016h)", i,
                              test_words[i], i - 2, test_words[i - 2]));
    test_request = 1'b0;
    core_reset_request = 1'b1;
    wait_cycles(16);
    link_judged = 1'b1;
    core_reset_request = 1'b0;
    wait_cycles(24);
    send_all(0, 4);
    wait_quiet();
    check_counters();
  endtask

  task automatic run_random();
    tdc_item_t items[$];
    logic [19:0] previous[$];
    logic [19:0] current[$];
    int timeout;
    int window;
    int overlap;
    int count;
    int choice;
    int channel;
    int key;
    timeout = rng.range(40, 160);
    window = rng.range(0, 15);
    overlap = rng.range(1, 15);
    $display("random: seed %0d, timeout %0d, window %0d, overlap %0d", seed, timeout, window, overlap);
    axil_write(ADDR_TIMEOUT, timeout);
    axil_write(ADDR_DUP_CFG, {20'd0, 4'(overlap), 4'd0, 4'(window)});
    axil_write(ADDR_CTRL, {31'd0, rng.chance(80)});
    begin_burst();
    link_mode = LINK_BURSTY;
    for (int s = 0; s < 14; s++) begin
      wait_timer(s * FRAME_TICKS + rng.range(40, 160));
      previous.delete();
      for (int b = 0; b < BOARDS; b++) begin
        choice = rng.range(0, 99);
        count = rng.range(0, 32);

        // hits as {key, channel, edge}, some on the overlap channels and some copied from the board below
        current.delete();
        for (int i = 0; i < count; i++) begin
          if (rng.chance(30)) channel = rng.chance(50) ? rng.range(127 - overlap, 126) : rng.range(0, overlap - 1);
          else channel = rng.range(0, 126);
          current.push_back({12'(rng.range(0, 4095)), 7'(channel), 1'(rng.range(0, 1))});
        end
        foreach (previous[i]) begin
          channel = int'(previous[i][7:1]);
          if (channel >= 127 - overlap && rng.chance(60)) begin
            key = int'(previous[i][19:8]) + rng.range(0, window + 1);
            if (key > 4095) key = 4095;
            current.push_back({12'(key), 7'(channel - (127 - overlap)), previous[i][0]});
          end
        end
        current.sort();

        items.push_back(item(open_marker(s, 19'(rng.next())), rng.range(0, 3)));
        foreach (current[i])
          items.push_back(item(hit(int'(current[i][7:1]), current[i][0], s, int'(current[i][19:8]), rng.range(0, 127)),
                               rng.range(0, 3)));
        if (choice < 4 || choice >= 9) items.push_back(item(end_marker(s, 19'(rng.next())), rng.range(0, 3)));
        if (choice >= 9 && choice < 14)
          items[items.size() - 1].not_before = timer_cycle((s + 1) * FRAME_TICKS + timeout) + rng.range(-30, 30);
        if (choice >= 4) push(b, items);
        items.delete();
        previous = current;
      end
    end
    wait_timer(14 * FRAME_TICKS + 100);
    link_mode = LINK_ALWAYS;
    finish_burst();
    wait_quiet();
    check_counters();
  endtask

  initial begin : main
    // The partition's assertions would judge its random start state at the first edges,
    // because its reset pipeline may start at 1. They are switched on once it has acted.
    $assertoff;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    tdc_valid = '0;
    tdc_data = '0;
    burst_start = 1'b0;
    burst_end = 1'b0;
    tick40 = 1'b0;
    link_ready = 1'b1;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    cycle = 0;
    reset_done = 1'b0;
    bench_errors = 0;
    core_low_edges = 0;
    reg_low_edges = 0;
    core_defined = 1'b0;
    quad_defined = 1'b0;
    reg_defined = 1'b0;
    taken = '0;
    flush_request = 1'b0;
    core_reset_request = 1'b1;
    reg_reset_request = 1'b1;
    start_request = 1'b0;
    end_request = 1'b0;
    time_base = 0;
    link_mode = LINK_ALWAYS;
    link_run = 0;
    link_level = 1'b1;
    accepted_count = 0;
    reg_rst_history = '0;
    read_open = 1'b0;
    address_open = 1'b0;
    data_open = 1'b0;
    end_level = 1'b0;
    test_request = 1'b0;
    link_judged = 1'b1;
    test_words.delete();
    aw_pending.delete();
    w_pending.delete();
    strobe_pending.delete();
    for (int b = 0; b < BOARDS; b++) begin
      idle_count[b] = 0;
      board_queue[b].delete();
      taken_cycle[b].delete();
      dup_hits[b].delete();
      dup_keys[b].delete();
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    cycle_limit = 60000;
    model = new();
    if ($test$plusargs("verbose")) model.verbose = 1;
    rng = new(longint'(seed));
    noise = new(longint'(seed) + 1000);
    maker = new(rng);
    fork
      cycle_loop();
      watch_core_reset();
      watch_register_reset();
    join_none

    apply_reset();
    case (test_name)
      "smoke": run_smoke();
      "workload": run_workload();
      "latency": run_latency();
      "timeout": run_timeout();
      "skew": run_skew();
      "silent": begin
        cycle_limit = 150000;
        run_silent();
      end
      "backpressure": begin
        cycle_limit = 80000;
        run_backpressure();
      end
      "dupfilter": run_dupfilter();
      "burst": run_burst();
      "registers": begin
        cycle_limit = 150000;
        run_registers();
      end
      "resets": run_resets();
      "random": run_random();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    stop_run();
  end

endmodule
