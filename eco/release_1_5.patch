# ---------------------------------------------------------------
# release_1_5.patch : RTL change of release 1.5, service order and
# descriptor macro inputs
# ---------------------------------------------------------------
# Applied in reverse to rtl/, it gives the RTL of release 1.4.

--- a/rtl/descriptor_store.sv
+++ b/rtl/descriptor_store.sv
@@ -208,16 +208,58 @@ module descriptor_store #(
         end
     end
 
+    // ============================================================
+    // Macro input registers
+    // ============================================================
+    // Every macro input comes from a register without an asynchronous
+    // clear, so that a reset never changes one between clock edges. The
+    // reset clears the logic in front of them at different times, so an
+    // access taken at the edge after the reset falls may be a mix of old
+    // bits and zeros. The macro's enable is taken again on the falling
+    // edge with the synchronized reset, which has then reached it, and
+    // drops that access. An access taken before the reset is done whole.
+    logic        access_enable;
+    logic        macro_enable;
+    logic        macro_write;
+    logic [5:0]  macro_address;
+    logic [63:0] macro_wdata;
+    logic        gated_macro;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            access_enable <= 1'b0;
+        end else begin
+            access_enable <= sram_enable;
+        end
+    end
+
+    always_ff @(negedge clk) begin
+        macro_enable <= access_enable & rst_n;
+    end
+
+    clock_gate u_gate_macro (
+        .clk         (clk),
+        .enable      (sram_enable),
+        .test_enable (test_enable),
+        .gated_clk   (gated_macro)
+    );
+
+    always_ff @(posedge gated_macro) begin
+        macro_write   <= sram_write;
+        macro_address <= sram_address;
+        macro_wdata   <= sram_wdata;
+    end
+
     // ============================================================
     // Descriptor SRAM
     // ============================================================
     sram_64x64 u_sram (
         .clk     (clk),
-        .enable  (sram_enable),
-        .write   (sram_write),
-        .read    (~sram_write),
-        .address (sram_address),
-        .wdata   (sram_wdata),
+        .enable  (macro_enable),
+        .write   (macro_write),
+        .read    (~macro_write),
+        .address (macro_address),
+        .wdata   (macro_wdata),
         .rdata   (sram_rdata)
     );
 
@@ -233,6 +275,9 @@ module descriptor_store #(
     // Read returns
     // ============================================================
     logic controller_read_q;
+    logic controller_read_sram_q;
+    logic bus_read_macro_q;
+    logic bus_upper_macro_q;
     logic bus_read_sram_q;
     logic bus_read_data_q;
     logic bus_upper_sram_q;
@@ -240,8 +285,11 @@ module descriptor_store #(
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            controller_read_q <= 1'b0;
-            desc_rvalid       <= 1'b0;
+            controller_read_q      <= 1'b0;
+            controller_read_sram_q <= 1'b0;
+            desc_rvalid            <= 1'b0;
+            bus_read_macro_q   <= 1'b0;
+            bus_upper_macro_q  <= 1'b0;
             bus_read_sram_q   <= 1'b0;
             bus_read_data_q   <= 1'b0;
             bus_upper_sram_q  <= 1'b0;
@@ -250,13 +298,16 @@ module descriptor_store #(
             bus_rdata         <= '0;
             bus_error         <= 1'b0;
         end else begin
-            controller_read_q <= controller_access & ~desc_write;
-            desc_rvalid       <= controller_read_q;
+            controller_read_q      <= controller_access & ~desc_write;
+            controller_read_sram_q <= controller_read_q;
+            desc_rvalid            <= controller_read_sram_q;
 
-            bus_read_sram_q  <= bus_read_q;
-            bus_read_data_q  <= bus_read_sram_q;
-            bus_upper_sram_q <= bus_upper_q;
-            bus_upper_data_q <= bus_upper_sram_q;
+            bus_read_macro_q   <= bus_read_q;
+            bus_read_sram_q    <= bus_read_macro_q;
+            bus_read_data_q    <= bus_read_sram_q;
+            bus_upper_macro_q  <= bus_upper_q;
+            bus_upper_sram_q   <= bus_upper_macro_q;
+            bus_upper_data_q   <= bus_upper_sram_q;
 
             bus_done  <= bus_read_data_q | bus_commit_q | bus_stage_q | bus_refused_q;
             bus_error <= bus_refused_q;
--- a/rtl/playback_controller.sv
+++ b/rtl/playback_controller.sv
@@ -88,40 +88,54 @@ module playback_controller #(
     logic        tag_valid;
     logic        tag_serve;
     logic [5:0]  tag_index;
+    logic        read_valid;
+    logic        read_serve;
+    logic [5:0]  read_index;
     logic        return_serve;
     logic [5:0]  return_index;
     logic [63:0] writeback_data;
+    logic        eval_valid;
+    logic        reads_in_flight;
 
-    assign scan_reading = (state == SCAN) & active & (scan_issued != 7'd64);
+    // A pass starts only after the reads of a cleared pass have returned,
+    // because their results must not count in the new pass.
+    assign reads_in_flight = tag_valid | read_valid | desc_rvalid | eval_valid;
+    assign scan_reading    = (state == SCAN) & active & (scan_issued != 7'd64)
+                           & ~((scan_issued == 7'd0) & reads_in_flight);
 
     // The first write-back cycle is the issue step, in which the
     // write-back word is still being formed, so no access is asked.
     assign desc_request = scan_reading | (state == SERVE) | ((state == WRITEBACK) & ~issue_step);
     assign desc_write   = (state == WRITEBACK);
     assign desc_hold    = (state == SERVE);
-    assign desc_index   = (state == SCAN) ? scan_index : chosen_index;
     assign desc_wdata   = writeback_data;
+    assign desc_index   = (state == SCAN) ? scan_index : chosen_index;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             tag_valid    <= 1'b0;
             tag_serve    <= 1'b0;
             tag_index    <= '0;
+            read_valid   <= 1'b0;
+            read_serve   <= 1'b0;
+            read_index   <= '0;
             return_serve <= 1'b0;
             return_index <= '0;
         end else begin
             tag_valid    <= desc_accept & ~desc_write;
             tag_serve    <= desc_hold;
             tag_index    <= desc_index;
-            return_serve <= tag_serve;
-            return_index <= tag_index;
+            read_valid   <= tag_valid;
+            read_serve   <= tag_serve;
+            read_index   <= tag_index;
+            return_serve <= read_serve;
+            return_index <= read_index;
         end
     end
 
     // ============================================================
     // Evaluation register
     // ============================================================
-    logic        eval_valid;
     logic        eval_serve;
     logic [5:0]  eval_index;
     logic        eval_enable;
@@ -138,6 +152,7 @@ module playback_controller #(
     logic        eval_vc_enabled;
     logic        eval_owned;
     logic [5:0]  eval_owner;
+    logic        eligible;
     logic        servable;
     logic [18:0] remaining_next;
     logic [11:0] middle_next;
@@ -245,8 +260,12 @@ module playback_controller #(
         end
     end
 
-    assign servable = eval_valid & eval_enable & ~eval_paused & eval_nonzero & eval_free
+    // A pass records descriptors without looking at free blocks. The
+    // free-block condition is applied at the choice and again at the serve
+    // read, so that a block freed during a pass counts for every descriptor.
+    assign eligible = eval_valid & eval_enable & ~eval_paused & eval_nonzero
                     & eval_vc_enabled & (~eval_owned | (eval_owner == eval_index));
+    assign servable = eligible & eval_free;
 
     // ============================================================
     // Scan candidates
@@ -259,6 +278,7 @@ module playback_controller #(
     logic [3:0]      first_valid;
     logic [3:0][5:0] first_index;
     logic [3:0][5:0] candidate_index;
+    logic [3:0]      contender;
     logic [3:0]      winner;
     logic [5:0]      winner_index;
     logic            scan_finished;
@@ -266,13 +286,14 @@ module playback_controller #(
 
     always_comb begin
         winner_index = '0;
+        contender    = first_valid & stream_has_free;
         for (int s = 0; s < 4; s++) begin
             candidate_index[s] = after_valid[s] ? after_index[s] : first_index[s];
-            winner[s] = first_valid[s];
+            winner[s] = contender[s];
             for (int t = 0; t < 4; t++) begin
                 if (t != s) begin
                     winner[s] = winner[s]
-                              & (~first_valid[t]
+                              & (~contender[t]
                                  | (queued_blocks[s] < queued_blocks[t])
                                  | ((queued_blocks[s] == queued_blocks[t]) && (s < t)));
                 end
@@ -281,7 +302,7 @@ module playback_controller #(
         end
     end
 
-    assign scan_finished = (scan_issued == 7'd64) & ~tag_valid & ~desc_rvalid & ~eval_valid;
+    assign scan_finished = (scan_issued == 7'd64) & ~reads_in_flight;
     assign request_free  = ~req_valid & ~record_push;
 
     // ============================================================
@@ -304,35 +325,47 @@ module playback_controller #(
             // Unused state codes hold, as no edge leads to them
             /* verilator lint_off CASEINCOMPLETE */
             case (state)
+                // A pass is dropped while playback is off, so that it
+                // starts again from descriptor 0 on what stands then.
                 SCAN: begin
-                    if (scan_reading && desc_accept) begin
-                        scan_index  <= scan_index + 6'd1;
-                        scan_issued <= scan_issued + 7'd1;
-                    end
-                    if (servable && !eval_serve) begin
-                        if (!first_valid[eval_stream]) begin
-                            first_valid[eval_stream] <= 1'b1;
-                            first_index[eval_stream] <= eval_index;
+                    if (!active) begin
+                        scan_index  <= '0;
+                        scan_issued <= '0;
+                        after_valid <= '0;
+                        first_valid <= '0;
+                    end else begin
+                        if (scan_reading && desc_accept) begin
+                            scan_index  <= scan_index + 6'd1;
+                            scan_issued <= scan_issued + 7'd1;
                         end
-                        if (!after_valid[eval_stream] && eval_index > last_served[eval_stream]) begin
-                            after_valid[eval_stream] <= 1'b1;
-                            after_index[eval_stream] <= eval_index;
+                        if (eligible && !eval_serve && scan_issued != 7'd0) begin
+                            if (!first_valid[eval_stream]) begin
+                                first_valid[eval_stream] <= 1'b1;
+                                first_index[eval_stream] <= eval_index;
+                            end
+                            if (!after_valid[eval_stream] && eval_index > last_served[eval_stream]) begin
+                                after_valid[eval_stream] <= 1'b1;
+                                after_index[eval_stream] <= eval_index;
+                            end
+                        end
+                        if (scan_finished) begin
+                            state <= CHOOSE;
                         end
-                    end
-                    if (scan_finished) begin
-                        state <= CHOOSE;
                     end
                 end
 
+                // The choice is taken only on the pass just ended. With the
+                // request channel busy a new pass starts instead of waiting.
                 CHOOSE: begin
-                    if (!active || first_valid == 4'd0) begin
+                    if (active && request_free && contender != 4'd0) begin
+                        chosen_index <= winner_index;
+                        state        <= SERVE;
+                    end else begin
+                        scan_index  <= '0;
                         scan_issued <= '0;
                         after_valid <= '0;
                         first_valid <= '0;
                         state       <= SCAN;
-                    end else if (request_free) begin
-                        chosen_index <= winner_index;
-                        state        <= SERVE;
                     end
                 end
 
@@ -348,6 +381,7 @@ module playback_controller #(
                             issue_step <= 1'b1;
                             state      <= WRITEBACK;
                         end else begin
+                            scan_index  <= '0;
                             scan_issued <= '0;
                             after_valid <= '0;
                             first_valid <= '0;
@@ -361,6 +395,7 @@ module playback_controller #(
                         last_served[eval_stream] <= eval_index;
                     end
                     if (desc_accept) begin
+                        scan_index  <= '0;
                         scan_issued <= '0;
                         after_valid <= '0;
                         first_valid <= '0;
