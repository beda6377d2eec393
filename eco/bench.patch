diff -ru a/tb/l0c_tb_pkg.sv b/tb/l0c_tb_pkg.sv
--- a/tb/l0c_tb_pkg.sv
+++ b/tb/l0c_tb_pkg.sv
@@ -4,6 +4,7 @@
     logic [31:0] data;
     int gap;
     longint not_before;
+    bit bad;
   } tdc_item_t;
 
   // the bench draws its own numbers so that a run does not depend on the simulator's generator
@@ -56,14 +57,23 @@
     return {channel_bits, rising, number, key_bits, width_bits};
   endfunction
 
-  function automatic tdc_item_t item(logic [31:0] data, int gap = 0, longint not_before = 0);
+  function automatic tdc_item_t item(logic [31:0] data, int gap = 0, longint not_before = 0,
+                                     bit bad = 1'b0);
     tdc_item_t entry;
     entry.data = data;
     entry.gap = gap;
     entry.not_before = not_before;
+    entry.bad = bad;
     return entry;
   endfunction
 
+  // bit 6 is odd parity over the word, or even parity for a bad word
+  function automatic logic [31:0] with_parity(logic [31:0] word, bit bad);
+    word[6] = 1'b0;
+    word[6] = ~(^word) ^ bad;
+    return word;
+  endfunction
+
   // one board's frame: open marker, hits in key order, end marker
   class l0c_frame_maker;
     l0c_random rng;
diff -ru a/tb/l0c_tb.sv b/tb/l0c_tb.sv
--- a/tb/l0c_tb.sv
+++ b/tb/l0c_tb.sv
@@ -215,7 +215,7 @@
       if (!tdc_valid[b] && board_queue[b].size() > 0) begin
         if (idle_count[b] >= board_queue[b][0].gap && cycle >= board_queue[b][0].not_before) begin
           tdc_valid[b] = 1'b1;
-          tdc_data[32*b+:32] = board_queue[b][0].data;
+          tdc_data[32*b+:32] = with_parity(board_queue[b][0].data, board_queue[b][0].bad);
         end else begin
           idle_count[b]++;
         end
@@ -1334,6 +1334,115 @@
     check_counters();
   endtask
 
+  // parity: bad words between good ones on every board, on data words and both markers
+  task automatic run_parity();
+    tdc_item_t items[$];
+    logic [11:0] parity_address;
+    l0c_frame record;
+    bit seen;
+    longint held_before;
+    longint start;
+    parity_address = ADDR_BOARD + 12'(64 * 9 + 12);
+
+    maker.gap_max = 2;
+    for (int f = 3; f < 6; f++) begin
+      for (int b = 0; b < BOARDS; b++) begin
+        maker.frame(f, rng.range(2, 6), items);
+        if (f == 4 && b == 5) begin
+          // its only open marker: the frame is still stored
+          items[0].bad = 1'b1;
+        end else begin
+          case ((b + f) % 3)
+            0: items.insert(0, item(items[0].data, 0, 0, 1'b1));
+            1: items.insert(items.size() - 1, item(items[items.size() - 1].data, 1, 0, 1'b1));
+            default: items.insert(2, item(items[1].data, 0, 0, 1'b1));
+          endcase
+        end
+        items.insert(1, item(hit(rng.range(16, 111), 1'b1, f, rng.range(0, 4095), 3), 0, 0, 1'b1));
+        if (f == 5 && b % 4 == 2) items.insert(1, item(hit(40, 1'b0, 0, 100, 9), 0, 0, 1'b1));
+        push(b, items);
+      end
+    end
+    wait_quiet();
+    check_counters();
+
+    // a bad word on every board in the cycle of a burst start, and board 7's only end marker
+    // of frame 1 bad, so that the frame closes at its deadline
+    axil_write(ADDR_TIMEOUT, 64);
+    for (int b = 0; b < BOARDS; b++)
+      board_queue[b].push_back(item(hit(50, 1'b1, 0, 10, 5), 0, cycle + 1, 1'b1));
+    begin_burst();
+    maker.gap_max = 1;
+    for (int s = 0; s < 3; s++) begin
+      wait_timer(s * FRAME_TICKS + 100);
+      for (int b = 0; b < BOARDS; b++) begin
+        maker.frame(s, 4, items);
+        if (s == 1 && b == 7) items[items.size() - 1].bad = 1'b1;
+        if (s == 2) items.insert(2, item(items[1].data, 0, 0, 1'b1));
+        push(b, items);
+      end
+    end
+    wait_timer(2 * FRAME_TICKS + 200);
+    finish_burst();
+    wait_quiet();
+    check_counters();
+    seen = 1'b0;
+    foreach (model.finished[i]) begin
+      record = model.finished[i];
+      if (record.epoch == model.epoch && record.seq == 1) begin
+        seen = 1'b1;
+        if (record.mask != 16'h0080)
+          bench_error($sformatf("frame 1 closed with mask 0x%04h, expected board 7 missing", record.mask));
+      end
+    end
+    if (!seen) bench_error("frame 1 of the burst did not leave on the link");
+
+    // board 9 alone takes PARITY past 65,535, and bad words never lower tdc_ready
+    held_before = model.held_hi[9];
+    for (int i = 0; i < 65540; i++)
+      board_queue[9].push_back(item(hit(20 + i % 80, 1'b0, 6, i % 4096, 7), 0, 0, 1'b1));
+    start = cycle;
+    while ((tdc_valid[9] || board_queue[9].size() > 0) && cycle - start < 70000) @(sampled);
+    if (model.held_hi[9] != held_before)
+      bench_error($sformatf("board 9 was held %0d cycles while it sent bad words", model.held_hi[9] - held_before));
+    wait_board(9);
+    wait_cycles(20);
+    check_counters();
+
+    // reg_rst_n alone keeps the count, and a read in the first cycle after it ends sees it
+    reg_reset_request = 1'b1;
+    wait_cycles(20);
+    reg_reset_request = 1'b0;
+    model.settled = 1'b1;
+    read_register(parity_address);
+    model.settled = 1'b0;
+
+    // cleared by CTRL bit 1, then counting again
+    axil_write(ADDR_CTRL, 32'h0000_0003);
+    model.settled = 1'b1;
+    read_register(parity_address);
+    model.settled = 1'b0;
+    for (int i = 0; i < 3; i++) board_queue[9].push_back(item(hit(30, 1'b1, 6, 50, 7), 0, 0, 1'b1));
+    wait_board(9);
+    wait_cycles(20);
+    model.settled = 1'b1;
+    read_register(parity_address);
+    model.settled = 1'b0;
+
+    // rst_n alone clears it, and a read in the first cycle after it ends sees no count
+    core_reset_request = 1'b1;
+    wait_cycles(20);
+    core_reset_request = 1'b0;
+    model.settled = 1'b1;
+    read_register(parity_address);
+    wait_cycles(30);
+    read_register(parity_address);
+    model.settled = 1'b0;
+    send_all(0, 3);
+    wait_quiet();
+    check_counters();
+  endtask
+
   task automatic run_random();
     tdc_item_t items[$];
     logic [19:0] previous[$];
@@ -1462,7 +1571,7 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
-    cycle_limit = 60000;
+    cycle_limit = $test$plusargs("parity") ? 150000 : 60000;
     model = new();
     if ($test$plusargs("verbose")) model.verbose = 1;
     rng = new(longint'(seed));
@@ -1476,7 +1585,10 @@
 
     apply_reset();
     case (test_name)
-      "smoke": run_smoke();
+      "smoke": begin
+        run_smoke();
+        if ($test$plusargs("parity")) run_parity();
+      end
       "workload": run_workload();
       "latency": run_latency();
       "timeout": run_timeout();
diff -ru a/tb/l0c_quad_tb.sv b/tb/l0c_quad_tb.sv
--- a/tb/l0c_quad_tb.sv
+++ b/tb/l0c_quad_tb.sv
@@ -108,6 +108,7 @@
   longint      stored[4];
   longint      late[4];
   longint      held[4];
+  longint      parity[4];
   longint      answer_due[$];
   logic [5:0]  answer_addr[$];
   logic [31:0] answer_value[$];
@@ -189,6 +190,7 @@
       4'd0: return 32'(stored[b]);
       4'd1: return (late[b] > 65535) ? 32'd65535 : 32'(late[b]);
       4'd2: return 32'(held[b]);
+      4'd3: return (parity[b] > 65535) ? 32'd65535 : 32'(parity[b]);
       default: return 32'd0;
     endcase
   endfunction
@@ -241,6 +243,7 @@
         stored[b] = 0;
         late[b] = 0;
         held[b] = 0;
+        parity[b] = 0;
       end
     if (answer_due.size() > 0 && answer_due[0] == cycle) begin
       if (csr_rd_ack !== 1'b1) fail($sformatf("no csr_rd_ack three cycles after the read of %0d", answer_addr[0]));
@@ -291,10 +294,11 @@
     logic [31:0] word;
     for (int i = 0; i < count; i++) keys.push_back(rng.range(0, 4095));
     keys.sort();
-    board_queue[board].push_back(open_marker(frame, 19'(rng.next())));
+    board_queue[board].push_back(with_parity(open_marker(frame, 19'(rng.next())), 1'b0));
     if (!counted) late[board]++;
     foreach (keys[i]) begin
       word = hit(rng.range(0, 126), rng.range(0, 1), frame, keys[i], rng.range(0, 127));
+      word = with_parity(word, 1'b0);
       board_queue[board].push_back(word);
       if (counted) begin
         sent[frame][board].push_back({2'(board), word[31:24], word[18:0]});
@@ -303,7 +307,7 @@
         late[board]++;
       end
     end
-    board_queue[board].push_back(end_marker(frame, 19'(rng.next())));
+    board_queue[board].push_back(with_parity(end_marker(frame, 19'(rng.next())), 1'b0));
     if (!counted) late[board]++;
   endtask
 
@@ -397,6 +401,11 @@
       for (int b = 0; b < 4; b++) send_frame(b, f, rng.range(0, 8));
     wait_quiet();
     for (int b = 0; b < 4; b++) send_frame(b, 2, b + 1, 1'b0);
+    for (int b = 0; b < 4; b++)
+      for (int i = 0; i <= b; i++) begin
+        board_queue[b].push_back(with_parity(hit(20, 1'b0, 6, 100 * i, 5), 1'b1));
+        parity[b]++;
+      end
     wait_quiet();
     read_all();
     read_request = 1'b1;
@@ -444,6 +453,7 @@
       stored[b] = 0;
       late[b] = 0;
       held[b] = 0;
+      parity[b] = 0;
     end
     if (!$value$plusargs("test=%s", test_name)) test_name = "drain";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -54,7 +54,7 @@
     ],
     "inc": [],
     "plusargs": [
-      "+test=smoke",
+      "+test=smoke +parity",
       "+test=workload",
       "+test=latency",
       "+test=timeout",
diff -ru a/designs/l0c_quad.json b/designs/l0c_quad.json
--- a/designs/l0c_quad.json
+++ b/designs/l0c_quad.json
@@ -44,7 +44,7 @@
     "inc": [],
     "instance": "dut.u_quad0",
     "plusargs": [
-      "+test=smoke",
+      "+test=smoke +parity",
       "+test=workload",
       "+test=latency",
       "+test=timeout",
