`timescale 1ns / 1ps

module l0c_rules_tb;
  import l0c_tb_pkg::*;

  localparam int BOARDS = 16;
  localparam int RESET_EDGES = 3;
  localparam int AXI_LIMIT = 64;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_LATE_5 = 12'h104 + 12'h040 * 5;
  localparam logic [31:0] ID_VALUE = 32'h4C30_4301;

  logic clk, reg_clk, rst_n, reg_rst_n;
  logic scan_en, test_mode;
  logic [7:0] scan_in, scan_out;
  logic [15:0] tdc_valid, tdc_ready;
  logic [511:0] tdc_data;
  logic burst_start, burst_end, tick40;
  logic link_valid, link_ready;
  logic [63:0] link_data;
  logic [11:0] axil_awaddr, axil_araddr;
  logic [31:0] axil_wdata, axil_rdata;
  logic [3:0] axil_wstrb;
  logic [1:0] axil_bresp, axil_rresp;
  logic axil_awvalid, axil_awready, axil_wvalid, axil_wready, axil_bvalid, axil_bready;
  logic axil_arvalid, axil_arready, axil_rvalid, axil_rready;

  l0c_top dut (.*);

  typedef struct {
    int frame;
    int sequence_number;
    logic [15:0] missing;
    int first;
    int count;
  } packet_t;

  real period_ns;
  string test_name;
  longint cycle = 0;
  longint cycle_limit = 20000;
  int errors = 0;
  bit reset_done = 1'b0;
  bit core_reset;
  bit register_reset;
  bit link_hold = 1'b0;
  longint burst_cycle = -10;
  tdc_item_t board_words[BOARDS][$];
  logic [15:0] taken;
  packet_t packets[$];
  packet_t current;
  logic [30:0] link_primitives[$];
  bit in_packet = 1'b0;
  bit single_seen = 1'b0;
  logic [31:0] crc;
  l0c_random rng;
  l0c_frame_maker maker;

  // sample points just before each clk and reg_clk edge, drive point just after a reg_clk edge
  event sampled;
  event reg_sampled;
  event reg_drive;

  // reg_clk rises with every other rising edge of clk
  initial begin
    logic [1:0] phase;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    phase = 2'd0;
    forever begin
      clk = phase[0];
      reg_clk = ^phase;
      #(period_ns / 2.0);
      phase++;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d packets on the link", test_name, cycle, packets.size());
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  // bit 6 set for odd parity, which the ports of the ECO design require
  function automatic logic [31:0] odd(logic [31:0] word);
    word[6] = 1'b0;
    word[6] = ~^word;
    return word;
  endfunction

  function automatic logic [30:0] link_word(int board, logic [31:0] word);
    return {4'(board), word[31:24], word[18:0]};
  endfunction

  function automatic logic [31:0] crc_update(logic [31:0] value, logic [63:0] word);
    for (int i = 0; i < 64; i++) value = (value >> 1) ^ ((value[0] ^ word[i]) ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  // ports

  task automatic drive_ports();
    rst_n = !core_reset;
    reg_rst_n = !register_reset;
    for (int b = 0; b < BOARDS; b++) begin
      if (tdc_valid[b] && taken[b]) begin
        void'(board_words[b].pop_front());
        tdc_valid[b] = 1'b0;
      end
      if (!tdc_valid[b] && board_words[b].size() > 0 && cycle >= board_words[b][0].not_before) begin
        tdc_valid[b] = 1'b1;
        tdc_data[32*b+:32] = board_words[b][0].data;
      end
    end
    burst_start = cycle == burst_cycle || cycle == burst_cycle + 1;
    tick40 = (cycle % 10) inside {0, 3, 6};
    link_ready = !link_hold;
  endtask

  task automatic monitor_link();
    logic [63:0] word;
    if (rst_n !== 1'b1) begin
      in_packet = 1'b0;
      return;
    end
    if (link_valid !== 1'b1 || link_ready !== 1'b1) return;
    word = link_data;
    if ($isunknown(word)) begin
      fail("link_data is unknown in a transfer");
      return;
    end
    case (word[63:62])
      2'b00: begin
        if (in_packet) fail($sformatf("header 0x%016h inside a packet", word));
        if (word[24:0] != 0) fail($sformatf("header 0x%016h has bits 24:0 set", word));
        current.frame = int'(word[61:57]);
        current.missing = word[56:41];
        current.sequence_number = int'(word[40:25]);
        current.first = link_primitives.size();
        current.count = 0;
        crc = crc_update(32'hFFFF_FFFF, word);
        in_packet = 1'b1;
        single_seen = 1'b0;
      end
      2'b01, 2'b10: begin
        if (!in_packet || single_seen) fail($sformatf("primitive word 0x%016h out of place", word));
        link_primitives.push_back(word[61:31]);
        current.count++;
        if (word[63:62] == 2'b01) begin
          link_primitives.push_back(word[30:0]);
          current.count++;
        end else begin
          if (word[30:0] != 0) fail($sformatf("single word 0x%016h has bits 30:0 set", word));
          single_seen = 1'b1;
        end
        crc = crc_update(crc, word);
      end
      default: begin
        if (!in_packet) fail($sformatf("trailer 0x%016h outside a packet", word));
        if (word[61:48] != 0) fail($sformatf("trailer 0x%016h has bits 61:48 set", word));
        if (int'(word[47:32]) != current.count)
          fail($sformatf("trailer counts %0d primitives, the packet holds %0d", word[47:32], current.count));
        if (word[31:0] != ~crc) fail($sformatf("trailer CRC 0x%08h, expected 0x%08h", word[31:0], ~crc));
        packets.push_back(current);
        in_packet = 1'b0;
      end
    endcase
  endtask

  // drive at the falling edge of clk, look a quarter period before the rising edge
  initial begin
    @(posedge clk);
    forever begin
      @(negedge clk);
      cycle++;
      drive_ports();
      if (reg_clk) ->reg_drive;
      #(period_ns / 4.0);
      for (int b = 0; b < BOARDS; b++) taken[b] = tdc_valid[b] && tdc_ready[b] === 1'b1;
      if (reset_done) begin
        monitor_link();
        if ($isunknown({tdc_ready, link_valid, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}))
          fail("a handshake output is unknown");
      end
      if (!reg_clk) ->reg_sampled;
      ->sampled;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
        finish_run();
      end
    end
  end

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    int waited;
    @(reg_drive);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    address_taken = 1'b0;
    waited = 0;
    forever begin
      @(reg_sampled);
      if (address_taken && axil_rvalid === 1'b1) break;
      if (axil_arready === 1'b1) address_taken = 1'b1;
      if (++waited > AXI_LIMIT) begin
        fail($sformatf("read of 0x%03h got no answer", address));
        finish_run();
      end
      @(reg_drive);
      if (address_taken) axil_arvalid = 1'b0;
    end
    data = axil_rdata;
    response = axil_rresp;
    if (response != 2'b00) fail($sformatf("read of 0x%03h ended with response %0d", address, response));
  endtask

  // stimulus and waiting

  task automatic queue_words(int board, ref tdc_item_t items[$]);
    foreach (items[i]) begin
      items[i].data = odd(items[i].data);
      board_words[board].push_back(items[i]);
    end
    items.delete();
  endtask

  task automatic wait_quiet(longint limit = 5000);
    longint start;
    int idle;
    bit busy;
    start = cycle;
    idle = 0;
    forever begin
      @(sampled);
      busy = tdc_valid != 0 || in_packet || link_valid !== 1'b0;
      for (int b = 0; b < BOARDS; b++) if (board_words[b].size() > 0) busy = 1'b1;
      idle = busy ? 0 : idle + 1;
      if (idle >= 100) break;
      if (cycle - start > limit) begin
        fail("the design did not come to rest");
        finish_run();
      end
    end
  endtask

  // expected primitives are listed with their frame above bit 30
  task automatic check_packet(packet_t packet, int frame, int sequence_number, logic [35:0] listed[$]);
    logic [30:0] seen[$];
    logic [30:0] expected[$];
    if (packet.frame != frame || packet.sequence_number != sequence_number || packet.missing != 0)
      fail($sformatf("packet of frame %0d sequence %0d mask 0x%04h, expected frame %0d sequence %0d, no board missing",
                     packet.frame, packet.sequence_number, packet.missing, frame, sequence_number));
    for (int i = 0; i < packet.count; i++) seen.push_back(link_primitives[packet.first + i]);
    foreach (listed[i]) if (int'(listed[i][35:31]) == frame) expected.push_back(listed[i][30:0]);
    foreach (seen[i])
      if (!(seen[i] inside {expected})) fail($sformatf("packet of frame %0d holds 0x%08h", frame, seen[i]));
    foreach (expected[i])
      if (!(expected[i] inside {seen})) fail($sformatf("packet of frame %0d lacks 0x%08h", frame, expected[i]));
    if (seen.size() != expected.size())
      fail($sformatf("packet of frame %0d holds %0d primitives, expected %0d", frame, seen.size(), expected.size()));
  endtask

  // runs

  // frames 0 to count - 1 close empty and leave before any burst start
  task automatic close_empty_frames(int count);
    tdc_item_t items[$];
    logic [35:0] none[$];
    logic [31:0] status;
    logic [1:0] response;
    for (int f = 0; f < count; f++)
      for (int b = 0; b < BOARDS; b++) begin
        maker.frame(f, 0, items);
        queue_words(b, items);
      end
    wait_quiet();
    for (int f = 0; f < count; f++) begin
      if (f < packets.size()) check_packet(packets[f], f, f, none);
      else fail($sformatf("frame %0d did not leave before the burst start", f));
    end
    axil_read(ADDR_STATUS, status, response);
    if (status[4:0] !== 5'(count) || status[12:8] !== 5'(count))
      fail($sformatf("STATUS reads 0x%08h before the burst start, expected B = D = %0d", status, count));
  endtask

  // frames 0 to count - 1 of the new numbering from every board, board 5 with two primitives in frame special
  task automatic queue_new_frames(int count, int special, longint not_before, ref logic [35:0] expected[$]);
    tdc_item_t items[$];
    for (int b = 0; b < BOARDS; b++)
      for (int f = 0; f < count; f++) begin
        maker.frame(f, (b == 5 && f == special) ? 2 : rng.range(0, 2), items);
        if (f == 0) items[0].not_before = not_before;
        foreach (items[i])
          if (items[i].data[31:25] != 7'd127) expected.push_back({5'(f), link_word(b, odd(items[i].data))});
        queue_words(b, items);
      end
  endtask

  // no old word on the link, the new frames complete, and every old word counted in LATE[5]
  task automatic check_new_frames(int count, int first_packet, int first_primitive, logic [30:0] old_words[$],
                                  logic [35:0] expected[$], logic [31:0] late_before);
    logic [31:0] late_after;
    logic [1:0] response;
    for (int i = first_primitive; i < link_primitives.size(); i++)
      if (link_primitives[i] inside {old_words})
        fail($sformatf("primitive 0x%08h of the old numbering left on the link", link_primitives[i]));
    if (packets.size() - first_packet != count)
      fail($sformatf("%0d packets left after the burst start, expected %0d", packets.size() - first_packet, count));
    for (int f = 0; f < count && first_packet + f < packets.size(); f++)
      check_packet(packets[first_packet + f], f, f, expected);
    axil_read(ADDR_LATE_5, late_after, response);
    if (late_after[15:0] - late_before[15:0] != 16'(old_words.size()))
      fail($sformatf("LATE[5] rose by %0d, expected the %0d old words", late_after[15:0] - late_before[15:0],
                     old_words.size()));
  endtask

  task automatic run_burst_hold();
    logic [31:0] late_before;
    logic [1:0] response;
    logic [30:0] old_words[$];
    logic [35:0] expected[$];
    longint old_edges[$];
    longint start;
    longint hold_begin;
    longint hold_end;
    int first_packet;
    int first_primitive;

    close_empty_frames(7);
    axil_read(ADDR_LATE_5, late_before, response);

    // board 5 sends words of its closed frame 6 up to the third edge after the burst start
    start = cycle + 20;
    first_packet = packets.size();
    first_primitive = link_primitives.size();
    for (int i = 0; i < 7; i++)
      board_words[5].push_back(item(odd(hit(118, 1'b1, 6, 'h2C0 + 16 * i, 18)), 0, start - 3));
    burst_cycle = start;
    hold_begin = -1;
    hold_end = -1;
    while (hold_end < 0) begin
      @(sampled);
      if (taken[5]) begin
        old_words.push_back(link_word(5, tdc_data[32*5+:32]));
        old_edges.push_back(cycle - start);
      end
      if (cycle > start) begin
        if (tdc_ready === 16'h0000) begin
          if (hold_begin < 0) hold_begin = cycle;
        end else if (hold_begin >= 0) begin
          hold_end = cycle;
        end else if (cycle >= start + 8) begin
          fail($sformatf("tdc_ready is 0x%04h at edge %0d after burst_start, before the restart", tdc_ready,
                         cycle - start));
          hold_end = cycle;
        end
      end
      if (cycle >= start + 4 && (hold_end < 0 || cycle < hold_end) && taken != 0)
        fail($sformatf("TDC ports 0x%04h took a word at edge %0d after burst_start, before the restart", taken,
                       cycle - start));
      if (cycle > start + 80) begin
        fail("the TDC ports stayed held after the burst start");
        hold_end = cycle;
      end
    end
    if (hold_begin >= 0)
      $display("burst_hold: ports held from edge %0d to edge %0d after burst_start", hold_begin - start,
               hold_end - 1 - start);
    if (old_edges.size() != 7 || old_edges[0] != -3 || old_edges[old_edges.size() - 1] != 3)
      fail($sformatf("board 5 handed over %0d old words, not one at each edge from -3 to 3", old_edges.size()));

    queue_new_frames(7, 6, start + 29, expected);
    wait_quiet();
    check_new_frames(7, first_packet, first_primitive, old_words, expected, late_before);
  endtask

  // board 5 fills the window of B = 20 and waits at the restart with its next marker held and a primitive behind it
  task automatic run_restart_waiting();
    tdc_item_t items[$];
    logic [31:0] late_before;
    logic [1:0] response;
    logic [30:0] old_words[$];
    logic [35:0] expected[$];
    longint start;
    longint waited;
    longint ready_again;
    int first_packet;
    int first_primitive;

    close_empty_frames(20);

    // board 5 opens and ends frames 20 to 31, the whole window
    for (int f = 20; f < 32; f++) begin
      maker.frame(f, 0, items);
      queue_words(5, items);
    end
    wait_quiet();
    axil_read(ADDR_LATE_5, late_before, response);

    // its next frame wraps to number 0, twelve frames ahead of B, so the open marker is held
    board_words[5].push_back(item(odd(open_marker(0, 19'h0))));
    board_words[5].push_back(item(odd(hit(118, 1'b1, 0, 'h2C0, 18))));
    waited = 0;
    while (old_words.size() < 2 && waited < 40) begin
      @(sampled);
      waited++;
      if (taken[5]) old_words.push_back(link_word(5, tdc_data[32*5+:32]));
    end
    if (old_words.size() != 2) fail($sformatf("board 5 handed over %0d of its two old words", old_words.size()));
    repeat (20) begin
      @(sampled);
      if (tdc_ready[5] !== 1'b0) begin
        fail("tdc_ready[5] is high with the frame 0 marker held and a word behind it");
        break;
      end
    end

    // new numbering from the fourth edge after the burst start, board 5 with two primitives in frame 0
    start = cycle + 10;
    burst_cycle = start;
    first_packet = packets.size();
    first_primitive = link_primitives.size();
    queue_new_frames(3, 0, start + 4, expected);

    ready_again = -1;
    while (ready_again < 0 && cycle <= start + 80) begin
      @(sampled);
      if (cycle > start && tdc_ready[5] === 1'b1) ready_again = cycle - start;
    end
    if (ready_again < 0) fail("tdc_ready[5] stayed low after the burst start");
    wait_quiet();

    $display("restart_waiting: board 5 ready again at edge %0d after burst_start", ready_again);
    check_new_frames(3, first_packet, first_primitive, old_words, expected, late_before);
  endtask

  // reg_rst_n pulsed six times into reads and writes of ID offered in every reg_clk cycle
  task automatic run_register_resets();
    int edges = 0;
    int low = 0;
    int high = 0;
    int entry = 0;
    int checked = 0;
    int answers = 0;
    int pulse = 0;
    bit in_reset = 1'b0;
    bit stopping = 1'b0;
    bit read_open = 1'b0;
    bit address_open = 1'b0;
    bit data_open = 1'b0;

    @(reg_drive);
    axil_araddr = ADDR_ID;
    axil_awaddr = ADDR_ID;
    axil_wdata = 32'hFFFF_FFFF;
    axil_wstrb = 4'hF;
    axil_arvalid = 1'b1;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    forever begin
      @(reg_sampled);
      edges++;
      if (in_reset) begin
        checked++;
        if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b00000)
          fail($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b at reg_clk edge %0d in reset",
                         axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, edges - entry));
      end else begin
        if (axil_rvalid === 1'b1) begin
          if (axil_rdata !== ID_VALUE || axil_rresp !== 2'b00)
            fail($sformatf("read of ID returned 0x%08h response %0d", axil_rdata, axil_rresp));
          read_open = 1'b0;
          answers++;
        end
        if (axil_bvalid === 1'b1) begin
          if (axil_bresp !== 2'b00) fail($sformatf("write to ID ended with response %0d", axil_bresp));
          {address_open, data_open} = 2'b00;
        end
        if (axil_arvalid && axil_arready === 1'b1) read_open = 1'b1;
        if (axil_awvalid && axil_awready === 1'b1) address_open = 1'b1;
        if (axil_wvalid && axil_wready === 1'b1) data_open = 1'b1;
      end

      low = reg_rst_n === 1'b0 ? low + 1 : 0;
      high = reg_rst_n === 1'b1 ? high + 1 : 0;
      if (low == RESET_EDGES) begin
        in_reset = 1'b1;
        entry = edges;
        {read_open, address_open, data_open} = 3'b000;
      end
      if (high == RESET_EDGES && in_reset) begin
        in_reset = 1'b0;
        answers = 0;
      end

      // pulses of twelve reg_clk cycles, 41 apart to meet the stream at a new phase each time
      if (!stopping && edges == 20 + 41 * pulse) begin
        if (pulse > 0 && answers == 0) fail($sformatf("no read answered after register reset %0d", pulse));
        if (pulse == 6) stopping = 1'b1;
        else register_reset = 1'b1;
      end
      if (edges == 32 + 41 * pulse) begin
        register_reset = 1'b0;
        pulse++;
      end

      // offers withdrawn once taken, then the open accesses answered
      @(reg_drive);
      if (stopping) begin
        if (read_open) axil_arvalid = 1'b0;
        if (address_open) axil_awvalid = 1'b0;
        if (data_open) axil_wvalid = 1'b0;
        if (!(axil_arvalid || axil_awvalid || axil_wvalid || read_open || address_open || data_open)) break;
        if (edges > 20 + 41 * 6 + AXI_LIMIT) begin
          fail("the AXI4-Lite accesses did not end after the register resets");
          finish_run();
        end
      end
    end
    $display("reset_ports: %0d reg_clk edges checked in six register resets", checked);
    if (checked != 6 * 12) fail($sformatf("%0d reg_clk edges in reset, expected 72", checked));
  endtask

  // rst_n asserted while a packet of 322 words leaves with link_ready high
  task automatic run_core_reset();
    tdc_item_t items[$];
    logic [35:0] expected[$];
    int low = 0;
    int high = 0;
    int checked = 0;
    int held = 0;
    bit in_reset = 1'b0;
    bit leaving = 1'b0;

    link_hold = 1'b1;
    for (int b = 0; b < BOARDS; b++) begin
      maker.frame(0, 40, items);
      queue_words(b, items);
    end
    repeat (1000) @(sampled);
    link_hold = 1'b0;
    repeat (40) @(sampled);

    core_reset = 1'b1;
    do begin
      @(sampled);
      if (in_reset) begin
        checked++;
        if (link_valid !== 1'b0)
          fail($sformatf("link_valid is %b at clk edge %0d after the core domain entered reset", link_valid, checked));
      end
      low = rst_n === 1'b0 ? low + 1 : 0;
      high = rst_n === 1'b1 ? high + 1 : 0;
      if (low == RESET_EDGES) begin
        in_reset = 1'b1;
        leaving = link_valid === 1'b1 && link_ready === 1'b1;
      end
      if (++held == 24) core_reset = 1'b0;
    end while (!(in_reset && high == RESET_EDGES));
    $display("reset_ports: %0d clk edges checked in the core reset", checked);
    if (!leaving) fail("no word was leaving on the link when the core domain entered reset");

    // the stream starts again with frame 0
    for (int b = 0; b < BOARDS; b++) begin
      maker.frame(0, 2, items);
      foreach (items[i])
        if (items[i].data[31:25] != 7'd127) expected.push_back({5'd0, link_word(b, odd(items[i].data))});
      queue_words(b, items);
    end
    wait_quiet();
    if (packets.size() == 0) fail("no packet left after the core reset");
    else check_packet(packets[packets.size() - 1], 0, 0, expected);
  endtask

  initial begin
    {rst_n, reg_rst_n, scan_en, test_mode, scan_in} = '0;
    {tdc_valid, tdc_data, taken} = '0;
    {burst_start, burst_end, tick40} = 3'b000;
    {axil_awaddr, axil_awvalid, axil_wdata, axil_wvalid, axil_araddr, axil_arvalid} = '0;
    axil_wstrb = 4'hF;
    {link_ready, axil_bready, axil_rready} = 3'b111;
    core_reset = 1'b1;
    register_reset = 1'b1;
    rng = new(7);
    maker = new(rng);
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";

    repeat (16) @(sampled);
    core_reset = 1'b0;
    register_reset = 1'b0;
    repeat (16) @(sampled);
    reset_done = 1'b1;

    case (test_name)
      "burst_hold": run_burst_hold();
      "restart_waiting": run_restart_waiting();
      "reset_ports": begin
        run_register_resets();
        run_core_reset();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (8) @(sampled);
    finish_run();
  end

endmodule
