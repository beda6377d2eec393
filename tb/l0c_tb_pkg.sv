package l0c_tb_pkg;

  typedef struct {
    logic [31:0] data;
    int gap;
    longint not_before;
  } tdc_item_t;

  // the bench draws its own numbers so that a run does not depend on the simulator's generator
  class l0c_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  function automatic logic [31:0] open_marker(int frame, logic [18:0] filler);
    logic [4:0] number;
    number = frame[4:0];
    return {7'd127, 1'b0, number, filler};
  endfunction

  function automatic logic [31:0] end_marker(int frame, logic [18:0] filler);
    logic [4:0] number;
    number = frame[4:0];
    return {7'd127, 1'b1, number, filler};
  endfunction

  function automatic logic [31:0] hit(int channel, bit rising, int frame, int key, int width);
    logic [6:0] channel_bits;
    logic [4:0] number;
    logic [11:0] key_bits;
    logic [6:0] width_bits;
    channel_bits = channel[6:0];
    number = frame[4:0];
    key_bits = key[11:0];
    width_bits = width[6:0];
    return {channel_bits, rising, number, key_bits, width_bits};
  endfunction

  function automatic tdc_item_t item(logic [31:0] data, int gap = 0, longint not_before = 0);
    tdc_item_t entry;
    entry.data = data;
    entry.gap = gap;
    entry.not_before = not_before;
    return entry;
  endfunction

  // one board's frame: open marker, hits in key order, end marker
  class l0c_frame_maker;
    l0c_random rng;
    int channel_low;
    int channel_high;
    int key_low;
    int key_high;
    int gap_max;

    function new(l0c_random rng);
      this.rng = rng;
      channel_low = 16;
      channel_high = 111;
      key_low = 0;
      key_high = 4095;
      gap_max = 0;
    endfunction

    function int gap();
      return (gap_max > 0) ? rng.range(0, gap_max) : 0;
    endfunction

    function void keys(int count, ref int sorted[$]);
      sorted.delete();
      for (int i = 0; i < count; i++) sorted.push_back(rng.range(key_low, key_high));
      sorted.sort();
    endfunction

    function void hits(int frame, int count, ref tdc_item_t items[$]);
      int sorted[$];
      keys(count, sorted);
      foreach (sorted[i])
        items.push_back(item(hit(rng.range(channel_low, channel_high), rng.range(0, 1), frame, sorted[i],
                                 rng.range(0, 127)), gap()));
    endfunction

    function void frame(int frame, int count, ref tdc_item_t items[$], input bit with_end = 1'b1);
      items.push_back(item(open_marker(frame, 19'(rng.next())), gap()));
      hits(frame, count, items);
      if (with_end) items.push_back(item(end_marker(frame, 19'(rng.next())), gap()));
    endfunction
  endclass

endpackage
