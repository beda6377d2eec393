diff -ru a/model/l0c_model_pkg.sv b/model/l0c_model_pkg.sv
--- a/model/l0c_model_pkg.sv
+++ b/model/l0c_model_pkg.sv
@@ -95,6 +95,11 @@
     return is_marker(word) && word[24];
   endfunction
 
+  // bit 6 makes the number of ones odd
+  function automatic bit parity_good(logic [31:0] word);
+    return ^word;
+  endfunction
+
   function automatic logic [30:0] link_primitive(int board, logic [31:0] word);
     logic [3:0] board_bits;
     board_bits = board[3:0];
@@ -331,6 +336,8 @@
     longint late_hi[BOARDS];
     longint held_lo[BOARDS];
     longint held_hi[BOARDS];
+    longint parity_lo[BOARDS];
+    longint parity_hi[BOARDS];
     longint missed[BOARDS];
     longint frames_closed;
     longint timeouts_lo;
@@ -578,6 +585,8 @@
         late_hi[b] = 0;
         held_lo[b] = 0;
         held_hi[b] = 0;
+        parity_lo[b] = 0;
+        parity_hi[b] = 0;
         missed[b] = 0;
       end
       frames_closed = 0;
@@ -678,7 +687,7 @@
         error($sformatf("read of 0x%03h answered OKAY while the core was in reset", request.addr));
         return;
       end
-      if (request.addr >= ADDR_BOARD && (int'(request.addr) / 4) % 16 >= 3 && data !== 32'd0)
+      if (request.addr >= ADDR_BOARD && (int'(request.addr) / 4) % 16 >= 4 && data !== 32'd0)
         error($sformatf("reserved register 0x%03h read 0x%08h", request.addr, data));
       if (settled) check_core_value(request.addr, data);
     endfunction
@@ -736,6 +745,12 @@
             low = held_lo[b];
             high = held_hi[b];
           end
+          3: begin
+            name = $sformatf("PARITY[%0d]", b);
+            low = saturate16(parity_lo[b]);
+            high = saturate16(parity_hi[b]);
+            mask = 32'h0000_FFFF;
+          end
           default: name = $sformatf("board %0d reserved register %0d", b, r);
         endcase
       end else begin
@@ -823,10 +838,17 @@
       l0c_word word;
       l0c_frame record;
       int frame;
-      if (restart_state == RESTART_AT_ONCE && now <= restart_from + RESTART_REACH)
-        error($sformatf("bench: board %0d sent a word while a burst restart was under way", board));
       if (restart_state == RESTART_DRAIN)
         error($sformatf("board %0d accepted a word while the ports should be held for a burst restart", board));
+
+      // a bad word is dropped at the port and counted, and is no successor of the word before it
+      if (!parity_good(data)) begin
+        parity_hi[board]++;
+        if (now > clear_edge + CONFIG_REACH) parity_lo[board]++;
+        return;
+      end
+      if (restart_state == RESTART_AT_ONCE && now <= restart_from + RESTART_REACH)
+        error($sformatf("bench: board %0d sent a word while a burst restart was under way", board));
       word = new(board, data, now);
       word.epoch = epoch;
       if (last_word[board] != null) begin
