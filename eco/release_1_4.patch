# ---------------------------------------------------------------
# release_1_4.patch : RTL change of release 1.4, erratum E1
# ---------------------------------------------------------------
# Applied in reverse to rtl/, it gives the RTL of release 1.3.

--- a/rtl/frame_reader.sv
+++ b/rtl/frame_reader.sv
@@ -19,7 +19,7 @@ module frame_reader #(
     input  logic [5:0]          selected_vcid,
     input  logic [23:0]         selected_count,
 
-    output logic                frame_valid,
+    output logic                offer_valid,
     input  logic                frame_ready,
     output logic                frame_idle,
     output logic                header_shift,
@@ -47,6 +47,7 @@ module frame_reader #(
     } state_t;
 
     state_t      state;
+    logic        frame_valid;
     logic [2:0]  block;
     logic [6:0]  offset;
     logic [6:0]  words_left;
@@ -71,7 +72,6 @@ module frame_reader #(
     // ============================================================
     // Round-robin channel choice
     // ============================================================
-    logic [VC_COUNT-1:0] ready_q;
     logic [VC_COUNT-1:0] ready_after;
     logic [3:0]          last_vc;
     logic [3:0]          choice;
@@ -80,19 +80,11 @@ module frame_reader #(
     logic                any_ready;
     logic                any_after;
 
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            ready_q <= '0;
-        end else begin
-            ready_q <= vc_ready;
-        end
-    end
-
     always_comb begin
         for (int v = 0; v < VC_COUNT; v++) begin
-            ready_after[v] = ready_q[v] & (4'(v) > last_vc);
+            ready_after[v] = vc_ready[v] & (4'(v) > last_vc);
         end
-        any_ready   = |ready_q;
+        any_ready   = |vc_ready;
         any_after   = |ready_after;
         first_after = '0;
         first_any   = '0;
@@ -100,7 +92,7 @@ module frame_reader #(
             if (ready_after[v]) begin
                 first_after = 4'(v);
             end
-            if (ready_q[v]) begin
+            if (vc_ready[v]) begin
                 first_any = 4'(v);
             end
         end
@@ -128,9 +120,11 @@ module frame_reader #(
     // ============================================================
     // Frame sequence
     // ============================================================
-    // An idle header still waiting for the builder is withdrawn when a
-    // channel fills, so no idle frame goes out while a full block is
-    // queued. frame_valid falls without a transfer only in that case.
+    // An idle header still waiting for the builder is withdrawn in the
+    // cycle in which a channel fills, so no idle frame goes out while a
+    // full block is queued. The offer falls without a transfer only then.
+    assign offer_valid = frame_valid & ~(frame_idle & any_ready);
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             state        <= CHOOSE;
@@ -166,13 +160,13 @@ module frame_reader #(
                 end
 
                 IDLE_OFFER: begin
-                    if (frame_ready) begin
-                        frame_valid <= 1'b0;
-                        state       <= CHOOSE;
-                    end else if (any_ready) begin
+                    if (any_ready) begin
                         frame_valid <= 1'b0;
                         take_valid  <= 1'b1;
                         state       <= TAKE;
+                    end else if (frame_ready) begin
+                        frame_valid <= 1'b0;
+                        state       <= CHOOSE;
                     end
                 end
 
@@ -222,8 +216,7 @@ module frame_reader #(
     // The gates also open while rst_n is low. In simulation a flop whose
     // reset is already low at power-up takes its reset value only on a
     // clock edge.
-    assign choice_load   = ~rst_n | (~stream_flush & any_ready
-                                     & ((state == CHOOSE) | ((state == IDLE_OFFER) & ~frame_ready)));
+    assign choice_load   = ~rst_n | (~stream_flush & any_ready & ((state == CHOOSE) | (state == IDLE_OFFER)));
     assign block_load    = ~rst_n | (~stream_flush & (state == TAKE));
     assign header_load   = ~rst_n | (~stream_flush & ((state == TAKE) | (state == HEADER)));
     assign position_load = ~rst_n | (~stream_flush & (((state == OFFER) & frame_ready) | granted));
--- a/rtl/ogallala_pbm.sv
+++ b/rtl/ogallala_pbm.sv
@@ -609,7 +609,7 @@ module ogallala_pbm #(
             .selected_words (selected_words),
             .selected_vcid  (selected_vcid),
             .selected_count (selected_count),
-            .frame_valid    (frame_valid[s]),
+            .offer_valid    (frame_valid[s]),
             .frame_ready    (frame_ready[s]),
             .frame_idle     (frame_idle[s]),
             .header_shift   (header_shift[s]),
