diff -ru a/rtl/l0c_input_check.sv b/rtl/l0c_input_check.sv
--- a/rtl/l0c_input_check.sv
+++ b/rtl/l0c_input_check.sv
@@ -25,7 +25,8 @@
 
   output logic        stored_event,
   output logic        late_event,
-  output logic        held_event
+  output logic        held_event,
+  output logic        parity_event
 );
 
   // port register and one skid entry behind it
@@ -41,8 +42,11 @@
 
   logic        port_take;
   logic        port_marker;
+  logic        port_odd;
 
-  assign port_take   = tdc_valid & ready_q;
+  // a word with even parity completes its transfer but never enters the entries
+  assign port_odd    = ^tdc_data;
+  assign port_take   = tdc_valid & ready_q & port_odd;
   assign port_marker = &tdc_data[31:25];
 
   // board frame and lag
@@ -183,12 +187,14 @@
       stored_event <= 1'b0;
       late_event   <= 1'b0;
       held_event   <= 1'b0;
+      parity_event <= 1'b0;
     end else begin
       mark_valid   <= marker_accept & head_data[24];
       mark_frame   <= frame;
       stored_event <= word_store;
       late_event   <= drop;
       held_event   <= tdc_valid & ~ready_q;
+      parity_event <= tdc_valid & ready_q & ~port_odd;
     end
   end
 
diff -ru a/rtl/l0c_quad.sv b/rtl/l0c_quad.sv
--- a/rtl/l0c_quad.sv
+++ b/rtl/l0c_quad.sv
@@ -78,6 +78,7 @@
   logic [3:0]  stored_event;
   logic [3:0]  late_event;
   logic [3:0]  held_event;
+  logic [3:0]  parity_event;
 
   for (genvar b = 0; b < 4; b++) begin : g_board
     logic [4:0]  word_frame;
@@ -115,7 +116,8 @@
       .mark_frame    (mark_frame[5*b +: 5]),
       .stored_event  (stored_event[b]),
       .late_event    (late_event[b]),
-      .held_event    (held_event[b])
+      .held_event    (held_event[b]),
+      .parity_event  (parity_event[b])
     );
 
     l0c_page_manager #(
@@ -252,6 +254,7 @@
     .stored_event (stored_event),
     .late_event   (late_event),
     .held_event   (held_event),
+    .parity_event (parity_event),
     .csr_rd_valid (csr_rd_valid),
     .csr_rd_addr  (csr_rd_addr),
     .csr_clear    (csr_clear),
diff -ru a/rtl/l0c_quad_csr.sv b/rtl/l0c_quad_csr.sv
--- a/rtl/l0c_quad_csr.sv
+++ b/rtl/l0c_quad_csr.sv
@@ -6,6 +6,7 @@
   input  logic [3:0]  stored_event,
   input  logic [3:0]  late_event,
   input  logic [3:0]  held_event,
+  input  logic [3:0]  parity_event,
 
   input  logic        csr_rd_valid,
   input  logic [5:0]  csr_rd_addr,
@@ -41,6 +42,7 @@
   logic [15:0] held_low     [4];
   logic [15:0] held_high    [4];
   logic [3:0]  held_carry;
+  logic [15:0] parity_count [4];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -51,6 +53,7 @@
       held_low     <= '{default: '0};
       held_high    <= '{default: '0};
       held_carry   <= '0;
+      parity_count <= '{default: '0};
     end else begin
       for (int b = 0; b < 4; b++) begin
         if (clear) begin
@@ -61,6 +64,7 @@
           held_low[b]     <= '0;
           held_high[b]    <= '0;
           held_carry[b]   <= 1'b0;
+          parity_count[b] <= '0;
         end else begin
           stored_carry[b] <= stored_event[b] & (&stored_low[b]);
           held_carry[b]   <= held_event[b] & (&held_low[b]);
@@ -79,6 +83,9 @@
           if (held_carry[b]) begin
             held_high[b] <= held_high[b] + 16'd1;
           end
+          if (parity_event[b] & ~(&parity_count[b])) begin
+            parity_count[b] <= parity_count[b] + 16'd1;
+          end
         end
       end
     end
@@ -107,6 +114,9 @@
         selected_carry = held_carry[request_addr[5:4]];
         selected_low   = held_low[request_addr[5:4]];
       end
+      4'd3: begin
+        selected_low   = parity_count[request_addr[5:4]];
+      end
       default: ;
     endcase
   end
