package l0c_model_pkg;

  localparam int BOARDS = 16;
  localparam int OPEN_FRAMES = 12;
  localparam int FRAME_TICKS = 256;
  localparam int FILTER_DEPTH = 8;
  localparam int MAX_CHOICES = 4096;

  // the pins show when a word is taken, not when the core acts on it: these margins in clk cycles
  // bound the pipeline between the pins and the frame-close controller, and whatever falls inside
  // one is judged from the link output instead of being predicted
  localparam int CLOSE_REACH = 12;
  localparam int MARK_REACH = 6;
  localparam int STALL_BEFORE = 3;
  localparam int STALL_AFTER = 2;
  localparam int TIMING_LAG = 3;
  localparam int DECIDE_LAG = 4;
  localparam int CONFIG_REACH = 12;
  localparam int RESET_REACH = 12;
  localparam int RESTART_REACH = 6;
  localparam int HOLD_REACH = 24;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_DUP_CFG = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_FRAMES_CLOSED = 12'h014;
  localparam logic [11:0] ADDR_FRAMES_TIMEOUT = 12'h018;
  localparam logic [11:0] ADDR_DUP_DROPPED = 12'h01C;
  localparam logic [11:0] ADDR_MISSED = 12'h080;
  localparam logic [11:0] ADDR_BOARD = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4C30_4301;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_0800;
  localparam logic [31:0] DUP_CFG_RESET = 32'h0000_0402;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] LINK_HEADER = 2'b00;
  localparam logic [1:0] LINK_PAIR = 2'b01;
  localparam logic [1:0] LINK_SINGLE = 2'b10;
  localparam logic [1:0] LINK_TRAILER = 2'b11;

  typedef enum int {
    WORD_PENDING,
    WORD_STORED,
    WORD_LATE,
    WORD_AMBIGUOUS
  } word_status_t;

  typedef enum int {
    RESTART_NONE,
    RESTART_AT_ONCE,
    RESTART_DRAIN
  } restart_t;

  typedef enum int {
    READ_EXACT,
    READ_STATUS,
    READ_CORE
  } read_kind_t;

  typedef struct {
    longint since;
    bit enable;
    int window;
    int overlap;
    int timeout;
  } setting_t;

  typedef struct {
    logic [11:0] addr;
    longint requested;
    read_kind_t kind;
    logic [31:0] value;
    logic [31:0] mask;
  } read_t;

  // word fields

  function automatic int sext5(int value);
    int v;
    v = value & 31;
    return (v >= 16) ? v - 32 : v;
  endfunction

  function automatic bit is_marker(logic [31:0] word);
    return word[31:25] == 7'd127;
  endfunction

  function automatic bit is_end_marker(logic [31:0] word);
    return is_marker(word) && word[24];
  endfunction

  function automatic logic [30:0] link_primitive(int board, logic [31:0] word);
    logic [3:0] board_bits;
    board_bits = board[3:0];
    return {board_bits, word[31:24], word[18:0]};
  endfunction

  function automatic int primitive_board(logic [30:0] value);
    return int'(value[30:27]);
  endfunction

  function automatic int primitive_key(logic [30:0] value);
    return int'(value[18:7]);
  endfunction

  function automatic string primitive_text(logic [30:0] value);
    return $sformatf("b%0d ch%0d e%0d key%0d word%0d", value[30:27], value[26:20],
                     value[19], value[18:7], value[6:0]);
  endfunction

  // link check word: reflected CRC-32, bytes taken from bit 0 up

  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [63:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 64; i++) begin
      if (c[0] ^ word[i]) c = (c >> 1) ^ 32'hEDB8_8320;
      else c = c >> 1;
    end
    return c;
  endfunction

  // duplicate filter

  function automatic bit overlap_channels(int lower_channel, int upper_channel, int overlap);
    if (overlap == 0) return 1'b0;
    if (lower_channel < 127 - overlap || lower_channel > 126) return 1'b0;
    return upper_channel == lower_channel - (127 - overlap);
  endfunction

  function automatic bit duplicate_pair(logic [30:0] a, logic [30:0] b, int window, int overlap);
    int board_a;
    int board_b;
    int diff;
    board_a = primitive_board(a);
    board_b = primitive_board(b);
    if (a[19] != b[19]) return 1'b0;
    diff = primitive_key(a) - primitive_key(b);
    if (diff < 0) diff = -diff;
    if (diff > window) return 1'b0;
    if (board_b == board_a + 1) return overlap_channels(int'(a[26:20]), int'(b[26:20]), overlap);
    if (board_a == board_b + 1) return overlap_channels(int'(b[26:20]), int'(a[26:20]), overlap);
    return 1'b0;
  endfunction

  function automatic bit duplicate_candidate(logic [30:0] value, int overlap);
    int channel;
    channel = int'(value[26:20]);
    if (overlap == 0) return 1'b0;
    return channel >= 127 - overlap || channel < overlap;
  endfunction

  function automatic int run_filter(logic [30:0] merged[$], bit enable, int window, int overlap,
                                    ref logic [30:0] kept[$]);
    int dropped;
    bit duplicate;
    dropped = 0;
    kept.delete();
    for (int i = 0; i < merged.size(); i++) begin
      duplicate = 1'b0;
      if (enable) begin
        for (int j = (i > FILTER_DEPTH) ? i - FILTER_DEPTH : 0; j < i; j++) begin
          if (duplicate_pair(merged[i], merged[j], window, overlap)) duplicate = 1'b1;
        end
      end
      if (duplicate) dropped++;
      else kept.push_back(merged[i]);
    end
    return dropped;
  endfunction

  // four-way merge of the boards' streams: key order, ties to the lower board
  function automatic void merge_boards(logic [30:0] stored[$], ref logic [30:0] merged[$]);
    logic [30:0] lane[BOARDS][$];
    int best;
    merged.delete();
    foreach (stored[i]) lane[primitive_board(stored[i])].push_back(stored[i]);
    forever begin
      best = -1;
      for (int b = 0; b < BOARDS; b++) begin
        if (lane[b].size() > 0) begin
          if (best < 0) best = b;
          else if (primitive_key(lane[b][0]) < primitive_key(lane[best][0])) best = b;
        end
      end
      if (best < 0) break;
      merged.push_back(lane[best].pop_front());
    end
  endfunction

  class l0c_word;
    int board;
    logic [31:0] data;
    longint accepted;
    longint successor;
    longint decided_hi;
    int position;
    int epoch;
    word_status_t status;

    function new(int board, logic [31:0] data, longint accepted);
      this.board = board;
      this.data = data;
      this.accepted = accepted;
      successor = -1;
      decided_hi = -1;
      position = 0;
      epoch = 0;
      status = WORD_PENDING;
    endfunction

    function bit marker();
      return is_marker(data);
    endfunction

    function bit end_marker();
      return is_end_marker(data);
    endfunction
  endclass

  class l0c_frame;
    int epoch;
    int seq;
    longint close_lo;
    longint close_hi;
    longint deadline_seen;
    bit forced;
    bit done;
    l0c_word words[$];
    l0c_word end_word[BOARDS];
    logic [15:0] mask;
    longint last_mark;
    longint header_time;
    longint first_word_time;
    longint last_word_time;
    int primitives;

    function new(int epoch, int seq);
      this.epoch = epoch;
      this.seq = seq;
      close_lo = -1;
      close_hi = -1;
      deadline_seen = -1;
      forced = 1'b0;
      done = 1'b0;
      mask = '0;
      last_mark = -1;
      header_time = -1;
      first_word_time = -1;
      last_word_time = -1;
      primitives = 0;
      for (int b = 0; b < BOARDS; b++) end_word[b] = null;
    endfunction
  endclass

  class l0c_model;
    int errors;
    int verbose;
    longint now;
    bit settled;

    // register domain and its history as seen by the core
    bit filter_enable;
    int window;
    int overlap;
    int timeout;
    setting_t history[$];

    bit core_in_reset;
    longint core_reset_edge;
    longint core_release_edge;
    bit reg_in_reset;

    // frame pointers and deadline time of the present epoch
    int epoch;
    int closes_lo;
    int closes_hi;
    int trailers;
    l0c_frame frames[longint];
    int epoch_final[int];
    longint t_lo;
    longint t_hi;
    bit running_lo;
    bit running_hi;
    bit end_recorded;
    longint end_lo;
    longint end_hi;
    int force_from_seq;
    int force_until;
    longint force_from;
    restart_t restart_state;
    longint restart_from;
    bit hold_seen;
    longint count_from_lo;
    longint count_from_hi;

    // input checkers
    int board_frame[BOARDS];
    int board_position[BOARDS];
    bit board_lost[BOARDS];
    bit ready_now[BOARDS];
    l0c_word last_word[BOARDS];
    l0c_word undecided[$];

    // pin history for the deadline timer
    bit tick_history[64];
    bit stall_history[64];
    bit burst_start_prev;
    bit burst_end_prev;

    // link side
    int out_epoch;
    int out_seq;
    bit in_packet;
    logic [63:0] packet[$];
    bit link_valid_prev;
    bit link_ready_prev;
    logic [63:0] link_data_prev;
    l0c_frame finished[$];

    // counters, as ranges where the ports leave a choice
    longint stored_lo[BOARDS];
    longint stored_hi[BOARDS];
    longint late_lo[BOARDS];
    longint late_hi[BOARDS];
    longint held_lo[BOARDS];
    longint held_hi[BOARDS];
    longint missed[BOARDS];
    longint frames_closed;
    longint timeouts_lo;
    longint timeouts_hi;
    longint dropped_lo;
    longint dropped_hi;
    longint clear_edge;
    longint judged_words;

    read_t reads[$];

    function new();
      errors = 0;
      verbose = 0;
      judged_words = 0;
      now = 0;
      settled = 1'b0;
      filter_enable = CTRL_RESET[0];
      window = int'(DUP_CFG_RESET[3:0]);
      overlap = int'(DUP_CFG_RESET[11:8]);
      timeout = int'(TIMEOUT_RESET[15:0]);
      history.delete();
      push_setting();
      core_in_reset = 1'b1;
      core_reset_edge = 0;
      core_release_edge = 0;
      reg_in_reset = 1'b1;
      epoch = 0;
      out_epoch = 0;
      out_seq = 0;
      burst_start_prev = 1'b0;
      burst_end_prev = 1'b0;
      link_valid_prev = 1'b0;
      link_ready_prev = 1'b0;
      link_data_prev = '0;
      finished.delete();
      reads.delete();
      for (int i = 0; i < 64; i++) begin
        tick_history[i] = 1'b0;
        stall_history[i] = 1'b0;
      end
      for (int b = 0; b < BOARDS; b++) ready_now[b] = 1'b0;
      fresh_core();
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR model cycle %0d: %s", now, text);
    endfunction

    function void note(string text);
      if (verbose > 0) $display("note model cycle %0d: %s", now, text);
    endfunction

    // settings

    function void push_setting();
      setting_t s;
      s.since = now;
      s.enable = filter_enable;
      s.window = window;
      s.overlap = overlap;
      s.timeout = timeout;
      history.push_back(s);
      while (history.size() > 16) void'(history.pop_front());
    endfunction

    // settings that may be in force in the core at some time between first and last
    function void settings_between(longint first, longint last, ref setting_t found[$]);
      found.delete();
      for (int i = 0; i < history.size(); i++) begin
        longint expires;
        expires = (i + 1 < history.size()) ? history[i + 1].since + CONFIG_REACH : now + 1;
        if (history[i].since <= last && expires >= first) found.push_back(history[i]);
      end
    endfunction

    function void timeout_range(output int low, output int high);
      setting_t found[$];
      settings_between(now - CONFIG_REACH - TIMING_LAG, now, found);
      low = 1 << 30;
      high = 0;
      foreach (found[i]) begin
        if (found[i].timeout < low) low = found[i].timeout;
        if (found[i].timeout > high) high = found[i].timeout;
      end
    endfunction

    // core state after rst_n

    function void fresh_core();
      clear_counters();
      frames.delete();
      epoch_final.delete();
      epoch++;
      out_epoch = epoch;
      out_seq = 0;
      in_packet = 1'b0;
      packet.delete();
      undecided.delete();
      closes_lo = 0;
      closes_hi = 0;
      trailers = 0;
      t_lo = 0;
      t_hi = 0;
      running_lo = 1'b0;
      running_hi = 1'b0;
      end_recorded = 1'b0;
      end_lo = 0;
      end_hi = 0;
      force_from_seq = 0;
      force_until = 0;
      force_from = 0;
      restart_state = RESTART_NONE;
      restart_from = 0;
      hold_seen = 1'b0;
      count_from_lo = 0;
      count_from_hi = 0;
      for (int b = 0; b < BOARDS; b++) begin
        board_frame[b] = 0;
        board_position[b] = 0;
        board_lost[b] = 1'b0;
        last_word[b] = null;
      end
      clear_edge = -1;
    endfunction

    // burst restart: the closed frames of the old epoch still leave on the link
    function void new_epoch();
      longint keys[$];
      epoch_final[epoch] = closes_hi;
      foreach (frames[k]) begin
        if (frames[k].epoch == epoch && frames[k].seq >= closes_hi) keys.push_back(k);
      end
      foreach (keys[i]) frames.delete(keys[i]);
      epoch++;
      closes_lo = 0;
      closes_hi = 0;
      trailers = 0;
      t_lo = 0;
      t_hi = 0;
      end_recorded = 1'b0;
      force_until = 0;
      for (int b = 0; b < BOARDS; b++) begin
        board_frame[b] = 0;
        board_position[b] = 0;
        board_lost[b] = 1'b0;
      end
    endfunction

    function longint frame_key(int frame_epoch, int seq);
      return (longint'(frame_epoch) << 32) + longint'(seq);
    endfunction

    function l0c_frame get_frame(int frame_epoch, int seq);
      longint key;
      key = frame_key(frame_epoch, seq);
      if (!frames.exists(key)) frames[key] = new(frame_epoch, seq);
      return frames[key];
    endfunction

    function bit has_frame(int frame_epoch, int seq);
      return frames.exists(frame_key(frame_epoch, seq));
    endfunction

    // per-cycle entry points, called in this order

    function void begin_cycle(longint cycle);
      now = cycle;
    endfunction

    function void resets(bit rst_n, bit reg_rst_n);
      if (!rst_n && !core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_edge = now;
        note("core reset asserted");
      end
      if (rst_n && core_in_reset) begin
        core_in_reset = 1'b0;
        core_release_edge = now;
        fresh_core();
        note("core reset released");
      end
      if (!reg_rst_n && !reg_in_reset) begin
        reg_in_reset = 1'b1;
        filter_enable = CTRL_RESET[0];
        window = int'(DUP_CFG_RESET[3:0]);
        overlap = int'(DUP_CFG_RESET[11:8]);
        timeout = int'(TIMEOUT_RESET[15:0]);
        push_setting();
      end
      if (reg_rst_n && reg_in_reset) begin
        reg_in_reset = 1'b0;
      end
    endfunction

    function bit core_reset_certain(longint at);
      return core_in_reset && at > core_reset_edge + RESET_REACH;
    endfunction

    function bit core_running_certain(longint at);
      return !core_in_reset && at > core_release_edge + RESET_REACH;
    endfunction

    // register port

    // byte lanes whose strobe is low keep their value
    function void register_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
      logic [15:0] value;
      if (reg_in_reset) begin
        error($sformatf("write to 0x%03h accepted while reg_rst_n was asserted", addr));
        return;
      end
      case (addr)
        ADDR_CTRL: begin
          if (!strobe[0]) return;
          filter_enable = data[0];
          push_setting();
          if (data[1]) begin
            clear_counters();
            clear_edge = now;
          end
        end
        ADDR_TIMEOUT: begin
          value = 16'(timeout);
          if (strobe[0]) value[7:0] = data[7:0];
          if (strobe[1]) value[15:8] = data[15:8];
          timeout = int'(value);
          push_setting();
        end
        ADDR_DUP_CFG: begin
          if (strobe[0]) window = int'(data[3:0]);
          if (strobe[1]) overlap = int'(data[11:8]);
          push_setting();
        end
        default: ;
      endcase
    endfunction

    function void clear_counters();
      for (int b = 0; b < BOARDS; b++) begin
        stored_lo[b] = 0;
        stored_hi[b] = 0;
        late_lo[b] = 0;
        late_hi[b] = 0;
        held_lo[b] = 0;
        held_hi[b] = 0;
        missed[b] = 0;
      end
      frames_closed = 0;
      timeouts_lo = 0;
      timeouts_hi = 0;
      dropped_lo = 0;
      dropped_hi = 0;
    endfunction

    function void read_request(logic [11:0] addr);
      read_t request;
      if (reg_in_reset) error($sformatf("read of 0x%03h accepted while reg_rst_n was asserted", addr));
      request.addr = addr;
      request.requested = now;
      request.kind = READ_EXACT;
      request.mask = 32'hFFFF_FFFF;
      request.value = '0;
      case (addr)
        ADDR_ID: request.value = ID_VALUE;
        ADDR_CTRL: begin
          request.value = {31'd0, filter_enable};
          request.mask = 32'h0000_0003;
        end
        ADDR_TIMEOUT: begin
          request.value = timeout;
          request.mask = 32'h0000_FFFF;
        end
        ADDR_DUP_CFG: begin
          request.value = {20'd0, 4'(overlap), 4'd0, 4'(window)};
          request.mask = 32'h0000_0F0F;
        end
        ADDR_STATUS: request.kind = READ_STATUS;
        default: request.kind = READ_CORE;
      endcase
      reads.push_back(request);
    endfunction

    function bit core_mapped(logic [11:0] addr);
      if (addr >= ADDR_FRAMES_CLOSED && addr <= ADDR_DUP_DROPPED) return 1'b1;
      if (addr >= ADDR_MISSED && addr < ADDR_MISSED + 12'h040) return 1'b1;
      if (addr >= ADDR_BOARD && addr < ADDR_BOARD + 12'h400) return 1'b1;
      return 1'b0;
    endfunction

    function bit in_range(longint value, longint low, longint high);
      return value >= low && value <= high;
    endfunction

    function void read_response(logic [31:0] data, logic [1:0] resp);
      read_t request;
      bit reset_both;
      bit clear_both;
      if (reads.size() == 0) begin
        error("read response without a request");
        return;
      end
      request = reads.pop_front();
      if (request.kind == READ_EXACT) begin
        if (resp !== RESP_OKAY) error($sformatf("read of 0x%03h answered %0d, expected OKAY", request.addr, resp));
        if ((data & request.mask) !== (request.value & request.mask))
          error($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h (bits 0x%08h)", request.addr, data,
                          request.value, request.mask));
        return;
      end
      reset_both = core_reset_certain(request.requested) && core_reset_certain(now);
      clear_both = core_running_certain(request.requested) && core_running_certain(now);

      // STATUS comes from the register domain and answers OKAY in a core reset too
      if (request.kind == READ_STATUS) begin
        if (resp !== RESP_OKAY) error($sformatf("read of STATUS answered %0d, expected OKAY", resp));
        if ((data & 32'hFFFC_E0E0) !== 32'd0) error($sformatf("STATUS read 0x%08h, unused bits set", data));
        if (data[17] === 1'b1) begin
          if (data[16:0] !== '0) error($sformatf("STATUS read 0x%08h in core reset, expected 0x00020000", data));
          if (clear_both) error("STATUS shows the core in reset while it is running");
        end else begin
          if (reset_both) error($sformatf("STATUS read 0x%08h while the core was in reset", data));
          if (settled) check_status(data);
        end
        return;
      end

      // other core-domain addresses: an error response while the core is in reset, never a hang
      if (!(addr_is_core_register(request.addr))) begin
        if (data !== 32'd0) error($sformatf("unmapped address 0x%03h read 0x%08h", request.addr, data));
        if (clear_both && resp !== RESP_OKAY) error($sformatf("unmapped address 0x%03h answered %0d", request.addr, resp));
        return;
      end
      if (resp === RESP_SLVERR) begin
        if (data !== 32'd0) error($sformatf("error response from 0x%03h carries data 0x%08h", request.addr, data));
        if (clear_both) error($sformatf("read of 0x%03h answered SLVERR while the core was running", request.addr));
        return;
      end
      if (resp !== RESP_OKAY) begin
        error($sformatf("read of 0x%03h answered %0d", request.addr, resp));
        return;
      end
      if (reset_both) begin
        error($sformatf("read of 0x%03h answered OKAY while the core was in reset", request.addr));
        return;
      end
      if (request.addr >= ADDR_BOARD && (int'(request.addr) / 4) % 16 >= 3 && data !== 32'd0)
        error($sformatf("reserved register 0x%03h read 0x%08h", request.addr, data));
      if (settled) check_core_value(request.addr, data);
    endfunction

    function bit addr_is_core_register(logic [11:0] addr);
      if (addr[1:0] != 2'b00) return 1'b0;
      return core_mapped(addr);
    endfunction

    function void check_core_value(logic [11:0] addr, logic [31:0] data);
      int b;
      int r;
      longint low;
      longint high;
      logic [31:0] mask;
      string name;
      mask = 32'hFFFF_FFFF;
      low = 0;
      high = 0;
      if (addr == ADDR_FRAMES_CLOSED) begin
        name = "FRAMES_CLOSED";
        low = frames_closed;
        high = frames_closed;
      end else if (addr == ADDR_FRAMES_TIMEOUT) begin
        name = "FRAMES_TIMEOUT";
        low = timeouts_lo;
        high = timeouts_hi;
      end else if (addr == ADDR_DUP_DROPPED) begin
        name = "DUP_DROPPED";
        low = dropped_lo;
        high = dropped_hi;
      end else if (addr >= ADDR_MISSED && addr < ADDR_MISSED + 12'h040) begin
        b = int'(addr - ADDR_MISSED) / 4;
        name = $sformatf("MISSED[%0d]", b);
        low = saturate16(missed[b]);
        high = low;
        mask = 32'h0000_FFFF;
      end else if (addr >= ADDR_BOARD && addr < ADDR_BOARD + 12'h400) begin
        b = int'(addr - ADDR_BOARD) / 64;
        r = (int'(addr) / 4) % 16;
        case (r)
          0: begin
            name = $sformatf("STORED[%0d]", b);
            low = stored_lo[b];
            high = stored_hi[b];
          end
          1: begin
            name = $sformatf("LATE[%0d]", b);
            low = saturate16(late_lo[b]);
            high = saturate16(late_hi[b]);
            mask = 32'h0000_FFFF;
          end
          2: begin
            name = $sformatf("HELD[%0d]", b);
            low = held_lo[b];
            high = held_hi[b];
          end
          default: name = $sformatf("board %0d reserved register %0d", b, r);
        endcase
      end else begin
        name = "unmapped";
      end
      if (!in_range(longint'(data & mask), low & mask, high & mask))
        error($sformatf("%s (0x%03h) read %0d, expected %0d to %0d", name, addr, data & mask, low, high));
    endfunction

    function longint saturate16(longint value);
      return (value > 65535) ? 65535 : value;
    endfunction

    function void check_status(logic [31:0] data);
      if (closes_lo == closes_hi && data[4:0] !== 5'(closes_lo))
        error($sformatf("STATUS.B is %0d, expected %0d", data[4:0], closes_lo % 32));
      if (closes_lo == closes_hi && trailers == closes_lo && data[12:8] !== 5'(trailers))
        error($sformatf("STATUS.D is %0d, expected %0d", data[12:8], trailers % 32));
      if (running_lo == running_hi && data[16] !== running_lo)
        error($sformatf("STATUS.running is %0d, expected %0d", data[16], running_lo));
    endfunction

    function void write_response(logic [1:0] resp);
      if (resp !== RESP_OKAY) error($sformatf("write answered %0d, expected OKAY", resp));
    endfunction

    // TDC ports

    function void ports(logic [15:0] valid, logic [15:0] ready, logic [511:0] data);
      bit any_ready;
      bit all_low;
      any_ready = 1'b0;
      all_low = 1'b1;
      for (int b = 0; b < BOARDS; b++) begin
        ready_now[b] = (ready[b] === 1'b1);
        if (ready_now[b]) begin
          any_ready = 1'b1;
          all_low = 1'b0;
        end
      end
      if (core_in_reset) begin
        if (now > core_reset_edge + RESET_REACH && (valid & ready) != 16'd0)
          error($sformatf("TDC ports 0x%04h accepted a word while rst_n was asserted", valid & ready));
        return;
      end

      // burst restart with frames draining: every port held until the restart
      if (restart_state == RESTART_DRAIN) begin
        if (all_low) hold_seen = 1'b1;
        if (!hold_seen && now > restart_from + HOLD_REACH) begin
          error("TDC ports were not held after a burst start with frames draining");
          hold_seen = 1'b1;
        end
        if (hold_seen && any_ready) finish_drain_restart();
      end

      for (int b = 0; b < BOARDS; b++) begin
        if (valid[b] === 1'b1 && ready[b] !== 1'b1) begin
          held_hi[b]++;
          if (now > core_release_edge + RESET_REACH && now > clear_edge + CONFIG_REACH) held_lo[b]++;
        end
      end
      // a port may take one word behind a word that it then holds, so a word has surely left the
      // port only once a later word was taken and ready rose again after that
      foreach (undecided[i]) begin
        l0c_word word;
        word = undecided[i];
        if (word.decided_hi < 0 && word.successor >= 0 && now > word.successor && ready_now[word.board]) word.decided_hi = now + 1;
      end
      for (int b = 0; b < BOARDS; b++) begin
        if (valid[b] === 1'b1 && ready[b] === 1'b1) word_accepted(b, data[32*b+:32]);
      end
    endfunction

    function bit frame_certainly_closed(int position, longint at);
      l0c_frame record;
      if (position < 0) return 1'b1;
      if (!has_frame(epoch, position)) return 1'b0;
      record = get_frame(epoch, position);
      if (record.done) return 1'b1;
      return record.close_hi >= 0 && at >= record.close_hi + CLOSE_REACH;
    endfunction

    function void word_accepted(int board, logic [31:0] data);
      l0c_word word;
      l0c_frame record;
      int frame;
      if (restart_state == RESTART_AT_ONCE && now <= restart_from + RESTART_REACH)
        error($sformatf("bench: board %0d sent a word while a burst restart was under way", board));
      if (restart_state == RESTART_DRAIN)
        error($sformatf("board %0d accepted a word while the ports should be held for a burst restart", board));
      word = new(board, data, now);
      word.epoch = epoch;
      if (last_word[board] != null) begin
        if (last_word[board].successor < 0) last_word[board].successor = now;
      end
      last_word[board] = word;
      frame = int'(data[23:19]);
      word.position = board_position[board] + sext5(frame - board_frame[board]);
      if (word.marker() && !board_lost[board] && !frame_certainly_closed(word.position, now)) begin
        board_position[board] = word.position;
        board_frame[board] = frame;
      end
      if (board_lost[board] || frame_certainly_closed(word.position, now)) begin
        word.status = WORD_LATE;
        late_lo[board]++;
        late_hi[board]++;
        return;
      end
      record = get_frame(epoch, word.position);
      record.words.push_back(word);
      if (word.end_marker() && record.end_word[board] == null) record.end_word[board] = word;
      undecided.push_back(word);
    endfunction

    function void count_word(l0c_word word, word_status_t status);
      word.status = status;
      if (status == WORD_STORED && !word.marker()) begin
        stored_lo[word.board]++;
        stored_hi[word.board]++;
      end
      if (status == WORD_LATE) begin
        late_lo[word.board]++;
        late_hi[word.board]++;
      end
    endfunction

    function void classify(l0c_word word);
      l0c_frame record;
      if (word.status != WORD_PENDING) return;
      if (!has_frame(word.epoch, word.position)) return;
      record = get_frame(word.epoch, word.position);
      if (record.done) count_word(word, WORD_LATE);
      else if (board_lost[word.board]) count_word(word, WORD_LATE);
      else if (word.decided_hi >= 0 && (record.close_lo < 0 || word.decided_hi <= record.close_lo + 1)) count_word(word, WORD_STORED);
      else if (record.close_hi >= 0 && word.accepted >= record.close_hi + CLOSE_REACH) count_word(word, WORD_LATE);
      else if (record.close_lo >= 0) word.status = WORD_AMBIGUOUS;
    endfunction

    // timing inputs

    function void link(logic valid, logic ready, logic [63:0] data);
      bit valid_high;
      bit ready_high;
      valid_high = (valid === 1'b1);
      ready_high = (ready === 1'b1);
      stall_history[now % 64] = valid_high && !ready_high;
      if (core_in_reset) begin
        if (now > core_reset_edge + RESET_REACH && valid !== 1'b0)
          error("link_valid is not low while rst_n is asserted");
      end else if (now > core_release_edge + RESET_REACH) begin
        if (valid === 1'bx || valid === 1'bz) error("link_valid is unknown");
        if (link_valid_prev && !link_ready_prev) begin
          if (!valid_high) error("link_valid fell before the word was taken");
          else if (data !== link_data_prev) error("link_data changed while link_ready was low");
        end
      end
      if (valid_high && ready_high && !core_reset_certain(now)) link_word(data);
      link_valid_prev = valid_high && !core_in_reset;
      link_ready_prev = ready_high;
      link_data_prev = data;
    endfunction

    function void timing(bit tick, bit burst_start, bit burst_end);
      longint c;
      tick_history[now % 64] = tick;
      if (!core_in_reset) begin
        if (burst_start && !burst_start_prev) start_of_burst();
        if (burst_end && !burst_end_prev) end_of_burst();
      end
      burst_start_prev = burst_start;
      burst_end_prev = burst_end;
      c = now - TIMING_LAG;
      if (c > 0 && tick_history[c % 64] && !core_in_reset) count_tick(c);
    endfunction

    function void count_tick(longint c);
      bit stall_any;
      bit stall_all;
      bit full_possible;
      stall_any = 1'b0;
      stall_all = 1'b1;
      for (longint i = c - STALL_BEFORE; i <= c + STALL_AFTER; i++) begin
        if (stall_history[i % 64]) stall_any = 1'b1;
        else stall_all = 1'b0;
      end
      full_possible = (closes_hi - trailers) >= OPEN_FRAMES;
      if (running_hi && !stall_all && c > count_from_hi) t_hi++;
      if (running_lo && !stall_any && !full_possible && c > count_from_lo) t_lo++;
    endfunction

    function int certain_primitives(l0c_frame record);
      int count;
      count = 0;
      foreach (record.words[i]) if (record.words[i].status == WORD_STORED && !record.words[i].marker()) count++;
      return count;
    endfunction

    function void start_of_burst();
      bit equal;
      bit unequal;
      l0c_frame record;
      if (restart_state != RESTART_NONE) begin
        error("bench: burst start while a restart is under way");
        return;
      end
      if (closes_lo != closes_hi) begin
        error("bench: burst start while a frame close is in doubt");
        return;
      end
      equal = (trailers == closes_lo) && !in_packet_of_epoch();
      unequal = 1'b0;
      if (closes_lo > trailers) begin
        record = get_frame(epoch, closes_lo - 1);
        if (now < record.close_lo + certain_primitives(record) / 2) unequal = 1'b1;
      end
      if (equal) begin
        note("burst start with every frame drained: restart at once");
        new_epoch();
        restart_state = RESTART_AT_ONCE;
        restart_from = now;
        running_hi = 1'b1;
        running_lo = 1'b0;
        count_from_hi = now;
        count_from_lo = now + RESTART_REACH;
      end else if (unequal) begin
        note($sformatf("burst start with frames draining: closing %0d to %0d", closes_hi,
                       closes_hi + OPEN_FRAMES - 1));
        force_from_seq = closes_hi;
        force_until = closes_hi + OPEN_FRAMES;
        force_from = now;
        restart_state = RESTART_DRAIN;
        restart_from = now;
        hold_seen = 1'b0;
      end else begin
        error("bench: burst start while the drain state cannot be told from the ports");
      end
    endfunction

    function bit in_packet_of_epoch();
      return in_packet && out_epoch == epoch;
    endfunction

    function void finish_drain_restart();
      l0c_frame record;
      for (int s = 0; s < force_until; s++) begin
        record = get_frame(epoch, s);
        if (record.close_lo < 0) begin
          error($sformatf("restart after burst start came before frame %0d could be closed", s));
          record.close_lo = now;
        end
        if (record.close_hi < 0) record.close_hi = now;
      end
      closes_lo = force_until;
      closes_hi = force_until;
      for (int i = 0; i < undecided.size(); i++) classify(undecided[i]);
      note($sformatf("restart after drain, %0d frames in the old epoch", closes_hi));
      new_epoch();
      restart_state = RESTART_NONE;
      running_hi = 1'b1;
      running_lo = 1'b1;
      count_from_hi = now - RESTART_REACH;
      count_from_lo = now + RESTART_REACH;
    endfunction

    function void end_of_burst();
      longint extra;
      if (!running_hi) return;
      extra = 0;
      for (longint c = now - TIMING_LAG + 1; c <= now; c++) if (tick_history[c % 64]) extra++;
      end_recorded = 1'b1;
      end_lo = t_lo / FRAME_TICKS;
      end_hi = (t_hi + extra) / FRAME_TICKS;
      note($sformatf("burst end in frame %0d to %0d", end_lo, end_hi));
    endfunction

    // frame-close controller

    function bit deadline_possible(int s);
      int low;
      int high;
      if (!running_hi) return 1'b0;
      if (end_recorded && s > end_hi) return 1'b0;
      timeout_range(low, high);
      return t_hi >= longint'(s + 1) * FRAME_TICKS + low;
    endfunction

    function bit deadline_certain(int s);
      int low;
      int high;
      if (!running_lo) return 1'b0;
      if (end_recorded && s > end_lo) return 1'b0;
      timeout_range(low, high);
      return t_lo >= longint'(s + 1) * FRAME_TICKS + high + 1;
    endfunction

    function bit complete_possible(l0c_frame record, output longint trigger);
      trigger = 0;
      for (int b = 0; b < BOARDS; b++) begin
        if (record.end_word[b] == null) return 1'b0;
        if (record.end_word[b].status == WORD_LATE) return 1'b0;
        if (record.end_word[b].accepted > trigger) trigger = record.end_word[b].accepted;
      end
      return 1'b1;
    endfunction

    function bit complete_certain(l0c_frame record);
      for (int b = 0; b < BOARDS; b++) begin
        if (record.end_word[b] == null) return 1'b0;
        if (record.end_word[b].status != WORD_STORED) return 1'b0;
        if (record.end_word[b].decided_hi + MARK_REACH > now) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void track_closes();
      l0c_frame record;
      l0c_frame previous;
      longint trigger;
      longint earliest;
      bit possible;
      int s;

      // earliest possible close of the next frame
      s = closes_hi;
      record = get_frame(epoch, s);
      previous = (s > 0) ? get_frame(epoch, s - 1) : null;
      earliest = (previous == null) ? 0 : previous.close_lo + 1;
      possible = 1'b0;
      trigger = now;
      if (restart_state == RESTART_DRAIN && s < force_until) begin
        possible = 1'b1;
        trigger = force_from;
        record.forced = 1'b1;
      end else if (restart_state != RESTART_DRAIN) begin
        if (complete_possible(record, trigger)) possible = 1'b1;
        else if (deadline_possible(s)) begin
          possible = 1'b1;
          trigger = now - TIMING_LAG;
        end
      end
      if (possible) begin
        record.close_lo = (trigger > earliest) ? trigger : earliest;
        closes_hi++;
        note($sformatf("frame %0d may close from cycle %0d", s, record.close_lo));
      end

      // latest certain close
      s = closes_lo;
      if (s < closes_hi) begin
        record = get_frame(epoch, s);
        possible = 1'b0;
        if (record.forced || (restart_state == RESTART_DRAIN && s >= force_from_seq && s < force_until))
          possible = now >= force_from + RESTART_REACH;
        else possible = complete_certain(record) || deadline_certain(s);
        if (possible && s - trailers < OPEN_FRAMES) begin
          record.close_hi = now;
          closes_lo++;
          note($sformatf("frame %0d closed by cycle %0d", s, now));
          for (int b = 0; b < BOARDS; b++)
            if (closes_lo - board_position[b] > 127) board_lost[b] = 1'b1;
        end
      end

      for (int k = closes_lo; k <= closes_hi; k++) begin
        record = get_frame(epoch, k);
        if (record.deadline_seen < 0 && (deadline_possible(k) || record.forced)) record.deadline_seen = now;
      end

      if (end_recorded) begin
        if (closes_hi > end_lo) running_lo = 1'b0;
        if (closes_lo > end_hi) running_hi = 1'b0;
      end
    endfunction

    function void end_cycle();
      l0c_word keep[$];
      if (core_in_reset) return;
      if (restart_state == RESTART_AT_ONCE && now > restart_from + RESTART_REACH) begin
        restart_state = RESTART_NONE;
        running_lo = 1'b1;
      end
      track_closes();
      foreach (undecided[i]) begin
        l0c_word word;
        word = undecided[i];
        if (word.status == WORD_PENDING && word.decided_hi >= 0 && now >= word.decided_hi + DECIDE_LAG) classify(word);
        if (word.status == WORD_PENDING) keep.push_back(word);
      end
      undecided = keep;
    endfunction

    // link output

    function void link_word(logic [63:0] data);
      l0c_frame record;
      case (data[63:62])
        LINK_HEADER: begin
          if (in_packet) error("header inside a packet");
          packet.delete();
          packet.push_back(data);
          in_packet = 1'b1;
          header(data);
        end
        LINK_PAIR, LINK_SINGLE: begin
          if (!in_packet) begin
            error($sformatf("primitive word 0x%016h outside a packet", data));
            return;
          end
          if (packet.size() > 1 && packet[packet.size() - 1][63:62] == LINK_SINGLE)
            error("a single primitive word is not the last of its packet");
          packet.push_back(data);
          record = current_frame();
          record.last_word_time = now;
          if (record.first_word_time < 0) record.first_word_time = now;
        end
        default: begin
          if (!in_packet) begin
            error($sformatf("trailer 0x%016h outside a packet", data));
            return;
          end
          packet.push_back(data);
          trailer();
          in_packet = 1'b0;
        end
      endcase
    endfunction

    function l0c_frame current_frame();
      return get_frame(out_epoch, out_seq);
    endfunction

    function void advance_output();
      while (out_epoch < epoch && epoch_final.exists(out_epoch) && out_seq >= epoch_final[out_epoch]) begin
        out_epoch++;
        out_seq = 0;
      end
    endfunction

    function void header(logic [63:0] data);
      l0c_frame record;
      advance_output();
      if (out_epoch == epoch && out_seq >= closes_hi)
        error($sformatf("frame %0d left on the link before any rule could close it", out_seq));
      record = current_frame();
      record.header_time = now;
      record.mask = data[56:41];
      note($sformatf("header frame %0d sequence %0d mask 0x%04h, expected sequence %0d of epoch %0d", data[61:57],
                     data[40:25], data[56:41], out_seq, out_epoch));
      if (data[61:57] !== 5'(out_seq))
        error($sformatf("header frame number %0d, expected %0d", data[61:57], out_seq % 32));
      if (data[40:25] !== 16'(out_seq))
        error($sformatf("header candidates number %0d, expected %0d", data[40:25], out_seq));
      if (data[24:0] !== '0) error($sformatf("header 0x%016h has bits set below the candidates number", data));

      // a header proves that its frame and every earlier one have closed
      if (out_epoch == epoch) begin
        for (int s = closes_hi; s <= out_seq; s++) begin
          l0c_frame early;
          early = get_frame(epoch, s);
          if (early.close_lo < 0) early.close_lo = now;
        end
        if (closes_hi < out_seq + 1) closes_hi = out_seq + 1;
        for (int s = closes_lo; s <= out_seq; s++) begin
          l0c_frame closed;
          closed = get_frame(epoch, s);
          if (closed.close_hi < 0) closed.close_hi = now;
        end
        if (closes_lo < out_seq + 1) closes_lo = out_seq + 1;
      end
      if (record.close_lo < 0) record.close_lo = now;
      if (record.close_hi < 0) record.close_hi = now;
    endfunction

    function void trailer();
      l0c_frame record;
      logic [63:0] tail;
      logic [30:0] observed[$];
      logic [31:0] crc;
      record = current_frame();
      tail = packet[packet.size() - 1];
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < packet.size() - 1; i++) crc = crc32_step(crc, packet[i]);
      crc = ~crc;
      for (int i = 1; i < packet.size() - 1; i++) begin
        observed.push_back(packet[i][61:31]);
        if (packet[i][63:62] == LINK_PAIR) observed.push_back(packet[i][30:0]);
        else if (packet[i][30:0] !== '0) error($sformatf("single word 0x%016h has a second half", packet[i]));
      end
      if (tail[61:48] !== '0) error($sformatf("trailer 0x%016h has bits set above the count", tail));
      if (int'(tail[47:32]) != observed.size())
        error($sformatf("frame %0d trailer counts %0d primitives, the packet holds %0d", record.seq, tail[47:32],
                        observed.size()));
      if (tail[31:0] !== crc)
        error($sformatf("frame %0d CRC 0x%08h, expected 0x%08h", record.seq, tail[31:0], crc));
      record.primitives = observed.size();
      judge_frame(record, observed);
      record.done = 1'b1;
      finished.push_back(record);
      frames_closed++;
      for (int b = 0; b < BOARDS; b++) if (record.mask[b]) missed[b]++;
      if (record.mask != 16'd0) timeouts_lo++;
      if (record.mask != 16'd0 || (record.deadline_seen >= 0 && record.deadline_seen <= record.header_time)) timeouts_hi++;
      if (out_epoch == epoch) trailers++;
      out_seq++;
      advance_output();
    endfunction

    // the output decides, within the prefix rule, which words racing a close were stored
    function void judge_frame(l0c_frame record, logic [30:0] observed[$]);
      setting_t configs[$];
      int racing[BOARDS];
      int low[BOARDS];
      int high[BOARDS];
      int chosen[BOARDS];
      int match_lo[BOARDS];
      int match_hi[BOARDS];
      longint drop_lo;
      longint drop_hi;
      int match_count;
      longint combos;
      int max_overlap;
      bit any_filter;
      logic [30:0] candidates[$];
      logic [30:0] board_seen[$];
      logic [30:0] stored[$];
      logic [30:0] merged[$];
      logic [30:0] kept[$];
      logic [30:0] first_guess[$];
      int certain_count;
      int pointer;
      int last_match;
      int dropped;
      bit ok;

      // settle every word of this frame
      foreach (record.words[i]) begin
        l0c_word word;
        word = record.words[i];
        if (word.status == WORD_PENDING) begin
          classify(word);
          if (word.status == WORD_PENDING) word.status = WORD_AMBIGUOUS;
        end
        if (word.end_marker() && word.accepted > record.last_mark && word.status != WORD_LATE) record.last_mark = word.accepted;
      end

      settings_between(record.close_lo - CONFIG_REACH, now, configs);
      max_overlap = 0;
      any_filter = 1'b0;
      foreach (configs[i]) begin
        if (configs[i].enable) begin
          any_filter = 1'b1;
          if (configs[i].overlap > max_overlap) max_overlap = configs[i].overlap;
        end
      end

      check_mask(record);

      // feasible count of racing primitives per board
      combos = 1;
      for (int b = 0; b < BOARDS; b++) begin
        candidates.delete();
        board_seen.delete();
        certain_count = 0;
        racing[b] = 0;
        foreach (record.words[i]) begin
          if (record.words[i].board != b || record.words[i].marker()) continue;
          if (record.words[i].status == WORD_STORED) begin
            candidates.push_back(link_primitive(b, record.words[i].data));
            certain_count++;
          end
        end
        foreach (record.words[i]) begin
          if (record.words[i].board != b || record.words[i].marker()) continue;
          if (record.words[i].status == WORD_AMBIGUOUS) begin
            candidates.push_back(link_primitive(b, record.words[i].data));
            racing[b]++;
          end
        end
        foreach (observed[i]) if (primitive_board(observed[i]) == b) board_seen.push_back(observed[i]);
        pointer = 0;
        last_match = -1;
        ok = 1'b1;
        foreach (board_seen[i]) begin
          while (pointer < candidates.size() && candidates[pointer] !== board_seen[i]) pointer++;
          if (pointer >= candidates.size()) ok = 1'b0;
          else begin
            last_match = pointer;
            pointer++;
          end
        end
        low[b] = (last_match >= certain_count) ? last_match - certain_count + 1 : 0;
        if (!ok) low[b] = racing[b];
        high[b] = low[b];
        if (any_filter) begin
          while (high[b] < racing[b] && duplicate_candidate(candidates[certain_count + high[b]], max_overlap)) high[b]++;
        end
        if (record.mask[b] == 1'b0 && record.end_word[b] != null) begin
          low[b] = racing[b];
          high[b] = racing[b];
        end
        combos = combos * (high[b] - low[b] + 1);
      end
      if (combos > MAX_CHOICES) begin
        error($sformatf("frame %0d: %0d ways to explain the racing words, too many to try", record.seq, combos));
        for (int b = 0; b < BOARDS; b++) high[b] = low[b];
      end

      // try each choice against each setting in force during the drain
      match_count = 0;
      drop_lo = 0;
      drop_hi = 0;
      for (int b = 0; b < BOARDS; b++) chosen[b] = low[b];
      forever begin
        stored.delete();
        begin
          int taken[BOARDS];
          for (int b = 0; b < BOARDS; b++) taken[b] = 0;
          foreach (record.words[i]) begin
            l0c_word word;
            word = record.words[i];
            if (word.marker()) continue;
            if (word.status == WORD_STORED) stored.push_back(link_primitive(word.board, word.data));
            else if (word.status == WORD_AMBIGUOUS) begin
              if (taken[word.board] < chosen[word.board]) stored.push_back(link_primitive(word.board, word.data));
              taken[word.board]++;
            end
          end
        end
        merge_boards(stored, merged);
        foreach (configs[k]) begin
          dropped = run_filter(merged, configs[k].enable, configs[k].window, configs[k].overlap, kept);
          if (match_count == 0 && first_guess.size() == 0) first_guess = kept;
          if (same_list(kept, observed)) begin
            if (match_count == 0) begin
              for (int b = 0; b < BOARDS; b++) begin
                match_lo[b] = chosen[b];
                match_hi[b] = chosen[b];
              end
              drop_lo = dropped;
              drop_hi = dropped;
            end else begin
              for (int b = 0; b < BOARDS; b++) begin
                if (chosen[b] < match_lo[b]) match_lo[b] = chosen[b];
                if (chosen[b] > match_hi[b]) match_hi[b] = chosen[b];
              end
              if (dropped < drop_lo) drop_lo = dropped;
              if (dropped > drop_hi) drop_hi = dropped;
            end
            match_count++;
          end
        end
        begin
          int b;
          b = 0;
          while (b < BOARDS && chosen[b] == high[b]) begin
            chosen[b] = low[b];
            b++;
          end
          if (b == BOARDS) break;
          chosen[b]++;
        end
      end

      if (match_count == 0) begin
        error($sformatf("frame %0d (epoch %0d) content differs from the model", record.seq, record.epoch));
        show_difference(first_guess, observed);
        for (int b = 0; b < BOARDS; b++) begin
          match_lo[b] = low[b];
          match_hi[b] = high[b];
        end
      end

      // counters for the racing words
      dropped_lo += drop_lo;
      dropped_hi += drop_hi;
      for (int b = 0; b < BOARDS; b++) begin
        int preceding;
        preceding = 0;
        stored_lo[b] += match_lo[b];
        stored_hi[b] += match_hi[b];
        late_lo[b] += racing[b] - match_hi[b];
        late_hi[b] += racing[b] - match_lo[b];
        foreach (record.words[i]) begin
          l0c_word word;
          word = record.words[i];
          if (word.board != b || word.status != WORD_AMBIGUOUS) continue;
          if (record.mask[b]) judged_words++;
          if (!word.marker()) begin
            preceding++;
            continue;
          end
          if (word.end_marker() && record.end_word[b] == word && record.mask[b] == 1'b0) continue;
          if (preceding > match_hi[b]) begin
            late_lo[b]++;
            late_hi[b]++;
          end else if (preceding >= match_lo[b]) begin
            late_hi[b]++;
          end
        end
      end
    endfunction

    function bit same_list(logic [30:0] a[$], logic [30:0] b[$]);
      if (a.size() != b.size()) return 1'b0;
      foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
      return 1'b1;
    endfunction

    function void show_difference(logic [30:0] expected[$], logic [30:0] observed[$]);
      int shown;
      int longest;
      shown = 0;
      longest = (expected.size() > observed.size()) ? expected.size() : observed.size();
      $display("  expected %0d primitives, seen %0d", expected.size(), observed.size());
      for (int i = 0; i < longest && shown < 8; i++) begin
        string expected_text;
        string observed_text;
        expected_text = (i < expected.size()) ? primitive_text(expected[i]) : "none";
        observed_text = (i < observed.size()) ? primitive_text(observed[i]) : "none";
        if (i >= expected.size() || i >= observed.size() || expected[i] !== observed[i]) begin
          $display("  at %0d expected %s, seen %s", i, expected_text, observed_text);
          shown++;
        end
      end
    endfunction

    function void check_mask(l0c_frame record);
      for (int b = 0; b < BOARDS; b++) begin
        l0c_word marker_word;
        bit must_clear;
        bit must_set;
        marker_word = record.end_word[b];
        must_clear = 1'b0;
        must_set = 1'b1;
        if (marker_word != null) begin
          must_clear = marker_word.status == WORD_STORED && marker_word.decided_hi >= 0 && marker_word.decided_hi + MARK_REACH < record.close_lo;
          must_set = marker_word.status == WORD_LATE || (record.close_hi >= 0 && marker_word.accepted > record.close_hi + MARK_REACH);
        end
        if (must_clear && record.mask[b])
          error($sformatf("frame %0d marks board %0d missing, but its end marker was taken at cycle %0d", record.seq,
                          b, marker_word.accepted));
        if (must_set && !record.mask[b])
          error($sformatf("frame %0d shows board %0d complete without a timely end marker", record.seq, b));
      end
    endfunction

    // quiet when every close that can happen has happened and has left on the link
    function bit quiet();
      advance_output();
      if (in_packet || restart_state != RESTART_NONE) return 1'b0;
      if (closes_lo != closes_hi || trailers != closes_hi) return 1'b0;
      if (out_epoch != epoch) return 1'b0;
      return 1'b1;
    endfunction
  endclass

endpackage
