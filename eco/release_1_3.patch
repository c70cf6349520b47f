# ---------------------------------------------------------------
# release_1_3.patch : RTL change of the metal-only ECO of 1.3
# ---------------------------------------------------------------
# Applied in reverse to rtl/, it gives the RTL of the base layout.

--- a/rtl/ingest.sv
+++ b/rtl/ingest.sv
@@ -68,7 +68,9 @@
             beat_last     <= 1'b0;
         end else begin
             s_axis_tready <= 1'b1;
-            beat_valid    <= s_axis_tvalid & s_axis_tready;
+            // A beat of the drain window's last cycle is discarded here,
+            // since the window has ended when it would be judged.
+            beat_valid    <= s_axis_tvalid & ~drain_active;
             beat_data     <= s_axis_tdata;
             beat_file_id  <= s_axis_tuser;
             beat_last     <= s_axis_tlast;
--- a/rtl/ogallala_pbm.sv
+++ b/rtl/ogallala_pbm.sv
@@ -78,7 +78,9 @@
     logic       lr_reset_n;
     logic [1:0] carrier_reset_n;
 
-    assign test_enable = test_mode | scan_en;
+    // The gates open for shift alone, so that capture clocks each group
+    // only under its own enable.
+    assign test_enable = scan_en;
 
     // Tree roots
     test_clock_mux u_tmux_mem (
