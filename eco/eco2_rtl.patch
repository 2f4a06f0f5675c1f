diff -ru a/rtl/callanderine_ltm.v b/rtl/callanderine_ltm.v
--- a/rtl/callanderine_ltm.v	2026-12-24 07:53:06.328180468 +0000
+++ b/rtl/callanderine_ltm.v	2026-12-24 07:53:14.256910083 +0000
@@ -109,6 +109,8 @@
   wire        frame_busy;
   wire        frame_done_clear;
   wire        frame_done;
+  wire        frame_error_clear;
+  wire        frame_error;
   wire [15:0] frame_count;
   wire        curve_write;
   wire [5:0]  curve_index;
@@ -138,6 +140,8 @@
     .frame_busy           (frame_busy),
     .frame_done_clear     (frame_done_clear),
     .frame_done           (frame_done),
+    .frame_error_clear    (frame_error_clear),
+    .frame_error          (frame_error),
     .frame_count          (frame_count),
     .curve_write          (curve_write),
     .curve_index          (curve_index),
@@ -182,6 +186,7 @@
     .frame_height_setting (frame_height_setting),
     .status_clear         (status_clear),
     .frame_done_clear     (frame_done_clear),
+    .frame_error_clear    (frame_error_clear),
     .missing_pixel        (missing_pixel),
     .tlast_error          (tlast_error),
     .tuser_error          (tuser_error),
@@ -196,6 +201,7 @@
     .bypass               (bypass),
     .status_core          (status_core),
     .frame_done           (frame_done),
+    .frame_error          (frame_error),
     .frame_count          (frame_count)
   );
 
diff -ru a/rtl/ctrl_regs.v b/rtl/ctrl_regs.v
--- a/rtl/ctrl_regs.v	2026-12-24 07:53:06.322810692 +0000
+++ b/rtl/ctrl_regs.v	2026-12-24 07:53:14.256724656 +0000
@@ -22,6 +22,8 @@
   input  wire        frame_busy,
   output wire        frame_done_clear,
   input  wire        frame_done,
+  output wire        frame_error_clear,
+  input  wire        frame_error,
   input  wire [15:0] frame_count,
 
   output wire        curve_write,
@@ -42,6 +44,7 @@
   reg        curves_invalid_q;
   reg [5:0]  status_clear_q;
   reg        frame_done_clear_q;
+  reg        frame_error_clear_q;
 
   // Decode the write address
   wire write_ctrl   = reg_write_address[11:2] == 10'h000;
@@ -82,6 +85,7 @@
 
   // STATUS flags kept in this domain, set winning over clear
   wire clear_status = reg_write & write_status & reg_write_strobe[0];
+  wire clear_status_high = reg_write & write_status & reg_write_strobe[1];
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -89,6 +93,7 @@
       curves_invalid_q <= 1'b0;
       status_clear_q   <= 6'd0;
       frame_done_clear_q <= 1'b0;
+      frame_error_clear_q <= 1'b0;
     end else begin
       if (curve_refuse)
         curve_refused_q <= 1'b1;
@@ -103,6 +108,7 @@
       // Register the clear pulse so the core sees it only after the judging edge
       status_clear_q <= clear_status ? reg_write_data[5:0] : 6'd0;
       frame_done_clear_q <= clear_status & reg_write_data[7];
+      frame_error_clear_q <= clear_status_high & reg_write_data[10];
     end
   end
 
@@ -112,6 +118,7 @@
   assign frame_height_setting = height_q;
   assign status_clear         = status_clear_q;
   assign frame_done_clear     = frame_done_clear_q;
+  assign frame_error_clear    = frame_error_clear_q;
 
   // Read multiplexer
   wire read_ctrl   = reg_read_address[11:2] == 10'h000;
@@ -124,17 +131,17 @@
 
   assign reg_read_data = read_ctrl   ? {30'd0, curve_update_q, enable_q} :
                          read_height ? {20'd0, height_q} :
-                         read_status ? {22'd0, curves_invalid_q, frame_busy, frame_done, curve_refused_q, status_core} :
+                         read_status ? {21'd0, frame_error, curves_invalid_q, frame_busy, frame_done, curve_refused_q, status_core} :
                          read_count  ? {16'd0, frame_count} :
                          read_curve  ? {8'd0, curve_read_data[19:12], 4'd0, curve_read_data[11:0]} :
                                        32'd0;
 
   assign reg_read_response = (read_ctrl | read_height | read_status | read_count | read_curve) ? OKAY : DECERR;
 
-  // Check the spacing of FRAME_DONE clears
+  // Check the spacing of FRAME_DONE and FRAME_ERROR clears
   // frame_ctrl takes a clear that follows no clear at the clk edge before as
-  // the first edge of a clear, which holds only while two clears are judged
-  // at least two edges apart here. The check waits for the first sampled
+  // the first edge of a clear, which holds only while two clears of a bit are
+  // judged at least two edges apart here. The check waits for the first sampled
   // reset, and synthesis drops the flag because only the assertion reads it.
   reg reset_seen = 1'b0;
 
@@ -144,6 +151,8 @@
     if (rst_n && reset_seen) begin
       assert (!(clear_status && reg_write_data[7] && frame_done_clear_q))
         else $error("ctrl_regs: FRAME_DONE clears judged at adjacent axil_clk edges");
+      assert (!(clear_status_high && reg_write_data[10] && frame_error_clear_q))
+        else $error("ctrl_regs: FRAME_ERROR clears judged at adjacent axil_clk edges");
     end
   end
 
diff -ru a/rtl/frame_ctrl.v b/rtl/frame_ctrl.v
--- a/rtl/frame_ctrl.v	2026-12-24 07:53:06.317054581 +0000
+++ b/rtl/frame_ctrl.v	2026-12-24 08:44:57.470257178 +0000
@@ -12,6 +12,7 @@
   input  wire [11:0] frame_height_setting,
   input  wire [5:0]  status_clear,
   input  wire        frame_done_clear,
+  input  wire        frame_error_clear,
 
   input  wire        missing_pixel,
   input  wire        tlast_error,
@@ -28,6 +29,7 @@
   output reg         bypass,
   output wire [5:0]  status_core,
   output reg         frame_done,
+  output reg         frame_error,
   output reg  [15:0] frame_count
 );
 
@@ -159,4 +161,39 @@
     end
   end
 
+  // Keep FRAME_ERROR
+  // The set terms of bits 0 to 3 arrive two edges after their causes, so
+  // those of the frame's first two edges belong to the frame before and are
+  // dropped. At the edge at which BUSY falls the causes of the last two edges
+  // have not reached the set terms yet. No edge of the flush expects a pixel,
+  // so a valid pixel there is taken from TVALID itself, from the pin for the
+  // last edge and from a copy for the edge before. The clear follows the rule
+  // of FRAME_DONE with the same hold flops, but only after a frame that set
+  // the bit, so that a clean frame holds off no clear of an earlier error.
+  reg  frame_error_seen;
+  reg  tvalid_q;
+  reg  frame_error_clear_last;
+  reg  frame_error_last;
+  wire stream_error      = |status_set[3:0];
+  wire frame_error_cause = frame_error_seen | stream_error | tvalid_q | s_axis_tvalid;
+  wire frame_error_hold  = frame_error_last & (|frame_done_hold[1:0] | (frame_done_hold[2] & frame_error_clear_last));
+  wire frame_error_wipe  = frame_error_clear & ~frame_error_hold;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      frame_error_seen       <= 1'b0;
+      tvalid_q               <= 1'b0;
+      frame_error_clear_last <= 1'b0;
+      frame_error_last       <= 1'b0;
+      frame_error            <= 1'b0;
+    end else begin
+      frame_error_seen       <= ~frame_start & ~frame_first & (frame_error_seen | stream_error);
+      tvalid_q               <= s_axis_tvalid;
+      frame_error_clear_last <= frame_error_clear;
+      if (frame_ends)
+        frame_error_last     <= frame_error_cause;
+      frame_error            <= (frame_error & ~frame_error_wipe) | (frame_ends & frame_error_cause);
+    end
+  end
+
 endmodule
